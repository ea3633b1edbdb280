# Repair of the patched layout on extracted wires at both corners, and routing of what it
# touched. The start's cells keep their masters and places: repair sizes and moves only the
# patch's cells and adds buffers.

set start [clock seconds]
source flow/read_corners.tcl
source flow/extract.tcl
source flow/eco_settings.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/clock_report.tcl

# The start's cells, which keep their masters and places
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
set_dont_touch [lmap inst $start_cells {sta::db_inst_to_sta $inst}]

# Core pins over their slew or load limit in any mode, pads and ports left out
proc limit_misses {} {
  global block
  set pins [dict create]
  foreach mode {func shift capture bist} {
    set_mode $mode
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
      set pin [string map {\\ {}} $pin]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL" || [[$inst getMaster] isPad]} continue
      dict set pins $pin 1
    }
  }
  set_mode func
  dict keys $pins
}

proc hold_misses {margin} {
  set pins [dict create]
  foreach mode {func shift capture bist} {
    set_mode $mode
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      dict set pins [get_full_name [$end pin]] 1
    }
  }
  set_mode func
  dict keys $pins
}

proc least_slack {side} {
  tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -$side -scene [$scene name]}]
}

# Misses on the routed wires. A round that finds the targets met passes its database on.
extract_corners $out_dir/parasitics
report_stage eco_before
set setup_before [least_slack max]
set hold_before [least_slack min]
set limits_before [llength [limit_misses]]
puts [format "eco timing: before repair, setup %.3f ns, hold %.3f ns, %d core pins over a limit" \
  $setup_before $hold_before $limits_before]
if {$setup_before >= $patch_setup_target && $hold_before >= $patch_hold_margin && $limits_before == 0} {
  file copy -force $::env(ROUTE_DB) $out_dir/uplink_chip.odb
  file copy -force [file rootname $::env(ROUTE_DB)].def $out_dir/uplink_chip.def
  puts "eco timing: targets met, the database is passed on unchanged"
  exit 0
}

# Repair, then legal places for what changed with the start's cells locked, and routing of
# the touched nets. The router follows the changes made since its start.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
}

remove_fillers
global_route -start_incremental
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin $patch_setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $patch_hold_margin

# Hold ends that the repair left, one delay cell in front of each, up to a few
set delay_cells 0
set hold_ends [lmap pin [hold_misses 0.0] {set pin [get_pins -quiet $pin]; if {$pin eq ""} continue; set pin}]
if {[llength $hold_ends] > $eco_delay_cells_most} {
  puts "eco timing: [llength $hold_ends] ends still miss hold, more than the $eco_delay_cells_most delay cells allowed"
} else {
  foreach pin $hold_ends {
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr delay_cells
  }
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts [format "eco timing: %d cells new, resized or moved, %d delay cells for hold, %d nets to route again" \
  [llength $changed] $delay_cells [dict size $touched]]

filler_placement [concat $decap_cells $gap_filler_cells]
global_connect
check_placement -verbose
detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# Rerouted long nets can break the antenna rules again
set rounds 0
while {[check_antennas -report_file $out_dir/antenna.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement [concat $decap_cells $gap_filler_cells]
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  incr rounds
}

unset_dont_touch [get_cells *]
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells scan_head_delay_*]

# The database is written before extraction, which drops the router's patches
write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def

extract_corners $out_dir/parasitics
report_stage eco_after
set setup_after [least_slack max]
set hold_after [least_slack min]
set limits_after [llength [limit_misses]]
puts [format "eco timing: after repair, setup %.3f ns, hold %.3f ns, %d core pins over a limit (%d s)" \
  $setup_after $hold_after $limits_after [expr {[clock seconds] - $start}]]

# Whether another round is worth its routing
if {$setup_after >= $patch_setup_target && $hold_after >= $patch_hold_margin && $limits_after == 0} {
  puts "eco timing: targets met"
} elseif {$::env(ROUND) >= $patch_repair_rounds || $setup_after < $setup_before + 0.005} {
  puts "eco timing: last round, the targets are not met"
}
