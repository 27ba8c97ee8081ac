source /opt/signoff/sdc.tcl

# CLOCKS
# sclk reaches all three trees through the clock muxes. tclk and pclk are
# kept for the controllers' pulse counters, which always run on them.
create_clock -name sclk -period 10000 [get_ports sclk]
create_clock -name tclk -period 888.8 [get_ports tclk]
create_clock -name pclk -period 3200 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -setup 26.7 [get_clocks tclk]
set_clock_uncertainty -setup 96 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: the controllers and the aclk mux pass sclk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] chalet_dbc_derates.tcl]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS ON SCLK
set sclk_edge [at_mean_arrival sclk]
set_input_delay {*}$sclk_edge -min 0 [get_ports scan_in*]
set_input_delay {*}$sclk_edge -max 3000 [get_ports scan_in*]
set_output_delay {*}$sclk_edge -min 0 [get_ports scan_out*]
set_output_delay {*}$sclk_edge -max 3000 [get_ports scan_out*]

# FUNCTIONAL PORTS ON SCLK
# Every register shifts on sclk, so the functional ports are held to the
# scan ports' budget to leave no port untimed.
set functional_inputs [get_ports -filter "direction == input" {atb* cti_* dap_* pipe_* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {atb* cti_* dap_* pipe_* apb_*}]
set_input_delay {*}$sclk_edge -min 0 $functional_inputs
set_input_delay {*}$sclk_edge -max 3000 $functional_inputs
set_output_delay {*}$sclk_edge -min 0 $functional_outputs
set_output_delay {*}$sclk_edge -max 3000 $functional_outputs

# RESETS
# The reset pins are asserted asynchronously and have no hold check. In
# shift every domain runs on sclk, and the test_mode bypass makes each reset
# pin a path through the logic to the functional outputs, so each is bounded
# by the sclk period.
foreach {port clock bound} {
  tclk_reset_n sclk 10000
  pclk_reset_n sclk 10000
  aclk_reset_n sclk 10000
} {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

source [file join [file dirname [info script]] chalet_dbc_crossings.tcl]
