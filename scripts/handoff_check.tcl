# Read-back of hand-off views in the timer, one kind of view a session

set handoff $::env(HANDOFF)
set reader $::env(READER)

proc row {path command verdict detail} {
  set view [string map [list "$::handoff/" ""] $path]
  set file [open $::env(RESULT) a]
  puts $file [join [list $view "$::reader $command" $verdict $detail] "\t"]
  close $file
  puts "handoff $view: $verdict, $detail"
}

# Warnings and errors that a command prints, and its own error if it fails
proc issues_of {command} {
  set messages ""
  set failed [catch {tee -variable messages $command} error]
  set issues [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {$failed} {
    lappend issues "error: $error"
  }
  return $issues
}

proc summary {issues} {
  set ids [lsort -unique [regexp -all -inline {[A-Z]+-[0-9]+} [join $issues]]]
  set text "[llength $issues] warnings or errors"
  if {[llength $ids]} {
    append text " ([join $ids {, }])"
  }
  return "$text, first: [lindex $issues 0]"
}

proc read_kit {} {
  foreach lef $::env(KIT_LEFS) {
    read_lef $lef
  }
}

switch $::env(CHECK) {

  abstract {
    read_kit

    # Lane abstract
    set lef $::env(LANE_LEF)
    set issues [issues_of [list read_lef $lef]]
    set master [[ord::get_db] findMaster bsp_lane]
    set signal_pins {}
    if {[llength $issues]} {
      row $lef read_lef FAIL [summary $issues]
    } elseif {$master eq "NULL"} {
      row $lef read_lef FAIL "no cell bsp_lane"
    } else {
      set supply 0
      set bare {}
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
          incr supply
        } else {
          lappend signal_pins [$term getName]
        }
        set shapes 0
        foreach pin [$term getMPins] {
          incr shapes [llength [$pin getGeometry]]
        }
        if {$shapes == 0} {
          lappend bare [$term getName]
        }
      }
      set size [format "%.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
      set detail "[$master getType] bsp_lane, $size, [llength $signal_pins] signal and $supply supply pins"
      if {![$master isBlock] || [llength $signal_pins] == 0 || $supply < 2 || [llength $bare]} {
        row $lef read_lef FAIL "$detail, [llength $bare] pins without shapes"
      } else {
        row $lef read_lef PASS "$detail, every pin with shapes"
      }
    }

    # Lane timing views
    foreach lib $::env(LANE_LIBS) {
      set before [get_libs -quiet *]
      set issues [issues_of [list read_liberty $lib]]
      if {[llength $issues]} {
        row $lib read_liberty FAIL [summary $issues]
        continue
      }
      set library ""
      foreach one [get_libs -quiet *] {
        if {$one ni $before} {
          set library $one
        }
      }
      set cell ""
      if {$library ne ""} {
        set cell [get_lib_cells -quiet [get_name $library]/bsp_lane]
      }
      if {$cell eq ""} {
        row $lib read_liberty FAIL "no cell bsp_lane"
        continue
      }
      set arcs 0
      set arc_sets [$cell timing_arc_sets]
      foreach arc_set $arc_sets {
        incr arcs [llength [$arc_set timing_arcs]]
      }
      set ports {}
      foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
        if {![$port is_bus]} {
          lappend ports [get_name $port]
        }
      }
      set missing {}
      foreach pin $signal_pins {
        if {$pin ni $ports} {
          lappend missing $pin
        }
      }
      set extra {}
      foreach port $ports {
        if {$port ni $signal_pins} {
          lappend extra $port
        }
      }
      set detail "library [get_name $library], [llength $arc_sets] arc sets with $arcs arcs, [llength $ports] pins"
      if {$arcs == 0 || [llength $signal_pins] == 0 || [llength $missing] || [llength $extra]} {
        row $lib read_liberty FAIL "$detail, [llength $missing] LEF pins missing, [llength $extra] not in the LEF"
      } else {
        row $lib read_liberty PASS "$detail, the same as the LEF's"
      }
    }
  }

  netlist {
    read_kit
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }

    # Netlist
    set netlist $::env(NETLIST)
    set issues [issues_of [list read_verilog $netlist]]
    if {![llength $issues]} {
      set issues [issues_of [list link_design $::env(DESIGN)]]
    }
    if {[llength $issues]} {
      if {$::env(NETLIST_ROW)} {
        row $netlist link_design FAIL [summary $issues]
      }
      row $::env(SPEF) read_spef FAIL "no linked netlist to read it onto"
      exit 0
    }
    if {$::env(NETLIST_ROW)} {
      set cells [get_cells *]
      set lanes [get_cells -quiet -filter "ref_name == bsp_lane" *]
      set detail "$::env(DESIGN) linked, [llength $cells] instances"
      if {[llength $lanes]} {
        append detail ", [llength $lanes] of them bsp_lane"
      }
      if {$::env(DESIGN) eq "bsp_top" && [llength $lanes] != 8} {
        row $netlist link_design FAIL $detail
      } else {
        row $netlist link_design PASS $detail
      }
    }

    # Parasitics
    # A driver whose pin has no net, or whose net has no load, carries no wire, so only loaded ones count.
    set spef $::env(SPEF)
    set issues [issues_of [list read_spef $spef]]
    if {[llength $issues]} {
      row $spef read_spef FAIL [summary $issues]
      exit 0
    }
    tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
      row $spef read_spef FAIL "annotation report not read"
      exit 0
    }
    set loaded 0
    set unknown 0
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        incr unknown
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $loads] + [llength $ports] > 0} {
        incr loaded
      }
    }
    set detail "[llength [get_nets *]] nets, $unannotated drivers unannotated ($loaded with loads, $unknown not found), $partial partly"
    if {$loaded || $unknown || $partial} {
      row $spef read_spef FAIL $detail
    } else {
      row $spef read_spef PASS $detail
    }
  }

  sdc {
    read_kit
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)

    # Every warning counts, an object that matches nothing (STA-0363 pin, STA-0366 port) among them.
    set sdc $::env(SDC)
    set issues [issues_of [list read_sdc $sdc]]
    set unmatched [llength [lsearch -all -regexp $issues {STA-03[56][0-9]}]]
    set detail "[llength [all_clocks]] clocks, [llength $issues] warnings or errors ($unmatched for unmatched objects)"
    if {[llength $issues]} {
      row $sdc read_sdc FAIL "$detail: [lindex $issues 0]"
    } else {
      row $sdc read_sdc PASS $detail
    }
  }

  odb {
    set odb $::env(ODB)
    set issues [issues_of [list read_db $odb]]
    if {[llength $issues]} {
      row $odb read_db FAIL [summary $issues]
      exit 0
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $::env(DESIGN)} {
      row $odb read_db FAIL "no block $::env(DESIGN)"
    } else {
      set routed 0
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
          incr routed
        }
      }
      set detail "block [$block getName], [llength [$block getInsts]] instances, $routed of [llength [$block getNets]] nets routed"
      if {$routed == 0} {
        row $odb read_db FAIL $detail
      } else {
        row $odb read_db PASS $detail
      }
    }
  }

  default {
    error "unknown read-back $::env(CHECK)"
  }
}
