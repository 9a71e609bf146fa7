name,figure,value
opu_tile,bench_cycles,7147
opu_tile,bench_issue_rate_pct,100
opu_tile,bench_workload_end_ns,6044.4
opu_tile,bench_workload_start_ns,1777.6
opu_tile,cell_area_um2,2652.8
opu_tile,core_area_um2,4409.87
opu_tile,die_area_um2,4745.79
opu_tile,excepted_endpoints,0
opu_tile,exceptions,4
opu_tile,hold_slack_ns,0.009179
opu_tile,period_ns,1.111
opu_tile,power_mw,4.68612
opu_tile,setup_slack_ns,0.023269
opu_tile,synth_cells,20577
opu_tile,timed_endpoints,9592
opu_tile,wire_length_um,87313.6
opu_top,bench_cycles,7147
opu_top,bench_issue_rate_pct,100
opu_top,bench_workload_end_ns,6044.4
opu_top,bench_workload_start_ns,1777.6
opu_top,cell_area_um2,4102.16
opu_top,core_area_um2,160258
opu_top,die_area_um2,162380
opu_top,excepted_endpoints,338
opu_top,exceptions,16
opu_top,hold_slack_ns,0.006315
opu_top,max_delays_ns,15.111
opu_top,period_ns,1.111
opu_top,power_mw,121.762
opu_top,setup_slack_ns,0.056717
opu_top,synth_cells,22048
opu_top,timed_endpoints,26091
opu_top,wire_length_um,498547
opu_top_eco1,bench_cycles,7168
opu_top_eco1,bench_issue_rate_pct,100
opu_top_eco1,bench_workload_end_ns,6044.4
opu_top_eco1,bench_workload_start_ns,1777.6
opu_top_eco1,cell_area_um2,4143.42
opu_top_eco1,core_area_um2,160258
opu_top_eco1,die_area_um2,162380
opu_top_eco1,excepted_endpoints,338
opu_top_eco1,exceptions,16
opu_top_eco1,hold_slack_ns,0.005483
opu_top_eco1,max_delays_ns,15.111
opu_top_eco1,period_ns,1.111
opu_top_eco1,power_mw,121.757
opu_top_eco1,setup_slack_ns,0.053792
opu_top_eco1,synth_cells,21400
opu_top_eco1,timed_endpoints,26273
opu_top_eco1,wire_length_um,502633
