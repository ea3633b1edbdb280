name,figure,value
uplink_chip,bench_window_cycles,4096
uplink_chip,cell_area_um2,888675
uplink_chip,core_area_um2,2.67509e+06
uplink_chip,die_area_um2,5.46157e+06
uplink_chip,excepted_endpoints,61540
uplink_chip,exceptions,24
uplink_chip,hold_slack_ns,0.051825
uplink_chip,max_delays_ns,32.5
uplink_chip,multicycles,15
uplink_chip,period_ns,7.5
uplink_chip,power_mw,52.5421
uplink_chip,setup_slack_ns,0.329495
uplink_chip,synth_cells,53877
uplink_chip,timed_endpoints,59988
uplink_chip,wire_length_um,3.5393e+06
