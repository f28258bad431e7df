name,figure,value
quarto_ans,bench_cycles_per_tile,2443
quarto_ans,bench_steady_end_ns,21268
quarto_ans,bench_steady_start_ns,12053
quarto_ans,cell_area_um2,18148.7
quarto_ans,core_area_um2,59462.6
quarto_ans,die_area_um2,60549.9
quarto_ans,excepted_endpoints,168
quarto_ans,exceptions,12
quarto_ans,hold_slack_ns,0.004622
quarto_ans,max_delays_ns,2.193
quarto_ans,period_ns,0.943
quarto_ans,power_mw,93.499
quarto_ans,setup_slack_ns,0.02389
quarto_ans,synth_cells,97403
quarto_ans,timed_endpoints,103872
quarto_ans,wire_length_um,765897
