source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/$::env(HOLD_IN)
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
flow_settings $constraints_dir/chalet_dbc_$mode.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
flow_report ${mode}_before

# HOLD REPAIR
# The clock reaches the registers of one domain through the same tree in
# every mode, so this mainly finds the scan paths in shift and the ports,
# whose budgets follow each mode's own mean arrival.
foreach family {A B C F H I M N O X} {
  unset_dont_use ${family}*_ASAP7_75t_SL
}
# Capture also repairs setup, because sign-off times it with the capture
# gate and shift mux in the tree's path, and the func repair doesn't see it.
if {$mode eq "capture"} {
  repair_timing -setup -setup_margin 20 -repair_tns 100
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
flow_report $mode
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $build_dir/$::env(HOLD_OUT)
