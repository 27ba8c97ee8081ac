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
