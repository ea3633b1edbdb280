# Scan capture at 40 MHz, every group pulsed together

set core_period 25.0
source constraints/clocks.sdc

# Capture mode: test clocking and resets from the pad
set_case_analysis 1 [get_ports test_mode]

# The stagger muxes switch only in the dead periods around scan_en, so during the capture
# pulse they hold the direct clock while scan_en itself is timed to the scan flops.
set stagger_muxes [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_group_mux_*]
# Capture mode: stagger muxes on the direct clock
set_case_analysis 0 [get_pins -of_objects $stagger_muxes -filter "lib_pin_name == S"]

source constraints/interfaces.sdc
source constraints/tester_ports.sdc
source constraints/scan_data.sdc
set_input_delay {*}$tester_timing -max 12.0 [get_ports scan_en]
set_input_delay {*}$tester_timing -min 2.0 [get_ports scan_en]
