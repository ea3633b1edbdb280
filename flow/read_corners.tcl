# Libraries and views of the slow and fast corners

source flow/backend_settings.tcl

define_corners {*}[dict keys $corners]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/$bond_pad_master.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

set corner_libraries [dict create]
dict for {name views} $corners {
  lassign $views cell_corner io_corner sram_corner
  set files [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib $io_lib_dir/sg13g2_io_$io_corner.lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_$sram_corner.lib
  }
  foreach file $files {
    read_liberty -corner $name $file
  }
  dict set corner_libraries $name $files
}
