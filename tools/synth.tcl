# Synthesis of uplink_chip, run from the project root by tools/flow.mk

source flow/settings.tcl
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count 4

# Slow corner, cells first since they set the units
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$corner.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef

# Pads come only from the RTL, and the platform's unused cells stay out
set_dont_use $dont_use_cells

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_FILES)

# Every register of the RTL stays under its own name and polarity, so that scan and the
# equivalence proof see the same flops as the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set flow_test_pins_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Highest effort: release 1.1's netlist at the default effort laid out to 56.01% utilization
# in release 1.0's core, over the 56% cap; at this effort it came to 55.89%, with 3,000 um2
# less cell area after the clock tree and better setup, for about three minutes more.
# Releases are rebuilt with the script of their own commit (make release).
synthesize -effort max -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
