# Fillers, final database and DEF, and timing on extracted wires

source flow/read_corners.tcl
source flow/extract.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl

# Fillers without decap cells, which break Metal1 spacing in this kit
filler_placement $filler_cells
global_connect
check_placement -verbose

# The DEF is written before extraction, which drops the router's patches
write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
set physical_cells [list sg13g2_Corner $bond_pad_master {*}$pad_fillers {*}$filler_cells {*}$decap_cells $antenna_diode]
write_verilog -remove_cells $physical_cells $out_dir/uplink_chip.v

extract_corners $out_dir/parasitics
source flow/clock_report.tcl
report_stage final

# Worst paths of each scene, to read beside sign-off's
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scene $name -path_delay max -group_path_count 5 -sort_by_slack -digits 4 -format full_clock_expanded \
    -fields {slew cap fanout} > $out_dir/setup_$name.rpt
  report_checks -scene $name -path_delay min -group_path_count 5 -sort_by_slack -digits 4 -format full_clock_expanded \
    -fields {slew cap fanout} > $out_dir/hold_$name.rpt
}
