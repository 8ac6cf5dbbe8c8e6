# Output port drivers, after global placement
# A west-column lane drives about 30 fF of the top's wire through the channel below its row, and its clock
# and outputs both cross that channel within the output budget at the pin. Every output keeps a BUFx12f, and
# out_valid loses its buffer so that its gate drives the pin, at the gate's strongest size. The placer
# leaves its port buffers dont_touch, so they are released for the change and held again after it.

set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

proc port_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set gate_port out_valid
set sized 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set driver [port_driver [$bterm getNet]]
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }

  if { [$bterm getName] eq $gate_port } {
    set gate_net [[$driver findITerm A] getNet]
    set gate [port_driver $gate_net]
    $driver setDoNotTouch 0
    remove_buffers [$driver getName]
    set gate_master [[$gate getMaster] getName]
    regexp {^(.+)x[0-9p]+_ASAP7_75t_(L|R|SL)$} $gate_master -> function vt
    foreach drive {4 3 2} {
      set master [$db findMaster ${function}x${drive}_ASAP7_75t_$vt]
      if { $master ne "NULL" } {
        $gate swapMaster $master
        break
      }
    }
    $gate setDoNotTouch 1
    puts "Port $gate_port driven by [$gate getName] ([[$gate getMaster] getName])"
    continue
  }

  $driver setDoNotTouch 0
  $driver swapMaster $port_buffer
  $driver setDoNotTouch 1
  incr sized
}
puts "Output port buffers set to [$port_buffer getName]: $sized"
