# Forwarded ADC clock, for the modes at the full core clock

# The divider register drives the adc_clk pad directly, so the forwarded clock is defined on
# the output port, where the ADC times its samples. No clock sits on the register output,
# which the tree builder cannot take.
create_generated_clock -name adc_clk -source [get_ports clk_core] -divide_by 16 [get_ports adc_clk]
