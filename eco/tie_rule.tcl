# Metal-only patch of release 1.2's layout: the hop word's tie rule from the reserve's cells
#
# The frame's best-hit compare (hit_score > best_score) is a ripple whose lowest stage is
# one AND-OR cell, h0 & ~b0. Replacing that node with h0 & ~b0 | take & (h0 | ~b0) turns
# the compare into hit_score >= best_score wherever take is 1, which is the rule's
# "takes it on a tie". The rest is the window mark, one spare flip-flop, and its logic.

source flow/read_corners.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set hop u_core.u_hop_predictor

# Lookups
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "tie rule: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "tie rule: [$inst getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "tie rule: [$net getName] has no driver"
}

proc master_of {inst} { [$inst getMaster] getName }

# Output net of a register of the RTL, whatever flip-flop synthesis gave it
proc register {name} {
  foreach suffix {$_DFFE_PN0P_ $_DFF_PN0_ $_DFFE_PN1P_ $_DFF_PN1_} {
    set inst [[ord::get_db_block] findInst $name$suffix]
    if {$inst ne "NULL"} { return [pin_net $inst Q] }
  }
  error "tie rule: no register $name"
}

# Registers of the compare
set hit_score0 [register u_core.u_correlator.hit_score\[0\]]
set hit_channel [register u_core.u_correlator.hit_channel]
set hit_carrier0 [register u_core.u_correlator.hit_carrier\[0\]]
set hit_carrier1 [register u_core.u_correlator.hit_carrier\[1\]]
set win_done [register u_core.u_capture.win_done]
foreach parity {0 1} {
  set best_score0($parity) [register $hop.best_score\[$parity\]\[0\]]
  set best_channel($parity) [register $hop.best_channel\[$parity\]]
  set best_carrier0($parity) [register $hop.best_carrier\[$parity\]\[0\]]
  set best_carrier1($parity) [register $hop.best_carrier\[$parity\]\[1\]]
}

# Lowest stage of the compare: the AND-OR cell that takes best_score[0][0] and
# best_score[1][0] with their parity selects, and hit_score[0] through an inverter
set lowest {}
foreach iterm [$best_score0(0) getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_a221oi_* [master_of $inst]]} continue
  set nets [lmap pin {A1 A2 B1 B2 C1} { pin_net $inst $pin }]
  if {[lsearch -exact $nets $best_score0(1)] < 0} continue
  set inverter [driver [pin_net $inst C1]]
  if {[string match sg13g2_inv_* [master_of $inverter]] && [pin_net $inverter A] eq $hit_score0} {
    lappend lowest $inst
  }
}
if {[llength $lowest] != 1} { error "tie rule: [llength $lowest] cells for the compare's lowest stage" }
set lowest [lindex $lowest 0]
set greater_low [pin_net $lowest Y]
set hit_score0_low [pin_net $lowest C1]

# hit_parity: the select beside best_score[1][0]
if {[pin_net $lowest A2] eq $best_score0(1)} {
  set parity_one [pin_net $lowest A1]
} elseif {[pin_net $lowest B2] eq $best_score0(1)} {
  set parity_one [pin_net $lowest B1]
} else {
  error "tie rule: best_score\[1\]\[0\] is not on A2 or B2 of [$lowest getName]"
}

# hit_parity reaches the compare through a string of repair buffers and inverters, over
# a nanosecond after it is formed, so the patch takes it at its source, through a strong
# spare buffer to spare the source's load
proc source_copy {net} {
  set found $net
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [driver $net]
    if {![regexp {^sg13g2_(buf|inv)_} [master_of $inst]]} break
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [master_of $inst]]}]
    set net [pin_net $inst A]
    if {!$inverted} { set found $net }
  }
  return $found
}
set parity_source [source_copy $parity_one]
puts "tie rule: hit_parity taken at [$parity_source getName], not [$parity_one getName]"

