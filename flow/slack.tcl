# Worst setup and hold slack of each scene, one line each
proc report_scene_slack { stage } {
  foreach scene [sta::scenes] {
    set worst [dict create max "" min ""]
    foreach side {max min} {
      set text [with_output_to_variable report \
        [list report_checks -path_delay $side -scenes [$scene name] -group_path_count 1 -format end]]
      foreach line [split $report "\n"] {
        if { [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]
             && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side]) } {
          dict set worst $side $slack
        }
      }
    }
    puts [format "%s %s: setup %s ps, hold %s ps" $stage [$scene name] [dict get $worst max] [dict get $worst min]]
  }
}
