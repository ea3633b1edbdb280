# Pad drivers, loads and the SPI interface, shared by every mode

source /opt/signoff/sdc.tcl

set board_driver sg13g2_buf_4
set_driving_cell -lib_cell $board_driver -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# SPI target, mode 0
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
# The SPI master times its pins against SCLK at the pad, not at the registers
set spi_sclk_timing [list -clock spi_sclk]
set_input_delay {*}$spi_sclk_timing -clock_fall -max 15.0 $spi_inputs
set_input_delay {*}$spi_sclk_timing -clock_fall -min 0.0 $spi_inputs
set_output_delay {*}$spi_sclk_timing -max 10.0 [get_ports spi_miso]
set_output_delay {*}$spi_sclk_timing -min 0.0 [get_ports spi_miso]

# MISO's output enable follows spi_cs_n, which falls 24 SCLK periods before the master
# first samples MISO (the status byte) and rises after its last sample, so neither edge
# of the enable is ever sampled. The testbench asserts that MISO is driven at every
# sample, and this one combinational path is not timed.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# The chip reset is asserted asynchronously and released through the core synchronizer
# or at the next SPI transfer. Its pad is bounded to one core period at every register it
# reaches, and has no hold check.
set reset_endpoints [concat [all_registers -async_pins] [all_registers -data_pins]]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_endpoints
set_false_path -hold -from [get_ports rst_n]

# Requests and acknowledges between the SPI and core domains pass two-flop synchronizers,
# with the data held until the acknowledge. We bound each crossing to one core period so
# the held data settles before the synchronized request is seen, and skip hold, which has
# no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
