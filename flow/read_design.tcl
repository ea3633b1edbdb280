# Libraries and views of the slow corner

source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/$bond_pad_master.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$corner.lib
}
