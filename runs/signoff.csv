name,figure,value
uplink_chip,bench_window_cycles,4096
uplink_chip,cell_area_um2,894984
uplink_chip,core_area_um2,2.68599e+06
uplink_chip,die_area_um2,5.40562e+06
uplink_chip,excepted_endpoints,63399
uplink_chip,exceptions,24
uplink_chip,hold_slack_ns,0.1093
uplink_chip,max_delays_ns,32.5
uplink_chip,multicycles,15
uplink_chip,period_ns,7.5
uplink_chip,power_mw,29.7689
uplink_chip,setup_slack_ns,0.066758
uplink_chip,synth_cells,49246
uplink_chip,timed_endpoints,63646
uplink_chip,wire_length_um,3.65705e+06
