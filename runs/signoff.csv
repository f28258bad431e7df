name,figure,value
quarto_ans,bench_cycles_per_tile,2443
quarto_ans,bench_steady_end_ns,21268
quarto_ans,bench_steady_start_ns,12053
quarto_ans,cell_area_um2,17765.6
quarto_ans,core_area_um2,59462.6
quarto_ans,die_area_um2,60549.9
quarto_ans,excepted_endpoints,168
quarto_ans,exceptions,12
quarto_ans,hold_slack_ns,0.008139
quarto_ans,max_delays_ns,2.193
quarto_ans,period_ns,0.943
quarto_ans,power_mw,93.107
quarto_ans,setup_slack_ns,0.016769
quarto_ans,synth_cells,95810
quarto_ans,timed_endpoints,101506
quarto_ans,wire_length_um,749787
