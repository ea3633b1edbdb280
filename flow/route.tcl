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

# Global route
# Metal2 and Metal3 are kept lighter, since crowding them slows detailed routing most.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
source flow/clock_report.tcl
report_stage global_route

# Detailed route, antenna repair included
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
