# Synthesis of one unit alone, with the chip's settings, to count what an RTL change costs

source flow/settings.tcl
set out_dir $::env(UNIT_OUT)
set_thread_count 4

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
set_dont_use $dont_use_cells
unset_dont_use sg13g2_slgcp_1
read_rtl -top $::env(UNIT) {*}$::env(UNIT_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
synthesize -period 6.9 -stages $out_dir/stages

write_netlist $out_dir/$::env(UNIT).v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
