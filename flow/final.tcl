source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/$::env(FINAL_IN)
set ::clock_tree_built 1
flow_settings $constraints_dir/chalet_dbc_func.sdc
set_propagated_clock [all_clocks]

# FILL
# Decaps first, then fillers in the gaps that remain, in each Vt flavour,
# since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
file mkdir $build_dir/final
write_db $build_dir/final/chalet_dbc.odb
write_def $build_dir/final/chalet_dbc.def
write_verilog $build_dir/final/chalet_dbc.v
write_verilog -include_pwr_gnd $build_dir/final/chalet_dbc_pg.v
write_sdc $build_dir/final/chalet_dbc_func.sdc

# PARASITICS
# Extracted after the views are written, because extraction drops the
# router's patches. The one rule file serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/chalet_dbc.spef
read_spef -corner slow $build_dir/final/chalet_dbc.spef
read_spef -corner fast $build_dir/final/chalet_dbc.spef

# REPORTS
flow_report final
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
