# Spare gates for metal-only ECOs, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Own cells
set own_cells 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    error "spares: [$inst getName] is already in the design"
  }
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" } {
    incr own_cells
  }
}

# Cell mix of one cluster
# Spares are LVT like the clock tree and hold buffers, because the SLVT limit leaves LVT free and it keeps
# pace with the 1.2 GHz paths that a fix will join. swapMaster can change the flavor later without new
# wires. Drives are the smallest outside the dont-use list, and the buffers are x4 to carry a fix across
# the strip. XOR2x2 is narrower than the kit's XOR2x1. The kit has no 2:1 mux, so AO22x1 with a spare
# inverter on its select stands in for one.
# No spare flops: a dont_touch flop stops the clock tree builder.
set vt L
set mix {
  INVx2   4
  BUFx4   2
  NAND2x1 3
  NOR2x1  3
  AND2x2  2
  OR2x2   2
  AO21x1  1
  OA21x2  1
  XOR2x2  1
  AO22x1  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set tie_fanout 10
set cluster_rows 4

# Clusters by module
# The netlist is flat, and only the registers keep their module's name. A module's named cells are cut
# into slices of equal count from south to north, and ten rounds of k-means then move each slice's
# centroid onto a dense group of them. Plain slice centroids fell into gaps where a module is spread
# thin (the trainer's south end), with a handful of its cells within 10 um.
set modules {
  register_port 2 {u_reg_port.* u_regs.*}
  polyphase     6 {u_polyphase.*}
  dft           4 {u_dft.*}
  nlms          8 {u_nlms.* u_trainer.*}
}
set targets {}
foreach { module clusters patterns } $modules {
  set points {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set box [$inst getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
        break
      }
    }
  }
  if { [llength $points] < $clusters } {
    error "spares: $module has [llength $points] placed cells"
  }
  set points [lsort -real -index 1 $points]
  set assignment {}
  foreach point $points {
    lappend assignment [expr { [llength $assignment] * $clusters / [llength $points] }]
  }
  set centres [lrepeat $clusters {}]
  for { set round 0 } { $round <= 10 } { incr round } {
    set sum_x [lrepeat $clusters 0.0]
    set sum_y [lrepeat $clusters 0.0]
    set count [lrepeat $clusters 0]
    foreach point $points k $assignment {
      lset sum_x $k [expr { [lindex $sum_x $k] + [lindex $point 0] }]
      lset sum_y $k [expr { [lindex $sum_y $k] + [lindex $point 1] }]
      lset count $k [expr { [lindex $count $k] + 1 }]
    }
    for { set k 0 } { $k < $clusters } { incr k } {
      if { [lindex $count $k] > 0 } {
        lset centres $k [list [expr { [lindex $sum_x $k] / [lindex $count $k] }] [expr { [lindex $sum_y $k] / [lindex $count $k] }]]
      }
    }
    if { $round == 10 } {
      break
    }
    set assignment {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for { set k 0 } { $k < $clusters } { incr k } {
        lassign [lindex $centres $k] centre_x centre_y
        set distance [expr { ($x - $centre_x) ** 2 + ($y - $centre_y) ** 2 }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      lappend assignment $best
    }
  }
  foreach centre $centres {
    lappend targets [list $module {*}$centre]
  }
}

# Strip rows and keep-outs
# The flow drops MACRO_PLACE_HALO before placement, so the SRAM halo of 2 um is repeated here. Regions are
# kept free as well, since they are fences or packed to their edges.
set strip_end [expr { round($::env(STRIP_WIDTH) * $units) }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
set row_base ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $strip_end } {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  if { $row_base eq "" || [$box yMin] < $row_base } {
    set row_base [$box yMin]
  }
}
set site_base [[$block getCoreArea] xMin]

set halo [expr { round(2.0 * $units) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_box_free { x0 y0 x1 y1 rows keepouts row_height } {
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if { $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom } {
      return 0
    }
  }
  for { set y $y0 } { $y < $y1 } { incr y $row_height } {
    if { ![dict exists $rows $y] } {
      return 0
    }
    set covered 0
    foreach segment [dict get $rows $y] {
      if { [lindex $segment 0] <= $x0 && [lindex $segment 1] >= $x1 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      return 0
    }
  }
  return 1
}

# Search offsets, nearest first, up to 40 um away in steps of 10 sites and 2 rows
set offsets {}
set step_x [expr { 10 * $site_width }]
set step_y [expr { 2 * $row_height }]
set reach [expr { 40 * $units }]
for { set dy [expr { -$reach / $step_y * $step_y }] } { $dy <= $reach } { incr dy $step_y } {
  for { set dx [expr { -$reach / $step_x * $step_x }] } { $dx <= $reach } { incr dx $step_x } {
    lappend offsets [list [expr { hypot($dx, $dy) }] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]

# One cluster's cells, each tie with the gates that it holds low
set groups {}
set group {}
set pins 0
foreach { function count } $mix {
  set master [$db findMaster ${function}_ASAP7_75t_$vt]
  if { $master eq "NULL" } {
    error "spares: ${function}_ASAP7_75t_$vt is not in the library"
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      incr inputs
    }
  }
  for { set i 0 } { $i < $count } { incr i } {
    if { $pins + $inputs > $tie_fanout } {
      lappend groups $group
      set group {}
      set pins 0
    }
    lappend group $master
    incr pins $inputs
  }
}
lappend groups $group

# Cluster layout, in rows of about equal width from the south-west corner
set sites 0
foreach group $groups {
  foreach master [concat [list $tie_master] $group] {
    incr sites [expr { [$master getWidth] / $site_width }]
  }
}
set width_limit [expr { ($sites + $cluster_rows - 1) / $cluster_rows * $site_width }]
set layout {}
set x 0
set line 0
set cluster_width 0
foreach group $groups {
  foreach master [concat [list $tie_master] $group] {
    if { $x > 0 && $x + [$master getWidth] > $width_limit } {
      set x 0
      incr line
    }
    lappend layout [list $master $x $line]
    incr x [$master getWidth]
    set cluster_width [expr { max($cluster_width, $x) }]
  }
}
set cluster_height [expr { ($line + 1) * $row_height }]

# Clusters
set spares 0
set ties 0
set cluster 0
foreach target $targets {
  lassign $target module target_x target_y
  set tag [format "spare_c%02d" $cluster]

  set origin ""
  foreach offset $offsets {
    lassign $offset distance dx dy
    set x0 [expr { $site_base + round(($target_x + $dx - $cluster_width / 2.0 - $site_base) / $site_width) * $site_width }]
    set y0 [expr { $row_base + round(($target_y + $dy - $cluster_height / 2.0 - $row_base) / $row_height) * $row_height }]
    if { [spare_box_free $x0 $y0 [expr { $x0 + $cluster_width }] [expr { $y0 + $cluster_height }] $rows $keepouts $row_height] } {
      set origin [list $x0 $y0]
      break
    }
  }
  if { $origin eq "" } {
    error "spares: no free rows within 40 um of $module at ([expr { $target_x / $units }], [expr { $target_y / $units }])"
  }
  lassign $origin x0 y0
  lappend keepouts [list [expr { $x0 - $units }] [expr { $y0 - $units }] \
    [expr { $x0 + $cluster_width + $units }] [expr { $y0 + $cluster_height + $units }]]

  set names [dict create]
  set tie_index 0
  foreach cell $layout {
    lassign $cell master dx line
    if { $master eq $tie_master } {
      set low_name ${tag}_low_$tie_index
      if { [$block findNet $low_name] ne "NULL" } {
        error "spares: net $low_name is already in the design"
      }
      set low [odb::dbNet_create $block $low_name]
      set inst [odb::dbInst_create $block $tie_master ${tag}_tie_$tie_index]
      [$inst findITerm L] connect $low
      incr tie_index
      incr ties
    } else {
      regexp {^([A-Z0-9]+)x} [$master getName] -> function
      set function [string tolower $function]
      set index [expr { [dict exists $names $function] ? [dict get $names $function] : 0 }]
      dict set names $function [expr { $index + 1 }]
      set inst [odb::dbInst_create $block $master ${tag}_${function}_$index]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      incr spares
    }
    set y [expr { $y0 + $line * $row_height }]
    $inst setOrient [lindex [dict get $rows $y] 0 2]
    $inst setLocation [expr { $x0 + $dx }] $y
    $inst setPlacementStatus PLACED
  }
  incr cluster
}

# Supplies and dont_touch
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

puts [format "spare cells: %d in %d clusters, %d tie cells (%.2f %% of %d own cells)" \
  $spares $cluster $ties [expr { 100.0 * ($spares + $ties) / $own_cells }] $own_cells]
