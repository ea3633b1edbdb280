# Global and detailed routing on Metal1 to Metal5

source flow/read_corners.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(CTS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical *.u_cell]
set_dont_touch [get_cells scan_head_delay_*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Diodes at the output pads
# The pad LEF gives the core-side inputs of the output pads no gate area, so the antenna
# check never sees the gates behind them. Each such pin gets a diode at the core edge
# nearest to it, and the placer legalizes it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
set pad_diodes 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad*Out* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master pad_diode_[$inst getName]_[$mterm getName]]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr pad_diodes
  }
}
puts "route: $pad_diodes diodes at output pad pins"
global_connect
detailed_placement
check_placement -verbose

# Global route
# Metal2 and Metal3 are kept lighter, since crowding them slows detailed routing most.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
source flow/clock_report.tcl
report_stage global_route

# Antenna repair on the global routes
# The margin keeps nets that detailed routing lengthens a little below the ratio.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $out_dir/antenna_global.rpt

# Decap cells in the free row space
# They carry more Activ and GatPoly than plain fillers. Placed ahead of detailed routing,
# their Metal1 stays clean, which it does not when they come after it.
filler_placement [concat $decap_cells $gap_filler_cells]
global_connect
check_placement -verbose

# Detailed route, with the router's own antenna cure at its end
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
