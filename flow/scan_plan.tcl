# Scan groups and chains from the placed flops

# Flops and clock gates of the core clock
set clock_net [[[$block findInst $sram_gate] findITerm CLK] getNet]
set scan_flops {}
set lane_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_slgcp* $master] && [$inst getName] ne $sram_gate} {
    lappend lane_gates $inst
  }
}

# A gated branch moves as one item, so that each gate and its flops share a group clock
# Flops behind a gate, also behind the gates that synthesis put inside a gated lane
proc gated_members {gate} {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match sg13g2_sdfrbp* $master]} {
      lappend members $inst
    } elseif {[string match sg13g2_slgcp* $master]} {
      lappend members {*}[gated_members $inst]
    }
  }
  return $members
}
set gated_flops {}
set members_of [dict create]
foreach gate $lane_gates {
  set members [gated_members $gate]
  lappend gated_flops {*}$members
  dict set members_of $gate $members
}
set flop_count [expr {[llength $scan_flops] + [llength $gated_flops]}]

# Port registers join group 0 wherever they are placed, so that every port path is
# timed on the unstaggered clock. So do the registers that feed an SRAM input: the SRAMs
# take the direct clock, and in shift group 3 launches 20 ns late at the slow corner, which
# left deep paths into the SRAMs short of setup.
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set port_registers [dict create]
foreach cell [concat \
    [get_fanin -to [get_ports $group0_outputs] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports $group0_inputs] -endpoints_only -only_cells] \
    [get_fanin -to $sram_inputs -startpoints_only -only_cells]] {
  if {[get_full_name $cell] eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict set port_registers [$inst getName] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A gate with a port register behind it goes to group 0 with all its flops
set forced_gates {}
foreach gate $lane_gates {
  foreach inst [dict get $members_of $gate] {
    if {[dict exists $port_registers [$inst getName]]} {
      lappend forced_gates $gate
      break
    }
  }
}
set forced_flops {}
foreach gate $forced_gates {
  foreach inst [dict get $members_of $gate] {
    lappend forced_flops $inst
    dict unset port_registers [$inst getName]
  }
}
lappend forced_flops {*}[dict values $port_registers]

# Items: {x y weight instance}
set items {}
foreach inst $scan_flops {
  if {![dict exists $port_registers [$inst getName]]} {
    lappend items [list {*}[centre $inst] 1 $inst]
  }
}
foreach gate $lane_gates {
  if {$gate in $forced_gates} continue
  set members [dict get $members_of $gate]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $gate]
}

# Fill one side up to its target along an axis. An item that would overshoot goes to
# the other side, so that the single flops behind it make the count exact.
proc split_items {items target axis} {
  set taken {}
  set rest {}
  set weight 0
  foreach item [lsort -integer -index $axis $items] {
    set item_weight [lindex $item 2]
    if {$weight + $item_weight <= $target} {
      lappend taken $item
      incr weight $item_weight
    } else {
      lappend rest $item
    }
  }
  list $taken $rest
}

# Four regions of equal flop count: group 0 north-west, then anticlockwise
set group_target [list]
for {set k 0} {$k < 4} {incr k} {
  lappend group_target [expr {$flop_count / 4 + ($k < $flop_count % 4 ? 1 : 0)}]
}
set forced [llength $forced_flops]
lassign [split_items $items [expr {[lindex $group_target 1] + [lindex $group_target 2]}] 1] south north
lassign [split_items $north [expr {[lindex $group_target 0] - $forced}] 0] region(0) region(3)
lassign [split_items $south [lindex $group_target 1] 0] region(1) region(2)

# Each region's flops, gated branches expanded
for {set k 0} {$k < 4} {incr k} {
  set group_flops($k) {}
  set group_gates($k) {}
  foreach item $region($k) {
    set inst [lindex $item 3]
    if {[dict exists $members_of $inst]} {
      lappend group_gates($k) $inst
      lappend group_flops($k) {*}[dict get $members_of $inst]
    } else {
      lappend group_flops($k) $inst
    }
  }
}
lappend group_flops(0) {*}$forced_flops
lappend group_gates(0) {*}$forced_gates
for {set k 0} {$k < 4} {incr k} {
  set share [expr {100.0 * [llength $group_flops($k)] / $flop_count}]
  puts [format "scan: group %d has %d flops (%.1f%%) and %d clock gates" $k [llength $group_flops($k)] $share [llength $group_gates($k)]]
  if {$share > 30.0} { error "scan: group $k holds over 30% of the scan flops" }
}

# Heads and tails from group 0
# Every chain begins and ends on a group-0 flop. Those of a delayed group's chains are
# taken from group 0's edge nearest that chain, and never from a synchronizer's first stage.
set spare_group0 {}
foreach inst $group_flops(0) {
  if {![regexp {\.stage1(\$|$)} [$inst getName]] && $inst ni $forced_flops} {
    lappend spare_group0 $inst
  }
}
proc take_nearest {point} {
  upvar spare_group0 spare
  lassign $point px py
  set best -1
  set best_distance 0
  set index 0
  foreach inst $spare {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $spare $best]
  set spare [lreplace $spare $best $best]
  return $inst
}

# Serpentine order through a set of flops: strips along the longer side of their box,
# walked in turn in opposite directions
proc serpentine {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set along [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]
  set strips [expr {max(1, round(sqrt([llength $flops] / 2.0)))}]
  set keyed {}
  foreach inst $flops x $xs y $ys { lappend keyed [list $x $y $inst] }
  set ordered {}
  set strip_size [expr {int(ceil([llength $keyed] / double($strips)))}]
  set keyed [lsort -integer -index $across $keyed]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $keyed [expr {$s * $strip_size}] [expr {($s + 1) * $strip_size - 1}]]
    set order [expr {$s % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $order -index $along $strip] { lappend ordered [lindex $entry 2] }
  }
  return $ordered
}

# Two chains a group, each region halved across its longer side
set taken [dict create]
set chain_index 0
foreach k {1 2 3} {
  set ordered [serpentine $group_flops($k)]
  set middle [expr {[llength $ordered] / 2}]
  foreach half [list [lrange $ordered 0 [expr {$middle - 1}]] [lrange $ordered $middle end]] {
    set head [take_nearest [centre [lindex $half 0]]]
    set tail [take_nearest [centre [lindex $half end]]]
    dict set taken $head 1
    dict set taken $tail 1
    set chain_group($chain_index) $k
    set chain_flops($chain_index) [list $head {*}$half $tail]
    incr chain_index
  }
}

# Group 0's own chains take what the others left of it
set group0_rest {}
foreach inst $group_flops(0) {
  if {![dict exists $taken $inst]} { lappend group0_rest $inst }
}
set ordered [serpentine $group0_rest]
while {[regexp {\.stage1(\$|$)} [[lindex $ordered end] getName]]} {
  set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
}
set middle [expr {[llength $ordered] / 2}]
while {[regexp {\.stage1(\$|$)} [[lindex $ordered [expr {$middle - 1}]] getName]]} { incr middle }
set chain_group(6) 0
set chain_group(7) 0
set chain_flops(6) [lrange $ordered 0 [expr {$middle - 1}]]
set chain_flops(7) [lrange $ordered $middle end]

# Lengths within 5%
set lengths {}
for {set c 0} {$c < 8} {incr c} { lappend lengths [llength $chain_flops($c)] }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: chain lengths $lengths"
if {$longest > 1.05 * $shortest} { error "scan: chains differ by over 5%" }

# Every scan flop on a chain
set design_scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr design_scan_flops }
}
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $design_scan_flops} { error "scan: $chained flops on the chains, $design_scan_flops in the design" }
