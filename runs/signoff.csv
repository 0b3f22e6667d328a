name,figure,value
kasolite_ras,beam_latency_spread,0
kasolite_ras,bench_beam_latency,9
kasolite_ras,bench_render_cycles,1648
kasolite_ras,cell_area_um2,992617
kasolite_ras,core_area_um2,3.09228e+06
kasolite_ras,die_area_um2,3.17052e+06
kasolite_ras,excepted_endpoints,12
kasolite_ras,exceptions,8
kasolite_ras,hold_slack_ns,0.079902
kasolite_ras,max_delays_ns,47.52
kasolite_ras,period_ns,7.52
kasolite_ras,power_mw,49.6201
kasolite_ras,setup_slack_ns,0.520691
kasolite_ras,synth_cells,41688
kasolite_ras,timed_endpoints,43072
kasolite_ras,wire_length_um,3.80637e+06
kasolite_ras_145,beam_latency_spread,0
kasolite_ras_145,bench_beam_latency,9
kasolite_ras_145,bench_render_cycles,1648
kasolite_ras_145,cell_area_um2,996283
kasolite_ras_145,core_area_um2,3.09228e+06
kasolite_ras_145,die_area_um2,3.17052e+06
kasolite_ras_145,excepted_endpoints,12
kasolite_ras_145,exceptions,8
kasolite_ras_145,hold_slack_ns,0.115311
kasolite_ras_145,max_delays_ns,46.9
kasolite_ras_145,period_ns,6.9
kasolite_ras_145,power_mw,53.1596
kasolite_ras_145,setup_slack_ns,0.250727
kasolite_ras_145,synth_cells,41825
kasolite_ras_145,timed_endpoints,42973
kasolite_ras_145,wire_length_um,3.74094e+06
kasolite_ras_145_exact,beam_latency_spread,0
kasolite_ras_145_exact,bench_beam_latency,9
kasolite_ras_145_exact,bench_render_cycles,1645
kasolite_ras_145_exact,cell_area_um2,2.20793e+06
kasolite_ras_145_exact,core_area_um2,5.32548e+06
kasolite_ras_145_exact,die_area_um2,5.428e+06
kasolite_ras_145_exact,excepted_endpoints,12
kasolite_ras_145_exact,exceptions,8
kasolite_ras_145_exact,hold_slack_ns,0.070553
kasolite_ras_145_exact,max_delays_ns,46.9
kasolite_ras_145_exact,period_ns,6.9
kasolite_ras_145_exact,power_mw,114.668
kasolite_ras_145_exact,setup_slack_ns,-0.653493
kasolite_ras_145_exact,synth_cells,121326
kasolite_ras_145_exact,timed_endpoints,73041
kasolite_ras_145_exact,wire_length_um,8.38204e+06
kasolite_ras_145_pdk,beam_latency_spread,0
kasolite_ras_145_pdk,bench_beam_latency,9
kasolite_ras_145_pdk,bench_render_cycles,1648
kasolite_ras_145_pdk,cell_area_um2,996283
kasolite_ras_145_pdk,core_area_um2,3.09228e+06
kasolite_ras_145_pdk,die_area_um2,3.17052e+06
kasolite_ras_145_pdk,excepted_endpoints,12
kasolite_ras_145_pdk,exceptions,8
kasolite_ras_145_pdk,hold_slack_ns,0.083058
kasolite_ras_145_pdk,max_delays_ns,46.9
kasolite_ras_145_pdk,period_ns,6.9
kasolite_ras_145_pdk,power_mw,53.6702
kasolite_ras_145_pdk,setup_slack_ns,0.031124
kasolite_ras_145_pdk,synth_cells,41825
kasolite_ras_145_pdk,timed_endpoints,42973
kasolite_ras_145_pdk,wire_length_um,3.74094e+06
kasolite_ras_eco,beam_latency_spread,0
kasolite_ras_eco,bench_beam_latency,9
kasolite_ras_eco,bench_render_cycles,1648
kasolite_ras_eco,cell_area_um2,996434
kasolite_ras_eco,core_area_um2,3.09228e+06
kasolite_ras_eco,die_area_um2,3.17052e+06
kasolite_ras_eco,excepted_endpoints,12
kasolite_ras_eco,exceptions,8
kasolite_ras_eco,hold_slack_ns,0.072763
kasolite_ras_eco,max_delays_ns,47.52
kasolite_ras_eco,period_ns,7.52
kasolite_ras_eco,power_mw,49.7885
kasolite_ras_eco,setup_slack_ns,0.521815
kasolite_ras_eco,synth_cells,41740
kasolite_ras_eco,timed_endpoints,43212
kasolite_ras_eco,wire_length_um,3.85045e+06
kasolite_ras_exact,beam_latency_spread,0
kasolite_ras_exact,bench_beam_latency,9
kasolite_ras_exact,bench_render_cycles,1645
kasolite_ras_exact,cell_area_um2,2.1482e+06
kasolite_ras_exact,core_area_um2,5.32548e+06
kasolite_ras_exact,die_area_um2,5.428e+06
kasolite_ras_exact,excepted_endpoints,12
kasolite_ras_exact,exceptions,8
kasolite_ras_exact,hold_slack_ns,0.086515
kasolite_ras_exact,max_delays_ns,47.52
kasolite_ras_exact,period_ns,7.52
kasolite_ras_exact,power_mw,104.724
kasolite_ras_exact,setup_slack_ns,0.13459
kasolite_ras_exact,synth_cells,116641
kasolite_ras_exact,timed_endpoints,72895
kasolite_ras_exact,wire_length_um,8.12935e+06
kasolite_ras_metal_eco,beam_latency_spread,0
kasolite_ras_metal_eco,bench_beam_latency,9
kasolite_ras_metal_eco,bench_render_cycles,1648
kasolite_ras_metal_eco,cell_area_um2,1.00123e+06
kasolite_ras_metal_eco,core_area_um2,3.09228e+06
kasolite_ras_metal_eco,die_area_um2,3.17052e+06
kasolite_ras_metal_eco,excepted_endpoints,12
kasolite_ras_metal_eco,exceptions,8
kasolite_ras_metal_eco,hold_slack_ns,0.072974
kasolite_ras_metal_eco,max_delays_ns,47.52
kasolite_ras_metal_eco,period_ns,7.52
kasolite_ras_metal_eco,power_mw,49.7817
kasolite_ras_metal_eco,setup_slack_ns,0.521649
kasolite_ras_metal_eco,synth_cells,41783
kasolite_ras_metal_eco,timed_endpoints,43212
kasolite_ras_metal_eco,wire_length_um,3.85397e+06
kasolite_ras_pdk,beam_latency_spread,0
kasolite_ras_pdk,bench_beam_latency,9
kasolite_ras_pdk,bench_render_cycles,1648
kasolite_ras_pdk,cell_area_um2,1.00123e+06
kasolite_ras_pdk,core_area_um2,3.09228e+06
kasolite_ras_pdk,die_area_um2,3.17052e+06
kasolite_ras_pdk,excepted_endpoints,12
kasolite_ras_pdk,exceptions,8
kasolite_ras_pdk,hold_slack_ns,0.063406
kasolite_ras_pdk,max_delays_ns,47.52
kasolite_ras_pdk,period_ns,7.52
kasolite_ras_pdk,power_mw,50.279
kasolite_ras_pdk,setup_slack_ns,0.327439
kasolite_ras_pdk,synth_cells,41783
kasolite_ras_pdk,timed_endpoints,43212
kasolite_ras_pdk,wire_length_um,3.85397e+06
kasolite_ras_spares,beam_latency_spread,0
kasolite_ras_spares,bench_beam_latency,9
kasolite_ras_spares,bench_render_cycles,1648
kasolite_ras_spares,cell_area_um2,1.00123e+06
kasolite_ras_spares,core_area_um2,3.09228e+06
kasolite_ras_spares,die_area_um2,3.17052e+06
kasolite_ras_spares,excepted_endpoints,12
kasolite_ras_spares,exceptions,8
kasolite_ras_spares,hold_slack_ns,0.072763
kasolite_ras_spares,max_delays_ns,47.52
kasolite_ras_spares,period_ns,7.52
kasolite_ras_spares,power_mw,49.7898
kasolite_ras_spares,setup_slack_ns,0.521649
kasolite_ras_spares,synth_cells,41740
kasolite_ras_spares,timed_endpoints,43212
kasolite_ras_spares,wire_length_um,3.85339e+06
