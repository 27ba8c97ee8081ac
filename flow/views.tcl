# One corner and one mode a session: with several corners loaded, a timing
# model takes the slow clock-to-output into the fast view.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set constraints_dir $::env(FLOW_ROOT)/constraints
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build_dir/views
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# DESIGN
read_db $build_dir/final/chalet_dbc.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $constraints_dir/chalet_dbc_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/chalet_dbc.spef
file mkdir $views

# CONSTRAINTS
# The mode's SDC as read, with the port budgets resolved against this
# layout's clock arrival.
if {$corner eq "slow"} {
  write_sdc $views/chalet_dbc_$mode.sdc
}

# TIMING MODEL
# Written without the SDC's port drivers, which would otherwise count into
# every arc of the model.
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  write_timing_model -library_name chalet_dbc_$corner $views/chalet_dbc_$corner.lib
}

# ABSTRACT
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chalet_dbc.lef
}
