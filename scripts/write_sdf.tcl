# SDF of one routed level at one corner, for the gate-level switching simulation
#
# Environment: LEVEL (bsp_lane or bsp_top), CORNER (SS or FF), ODB (the level's final database), LIBS (that
# corner's Liberty: cells, SRAMs and, for the top, the lane's view of that corner), SPEF (the sign-off
# extraction of that corner), SDC (the level's constraints), SDF (the file to write).
#
# The constraints are read as the flow's final report reads them: the wide mode's file once the tree is
# built, with every clock propagated, so that the clock nets carry their real slews. The simulation switches
# between the modes, so the mode's case analysis on the clock-mux pins and the test pins is taken back
# before the delays are found: every arc of every cell gets its delay, the deselected branch's too.
#
# The top's SDF leaves out the cells of the lane instances. Their Liberty view times each lane at its pins,
# while the simulation runs the lane's gate-level netlist under the lane's own SDF, annotated on each lane
# instance's scope, so the view's arcs would count the lane twice. The top's wires that end at a lane pin go
# to one small SDF for each lane instance (below). KEEP_RAW=1 keeps the SDF as written, before that.

foreach name {LEVEL CORNER ODB LIBS SPEF SDC SDF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "write_sdf: FAIL: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
foreach file [concat $::env(ODB) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
  if { ![file readable $file] } {
    puts "write_sdf: FAIL: $file is missing"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set top [[ord::get_db_block] getName]
if { $top ne $level } {
  puts "write_sdf: FAIL: $::env(ODB) holds $top, not $level"
  exit 1
}

# Wide mode, once the tree is built, in a scope of its own since the file keeps its settings in plain
# variables; it gives back the clock-mux pins that it holds by case analysis.
set ::clock_tree_built 1
set held [apply {{bsp_mode file} {
  source $file
  set pins {}
  foreach name {gate_a gate_b gate_scan obs_select_pin scan_select_pin gate_lane gate_core} {
    if { [info exists $name] } { lappend pins [set $name] }
  }
  return $pins
}} wide $::env(SDC)]
set_propagated_clock [all_clocks]

# The extraction must be of this layout: every net of the database must be in it.
read_spef $::env(SPEF)
set nets [llength [get_nets *]]

foreach pin $held {
  unset_case_analysis [get_pins $pin]
}
foreach port {test_mode scan_en} {
  unset_case_analysis [get_ports $port]
}

# Parasitics that did not annotate leave wires at zero, which the report names.
with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
puts $report
set unannotated 0
if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated] } {
  puts "write_sdf: FAIL: no count of unannotated drivers"
  exit 1
}
# A driver whose net has no load (an adder's unused carry) has no wire to extract, and needs none. Any
# other driver without parasitics means the extraction is not of this layout.
set loaded {}
set listed 0
foreach line [split $report "\n"] {
  if { [regexp {^Found \d+ unannotated drivers} $line] } { set listed 1; continue }
  if { [regexp {^Found} $line] } { set listed 0; continue }
  if { !$listed || [string trim $line] eq "" } { continue }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if { $pin eq "" } { set pin [get_ports -quiet $name] }
  if { $pin eq "" } { lappend loaded $name; continue }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] > 0 } { lappend loaded $name }
}
puts [format "write_sdf: %d drivers without parasitics, %d of them with loads %s" $unannotated [llength $loaded] $loaded]
if { [llength $loaded] > 0 } {
  puts "write_sdf: FAIL: drivers with loads but no parasitics: is $::env(SPEF) of this layout?"
  exit 1
}

set raw $::env(SDF).raw
# Set and reset arcs are no part of timing, and written without -compute_unused_arcs they hold 0: the reset
# synchronizers' clears and the lane mux branches' clears would act at once.
write_sdf -digits 3 -no_timestamp -compute_unused_arcs $raw

# A scan flop's SI checks come twice: with a condition on SE high, and without one. The kit models apply the
# latter whatever SE holds, so in a functional run every scan neighbour in another clock domain (a lane's
# output flop beside a core flop, say) would trip them although SI is not selected. Those go out, and the
# ones under SE high stay, so SI is still checked whenever it is sampled.
#
# The lane cells of the top go out of the SDF, each block (CELL (CELLTYPE "bsp_lane") ...) whole. The top's
# wires that end at a lane pin (INTERCONNECT driver u_laneK/pin) can't be annotated there, since the pin is a
# port of a scope and no cell's; each goes instead into a file of its lane instance, SDF_BASE.u_laneK.sdf, as
# an INCREMENT of the port's delay, annotated on that scope after the lane's own SDF, so that the top's wire
# adds to the lane's wire from its pin to each load.
set lanes {}
if { $level eq "bsp_top" } {
  foreach cell [get_cells -filter "ref_name == bsp_lane"] {
    dict set lanes [get_full_name $cell] {}
  }
}
set in [open $raw r]
set out [open $::env(SDF).new w]
set dropped 0
set cells 0
set moved 0
set scan_checks 0
set block {}
set depth 0
set skip 0
while { [gets $in line] >= 0 } {
  set trimmed [string trim $line]
  if { $depth == 0 && $trimmed eq "(CELL" } {
    set block [list $line]
    set depth 1
    set skip 0
    continue
  }
  if { $depth > 0 } {
    if { [llength $block] == 1 && [regexp {^\(CELLTYPE "([^"]+)"\)$} $trimmed -> celltype] } {
      incr cells
      if { $level eq "bsp_top" && $celltype eq "bsp_lane" } {
        set skip 1
        incr dropped
      }
    }
    incr depth [expr { [regexp -all {\(} $trimmed] - [regexp -all {\)} $trimmed] }]
    if { [regexp {^\(INTERCONNECT (\S+) ([^/ ]+)/(\S+) (.*)\)$} $trimmed -> from instance pin values]
         && [dict exists $lanes $instance] } {
      dict lappend lanes $instance [list $pin $values $from]
      incr moved
    } elseif { [regexp {^\((SETUP|HOLD) \((posedge|negedge) SI\) } $trimmed] } {
      incr scan_checks
    } elseif { !$skip } {
      lappend block $line
    }
    if { $depth <= 0 } {
      if { !$skip } { puts $out [join $block "\n"] }
      set block {}
      set depth 0
      set skip 0
    }
    continue
  }
  puts $out $line
}
close $in
close $out
if { ![info exists ::env(KEEP_RAW)] } { file delete $raw }
file rename -force $::env(SDF).new $::env(SDF)

set base [file rootname $::env(SDF)]
dict for {instance ports} $lanes {
  set file [open $base.$instance.sdf w]
  puts $file "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"bsp_lane\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
  puts $file " (CELL\n  (CELLTYPE \"bsp_lane\")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT"
  foreach entry $ports {
    lassign $entry pin values from
    puts $file "    (PORT $pin $values)"
  }
  puts $file "   )\n  )\n )\n)"
  close $file
  puts [format "write_sdf: %s: the top's wires to %d pins, %s" $instance [llength $ports] $base.$instance.sdf]
}

puts [format "write_sdf: %s %s: %d nets, %d with no parasitics, %d cells, %d lane cells left out, %d wires to lane pins moved, %d scan-input checks without a condition left out, %s" \
  $level $::env(CORNER) $nets $unannotated $cells $dropped $moved $scan_checks $::env(SDF)]
if { $dropped != [dict size $lanes] } {
  puts "write_sdf: FAIL: left out $dropped lane cells of [dict size $lanes]"
  exit 1
}
puts "write_sdf: PASS"
