name,figure,value
echo_synthesizer,bench_ramp_cycles,3795
echo_synthesizer,cell_area_um2,472885
echo_synthesizer,core_area_um2,5.27832e+06
echo_synthesizer,die_area_um2,5.32694e+06
echo_synthesizer,excepted_endpoints,6030
echo_synthesizer,exceptions,16
echo_synthesizer,hold_slack_ns,0.095727
echo_synthesizer,max_delays_ns,36.837
echo_synthesizer,period_ns,12.207
echo_synthesizer,power_mw,147.33
echo_synthesizer,setup_slack_ns,1.19164
echo_synthesizer,synth_cells,34261
echo_synthesizer,timed_endpoints,36484
echo_synthesizer,wire_length_um,2.43523e+06
echo_synthesizer_compact,bench_ramp_cycles,3795
echo_synthesizer_compact,cell_area_um2,510716
echo_synthesizer_compact,core_area_um2,3.92494e+06
echo_synthesizer_compact,die_area_um2,3.99879e+06
echo_synthesizer_compact,excepted_endpoints,6036
echo_synthesizer_compact,exceptions,16
echo_synthesizer_compact,hold_slack_ns,0.084154
echo_synthesizer_compact,max_delays_ns,36.837
echo_synthesizer_compact,period_ns,12.207
echo_synthesizer_compact,power_mw,150.034
echo_synthesizer_compact,setup_slack_ns,1.08945
echo_synthesizer_compact,synth_cells,34387
echo_synthesizer_compact,timed_endpoints,36502
echo_synthesizer_compact,wire_length_um,3.19155e+06
echo_synthesizer_eco1,bench_ramp_cycles,3795
echo_synthesizer_eco1,cell_area_um2,472955
echo_synthesizer_eco1,core_area_um2,5.27832e+06
echo_synthesizer_eco1,die_area_um2,5.32694e+06
echo_synthesizer_eco1,excepted_endpoints,6032
echo_synthesizer_eco1,exceptions,16
echo_synthesizer_eco1,hold_slack_ns,0.095934
echo_synthesizer_eco1,max_delays_ns,36.837
echo_synthesizer_eco1,period_ns,12.207
echo_synthesizer_eco1,power_mw,147.342
echo_synthesizer_eco1,setup_slack_ns,1.18974
echo_synthesizer_eco1,synth_cells,34307
echo_synthesizer_eco1,timed_endpoints,36490
echo_synthesizer_eco1,wire_length_um,2.43628e+06
echo_synthesizer_eco2,bench_ramp_cycles,3795
echo_synthesizer_eco2,cell_area_um2,487242
echo_synthesizer_eco2,core_area_um2,5.27832e+06
echo_synthesizer_eco2,die_area_um2,5.32694e+06
echo_synthesizer_eco2,excepted_endpoints,6032
echo_synthesizer_eco2,exceptions,16
echo_synthesizer_eco2,hold_slack_ns,0.096549
echo_synthesizer_eco2,max_delays_ns,36.837
echo_synthesizer_eco2,period_ns,12.207
echo_synthesizer_eco2,power_mw,147.496
echo_synthesizer_eco2,setup_slack_ns,1.18483
echo_synthesizer_eco2,synth_cells,34307
echo_synthesizer_eco2,timed_endpoints,36490
echo_synthesizer_eco2,wire_length_um,2.44597e+06
echo_synthesizer_eco3,bench_ramp_cycles,3795
echo_synthesizer_eco3,cell_area_um2,487242
echo_synthesizer_eco3,core_area_um2,5.27832e+06
echo_synthesizer_eco3,die_area_um2,5.32694e+06
echo_synthesizer_eco3,excepted_endpoints,6036
echo_synthesizer_eco3,exceptions,16
echo_synthesizer_eco3,hold_slack_ns,0.096679
echo_synthesizer_eco3,max_delays_ns,36.837
echo_synthesizer_eco3,period_ns,12.207
echo_synthesizer_eco3,power_mw,147.497
echo_synthesizer_eco3,setup_slack_ns,1.18483
echo_synthesizer_eco3,synth_cells,34507
echo_synthesizer_eco3,timed_endpoints,36502
echo_synthesizer_eco3,wire_length_um,2.44956e+06
echo_synthesizer_eco4,bench_ramp_cycles,3795
echo_synthesizer_eco4,cell_area_um2,487242
echo_synthesizer_eco4,core_area_um2,5.27832e+06
echo_synthesizer_eco4,die_area_um2,5.32694e+06
echo_synthesizer_eco4,excepted_endpoints,6036
echo_synthesizer_eco4,exceptions,16
echo_synthesizer_eco4,hold_slack_ns,0.096292
echo_synthesizer_eco4,max_delays_ns,36.837
echo_synthesizer_eco4,period_ns,12.207
echo_synthesizer_eco4,power_mw,147.497
echo_synthesizer_eco4,setup_slack_ns,1.18483
echo_synthesizer_eco4,synth_cells,34387
echo_synthesizer_eco4,timed_endpoints,36502
echo_synthesizer_eco4,wire_length_um,2.44988e+06
echo_synthesizer_fast,bench_ramp_cycles,3795
echo_synthesizer_fast,cell_area_um2,501054
echo_synthesizer_fast,core_area_um2,5.27832e+06
echo_synthesizer_fast,die_area_um2,5.32694e+06
echo_synthesizer_fast,excepted_endpoints,6036
echo_synthesizer_fast,exceptions,16
echo_synthesizer_fast,hold_slack_ns,0.094589
echo_synthesizer_fast,max_delays_ns,34.802
echo_synthesizer_fast,period_ns,10.172
echo_synthesizer_fast,power_mw,176.309
echo_synthesizer_fast,setup_slack_ns,0.895677
echo_synthesizer_fast,synth_cells,36979
echo_synthesizer_fast,timed_endpoints,36502
echo_synthesizer_fast,wire_length_um,2.53003e+06
echo_synthesizer_fast_eco1,bench_ramp_cycles,3795
echo_synthesizer_fast_eco1,cell_area_um2,501054
echo_synthesizer_fast_eco1,core_area_um2,5.27832e+06
echo_synthesizer_fast_eco1,die_area_um2,5.32694e+06
echo_synthesizer_fast_eco1,excepted_endpoints,6036
echo_synthesizer_fast_eco1,exceptions,16
echo_synthesizer_fast_eco1,hold_slack_ns,0.094589
echo_synthesizer_fast_eco1,max_delays_ns,34.802
echo_synthesizer_fast_eco1,period_ns,10.172
echo_synthesizer_fast_eco1,power_mw,176.31
echo_synthesizer_fast_eco1,setup_slack_ns,0.895529
echo_synthesizer_fast_eco1,synth_cells,37198
echo_synthesizer_fast_eco1,timed_endpoints,36502
echo_synthesizer_fast_eco1,wire_length_um,2.53001e+06
