# INPUTS
foreach name {SDF_DB SDF_OUT FLOW_HOME FLOW_DIR FLOW_ROOT FLOW_BUILD FLOW_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdf: $name is not set"
  }
}
set database $::env(SDF_DB)
set spef [expr {[info exists ::env(SDF_SPEF)] ? $::env(SDF_SPEF) : ""}]
foreach file [list $database $spef] {
  if {$file ne "" && ![file isfile $file]} {
    error "write_sdf: $file not found"
  }
}

source $::env(FLOW_DIR)/setup.tcl
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  error "write_sdf: $database holds no block"
}

# TIMING
set ::clock_tree_built 1
flow_settings $constraints_dir/chalet_dbc_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir $::env(SDF_OUT)
# Fill, decap and tap cells have no simulation model, and the final
# database holds them, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SDF_OUT)/chalet_dbc.v
foreach corner {slow fast} {
  write_sdf -corner $corner -no_timestamp $::env(SDF_OUT)/chalet_dbc_$corner.sdf
  puts "SDF $corner $::env(SDF_OUT)/chalet_dbc_$corner.sdf"
}
