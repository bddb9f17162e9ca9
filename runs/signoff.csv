name,figure,value
admiral,bench_cycles,34797
admiral,bench_pixels_per_cycle,1
admiral,bench_steady_end_ns,347970
admiral,bench_steady_start_ns,182210
admiral,cell_area_um2,709897
admiral,core_area_um2,5.44741e+06
admiral,die_area_um2,9.27812e+06
admiral,excepted_endpoints,12834
admiral,exceptions,17
admiral,hold_slack_ns,0.082356
admiral,max_delays_ns,10
admiral,period_ns,10
admiral,power_mw,183.102
admiral,setup_slack_ns,0.090036
admiral,synth_cells,34866
admiral,timed_endpoints,45109
admiral,wire_length_um,3.60154e+06
