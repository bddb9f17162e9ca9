name,figure,value
admiral,bench_cycles,34797
admiral,bench_pixels_per_cycle,1
admiral,bench_steady_end_ns,347970
admiral,bench_steady_start_ns,182210
admiral,cell_area_um2,710018
admiral,core_area_um2,5.44741e+06
admiral,die_area_um2,9.27812e+06
admiral,excepted_endpoints,12834
admiral,exceptions,17
admiral,hold_slack_ns,0.080255
admiral,max_delays_ns,10
admiral,period_ns,10
admiral,power_mw,183.094
admiral,setup_slack_ns,0.090036
admiral,synth_cells,34866
admiral,timed_endpoints,45109
admiral,wire_length_um,3.6136e+06
