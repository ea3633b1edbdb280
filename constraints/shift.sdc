# Scan shift at 40 MHz, four staggered groups

set core_period 25.0
source constraints/clocks.sdc

# Shift mode: test clocking and resets from the pad
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable held, stagger delays selected
set_case_analysis 1 [get_ports scan_en]

# Staggered groups
# Groups 1 to 3 take clocks of their own at the stagger muxes, so that the port budgets
# and the port register skew count from group 0 alone, where every chain begins and ends.
# Their latency still runs through the stagger delays, so crossings keep their offsets.
for {set group 1} {$group < 4} {incr group} {
  create_generated_clock -name clk_group$group -combinational -source [get_ports clk_core] \
    [get_pins u_core.u_clocks.u_group_mux_$group.u_cell/X]
}
set_clock_uncertainty -setup 0.225 [get_clocks clk_group*]
set_clock_uncertainty -hold 0.05 [get_clocks clk_group*]

source constraints/interfaces.sdc
source constraints/tester_ports.sdc

# Host registers in groups 1 and 2 take the group clocks in shift, so the SPI crossing
# bound and the hold exception that the interfaces give clk_core are repeated for them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_group*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_group*] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_group*]
set_false_path -hold -from [get_clocks clk_group*] -to [get_clocks spi_sclk]

# While scan_en is 1 every scan flop loads SCD, so its functional D pin is never sampled.
# Paths launched by the core and group clocks are not timed to those D pins, since between
# groups they span up to three stagger steps either way. SCD and SCE keep their checks,
# paths from the ports keep their own budget, and the SPI crossings keep their bound.
# Proof: the next state is SCE ? SCD : D by the cell's Liberty function, and this mode
# holds scan_en, which drives every SCE, at 1; the scan shift simulation checks it.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*" *]
set_false_path -from [get_clocks {clk_core clk_group*}] \
  -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# Every lane clock gate and every gate that synthesis infers has its test enable on
# scan_en, so it is open throughout shift and its functional enable, which may come from
# another group, is not sampled. Proof: the gate's clock is CLK and latch(GATE | SCE) by its
# Liberty function, with SCE at 1 here.
set test_enabled_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" {*u_lane.u_gate* clockgate*}]
set_false_path -to [get_pins -of_objects $test_enabled_gates -filter "lib_pin_name == GATE"]
