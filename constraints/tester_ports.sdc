# Tester timing at 40 MHz for the scan modes

# The tester times the pins against the clock at its pad
set tester_timing [list -clock clk_core]
set tester_inputs [get_ports adc_data*]
set tester_outputs [get_ports {adc_clk irq frame_sync frame_lock scan_out*}]
set_input_delay {*}$tester_timing -max 12.0 $tester_inputs
set_input_delay {*}$tester_timing -min 2.0 $tester_inputs
set_output_delay {*}$tester_timing -max 13.0 $tester_outputs
set_output_delay {*}$tester_timing -min 0.0 $tester_outputs
