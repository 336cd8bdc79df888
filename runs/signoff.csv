name,figure,value
maunder_gemv,bench_bubble_end_ns,1505.13
maunder_gemv,bench_bubble_start_ns,422.979
maunder_gemv,bench_cycles,2385
maunder_gemv,bench_full_end_ns,2194.88
maunder_gemv,bench_full_start_ns,295.003
maunder_gemv,bench_nonzeros_per_cycle,63.5
maunder_gemv,bench_stall_end_ns,1706.5
maunder_gemv,bench_stall_start_ns,671.403
maunder_gemv,cell_area_um2,4272.77
maunder_gemv,core_area_um2,17852.4
maunder_gemv,die_area_um2,19035.4
maunder_gemv,excepted_endpoints,0
maunder_gemv,exceptions,1
maunder_gemv,hold_slack_ns,0.008486
maunder_gemv,period_ns,0.941
maunder_gemv,power_mw,69.6722
maunder_gemv,setup_slack_ns,0.029103
maunder_gemv,synth_cells,19900
maunder_gemv,timed_endpoints,34126
maunder_gemv,wire_length_um,202093
maunder_gemv-1.1,bench_bubble_end_ns,1505.13
maunder_gemv-1.1,bench_bubble_start_ns,422.979
maunder_gemv-1.1,bench_cycles,2385
maunder_gemv-1.1,bench_full_end_ns,2194.88
maunder_gemv-1.1,bench_full_start_ns,295.003
maunder_gemv-1.1,bench_nonzeros_per_cycle,63.5
maunder_gemv-1.1,bench_stall_end_ns,1706.5
maunder_gemv-1.1,bench_stall_start_ns,671.403
maunder_gemv-1.1,cell_area_um2,4272.77
maunder_gemv-1.1,core_area_um2,17852.4
maunder_gemv-1.1,die_area_um2,19035.4
maunder_gemv-1.1,excepted_endpoints,8
maunder_gemv-1.1,exceptions,2
maunder_gemv-1.1,hold_slack_ns,0.008485
maunder_gemv-1.1,period_ns,0.941
maunder_gemv-1.1,power_mw,69.6711
maunder_gemv-1.1,setup_slack_ns,0.029103
maunder_gemv-1.1,synth_cells,19900
maunder_gemv-1.1,timed_endpoints,34126
maunder_gemv-1.1,wire_length_um,202768
maunder_gemv-1.2,bench_bubble_end_ns,1504.19
maunder_gemv-1.2,bench_bubble_start_ns,422.038
maunder_gemv-1.2,bench_cycles,2384
maunder_gemv-1.2,bench_full_end_ns,2194.88
maunder_gemv-1.2,bench_full_start_ns,295.003
maunder_gemv-1.2,bench_nonzeros_per_cycle,63.53
maunder_gemv-1.2,bench_stall_end_ns,1706.5
maunder_gemv-1.2,bench_stall_start_ns,671.403
maunder_gemv-1.2,cell_area_um2,3861.21
maunder_gemv-1.2,core_area_um2,17852.4
maunder_gemv-1.2,die_area_um2,19035.4
maunder_gemv-1.2,excepted_endpoints,8
maunder_gemv-1.2,exceptions,2
maunder_gemv-1.2,hold_slack_ns,0.007016
maunder_gemv-1.2,period_ns,0.941
maunder_gemv-1.2,power_mw,66.621
maunder_gemv-1.2,setup_slack_ns,0.032833
maunder_gemv-1.2,stdcell_power_mw,19.7411
maunder_gemv-1.2,synth_cells,18081
maunder_gemv-1.2,timed_endpoints,29299
maunder_gemv-1.2,wire_length_um,181406
maunder_gemv-1.3,bench_bubble_end_ns,1504.19
maunder_gemv-1.3,bench_bubble_start_ns,422.038
maunder_gemv-1.3,bench_cycles,2384
maunder_gemv-1.3,bench_full_end_ns,2194.88
maunder_gemv-1.3,bench_full_start_ns,295.003
maunder_gemv-1.3,bench_nonzeros_per_cycle,63.53
maunder_gemv-1.3,bench_stall_end_ns,1706.5
maunder_gemv-1.3,bench_stall_start_ns,671.403
maunder_gemv-1.3,cell_area_um2,3747.53
maunder_gemv-1.3,core_area_um2,17852.4
maunder_gemv-1.3,die_area_um2,19035.4
maunder_gemv-1.3,excepted_endpoints,8
maunder_gemv-1.3,exceptions,2
maunder_gemv-1.3,hold_slack_ns,0.004722
maunder_gemv-1.3,period_ns,0.941
maunder_gemv-1.3,power_mw,65.591
maunder_gemv-1.3,setup_slack_ns,0.031267
maunder_gemv-1.3,stdcell_power_mw,18.7111
maunder_gemv-1.3,synth_cells,18081
maunder_gemv-1.3,timed_endpoints,29299
maunder_gemv-1.3,wire_length_um,177456
maunder_gemv-1.4,bench_bubble_end_ns,1504.19
maunder_gemv-1.4,bench_bubble_start_ns,422.038
maunder_gemv-1.4,bench_cycles,2384
maunder_gemv-1.4,bench_full_end_ns,2194.88
maunder_gemv-1.4,bench_full_start_ns,295.003
maunder_gemv-1.4,bench_nonzeros_per_cycle,63.53
maunder_gemv-1.4,bench_stall_end_ns,1706.5
maunder_gemv-1.4,bench_stall_start_ns,671.403
maunder_gemv-1.4,cell_area_um2,3747.53
maunder_gemv-1.4,core_area_um2,17852.4
maunder_gemv-1.4,die_area_um2,19035.4
maunder_gemv-1.4,excepted_endpoints,8
maunder_gemv-1.4,exceptions,2
maunder_gemv-1.4,hold_slack_ns,0.004729
maunder_gemv-1.4,period_ns,0.941
maunder_gemv-1.4,power_mw,65.5913
maunder_gemv-1.4,setup_slack_ns,0.031269
maunder_gemv-1.4,stdcell_power_mw,18.7113
maunder_gemv-1.4,synth_cells,17951
maunder_gemv-1.4,timed_endpoints,29299
maunder_gemv-1.4,wire_length_um,177801
maunder_gemv_1250,bench_bubble_end_ns,1280.4
maunder_gemv_1250,bench_bubble_start_ns,360.4
maunder_gemv_1250,bench_cycles,2386
maunder_gemv_1250,bench_full_end_ns,1866
maunder_gemv_1250,bench_full_start_ns,250.8
maunder_gemv_1250,bench_nonzeros_per_cycle,63.47
maunder_gemv_1250,bench_stall_end_ns,1450.8
maunder_gemv_1250,bench_stall_start_ns,570.8
maunder_gemv_1250,cell_area_um2,5350.23
maunder_gemv_1250,core_area_um2,17852.4
maunder_gemv_1250,die_area_um2,19035.4
maunder_gemv_1250,excepted_endpoints,8
maunder_gemv_1250,exceptions,2
maunder_gemv_1250,hold_slack_ns,0.003927
maunder_gemv_1250,period_ns,0.8
maunder_gemv_1250,power_mw,85.4608
maunder_gemv_1250,setup_slack_ns,0.002986
maunder_gemv_1250,synth_cells,25759
maunder_gemv_1250,timed_endpoints,39657
maunder_gemv_1250,wire_length_um,221461
maunder_gemv_1250-2.1,bench_bubble_end_ns,1279.6
maunder_gemv_1250-2.1,bench_bubble_start_ns,359.6
maunder_gemv_1250-2.1,bench_cycles,2385
maunder_gemv_1250-2.1,bench_full_end_ns,1866
maunder_gemv_1250-2.1,bench_full_start_ns,250.8
maunder_gemv_1250-2.1,bench_nonzeros_per_cycle,63.5
maunder_gemv_1250-2.1,bench_stall_end_ns,1450.8
maunder_gemv_1250-2.1,bench_stall_start_ns,570.8
maunder_gemv_1250-2.1,cell_area_um2,4785.24
maunder_gemv_1250-2.1,core_area_um2,17852.4
maunder_gemv_1250-2.1,die_area_um2,19035.4
maunder_gemv_1250-2.1,excepted_endpoints,8
maunder_gemv_1250-2.1,exceptions,2
maunder_gemv_1250-2.1,hold_slack_ns,0.007629
maunder_gemv_1250-2.1,period_ns,0.8
maunder_gemv_1250-2.1,power_mw,81.6935
maunder_gemv_1250-2.1,setup_slack_ns,0.0023
maunder_gemv_1250-2.1,stdcell_power_mw,26.5782
maunder_gemv_1250-2.1,synth_cells,22840
maunder_gemv_1250-2.1,timed_endpoints,34180
maunder_gemv_1250-2.1,wire_length_um,208771
maunder_gemv_1250-2.2,bench_bubble_end_ns,1279.6
maunder_gemv_1250-2.2,bench_bubble_start_ns,359.6
maunder_gemv_1250-2.2,bench_cycles,2385
maunder_gemv_1250-2.2,bench_full_end_ns,1866
maunder_gemv_1250-2.2,bench_full_start_ns,250.8
maunder_gemv_1250-2.2,bench_nonzeros_per_cycle,63.5
maunder_gemv_1250-2.2,bench_stall_end_ns,1450.8
maunder_gemv_1250-2.2,bench_stall_start_ns,570.8
maunder_gemv_1250-2.2,cell_area_um2,4785.24
maunder_gemv_1250-2.2,core_area_um2,17852.4
maunder_gemv_1250-2.2,die_area_um2,19035.4
maunder_gemv_1250-2.2,excepted_endpoints,8
maunder_gemv_1250-2.2,exceptions,2
maunder_gemv_1250-2.2,hold_slack_ns,0.007654
maunder_gemv_1250-2.2,period_ns,0.8
maunder_gemv_1250-2.2,power_mw,81.6941
maunder_gemv_1250-2.2,setup_slack_ns,0.002553
maunder_gemv_1250-2.2,stdcell_power_mw,26.5789
maunder_gemv_1250-2.2,synth_cells,22738
maunder_gemv_1250-2.2,timed_endpoints,34180
maunder_gemv_1250-2.2,wire_length_um,209000
maunder_gemv_256x128,bench_bubble_end_ns,1504.19
maunder_gemv_256x128,bench_bubble_start_ns,422.038
maunder_gemv_256x128,bench_cycles,2384
maunder_gemv_256x128,bench_full_end_ns,2194.88
maunder_gemv_256x128,bench_full_start_ns,295.003
maunder_gemv_256x128,bench_nonzeros_per_cycle,63.53
maunder_gemv_256x128,bench_stall_end_ns,1706.5
maunder_gemv_256x128,bench_stall_start_ns,671.403
maunder_gemv_256x128,cell_area_um2,3738.53
maunder_gemv_256x128,core_area_um2,17852.4
maunder_gemv_256x128,die_area_um2,19035.4
maunder_gemv_256x128,excepted_endpoints,8
maunder_gemv_256x128,exceptions,2
maunder_gemv_256x128,hold_slack_ns,0.00491
maunder_gemv_256x128,period_ns,0.941
maunder_gemv_256x128,power_mw,62.4306
maunder_gemv_256x128,setup_slack_ns,0.027877
maunder_gemv_256x128,stdcell_power_mw,18.9894
maunder_gemv_256x128,synth_cells,17935
maunder_gemv_256x128,timed_endpoints,29207
maunder_gemv_256x128,wire_length_um,173588
maunder_gemv_256x128-3.1,bench_bubble_end_ns,1504.19
maunder_gemv_256x128-3.1,bench_bubble_start_ns,422.038
maunder_gemv_256x128-3.1,bench_cycles,2384
maunder_gemv_256x128-3.1,bench_full_end_ns,2194.88
maunder_gemv_256x128-3.1,bench_full_start_ns,295.003
maunder_gemv_256x128-3.1,bench_nonzeros_per_cycle,63.53
maunder_gemv_256x128-3.1,bench_stall_end_ns,1706.5
maunder_gemv_256x128-3.1,bench_stall_start_ns,671.403
maunder_gemv_256x128-3.1,cell_area_um2,3739.29
maunder_gemv_256x128-3.1,core_area_um2,17852.4
maunder_gemv_256x128-3.1,die_area_um2,19035.4
maunder_gemv_256x128-3.1,excepted_endpoints,8
maunder_gemv_256x128-3.1,exceptions,2
maunder_gemv_256x128-3.1,hold_slack_ns,0.00491
maunder_gemv_256x128-3.1,period_ns,0.941
maunder_gemv_256x128-3.1,power_mw,62.4337
maunder_gemv_256x128-3.1,setup_slack_ns,0.016504
maunder_gemv_256x128-3.1,stdcell_power_mw,18.9925
maunder_gemv_256x128-3.1,synth_cells,17932
maunder_gemv_256x128-3.1,timed_endpoints,29207
maunder_gemv_256x128-3.1,wire_length_um,173936
