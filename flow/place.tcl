# Global and detailed placement, then timing at the slow corner

source flow/read_design.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set flow_test_pins_free 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The RTL's hand-placed clock cells (stagger delays, clock muxes and gates, the reset mux)
# are all named u_cell. Repair would take the delay cells for spare buffers on an ideal
# clock and remove them.
set_dont_touch [get_cells -hierarchical *.u_cell]

# Placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/timing_report.tcl

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def

# Netlist without the pad ring's physical cells, which have no logic view
set physical_cells [list sg13g2_Corner $bond_pad_master {*}$pad_fillers]
write_verilog -remove_cells $physical_cells $out_dir/uplink_chip.v
