# Spare-cell reserve on the scanned placement, ahead of the clock trees

source flow/read_design.tcl
source flow/backend_settings.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
source flow/clock_report.tcl

# Standard cells and utilization
proc cell_totals {} {
  global block
  set count 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      incr count
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  list $count $cell_area [expr {($cell_area + $macro_area) / $core_area}]
}
lassign [cell_totals] cells_before area_before utilization_before

# Keep-outs and channels, in database units
# A keep-out is a macro with its halo. A point lies in a channel when macros face each other
# across it, no more than spare_channel_width apart, within half that width of its line.
set halo [ord::microns_to_dbu $macro_halo]
set channel_width [ord::microns_to_dbu $spare_channel_width]
set band [expr {$channel_width / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs [lmap box $macro_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc in_channel {x y} {
  global macro_boxes band channel_width
  set left ""
  set right ""
  set below ""
  set above ""
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $y + $band && $y1 >= $y - $band} {
      if {$x1 <= $x && ($left eq "" || $x1 > $left)} { set left $x1 }
      if {$x0 >= $x && ($right eq "" || $x0 < $right)} { set right $x0 }
    }
    if {$x0 <= $x + $band && $x1 >= $x - $band} {
      if {$y1 <= $y && ($below eq "" || $y1 > $below)} { set below $y1 }
      if {$y0 >= $y && ($above eq "" || $y0 < $above)} { set above $y0 }
    }
  }
  expr {($left ne "" && $right ne "" && $right - $left <= $channel_width) ||
    ($below ne "" && $above ne "" && $above - $below <= $channel_width)}
}

# Cells of a cluster and their offsets from its corner, in rows of at most spare_cluster_width
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_limit [ord::microns_to_dbu $spare_cluster_width]
set cluster_cells {}
for {set n 0} {$n < $spare_ties} {incr n} {
  lappend cluster_cells [list sg13g2_tiehi tiehi_$n] [list sg13g2_tielo tielo_$n]
}
foreach {master count} $spare_cluster {
  regsub {^sg13g2_(.*)_\d+$} $master {\1} kind
  for {set n 0} {$n < $count} {incr n} { lappend cluster_cells [list $master ${kind}_$n] }
}
set offsets {}
set offset_x 0
set offset_y 0
set footprint_x 0
foreach cell $cluster_cells {
  set width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
  if {$offset_x > 0 && $offset_x + $width > $row_limit} {
    set offset_x 0
    incr offset_y $row_height
  }
  lappend offsets [list $offset_x $offset_y]
  incr offset_x $width
  set footprint_x [expr {max($footprint_x, $offset_x)}]
}
set footprint_y [expr {$offset_y + $row_height}]

# A cluster's corner is free when its footprint stays in the rows and off keep-outs and channels
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc free_point {x y} {
  global keep_outs row_boxes footprint_x footprint_y
  foreach {px py} [list $x $y [expr {$x + $footprint_x}] $y $x [expr {$y + $footprint_y}] \
      [expr {$x + $footprint_x}] [expr {$y + $footprint_y}]] {
    if {[inside $px $py $keep_outs] || [in_channel $px $py] || ![inside $px $py $row_boxes]} { return 0 }
  }
  return 1
}

# Grid points, centred on the core
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch - $footprint_x) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch - $footprint_y) / 2}]
set points {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x_start + $i * $pitch}]
    set y [expr {$y_start + $j * $pitch}]
    if {[free_point $x $y]} { lappend points [list $x $y grid] }
  }
}
set grid_clusters [llength $points]

# Unit points
# Each unit's cells are sorted along the longer side of their box, and the clusters go to
# evenly spaced members of that order. A member in a channel passes the cluster on to the next.
foreach {prefix count} $spare_units {
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [string match $prefix* [$inst getName]]} {
      lassign [centre $inst] x y
      lappend members [list $x $y [$inst getName]]
    }
  }
  if {[llength $members] < $count} { error "spares: $prefix has [llength $members] cells" }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set members [lsort -integer -index $along [lsort -integer -index [expr {1 - $along}] [lsort -index 2 $members]]]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set start [expr {int(($k + 0.5) * $total / $count)}]
    set chosen [lindex $members $start]
    for {set step 0} {$step < $total} {incr step} {
      set member [lindex $members [expr {($start + $step) % $total}]]
      if {[free_point {*}[lrange $member 0 1]]} {
        set chosen $member
        break
      }
    }
    lappend points [list {*}[lrange $chosen 0 1] $prefix]
  }
}

# Group clocks
# A spare flop takes the root clock of the scan group of the nearest scan flop, so that a
# later fix finds it on the right tree. Gated flops carry their gate's group.
set group_net(0) [[[$block findInst $sram_gate] findITerm CLK] getNet]
for {set k 1} {$k < 4} {incr k} {
  set group_net($k) [[[$block findInst u_core.u_clocks.u_group_mux_$k.u_cell] findITerm X] getNet]
}
set scan_sites {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $scan_groups $name]} {
    lappend scan_sites [list {*}[centre $inst] [dict get $scan_groups $name]]
  }
}
if {[llength $scan_sites] != [dict size $scan_groups]} {
  error "spares: [dict size $scan_groups] scan flops listed, [llength $scan_sites] found"
}
proc nearest_group {x y} {
  global scan_sites
  set best_distance -1
  foreach site $scan_sites {
    lassign $site sx sy group
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $group
    }
  }
  return $best
}

