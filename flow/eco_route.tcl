# Routing of the nets that the patch touched, on the routed database

source flow/read_design.tcl
source flow/eco_settings.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Touched nets: those the earlier stages listed, every net of a cell they added, and any
# net still without wires
set touched [dict create]
foreach list [split $::env(TOUCHED_NETS)] {
  set file [open $list]
  foreach name [split [read $file] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} { dict set touched $name $net }
  }
  close $file
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set added 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(patch_|eco_clock_leaf_)} [[$iterm getInst] getName]]} { set added 1 }
  }
  if {$added || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    dict set touched [$net getName] $net
  }
}

# The incremental router follows what changes between its start and end, so the pins of
# each touched net are disconnected and connected again in between, and the net loses its
# old wires. Pins of dont_touch cells refuse that and are left alone.
global_route -start_incremental
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco route: [dict size $touched] nets to route again"

# Decap cells and fillers ahead of detailed routing, which keeps their Metal1 clean
filler_placement [concat $decap_cells $gap_filler_cells]
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# Antenna diodes take legal places with every other cell locked
proc legalize_diodes {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ANTENNA_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Long new nets can break the antenna rules
set rounds 0
while {[check_antennas -report_file $out_dir/antenna.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  legalize_diodes
  filler_placement [concat $decap_cells $gap_filler_cells]
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  incr rounds
}

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
