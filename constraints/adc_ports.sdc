# ADC samples and pad outputs at the full core clock

set adc_inputs [get_ports adc_data*]
set_input_delay {*}[at_mean_arrival adc_clk] -max 12.0 $adc_inputs
set_input_delay {*}[at_mean_arrival adc_clk] -min 2.0 $adc_inputs

set core_outputs [get_ports {irq frame_sync frame_lock scan_out*}]
set_output_delay -clock clk_core -max -4.5 $core_outputs
set_output_delay -clock clk_core -min 0.0 $core_outputs

# The capture register loads adc_data only at divider phase 7, eight core cycles after
# the adc_clk edge that presents the sample. An assertion in the clocks unit, which every
# testbench run simulates, checks that the capture enable fires in no other cycle. Setup
# is therefore checked at the eighth core edge and hold at the launching edge.
set_multicycle_path -setup -end 8 -from $adc_inputs -to [get_clocks clk_core]
set_multicycle_path -hold -end 7 -from $adc_inputs -to [get_clocks clk_core]
