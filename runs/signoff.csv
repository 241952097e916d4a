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
lane_quad,power_mw,1.48511
lane_quad,setup_slack_ns,0.760638
lane_quad,synth_cells,9671
lane_quad,timed_endpoints,5998
lane_quad,wire_length_um,413631
mirror_drive,bench_field_cycles,1024
mirror_drive,bench_read_to_code_cycles,11
mirror_drive,bench_reload_cycles,1070
mirror_drive,cell_area_um2,258459
mirror_drive,core_area_um2,9.42097e+06
mirror_drive,die_area_um2,9.6725e+06
mirror_drive,excepted_endpoints,3204
mirror_drive,exceptions,25
mirror_drive,hold_slack_ns,0.071773
mirror_drive,max_delays_ns,50
mirror_drive,period_ns,10
mirror_drive,power_mw,13.3098
mirror_drive,setup_slack_ns,0.395572
mirror_drive,synth_cells,6310
mirror_drive,timed_endpoints,16592
mirror_drive,wire_length_um,1.98571e+06
mirror_drive_eco,bench_field_cycles,1024
mirror_drive_eco,bench_read_to_code_cycles,11
mirror_drive_eco,bench_reload_cycles,1070
mirror_drive_eco,cell_area_um2,264893
mirror_drive_eco,core_area_um2,9.42097e+06
mirror_drive_eco,die_area_um2,9.6725e+06
mirror_drive_eco,excepted_endpoints,2992
mirror_drive_eco,exceptions,25
mirror_drive_eco,hold_slack_ns,0.076085
mirror_drive_eco,max_delays_ns,50
mirror_drive_eco,period_ns,10
mirror_drive_eco,power_mw,13.5703
mirror_drive_eco,setup_slack_ns,0.395573
mirror_drive_eco,synth_cells,6587
mirror_drive_eco,timed_endpoints,16188
mirror_drive_eco,wire_length_um,2.07968e+06
