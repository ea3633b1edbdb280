# Core and SPI clocks, shared by every mode

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