# Enables of the best-hit clock gates, hit_counts & better for each parity, and the
# hit_counts term of each
proc gate_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [driver $net]
    set master [master_of $inst]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} { return $inst }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { error "tie rule: [$inst getName] ($master) in a gated clock" }
    set net [pin_net $inst A]
  }
  error "tie rule: no clock gate above [$net getName]"
}

foreach parity {0 1} {
  set flop [find_inst "$hop.best_score\[$parity\]\[0\]\$_DFFE_PN0P_"]
  set taken($parity) [pin_net [gate_of [pin_net $flop CLK]] GATE]
  set gate_and($parity) [driver $taken($parity)]
  if {![string match sg13g2_and2_* [master_of $gate_and($parity)]]} {
    error "tie rule: [$taken($parity) getName] is not driven by an AND"
  }
}
set inputs(0) [lmap pin {A B} { pin_net $gate_and(0) $pin }]
set inputs(1) [lmap pin {A B} { pin_net $gate_and(1) $pin }]
set better [lmap net $inputs(0) {
  if {[lsearch -exact $inputs(1) $net] < 0} continue
  set net
}]
if {[llength $better] != 1} { error "tie rule: the gate ANDs share [llength $better] inputs" }
foreach parity {0 1} {
  set counts($parity) [lmap net $inputs($parity) {
    if {[lsearch -exact $inputs([expr {1 - $parity}]) $net] >= 0} continue
    set net
  }]
  if {[llength $counts($parity)] != 1} { error "tie rule: no single hit_counts term at the parity $parity gate" }
}

set reset [pin_net [find_inst "$hop.best_score\[0\]\[0\]\$_DFFE_PN0P_"] RESET_B]

# Spare clusters by distance from the compare
set here [$lowest getLocation]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster $inst
}
set order [lsort -real -index 1 [lmap cluster [dict keys $clusters] {
  set first [lindex [dict get $clusters $cluster] 0]
  lassign [$first getLocation] x y
  list $cluster [expr {hypot($x - [lindex $here 0], $y - [lindex $here 1]) / 1000.0}]
}]]

# The nearest free spare of a kind, which leaves its cluster's list
set used {}
proc take {kind function} {
  global clusters order used
  foreach entry $order {
    set cluster [lindex $entry 0]
    foreach inst [dict get $clusters $cluster] {
      if {[regexp "^${cluster}_${kind}_\\d+\$" [$inst getName]] && [lsearch -exact $used $inst] < 0} {
        lappend used $inst
        puts [format "tie rule: %-22s %-18s %s" [$inst getName] [master_of $inst] $function]
        return $inst
      }
    }
  }
  error "tie rule: no spare $kind left"
}

# Pins leave their tie and join the function
# The reserve is dont_touch, so that no repair sizes or removes it, and a spare is let go
# only while its pins move.
proc wire {inst pin net} {
  global touched
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set net_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_kept
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  dict set touched $name $net
  return $net
}

proc cell {kind function inputs output} {
  set inst [take $kind $function]
  foreach {pin net} $inputs { wire $inst $pin $net }
  set net [new_net eco_tie_$function]
  wire $inst [lindex $output 0] $net
  return $net
}

set touched [dict create]
global_route -start_incremental

# best hit's channel, carrier bits 1:0 and score bit 0 at the hit's parity
set parity_hit [cell buf parity_hit [list A $parity_source] X]
set best_channel_hit [cell mux2 best_channel_hit [list A0 $best_channel(0) A1 $best_channel(1) S $parity_hit] X]
set best_carrier0_hit [cell mux2 best_carrier0_hit [list A0 $best_carrier0(0) A1 $best_carrier0(1) S $parity_hit] X]
set best_carrier1_hit [cell mux2 best_carrier1_hit [list A0 $best_carrier1(0) A1 $best_carrier1(1) S $parity_hit] X]
set best_score0_hit [cell mux2 best_score0_hit [list A0 $best_score0(0) A1 $best_score0(1) S $parity_hit] X]

