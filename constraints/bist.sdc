# Memory BIST at the full core clock

set core_period 7.5
source constraints/clocks.sdc
source constraints/adc_interface.sdc

# BIST mode: test clocking and resets from the pad
set_case_analysis 1 [get_ports test_mode]
# BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc
source constraints/adc_ports.sdc
source constraints/scan_data.sdc
