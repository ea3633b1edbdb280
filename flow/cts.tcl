# Clock trees, then timing and hold repair in every mode at both corners

source flow/read_corners.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
# Generated clocks at clock muxes can stop the tree builder, so the tree is built in the
# functional mode and the shift mode's group clocks are read after it
read_sdc -mode func constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells scan_head_delay_*]

# Clock trees
# Leaves hold at most eight sinks, the kit's fanout limit, which binds clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_cells
set_propagated_clock [all_clocks]

# SRAM clock branch
# About 1,100 SRAM inputs need up to 1.05 ns of hold at the slow corner, and hold buffers
# alone would take over half of their area cap. The SRAM clock gate moves up the root tree
# to the net nearest to 0.8 ns ahead of where the tree builder hung it.
source flow/clock_report.tcl
estimate_parasitics -placement
set gate_clock [[$block findInst $sram_gate] findITerm CLK]
set gate_arrival [clock_arrival [get_pins $sram_gate/CLK] slow]
set target [expr {$gate_arrival - $sram_clock_lead}]
set best ""
foreach net [$block getNets] {
  if {![string match clknet_*u_core_clk_group_0_* [$net getName]]} continue
  if {[llength [$net getITerms]] > $cts_cluster_size} continue
  set output [$net getFirstOutput]
  set time [clock_arrival [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]] slow]
  if {$time eq ""} continue
  if {$best eq "" || abs($time - $target) < abs($best_time - $target)} {
    set best $net
    set best_time $time
  }
}
unset_dont_touch [get_cells $sram_gate]
$gate_clock disconnect
$gate_clock connect $best
set_dont_touch [get_cells $sram_gate]
puts [format "cts: SRAM clock gate moved to %s, %.2f ns ahead at the slow corner" [$best getName] [expr {$gate_arrival - $best_time}]]

# Port budgets against the built tree
set ::clock_tree_built 1
source flow/read_modes.tcl
estimate_parasitics -placement
report_stage pre_repair

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
set area_before_hold [design_cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_buffer_area [expr {[design_cell_area] - $area_before_hold}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage final

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
