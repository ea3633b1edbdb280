# Die, pad ring, macros, rows and power grid

source flow/read_design.tcl
set out_dir $::env(STAGE_OUT)
read_verilog $::env(NETLIST)
link_design uplink_chip
set block [ord::get_db_block]

# Core size from utilization
# Clock flops are counted at the size of their scan twins, since the swap comes after the floorplan.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set twin [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed_area [expr {$macro_area + $cell_area * (1.0 + $repair_allowance)}]
set core_side [expr {sqrt($needed_area / $core_utilization)}]
puts [format "floorplan: %.1f um side for %.0f%% utilization, %.1f um kept from release 1.0" \
  $core_side [expr {100 * $core_utilization}] $core_side_frozen]
set core_side $core_side_frozen
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 with scan, core %.1f x %.1f um" \
  $macro_area $cell_area $core_width $core_height]

# Die from the core and the pad ring
# The ring has to hold 16 pads a side with a filler between every two, so it can set the die.
# The core goes on the site and row grid, and the die grows where that rounding would bring the
# core's power ring closer to the pads than planned.
set pad_depth [expr {$bond_pad_offset + $bond_pad_size + $pad_height}]
set core_to_pad_space [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing + $ring_to_pad_space}]
set inner_edge [expr {$pad_depth + $core_to_pad_space}]
set ring_side [expr {2 * $pad_depth + 16 * $pad_width + 17 * $least_pad_gap}]
set die_side [expr {ceil(max($ring_side, max($core_width, $core_height) + 2 * $inner_edge))}]
set core_x [expr {ceil(max($inner_edge, ($die_side - $core_width) / 2.0) / $site_width) * $site_width}]
set core_y [expr {ceil(max($inner_edge, ($die_side - $core_height) / 2.0) / $row_height) * $row_height}]
set die_side [expr {ceil(max($die_side, $core_x + $core_width + $inner_edge, $core_y + $core_height + $inner_edge))}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: die %.1f um square, pad cells %.3f um and the core at least %.3f um inside its edge" \
  $die_side [expr {$bond_pad_offset + $bond_pad_size}] $inner_edge]

source flow/pad_ring.tcl
source flow/macros.tcl

# Rows and tracks
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/power_grid.tcl

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
