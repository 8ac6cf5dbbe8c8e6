# Registers and clock cells reached from a clock port, through the mux and any copies of its gates
# Register names lose the escapes of the database, so that they match the timer's names.
proc clock_network { port } {
  set block [ord::get_db_block]
  set registers [dict create]
  set cells [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [$iterm isOutputSignal] || [dict exists $cells $name] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        dict set registers [string map {\\ ""} $name] 1
        continue
      }
      dict set cells $name $master
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $registers $cells]
}
