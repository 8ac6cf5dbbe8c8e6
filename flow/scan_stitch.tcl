# Scan chain stitching by location, after the first global placement
# Each clock domain gets its own chains, so that no chain needs a lockup latch. A chain snakes up and down columns
# of its own band and starts and ends at the south edge, where scan_in and scan_out lie.

# The flow sources this file inside a procedure, so the values that the procedures below read are global.
global units column_width
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set column_width 3.0
set max_length 1000
set units [$block getDbUnitsPerMicron]

# The root of a flop's clock, through clock gates and buffers
proc clock_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return $net
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if { [string match ICG* $master_name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# The flop that drives a net, through buffers and inverters
proc source_flop { net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master_name] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} $master_name] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
  dict lappend domains $root $inst
}
set flop_total 0
dict for { root flops } $domains {
  incr flop_total [llength $flops]
}
if { $flop_total == 0 } {
  error "scan stitch found no scan flops"
}

# Chains for each domain, by its share of the flops
set shares {}
dict for { root flops } $domains {
  set count [expr { max(1, round(double($chain_count) * [llength $flops] / $flop_total)) }]
  dict set shares $root $count
}
while { [tcl::mathop::+ {*}[dict values $shares]] > $chain_count } {
  set largest ""
  dict for { root count } $shares {
    if { $count > 1 && ($largest eq "" || $count > [dict get $shares $largest]) } {
      set largest $root
    }
  }
  if { $largest eq "" } {
    error "scan stitch needs more chains than the $chain_count scan ports"
  }
  dict incr shares $largest -1
}
while { [tcl::mathop::+ {*}[dict values $shares]] < $chain_count } {
  set fullest ""
  dict for { root count } $shares {
    set load [expr { double([llength [dict get $domains $root]]) / $count }]
    if { $fullest eq "" || $load > $best_load } {
      set fullest $root
      set best_load $load
    }
  }
  dict incr shares $fullest
}

puts "Scan ports: $chain_count"
dict for { root count } $shares {
  puts "Scan domain $root: [llength [dict get $domains $root]] flops in $count chains"
}

# Bands of flops in snake order, by location
proc snake { flops count } {
  global units column_width
  set by_x [lsort -real -index 1 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst [expr { double($x) / $units }] [expr { double($y) / $units }]
  }]]
  set band_size [expr { int(ceil(double([llength $by_x]) / $count)) }]
  set bands {}
  for { set band 0 } { $band < $count } { incr band } {
    set members [lrange $by_x [expr { $band * $band_size }] [expr { ($band + 1) * $band_size - 1 }]]
    if { [llength $members] == 0 } {
      continue
    }
    set left [lindex $members 0 1]
    set right [lindex $members end 1]
    set columns [expr { max(2, 2 * int(ceil(($right - $left) / (2.0 * $column_width)))) }]
    set width [expr { max(($right - $left) / $columns, 0.001) }]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set column [expr { min($columns - 1, int(($x - $left) / $width)) }]
      set height [expr { $column % 2 == 0 ? $y : -$y }]
      lappend keyed [list $inst $column $height]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    lappend bands [lmap item $ordered { lindex $item 0 }]
  }
  return $bands
}

set chains {}
set edge_mode [expr { [info exists ::env(SCAN_EDGE_CLOCK)] && $::env(SCAN_EDGE_CLOCK) ne "" }]
if { $edge_mode } {
  # Every chain starts and ends in the domain of this clock port, so that the level's scan ports are timed
  # against it alone. The flops of the other domains are cut into as many pieces, west to east, and each
  # piece goes into the middle of one chain.
  # A port, or an instance pin such as the output of a clock mux
  if { [regexp {^(.+)/([^/]+)$} $::env(SCAN_EDGE_CLOCK) -> edge_inst edge_pin] } {
    set edge_net [[[$block findInst $edge_inst] findITerm $edge_pin] getNet]
  } else {
    set edge_net [[$block findBTerm $::env(SCAN_EDGE_CLOCK)] getNet]
  }
  # The flops' domains are keyed by their root through buffers and inverters, and so is the edge clock.
  set edge_net [clock_root $edge_net]
  set edge_flops {}
  set inner_flops {}
  dict for { root flops } $domains {
    if { $root eq [$edge_net getName] } {
      lappend edge_flops {*}$flops
    } else {
      lappend inner_flops {*}$flops
    }
  }
  if { [llength $edge_flops] < 2 * $chain_count } {
    error "scan stitch found [llength $edge_flops] flops on $::env(SCAN_EDGE_CLOCK), too few to start and end $chain_count chains"
  }
  set edge_chains [snake $edge_flops $chain_count]
  set pieces [expr { [llength $inner_flops] > 0 ? [snake $inner_flops $chain_count] : {} }]
  for { set index 0 } { $index < [llength $edge_chains] } { incr index } {
    set chain [lindex $edge_chains $index]
    set middle [expr { [llength $chain] / 2 }]
    lappend chains [concat [lrange $chain 0 [expr { $middle - 1 }]] [lindex $pieces $index] [lrange $chain $middle end]]
  }
  puts "Scan chains start and end on $::env(SCAN_EDGE_CLOCK): [llength $edge_flops] flops at the edges, [llength $inner_flops] inside"
} else {
  dict for { root flops } $domains {
    lappend chains {*}[snake $flops [dict get $shares $root]]
  }
}

# Where a domain's own chains would grow too long, the chains take flops of several domains. Flops behind the
# clock muxes then come first in each chain, since their clock arrives later in shift and the hop from them into
# flops on the plain clock has no hold risk.
set longest [tcl::mathfunc::max {*}[lmap chain $chains { llength $chain }]]
if { $longest > $max_length && !$edge_mode } {
  set late {}
  dict for { root flops } $domains {
    set driven_by_port [llength [[$block findNet $root] getBTerms]]
    foreach inst $flops {
      dict set late $inst [expr { !$driven_by_port }]
    }
  }
  set chains [lmap chain [snake [concat {*}[dict values $domains]] $chain_count] {
    concat [lmap inst $chain { expr { [dict get $late $inst] ? $inst : [continue] } }] \
           [lmap inst $chain { expr { [dict get $late $inst] ? [continue] : $inst } }]
  }]
}

# A chain must not end on the first stage of a synchronizer, since its output would leave unsynchronized.
set chains [lmap chain $chains {
  set last [lindex $chain end]
  # The floorplan check fails such a chain. Stitching goes on so that the level can still be placed and judged.
  if { [llength $chain] > $max_length } {
    puts "Warning: scan chain of [llength $chain] flops, over $max_length: the level needs more scan ports"
  }
  set source [source_flop [[$last findITerm D] getNet]]
  if { $source ne "" && [llength $chain] > 1 } {
    set last_root [[clock_root [[$last findITerm CLK] getNet]] getName]
    set source_root [[clock_root [[$source findITerm CLK] getNet]] getName]
    if { $source_root ne $last_root } {
      set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    }
  }
  set chain
}]

# Chains are numbered from west to east so that scan_in[0] is the westmost.
set chains [lsort -real -command {apply {{a b} {
  expr { [lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0] }
}}} $chains]

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out comes from the RTL tied low. The tie goes, and a buffer drives the port from the chain's end.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  puts "Scan chain $index: [llength $chain] flops"
  incr index
}
