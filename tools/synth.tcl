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
unset_dont_use sg13g2_slgcp_1

# The stagger delay lines stay out of synthesis as boxes: with their delay cells on the core
# clock, no enable of that clock was turned into a clock gate (SEQ-011, "no enable can be
# taken"). The synthesis recipe puts their cells back, under the RTL's names.
read_rtl -top $top -parameter LANES=$::env(LANES) -blackbox delay_line {*}$::env(SYNTH_FILES)

# Every register of the RTL stays under its own name and polarity, so that scan and the
# equivalence proof see the same flops as the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates for load enables of four bits and more, with the kit's gate that has a test
# enable. Synthesis ties that pin low, and the scan stage joins it to scan_en. Up to eight
# registers behind a gate keep its output within the fanout limit, with no tree behind it.
# The SPI target and the TAP run on spi_sclk, on both edges, and keep their multiplexers.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except {u_core.u_host.u_spi u_core.u_test.u_tap}

# Synthesis times every clock at one period, without the constraints: with the core clock
# created on its port, no enable was turned into a clock gate (SEQ-011). The period is the
# core's 7.5 ns less the constraints' 0.225 ns uncertainty and 5% derate. The layout stages
# and sign-off time the netlist against the full constraints. The highest effort gave 0.6%
# less area (2,214,026 against 2,227,720 um2, pads and macros included), but with gated banks
# sign-off's rtl check then found 61 hop-predictor registers whose next states it could not
# pair with the RTL, so the default effort stands.
synthesize -period 6.9 -stages $out_dir/stages

set flow_test_pins_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc
write_netlist $out_dir/$top.boxed.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
