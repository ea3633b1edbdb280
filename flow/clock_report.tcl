# Slack by scene, group skew and cell area of a stage

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc design_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Group of each scan flop, from the scan stage's hand-off file
proc read_scan_groups {path} {
  set groups [dict create]
  set group -1
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {"chains"} $line]} break
    if {[regexp {"group": (\d+)} $line -> number]} {
      set group $number
      continue
    }
    if {$group < 0} continue
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $line] {
      dict set groups $name $group
    }
  }
  close $file
  return $groups
}

# Middle of early and late rising arrival at a clock pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(clk_(?:core|group\d) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Latency range of each scan group, and of the SRAM clock pins
proc group_latencies {scene} {
  global scan_groups
  set found [dict create]
  dict for {name group} $scan_groups {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
    if {$pin eq ""} continue
    set time [clock_arrival $pin $scene]
    if {$time ne ""} { dict lappend found $group $time }
  }
  foreach pin [get_pins -quiet -hierarchical *u_mem/A_CLK] {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} { dict lappend found sram $time }
  }
  return $found
}

proc report_stage {name} {
  global out_dir hold_buffer_area
  set report [open $out_dir/$name.rpt w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $report [format "%-14s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  foreach scene {slow fast shift_slow shift_fast} {
    dict for {group times} [group_latencies $scene] {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-14s group %-5s latency %6.3f to %6.3f  mean %6.3f  skew %6.3f" $scene $group $low $high $mean [expr {$high - $low}]]
    }
  }
  puts $report [format "cell_area_um2 %.0f" [design_cell_area]]
  if {[info exists hold_buffer_area]} {
    puts $report [format "hold_buffer_area_um2 %.0f" $hold_buffer_area]
  }
  close $report
  puts [read [open $out_dir/$name.rpt]]
}

set scan_groups [read_scan_groups $::env(SCAN_GROUPS)]
