source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/grid.odb
flow_settings $constraints_dir/chalet_dbc_flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# At a target density of 0.65 (90% of the free area) the placer of one
# netlist stalled just above its overflow target and then spread the cells
# out until the wire length had doubled. A target of 0.72 converges with room
# left for port buffers and repair.
global_placement -timing_driven -density 0.72

# CLOCK CONTROLLERS AT THEIR PINS
# The tclk and pclk controllers sit on the port nets, ahead of the trees.
# Global placement pulls them toward the registers that their output
# clocks: on run 9 the pclk controller stood 100 um from its pin on the east
# edge, and the port net behind it gave 69.9 ps of clock pin slew at TT.
# Each controller moves beside its clock pin, 4 um inside the core, and
# detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {4 * $dbu}]
foreach clock {tclk pclk} {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "clock port $clock has no pin shape"
  }
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match u_clock_reset.${clock}_controller.* [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {!$moved} {
    error "no cell of the $clock controller found"
  }
  puts "PLACE $moved cells of the $clock controller to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

estimate_parasitics -placement
flow_report place
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/placed.odb