# channel and carrier distance mod 4
set channel_differs [cell xor2 channel_differs [list A $hit_channel B $best_channel_hit] X]
set carrier_odd [cell xor2 carrier_odd [list A $hit_carrier0 B $best_carrier0_hit] X]
set carrier_bit1 [cell xor2 carrier_bit1 [list A $hit_carrier1 B $best_carrier1_hit] X]

# Window mark, which only a spare flip-flop can hold; it stays off the chains
set mark_flop [take sdfrbpq tie_marked]
set tie_marked [new_net eco_tie_marked]
wire $mark_flop Q $tie_marked
wire $mark_flop RESET_B $reset

# tie_takes = tie_marked & same channel & odd distance
set takes_n [cell nand2 takes_n [list A $tie_marked B $carrier_odd] Y]
set tie_takes [cell nor2 tie_takes [list A $channel_differs B $takes_n] Y]

# Lowest stage with take as its carry-in. Its old loads are taken first, since the new
# AND-OR cell joins the same net.
set compare_loads [lmap iterm [$greater_low getITerms] {
  if {![$iterm isInputSignal]} continue
  list [$iterm getInst] [[$iterm getMTerm] getName]
}]
set not_lower [cell nand2 score0_not_lower [list A $hit_score0_low B $best_score0_hit] Y]
set greater_low_n [cell a21oi greater_low_n [list A1 $tie_takes A2 $not_lower B1 $greater_low] Y]
set greater_taken [cell inv greater_taken [list A $greater_low_n] Y]
foreach load $compare_loads {
  wire {*}$load $greater_taken
}

# Mark: cleared at win_done and when the best changes, set by a hit on the best's
# channel 2 (mod 4) carriers from it. better comes late, so it enters at the last cell:
# next = ~(hit_counts & better | win_done | ~(tie_marked | hit_counts & marks)).
set counts_n [cell nor2 hit_counts_n [list A $counts(0) B $counts(1)] Y]
set hit_counts [cell inv hit_counts [list A $counts_n] Y]
set even [cell nor2 even_same_channel [list A $channel_differs B $carrier_odd] Y]
set marks_n [cell nand2 marks_n [list A $even B $carrier_bit1] Y]
set marks [cell nor2 marks_counted [list A $counts_n B $marks_n] Y]
set win_done_n [cell inv win_done_n [list A $win_done] Y]
set hold_n [cell o21ai hold_n [list A1 $tie_marked A2 $marks B1 $win_done_n] Y]
set mark_next [cell a21oi mark_next [list A1 $hit_counts A2 $better B1 $hold_n] Y]
wire $mark_flop D $mark_next

# Route the touched nets again: every wire of theirs goes, the rest stays
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental
puts "tie rule: [llength $used] spare cells, [dict size $touched] nets to route again"

# Timing on the global routes, at the slow corner's worst paths through the patch
estimate_parasitics -global_routing
set_mode func
report_checks -through [get_pins -of_objects [get_nets eco_tie_greater_taken]] -path_delay max -digits 3 \
  -format full_clock_expanded > $out_dir/setup_global.rpt
report_checks -to [get_pins [$mark_flop getName]/D] -path_delay max -digits 3 >> $out_dir/setup_global.rpt
foreach net [list $taken(0) $taken(1) $counts(0) $counts(1)] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      report_checks -to [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -path_delay max -digits 3 \
        >> $out_dir/setup_global.rpt
    }
  }
}
report_checks -through [get_pins -of_objects [get_nets eco_tie_greater_taken]] -path_delay min -digits 3 \
  > $out_dir/hold_global.rpt
if {[info exists ::env(PATCH_GLOBAL_ONLY)]} {
  write_db $out_dir/global.odb
  exit
}

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
if {[check_antennas -report_file $out_dir/antenna.rpt]} {
  puts "tie rule: antenna violations on the patch's nets, see antenna.rpt"
}

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def

# Cells taken and the length of every new net
set report [open $out_dir/patch.rpt w]
foreach inst $used {
  lassign [$inst getLocation] x y
  puts $report [format "cell %s %s %.2f %.2f" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  puts $report [format "net %s %.1f" $name $length]
}
close $report
