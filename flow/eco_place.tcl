# Legal places for the patch's cells with every other cell locked, then its registers on
# the scan chains, the clock leaves, the resets and the scan enable nearest to them, and
# the patch sized for timing ahead of routing

source flow/read_corners.tcl
source flow/eco_settings.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
source $::env(PATCH_CHANGES)
source $::env(SCAN_START)

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Cells of the patch
set new_flops {}
foreach flop $patch_flops {
  lappend new_flops [$block findInst [db_name [lindex $flop 0]]]
}
set new_cells [dict create]
foreach inst [concat $new_flops [lmap cell $patch_cells {
  set inst [$block findInst [lindex $cell 0]]
  if {$inst eq "NULL" && [lindex $cell 1] ni {sg13g2_tielo sg13g2_tiehi}} { error "eco place: [lindex $cell 0] of the patch is missing" }
  if {$inst eq "NULL"} continue
  set inst
}]] {
  dict set new_cells [$inst getName] $inst
}

# Legal places near the first ones, with the start's cells locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set first [dict create]
dict for {name inst} $new_cells {
  dict set first $name [centre $inst]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
dict for {name inst} $new_cells {
  lappend moves [expr {[distance [dict get $first $name] [centre $inst]] / 1000.0}]
}
set moves [lsort -real $moves]
puts [format "eco place: %d cells placed, moved from their first places by %.1f um in the median and %.1f um at most" \
  [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# Scan groups and chains of the start, by instance. Removed registers leave them.
set group_of [dict create]
for {set k 0} {$k < 4} {incr k} {
  set kept {}
  foreach name $scan_group_flops($k) {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} continue
    dict set group_of [$inst getName] $k
    lappend kept $inst
  }
  set group_flops($k) $kept
}
for {set c 0} {$c < 8} {incr c} {
  set chain_flops($c) {}
  foreach name $scan_chain_flops($c) {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} { lappend chain_flops($c) $inst }
  }
  set ends [list [lindex $scan_chain_flops($c) 0] [lindex $scan_chain_flops($c) end]]
  if {[db_name [lindex $ends 0]] ne [[lindex $chain_flops($c) 0] getName] \
      || [db_name [lindex $ends 1]] ne [[lindex $chain_flops($c) end] getName]} {
    error "eco place: the patch removes the head or tail of chain $c"
  }
}

# Nets of a pin among peers, nearest first, with room for one more load
proc nearest_net {peers pin location limit} {
  set ranked {}
  foreach inst $peers {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lappend ranked [list [distance [centre $inst] $location] $net]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry gap net
    if {[llength [$net getITerms]] - 1 < $limit} { return [list $net $gap] }
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  error "eco place: [$net getName] has no driver"
}

set scan_flops [concat $group_flops(0) $group_flops(1) $group_flops(2) $group_flops(3)]

# Distance from a place to each group's nearest scan flop, nearest group first
proc group_gaps {location} {
  global scan_flops group_of
  set gaps [dict create]
  foreach other $scan_flops {
    set gap [distance [centre $other] $location]
    set k [dict get $group_of [$other getName]]
    if {![dict exists $gaps $k] || $gap < [dict get $gaps $k]} { dict set gaps $k $gap }
  }
  lsort -stride 2 -integer -index 1 $gaps
}

# Room on each chain: the mean length after the patch and a few flops more. The new
# registers sit together, so their own group's chains fill first and the rest go to the
# nearest other group. Those deepest inside their group take its room first, so that the
# ones sent elsewhere lie near a border.
set chain_total [llength $new_flops]
for {set c 0} {$c < 8} {incr c} {
  incr chain_total [llength $chain_flops($c)]
}
set chain_room [expr {($chain_total + 7) / 8 + $eco_chain_slack}]
set ranked_flops {}
foreach inst $new_flops flop $patch_flops {
  set gaps [dict values [group_gaps [centre $inst]]]
  set depth [expr {[llength $gaps] > 1 ? [lindex $gaps 1] - [lindex $gaps 0] : 0}]
  lappend ranked_flops [list $depth $inst $flop]
}
set new_flops {}
set patch_flops {}
foreach entry [lsort -integer -decreasing -index 0 $ranked_flops] {
  lappend new_flops [lindex $entry 1]
  lappend patch_flops [lindex $entry 2]
}
set new_clock_peers {}
set touched [dict create]
set clock_copies 0
set clock_copy_cells {}
set report [open $out_dir/new_flops.rpt w]
puts $report "register group chain clock_net clock_um reset_net reset_um scan_enable_um"
foreach inst $new_flops flop $patch_flops {
  set location [centre $inst]
  set peers [dict create]
  foreach {pin class} [lindex $flop 3] {
    dict set peers $pin [lmap name [dict get $patch_peers $class] {
      set peer [$block findInst [db_name $name]]
      if {$peer eq "NULL"} continue
      set peer
    }]
  }

  # Groups by their nearest scan flop, only those of the clock peers where those sit in
  # some groups alone, as behind a lane's clock gate
  set clock_groups [lsort -unique [lmap peer [dict get $peers CLK] {
    if {![dict exists $group_of [$peer getName]]} continue
    dict get $group_of [$peer getName]
  }]]
  set order {}
  foreach {k gap} [group_gaps $location] {
    if {[llength $clock_groups] == 0 || $k in $clock_groups} { lappend order $k }
  }

  # Chain: the cheapest place between two inner flops of a chain with room, in the nearest
  # group that has one. Heads and tails stay, so every chain still begins and ends in
  # group 0.
  set best {}
  foreach group $order {
    for {set c 0} {$c < 8} {incr c} {
      if {$scan_chain_group($c) != $group || [llength $chain_flops($c)] >= $chain_room} continue
      set flops $chain_flops($c)
      for {set i 1} {$i < [llength $flops] - 2} {incr i} {
        set before [centre [lindex $flops $i]]
        set after [centre [lindex $flops [expr {$i + 1}]]]
        set cost [expr {[distance $before $location] + [distance $location $after] - [distance $before $after]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $c $i] }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "eco place: no chain takes [$inst getName] within $chain_room flops" }
  lassign $best cost chain index
  set next [lindex $chain_flops($chain) [expr {$index + 1}]]
  set scan_input [[$next findITerm SCD] getNet]
  dict set touched [$scan_input getName] 1
  dict set touched [[[$inst findITerm Q] getNet] getName] 1
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_input
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  set chain_flops($chain) [linsert $chain_flops($chain) [expr {$index + 1}] $inst]
  lappend group_flops($group) $inst
  dict set group_of [$inst getName] $group

  # Clock leaf of the group's tree, within the fanout limit of 8 and the reach, else a
  # copy of the nearest leaf's buffer on the same parent net
  set clock_peers [lmap peer [concat [dict get $peers CLK] $new_clock_peers] {
    if {![dict exists $group_of [$peer getName]] || [dict get $group_of [$peer getName]] != $group} continue
    set peer
  }]
  set clock [nearest_net $clock_peers CLK $location $cts_cluster_size]
  if {$clock eq "" || [lindex $clock 1] > $eco_clock_leaf_reach * 1000} {
    set nearest [lindex [nearest_net $clock_peers CLK $location 1000] 0]
    set leaf_buffer [driver_of $nearest]
    set parent NULL
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set parent [$iterm getNet]
        set input_pin [[$iterm getMTerm] getName]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set output_pin [[$iterm getMTerm] getName]
      }
    }
    if {$parent ne "NULL" && [llength [$parent getITerms]] - 1 < $cts_cluster_size} {
      set name eco_clock_leaf_[incr clock_copies]
      set copy [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      [$copy findITerm $input_pin] connect $parent
      dict set touched [$parent getName] 1
      [$copy findITerm $output_pin] connect $leaf
      lassign $location x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend clock_copy_cells $copy
      set clock [list $leaf 0]
    }
  }
  if {$clock eq ""} { error "eco place: no clock leaf of group $group has room for [$inst getName]" }
  [$inst findITerm CLK] connect [lindex $clock 0]
  lappend new_clock_peers $inst
  dict set touched [[lindex $clock 0] getName] 1

  set reset {}
  if {[dict exists $peers RESET_B]} {
    set reset [nearest_net [dict get $peers RESET_B] RESET_B $location 8]
    if {$reset ne ""} {
      dict set touched [[[$inst findITerm RESET_B] getNet] getName] 1
      dict set touched [[lindex $reset 0] getName] 1
      [$inst findITerm RESET_B] disconnect
      [$inst findITerm RESET_B] connect [lindex $reset 0]
    }
  }
  set enable [nearest_net $scan_flops SCE $location 8]
  if {$enable eq ""} { error "eco place: no scan enable net has room for [$inst getName]" }
  [$inst findITerm SCE] connect [lindex $enable 0]
  dict set touched [[lindex $enable 0] getName] 1

  if {$reset eq ""} { set reset [list [[$inst findITerm RESET_B] getNet] -1] }
  puts $report [format "%s %d %d %s %.1f %s %.1f %.1f" [$inst getName] $group $chain [[lindex $clock 0] getName] \
    [expr {[lindex $clock 1] / 1000.0}] [[lindex $reset 0] getName] [expr {[lindex $reset 1] / 1000.0}] \
    [expr {[lindex $enable 1] / 1000.0}]]
}
close $report

# Hand-off: groups and chains by netlist instance name, chains from input to output
proc json_names {insts} {
  set names {}
  foreach inst $insts { lappend names "\"[string map {\\ {}} [$inst getName]]\"" }
  return [join $names ",\n      "]
}
set handoff [open $out_dir/scan_chains.json w]
puts $handoff "{\n  \"groups\": \["
for {set k 0} {$k < 4} {incr k} {
  puts $handoff "    {\"group\": $k, \"clock\": \"$scan_group_clock($k)\", \"stagger_steps\": $k, \"flops\": \["
  puts $handoff "      [json_names $group_flops($k)]\]}[expr {$k < 3 ? "," : ""}]"
}
puts $handoff "  \],\n  \"chains\": \["
for {set c 0} {$c < 8} {incr c} {
  lassign $scan_chain_ports($c) scan_in scan_out
  puts $handoff "    {\"chain\": $c, \"group\": $scan_chain_group($c), \"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"length\": [llength $chain_flops($c)], \"flops\": \["
  puts $handoff "      [json_names $chain_flops($c)]\]}[expr {$c < 7 ? "," : ""}]"
}
puts $handoff "  \]\n}"
close $handoff

# Chains and groups against the targets
set flop_count [llength [concat $group_flops(0) $group_flops(1) $group_flops(2) $group_flops(3)]]
for {set k 0} {$k < 4} {incr k} {
  set share [expr {100.0 * [llength $group_flops($k)] / $flop_count}]
  puts [format "eco place: group %d has %d flops (%.2f%%)" $k [llength $group_flops($k)] $share]
  if {$share > 30.0} { error "eco place: group $k holds over 30% of the scan flops" }
}
set lengths [lmap c {0 1 2 3 4 5 6 7} {llength $chain_flops($c)}]
puts "eco place: chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths]} {
  error "eco place: chains differ by over 5%"
}

# Copied leaf buffers take legal places beside their registers
if {[llength $clock_copy_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $clock_copy_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
puts "eco place: [llength $new_flops] registers stitched, $clock_copies clock leaf buffers copied"

# Sizing and buffering of the patch on estimated wires, before any is routed. The start's
# cells and nets stay as they are, so only the patch's cells and nets change here. The
# routed rounds of the timing stage take what is left.
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set start_names [dict create]
set file [open $::env(START_CELLS)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} { dict set start_names $name 1 }
}
close $file
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [[$inst getMaster] isCore]} { lappend start_cells $inst }
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set ours 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_names [[$iterm getInst] getName]]} { set ours 1; break }
  }
  if {!$ours} { lappend start_nets $net }
}
set_dont_touch [lmap inst $start_cells {sta::db_inst_to_sta $inst}]
set_dont_touch [lmap net $start_nets {sta::db_net_to_sta $net}]
estimate_parasitics -placement
set before [sta::worst_slack -max]
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin $patch_setup_margin -skip_last_gasp
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
puts [format "eco place: setup on estimated wires %.3f ns before sizing, %.3f ns after" $before [sta::worst_slack -max]]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells scan_head_delay_*]

set file [open $out_dir/touched_nets.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file

global_connect
write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
