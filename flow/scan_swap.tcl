# Scan flop swap after the floorplan
# Plain rising and falling edge flops become their scan twins of the same drive and threshold. Flops of the clock
# muxes and reset synchronizers stay plain, and so do flops with asynchronous controls, which have no twin.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    continue
  }

  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }

  # The twin has two more pins, so it is a new instance that takes over the name and the nets.
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $kept kept plain"
