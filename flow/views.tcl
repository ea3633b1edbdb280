# Hand-off views of the routed chip at one corner: the parasitics and the timing model, and
# at the slow corner also the abstract and every mode's constraints as the tools read them.
# A corner has a session of its own, since with two corners loaded a generated timing model
# mixes their delays.

source flow/backend_settings.tcl
source flow/extract.tcl
# The hand-off views add the typical corner, at the extraction's nominal capacitance
dict set corners typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
dict set extraction_scale typ 1.0
set view_corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)
if {![dict exists $corners $view_corner]} {
  error "views: no corner $view_corner in flow/backend_settings.tcl"
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/$bond_pad_master.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
lassign [dict get $corners $view_corner] cell_corner io_corner sram_corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $io_lib_dir/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# Every mode's constraints as the tools read them; the functional mode gives the timing model
set liberty_files [concat [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib $io_lib_dir/sg13g2_io_$io_corner.lib] \
  [lmap master $sram_masters {set file $sram_dir/lib/${master}_$sram_corner.lib}]]
foreach mode {func shift capture bist} {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene ${mode}_$view_corner -mode $mode -liberty $liberty_files
}
foreach mode {shift capture bist func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  if {$view_corner eq "slow"} {
    write_sdc -no_timestamp $out_dir/$mode.sdc
  }
}
# Extracted once, read into every mode
extract_corners $out_dir/uplink_chip
write_timing_model -scene func_$view_corner -library_name uplink_chip_$view_corner $out_dir/uplink_chip_$view_corner.lib
report_checks -scene func_$view_corner -path_delay max -format end -group_path_count 5 > $out_dir/func_$view_corner.rpt

if {$view_corner eq "slow"} {
  write_verilog -include_pwr_gnd $out_dir/uplink_chip_supplies.v
  write_abstract_lef -bloat_occupied_layers $out_dir/uplink_chip.lef
}
