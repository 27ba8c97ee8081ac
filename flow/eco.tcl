source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/$::env(ECO_IN)
set mode $::env(ECO_MODE)
set block [ord::get_db_block]
set ::clock_tree_built 1
flow_settings $constraints_dir/chalet_dbc_$mode.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS
# Extracted from the routed wires by a session of its own, because
# extraction here would drop the router's patches, and read at both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$::env(ECO_SPEF)
}
flow_report eco_${mode}_before

# PLACEMENT AND CONNECTIONS BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# REPAIR
foreach family {A B C F H I M N O X} {
  unset_dont_use ${family}*_ASAP7_75t_SL
}
global_route -start_incremental

# TIE CELLS
# Synthesis left one tie cell driving up to 200 inputs, with a slew near
# 2 ns at sign-off. Each load gets a tie cell of its own beside it.
foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1.0 $port
}

# PORT BUFFERS
# Ports that reach logic directly: the scan inputs, stitched after the port
# buffers were placed, and any other input whose loads are not all buffers.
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
  if {[$net getSigType] eq "CLOCK"} {
    set buffer_cell BUFx12f_ASAP7_75t_SL
  }
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name eco_port_buffer_$index \
    -net_name eco_port_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "ECO port buffer on [$bterm getName] ($buffer_cell)"
  incr index
}

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
detailed_placement
check_placement -verbose
global_connect

# WIRES OF CHANGED CELLS
# A net whose pin was added, resized or moved, or whose pins changed, loses
# its detailed wires, so that the router draws it again.
set changed 0
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode cells changed $changed nets rerouted [dict size $nets]"

# ROUTE
global_route -end_incremental -verbose
detailed_route -output_drc $build_dir/eco_${mode}_drc.rpt \
  -save_guide_updates -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO $mode route violations $violations"
write_db $build_dir/$::env(ECO_OUT)
if {$violations > 0} {
  error "the ECO route left $violations violations, see eco_${mode}_drc.rpt"
}
