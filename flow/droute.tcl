source $::env(FLOW_DIR)/setup.tcl
read_db $build_dir/groute.odb
if {![grt::have_routes]} {
  error "groute.odb holds no global routes"
}

# DETAILED ROUTE
# Signals on M2 to M7, as in global route. Supply stays on the grid's own
# layers up to M9.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/maze.log \
  -save_guide_updates -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ROUTE violations $violations"

# ANTENNAS
# The kit's LEF states no antenna rules, so this is a record only.
check_antennas -report_file $build_dir/antennas.rpt
write_db $build_dir/routed.odb
if {$violations > 0} {
  error "detailed route left $violations violations, see route_drc.rpt"
}
