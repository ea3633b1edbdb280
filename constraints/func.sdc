# Functional mode

set core_period 7.5
source constraints/clocks.sdc
source constraints/adc_interface.sdc

# Mode pins. The layout flow sets flow_test_pins_free, so that scan and test paths are
# placed and repaired along with the function. The pins change only in the dead periods
# of the test protocol, so a plain functional cycle is ample for them there.
if {[info exists flow_test_pins_free]} {
  source constraints/interfaces.sdc
  set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports {test_mode scan_en}]
  # test_mode never changes while the SPI target or the TAP runs, and the sign-off modes hold
  # it constant, so the flow leaves out its paths into the spi_sclk domain.
  set_false_path -from [get_ports test_mode] -to [get_clocks spi_sclk]
} else {
  # Functional mode: test logic off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  source constraints/interfaces.sdc
  source constraints/scan_data.sdc
}

source constraints/adc_ports.sdc
