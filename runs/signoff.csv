name,figure,value
chalet_dbc,bench_payload_bits_per_pclk,28.65
chalet_dbc,cell_area_um2,8604.56
chalet_dbc,core_area_um2,23409.5
chalet_dbc,die_area_um2,24114.4
chalet_dbc,excepted_endpoints,9830
chalet_dbc,exceptions,16
chalet_dbc,hold_slack_ns,0.003166
chalet_dbc,max_delays_ns,19.0888
chalet_dbc,period_ns,0.8888
chalet_dbc,power_mw,80.4983
chalet_dbc,setup_slack_ns,0.013217
chalet_dbc,synth_cells,57772
chalet_dbc,timed_endpoints,55217
chalet_dbc,wire_length_um,390826
