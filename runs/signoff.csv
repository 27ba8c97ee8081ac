name,figure,value
chalet_dbc,bench_payload_bits_per_pclk,28.32
chalet_dbc,cell_area_um2,9436.96
chalet_dbc,core_area_um2,24317.7
chalet_dbc,die_area_um2,25036
chalet_dbc,excepted_endpoints,10180
chalet_dbc,exceptions,16
chalet_dbc,hold_slack_ns,0.011024
chalet_dbc,max_delays_ns,19.0888
chalet_dbc,period_ns,0.8888
chalet_dbc,power_mw,80.7885
chalet_dbc,setup_slack_ns,0.006488
chalet_dbc,synth_cells,64791
chalet_dbc,timed_endpoints,59969
chalet_dbc,wire_length_um,423813
