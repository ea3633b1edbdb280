# Repair of the routed design on extracted wires at both corners, and routing of what it touched

set start [clock seconds]
source flow/read_corners.tcl
source flow/extract.tcl
set out_dir $::env(STAGE_OUT)
set route_db $::env(ROUTE_DB)
read_db $route_db
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells scan_head_delay_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/clock_report.tcl

# Core pins over their slew, load or fanout limit in any mode. The output pads' pins carry
# the board's load, which no repair can change, so pads and ports are left out. Timing repair
# can leave a buffer over the fanout limit (signoff_14's first run: rebuffer12092 on scan_en
# with 10 loads against 8).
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

# Endpoints that miss hold in any mode
proc hold_misses {} {
  set pins [dict create]
  foreach mode {func shift capture bist} {
    set_mode $mode
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
      dict set pins [get_full_name [$end pin]] 1
    }
  }
  set_mode func
  dict keys $pins
}

proc least_slack {side} {
  tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -$side -scene [$scene name]}]
}

# Misses on the routed wires
extract_corners $out_dir/parasitics
report_stage eco_before
set setup_before [least_slack max]
set hold_before [least_slack min]
set limits_before [llength [limit_misses]]
puts [format "eco: before repair, setup %.3f ns, hold %.3f ns, %d core pins over a limit" \
  $setup_before $hold_before $limits_before]

# Hold under the repair's margin is repaired too, not only a miss: sign-off's extraction read
# hold 3 ps lower than this stage's in runs signoff_07 and signoff_08.
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $limits_before == 0} {
  file copy -force $route_db $out_dir/uplink_chip.odb
  file copy -force [file rootname $route_db].def $out_dir/uplink_chip.def
  puts "eco: nothing to repair, the routed database is passed on unchanged ([expr {[clock seconds] - $start}] s)"
  exit 0
}

# Cells and connections before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
}

# Repair
remove_fillers
global_route -start_incremental
if {$limits_before} {
  repair_design
}
if {$setup_before < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp -skip_remap \
    -skip_gate_cloning
}
if {$hold_before < $eco_hold_margin || [least_slack min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
}

# Hold ends that the repair left, one delay cell in front of each. Many such ends point to
# a fault elsewhere, so they are only reported.
set delay_cells 0
set hold_ends [lmap pin [hold_misses] {set pin [get_pins -quiet $pin]; if {$pin eq ""} continue; set pin}]
if {[llength $hold_ends] > $eco_delay_cells_most} {
  puts "eco: [llength $hold_ends] ends still miss hold, more than the $eco_delay_cells_most delay cells allowed"
} else {
  foreach pin $hold_ends {
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr delay_cells
  }
}

# Only the new, resized or moved cells are legalized. The rest are locked meanwhile.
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

# Nets whose cells changed, moved or were connected anew lose their wires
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
puts [format "eco: %d cells new, resized or moved, %d delay cells for hold, %d nets to route again" \
  [llength $changed] $delay_cells [dict size $touched]]

# Decap cells and fillers again ahead of detailed routing, which keeps their Metal1 clean
filler_placement [concat $decap_cells $gap_filler_cells]
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# Rerouted long nets can break the antenna rules again
if {[check_antennas -report_file $out_dir/antenna.rpt]} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  filler_placement [concat $decap_cells $gap_filler_cells]
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  check_antennas -report_file $out_dir/antenna.rpt
}

# The database is written before extraction, which drops the router's patches
write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def

extract_corners $out_dir/parasitics
report_stage eco_after
puts [format "eco: after repair, setup %.3f ns, hold %.3f ns, %d core pins over a limit (%d s)" \
  [least_slack max] [least_slack min] [llength [limit_misses]] [expr {[clock seconds] - $start}]]
