# Scan groups, chains and the scan enable tree on the placed design

source flow/read_design.tcl
source flow/backend_settings.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set flow_test_pins_free 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Core side of a pad
proc pad_core_net {port pin} {
  set term [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$term getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL"} { return [list [$iterm getInst] $pad_pin] }
  }
  error "scan: no pad of $port has a pin $pin"
}

source flow/scan_plan.tcl

# Test enable of the clock gates that synthesis made
# Synthesis ties it low. On scan_en, like the lane gates' own, every gate stays open in shift.
set scan_enable_net [[lindex [pad_core_net scan_en p2c] 1] getNet]
# Every such gate hangs on the core clock or behind a lane gate, and gates rising-edge flops.
set gate_clock_nets [list $clock_net]
foreach gate $lane_gates { lappend gate_clock_nets [[$gate findITerm GCLK] getNet] }
set inferred_gates 0
foreach inst [$block getInsts] {
  if {![string match {clockgate$*} [$inst getName]]} continue
  if {[[$inst findITerm CLK] getNet] ni $gate_clock_nets} {
    error "scan: clock gate [$inst getName] is not on the core clock"
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      error "scan: clock gate [$inst getName] drives [[$iterm getInst] getName], not a scan flop"
    }
  }
  set test_enable [$inst findITerm SCE]
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr inferred_gates
}
puts "scan: test enable of $inferred_gates inferred clock gates on scan_en"

# Group clocks
# The lane gates are kept cells, so they are freed for the move and kept again after it.
for {set k 1} {$k < 4} {incr k} {
  set group_clock [[[$block findInst u_core.u_clocks.u_group_mux_$k.u_cell] findITerm X] getNet]
  foreach inst [concat $group_gates($k) $group_flops($k)] {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $group_clock
    $inst setDoNotTouch $kept
  }
}

# Hold delay after a chain head
# The head is a group-0 flop and the next flop is k stagger steps later, so the crossing
# needs 1.1 times the offset plus 0.65 ns. It is built from the stagger's own delay cell
# and so tracks the offset at every corner.
proc head_delay {net group chain location} {
  global block stagger_cells head_delay_extra_cells
  set master [[ord::get_db] findMaster $::stagger_delay_cell]
  set count [expr {int(ceil(1.1 * $group * $stagger_cells)) + $head_delay_extra_cells}]
  lassign $location x y
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $master scan_head_delay_${chain}_$i]
    set output [odb::dbNet_create $block scan_head_net_${chain}_$i]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# Chains, from adc_data[c] to scan_out[c]
# scan_out is gated by test_mode, so that it stays low in functional mode.
set test_mode_net [[lindex [pad_core_net test_mode p2c] 1] getNet]
set core [$block getCoreArea]
for {set c 0} {$c < 8} {incr c} {
  set previous [[lindex [pad_core_net "adc_data\[$c\]" p2c] 1] getNet]
  set index 0
  foreach inst $chain_flops($c) {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    if {$index == 1 && $chain_group($c) > 0} {
      set previous [head_delay $previous $chain_group($c) $c [centre $inst]]
    }
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    incr index
  }
  lassign [pad_core_net "scan_out\[$c\]" c2p] pad pad_input
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$c]
  set gated [odb::dbNet_create $block scan_out_gated_$c]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  $pad_input disconnect
  $pad_input connect $gated
  lassign [centre $pad] pad_x pad_y
  set x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 10000)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect
set_dont_touch [get_cells scan_head_delay_*]

# Hand-off: groups and chains by netlist instance name, chains from input to output
proc json_names {insts} {
  set names {}
  foreach inst $insts { lappend names "\"[string map {\\ {}} [$inst getName]]\"" }
  return [join $names ",\n      "]
}
set handoff [open $out_dir/scan_chains.json w]
puts $handoff "{\n  \"groups\": \["
for {set k 0} {$k < 4} {incr k} {
  puts $handoff "    {\"group\": $k, \"clock\": \"u_core.clk_group\[$k\]\", \"stagger_steps\": $k, \"flops\": \["
  puts $handoff "      [json_names $group_flops($k)]\]}[expr {$k < 3 ? "," : ""}]"
}
puts $handoff "  \],\n  \"chains\": \["
for {set c 0} {$c < 8} {incr c} {
  puts $handoff "    {\"chain\": $c, \"group\": $chain_group($c), \"scan_in\": \"adc_data\[$c\]\", \"scan_out\": \"scan_out\[$c\]\", \"length\": [llength $chain_flops($c)], \"flops\": \["
  puts $handoff "      [json_names $chain_flops($c)]\]}[expr {$c < 7 ? "," : ""}]"
}
puts $handoff "  \]\n}"
close $handoff

# Chain nets, scan enable tree and legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The scan enable must reach every SCE through a tree within the fanout limit
set scan_enable_loads 0
set widest 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  incr scan_enable_loads
  set widest [expr {max($widest, [llength [[$pin getNet] getITerms]] - 1)}]
}
puts "scan: scan_en reaches $scan_enable_loads scan flops, widest fanout $widest"
if {$widest > 8} { error "scan: scan_en drives $widest pins from one net" }

estimate_parasitics -placement
source flow/timing_report.tcl

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
