# Scan shift at 40 MHz, four staggered groups

set core_period 25.0
source constraints/clocks.sdc

# Shift mode: test clocking and resets from the pad
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable held, stagger delays selected
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc
source constraints/tester_ports.sdc

# While scan_en is 1 every scan flop loads SCD, so its functional D pin is never sampled.
# Hold is left out on those D pins alone, for paths that start at a register. SCD and SCE
# keep it, and so do paths from the ports, which keep their own hold budget.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*" *]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
