name,figure,value
lane_quad,bench_field_cycles,1024
lane_quad,bench_read_to_code_cycles,11
lane_quad,bench_reload_cycles,1070
lane_quad,cell_area_um2,155033
lane_quad,core_area_um2,850409
lane_quad,die_area_um2,859895
lane_quad,excepted_endpoints,0
lane_quad,exceptions,4
lane_quad,hold_slack_ns,0.041577
lane_quad,period_ns,10
lane_quad,power_mw,1.4782
lane_quad,setup_slack_ns,0.760638
lane_quad,synth_cells,9671
lane_quad,timed_endpoints,5998
lane_quad,wire_length_um,413631
