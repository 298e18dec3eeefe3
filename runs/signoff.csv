name,figure,value
deming_lpm,bench_cycles,62886
deming_lpm,bench_pass_latency_cycles,18
deming_lpm,bench_pass_rate_permille,1000
deming_lpm,cell_area_um2,585614
deming_lpm,core_area_um2,2.33619e+06
deming_lpm,die_area_um2,2.40319e+06
deming_lpm,excepted_endpoints,1576
deming_lpm,exceptions,16
deming_lpm,hold_slack_ns,0.023039
deming_lpm,max_delays_ns,8
deming_lpm,period_ns,8
deming_lpm,power_mw,23.9312
deming_lpm,setup_slack_ns,0.291373
deming_lpm,synth_cells,19900
deming_lpm,timed_endpoints,18747
deming_lpm,wire_length_um,2.41572e+06
deming_lpm-a1,bench_cycles,62886
deming_lpm-a1,bench_pass_latency_cycles,18
deming_lpm-a1,bench_pass_rate_permille,1000
deming_lpm-a1,cell_area_um2,585614
deming_lpm-a1,core_area_um2,2.33619e+06
deming_lpm-a1,die_area_um2,2.40319e+06
deming_lpm-a1,excepted_endpoints,1578
deming_lpm-a1,exceptions,16
deming_lpm-a1,hold_slack_ns,0.022004
deming_lpm-a1,max_delays_ns,8
deming_lpm-a1,period_ns,8
deming_lpm-a1,power_mw,23.934
deming_lpm-a1,setup_slack_ns,0.230274
deming_lpm-a1,synth_cells,20101
deming_lpm-a1,timed_endpoints,18749
deming_lpm-a1,wire_length_um,2.42565e+06
deming_lpm_compact,bench_cycles,62886
deming_lpm_compact,bench_pass_latency_cycles,18
deming_lpm_compact,bench_pass_rate_permille,1000
deming_lpm_compact,cell_area_um2,598585
deming_lpm_compact,core_area_um2,2.27039e+06
deming_lpm_compact,die_area_um2,2.33662e+06
deming_lpm_compact,excepted_endpoints,1570
deming_lpm_compact,exceptions,16
deming_lpm_compact,hold_slack_ns,0.032908
deming_lpm_compact,max_delays_ns,8
deming_lpm_compact,period_ns,8
deming_lpm_compact,power_mw,23.1984
deming_lpm_compact,setup_slack_ns,0.228916
deming_lpm_compact,synth_cells,20101
deming_lpm_compact,timed_endpoints,18721
deming_lpm_compact,wire_length_um,2.46093e+06
