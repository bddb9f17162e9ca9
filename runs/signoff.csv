name,figure,value
admiral,bench_cycles,34797
admiral,bench_pixels_per_cycle,1
admiral,bench_steady_end_ns,347970
admiral,bench_steady_start_ns,182210
admiral,cell_area_um2,714941
admiral,core_area_um2,5.44517e+06
admiral,die_area_um2,9.27202e+06
admiral,excepted_endpoints,12878
admiral,exceptions,21
admiral,hold_slack_ns,0.086054
admiral,max_delays_ns,50
admiral,period_ns,10
admiral,power_mw,183.537
admiral,setup_slack_ns,0.568171
admiral,synth_cells,34815
admiral,timed_endpoints,45289
admiral,wire_length_um,3.32968e+06
