name,figure,value
admiral,bench_cycles,34797
admiral,bench_pixels_per_cycle,1
admiral,bench_steady_end_ns,347970
admiral,bench_steady_start_ns,182210
admiral,cell_area_um2,743804
admiral,core_area_um2,5.51315e+06
admiral,die_area_um2,9.35748e+06
admiral,excepted_endpoints,13664
admiral,exceptions,21
admiral,hold_slack_ns,0.087501
admiral,max_delays_ns,50
admiral,period_ns,10
admiral,power_mw,183.706
admiral,setup_slack_ns,1.01994
admiral,synth_cells,36301
admiral,timed_endpoints,48044
admiral,wire_length_um,3.51751e+06
