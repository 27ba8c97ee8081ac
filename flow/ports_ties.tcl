# Tie cells and port buffers, run before the clock tree and again in the ECO,
# where both find nothing left to do unless a repair added a load.

# TIE CELLS
# Synthesis leaves one tie cell driving up to 200 inputs, with a slew near
# 2 ns at sign-off. Each load gets a tie cell of its own beside it.
proc flow_split_ties {} {
  foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation 1.0 $port
  }
}

# PORT BUFFERS
# Each input port that reaches anything but buffers gets a buffer at its pin:
# the clock ports, whose controller registers and muxes sit on the port net,
# and the scan inputs, stitched after the port buffers were placed. The clock
# ports get the tree's SLVT buffer. Returns the number of buffers added.
proc flow_buffer_ports {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    if {!$direct} {
      continue
    }
    set buffer_cell BUFx4_ASAP7_75t_L
    if {[$bterm getName] in {tclk pclk aclk sclk}} {
      set buffer_cell BUFx12f_ASAP7_75t_SL
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "port [$bterm getName] has no pin shape"
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${prefix}_port_buffer_$index \
      -net_name ${prefix}_port_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "PORT BUFFER on [$bterm getName] ($buffer_cell)"
    incr index
  }
  return $index
}
