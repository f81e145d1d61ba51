name,figure,value
attn_tile,bench_halfload_cycles_per_block,400
attn_tile,bench_halfload_from_ns,362
attn_tile,bench_halfload_to_ns,1073
attn_tile,bench_idle_from_ns,229
attn_tile,bench_idle_to_ns,585
attn_tile,bench_onepass_cycles_per_block,224
attn_tile,bench_onepass_from_ns,557
attn_tile,bench_onepass_to_ns,955
attn_tile,bench_sustained_cycles_per_block,359
attn_tile,bench_sustained_from_ns,794
attn_tile,bench_sustained_to_ns,1433
attn_tile,cell_area_um2,5813.51
attn_tile,core_area_um2,8754.65
attn_tile,die_area_um2,9222.49
attn_tile,excepted_endpoints,0
attn_tile,exceptions,4
attn_tile,hold_slack_ns,0.008047
attn_tile,period_ns,0.8889
attn_tile,power_mw,15.1781
attn_tile,setup_slack_ns,0.00522
attn_tile,synth_cells,32712
attn_tile,timed_endpoints,23958
attn_tile,wire_length_um,289654
bastia_attn,bench_halfload_cycles_per_block,400
bastia_attn,bench_halfload_from_ns,362
bastia_attn,bench_halfload_to_ns,1073
bastia_attn,bench_idle_from_ns,229
bastia_attn,bench_idle_to_ns,585
bastia_attn,bench_onepass_cycles_per_block,224
bastia_attn,bench_onepass_from_ns,557
bastia_attn,bench_onepass_to_ns,955
bastia_attn,bench_sustained_cycles_per_block,359
bastia_attn,bench_sustained_from_ns,794
bastia_attn,bench_sustained_to_ns,1433
bastia_attn,cell_area_um2,6045.22
bastia_attn,core_area_um2,168085
bastia_attn,die_area_um2,170557
bastia_attn,excepted_endpoints,385
bastia_attn,exceptions,17
bastia_attn,hold_slack_ns,0.003121
bastia_attn,max_delays_ns,0.8889
bastia_attn,period_ns,0.8889
bastia_attn,power_mw,255.573
bastia_attn,setup_slack_ns,0.044778
bastia_attn,synth_cells,21696
bastia_attn,timed_endpoints,61429
bastia_attn,wire_length_um,389884
bastia_attn_ack,bench_halfload_cycles_per_block,400
bastia_attn_ack,bench_halfload_from_ns,362
bastia_attn_ack,bench_halfload_to_ns,1073
bastia_attn_ack,bench_idle_from_ns,229
bastia_attn_ack,bench_idle_to_ns,585
bastia_attn_ack,bench_onepass_cycles_per_block,224
bastia_attn_ack,bench_onepass_from_ns,557
bastia_attn_ack,bench_onepass_to_ns,955
bastia_attn_ack,bench_sustained_cycles_per_block,359
bastia_attn_ack,bench_sustained_from_ns,794
bastia_attn_ack,bench_sustained_to_ns,1433
bastia_attn_ack,cell_area_um2,6045.22
bastia_attn_ack,core_area_um2,168085
bastia_attn_ack,die_area_um2,170557
bastia_attn_ack,excepted_endpoints,389
bastia_attn_ack,exceptions,17
bastia_attn_ack,hold_slack_ns,0.002749
bastia_attn_ack,max_delays_ns,0.8889
bastia_attn_ack,period_ns,0.8889
bastia_attn_ack,power_mw,255.219
bastia_attn_ack,setup_slack_ns,0.044291
bastia_attn_ack,synth_cells,21704
bastia_attn_ack,timed_endpoints,61431
bastia_attn_ack,wire_length_um,390053
bastia_attn_eco,bench_halfload_cycles_per_block,400
bastia_attn_eco,bench_halfload_from_ns,362
bastia_attn_eco,bench_halfload_to_ns,1073
bastia_attn_eco,bench_idle_from_ns,229
bastia_attn_eco,bench_idle_to_ns,585
bastia_attn_eco,bench_onepass_cycles_per_block,224
bastia_attn_eco,bench_onepass_from_ns,557
bastia_attn_eco,bench_onepass_to_ns,955
bastia_attn_eco,bench_sustained_cycles_per_block,359
bastia_attn_eco,bench_sustained_from_ns,794
bastia_attn_eco,bench_sustained_to_ns,1433
bastia_attn_eco,cell_area_um2,6045.22
bastia_attn_eco,core_area_um2,168085
bastia_attn_eco,die_area_um2,170557
bastia_attn_eco,excepted_endpoints,389
bastia_attn_eco,exceptions,17
bastia_attn_eco,hold_slack_ns,0.002749
bastia_attn_eco,max_delays_ns,0.8889
bastia_attn_eco,period_ns,0.8889
bastia_attn_eco,power_mw,255.219
bastia_attn_eco,setup_slack_ns,0.044775
bastia_attn_eco,synth_cells,21701
bastia_attn_eco,timed_endpoints,61431
bastia_attn_eco,wire_length_um,390015