# Scan enable of the nearest scan flop
# A spare flop's scan enable is on scan_en and its scan input tied low, so in shift it loads 0
# and its data pin, which a fix may wire to another group, is never sampled.
set enable_sites {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lappend enable_sites [list {*}[centre $inst] [[$inst findITerm SCE] getNet]]
}
proc nearest_enable {x y} {
  global enable_sites
  set best_distance -1
  foreach site $enable_sites {
    lassign $site sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# Clusters
# Detailed placement makes the cells legal. Flop reset pins and the inputs listed in
# spare_high_inputs take a tie-high net, every other input a tie-low net, each tie within the
# fanout limit. Outputs stay open.
set index 0
set clusters {}
foreach point $points {
  lassign $point x y origin
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set group [nearest_group $x $y]
  set name spare_c$index
  set tie_nets [dict create]
  for {set n 0} {$n < $spare_ties} {incr n} {
    dict set tie_nets hi $n [odb::dbNet_create $block ${name}_tie_hi_$n]
    dict set tie_nets lo $n [odb::dbNet_create $block ${name}_tie_lo_$n]
  }
  set tie_loads [dict create hi 0 lo 0]
  set scan_enable [nearest_enable $x $y]
  foreach cell $cluster_cells offset $offsets {
    lassign $cell master_name suffix
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$suffix]
    $inst setLocation [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$pin eq "L_HI"} {
        $iterm connect [dict get $tie_nets hi [lindex [split $suffix _] end]]
        continue
      } elseif {$pin eq "L_LO"} {
        $iterm connect [dict get $tie_nets lo [lindex [split $suffix _] end]]
        continue
      } elseif {[$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {[string match sg13g2_sdfrbp* $master_name] && $pin eq "CLK"} {
        $iterm connect $group_net($group)
        continue
      } elseif {[string match sg13g2_sdfrbp* $master_name] && $pin eq "SCE"} {
        $iterm connect $scan_enable
        continue
      } elseif {$pin in [dict get $spare_high_inputs $master_name]} {
        set level hi
      } else {
        set level lo
      }
      set load [dict get $tie_loads $level]
      if {$load >= $spare_ties * $spare_tie_fanout} { error "spares: $name needs more tie cells" }
      $iterm connect [dict get $tie_nets $level [expr {$load / $spare_tie_fanout}]]
      dict set tie_loads $level [expr {$load + 1}]
    }
  }
  lappend clusters [list $name $origin $x $y $group]
  incr index
}
global_connect

# Repair must leave the logic, the ties and their nets alone. The flops stay free, because
# the tree builder stops at a dont_touch sink.
set fixed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend fixed_cells $name
  }
}
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets spare_*]

detailed_placement
check_placement -verbose

# Report: cells by master, group clocks, each cluster's corner after legalizing, and every cell
lassign [cell_totals] cells_after area_after utilization_after
set spare_cells [expr {$cells_after - $cells_before}]
set spare_area [expr {$area_after - $area_before}]
set report [open $out_dir/spares.rpt w]
puts $report "standard_cells_before $cells_before"
puts $report [format "utilization_before %.4f" $utilization_before]
puts $report "spare_cells $spare_cells"
puts $report [format "spare_area_um2 %.2f" $spare_area]
puts $report [format "utilization_after %.4f" $utilization_after]
puts $report "clusters [llength $clusters]"
puts $report "grid_clusters $grid_clusters"
puts $report "cluster_cells [expr {$spare_cells / [llength $clusters]}]"
puts $report ""
puts $report [format "%-20s %6s %10s" master cells area_um2]
set by_master [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict incr by_master [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $by_master]] {
  set object [[ord::get_db] findMaster $master]
  set count [dict get $by_master $master]
  set area [expr {$count * [ord::dbu_to_microns [$object getWidth]] * [ord::dbu_to_microns [$object getHeight]]}]
  puts $report [format "%-20s %6d %10.2f" $master $count $area]
}
puts $report ""
for {set k 0} {$k < 4} {incr k} {
  puts $report "group $k [$group_net($k) getName]"
}
puts $report ""
set corners [dict create]
set cell_lines {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> name]} continue
  lassign [$inst getLocation] cell_x cell_y
  if {[dict exists $corners $name]} {
    lassign [dict get $corners $name] low_x low_y
    dict set corners $name [list [expr {min($low_x, $cell_x)}] [expr {min($low_y, $cell_y)}]]
  } else {
    dict set corners $name [list $cell_x $cell_y]
  }
  lappend cell_lines "cell [$inst getName] [[$inst getMaster] getName] $name"
}
puts $report [format "%-12s %-24s %9s %9s %5s" cluster origin x_um y_um group]
foreach cluster $clusters {
  lassign $cluster name origin x y group
  lassign [dict get $corners $name] low_x low_y
  puts $report [format "%-12s %-24s %9.2f %9.2f %5d" $name $origin [ord::dbu_to_microns $low_x] [ord::dbu_to_microns $low_y] $group]
}
puts $report ""
puts $report [join $cell_lines "\n"]
close $report

puts [format "spares: %d clusters (%d on the grid), %d cells of %.0f um2, %.2f%% of %d standard cells, utilization %.2f%% to %.2f%%" \
  [llength $clusters] $grid_clusters $spare_cells $spare_area [expr {100.0 * $spare_cells / $cells_before}] $cells_before \
  [expr {100 * $utilization_before}] [expr {100 * $utilization_after}]]

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
