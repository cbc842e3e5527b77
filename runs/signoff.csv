name,figure,value
krems_fpf-func,bench_cycles_per_pixel,11
krems_fpf-func,bench_power_end_ns,90482.6
krems_fpf-func,bench_power_start_ns,30665.8
krems_fpf-func,cell_area_um2,2.77691e+06
krems_fpf-func,core_area_um2,6.12324e+06
krems_fpf-func,die_area_um2,6.26151e+06
krems_fpf-func,excepted_endpoints,5654
krems_fpf-func,exceptions,31
krems_fpf-func,hold_slack_ns,0.054223
krems_fpf-func,max_delays_ns,33.51
krems_fpf-func,multicycles,3
krems_fpf-func,period_ns,8.51
krems_fpf-func,pixel_rate_mpix_s,10.6826
krems_fpf-func,power_mw,137.684
krems_fpf-func,setup_slack_ns,0.086441
krems_fpf-func,synth_cells,182020
krems_fpf-func,timed_endpoints,115794
krems_fpf-func,wire_length_um,9.34038e+06
krems_fpf-shift,bench_cycles_per_pixel,11
krems_fpf-shift,bench_power_end_ns,4399.7
krems_fpf-shift,bench_power_start_ns,995.7
krems_fpf-shift,cell_area_um2,2.77691e+06
krems_fpf-shift,core_area_um2,6.12324e+06
krems_fpf-shift,die_area_um2,6.26151e+06
krems_fpf-shift,excepted_endpoints,5654
krems_fpf-shift,exceptions,31
krems_fpf-shift,hold_slack_ns,0.054223
krems_fpf-shift,max_delays_ns,33.51
krems_fpf-shift,multicycles,3
krems_fpf-shift,period_ns,8.51
krems_fpf-shift,pixel_rate_mpix_s,10.6826
krems_fpf-shift,power_mw,50.4841
krems_fpf-shift,setup_slack_ns,0.086441
krems_fpf-shift,synth_cells,182020
krems_fpf-shift,timed_endpoints,115794
krems_fpf-shift,wire_length_um,9.34038e+06
