# Hold buffer share and core utilization of a layout database

set hold_limit_pct 8.0
set utilization_limit_pct 56.0

set path $::env(CHECK_DB)
if {![file exists $path]} {
  puts "FAIL cell_area: no database $path"
  exit 1
}
if {[file extension $path] eq ".def"} {
  source flow/settings.tcl
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/$bond_pad_master.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $path
} else {
  read_db $path
}
set block [ord::get_db_block]

proc area_of {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sort every instance by kind
# Cells of hold repair are named hold<N>. The scan stage's delay after each chain head is
# a hold fix of the stagger and counts against the same cap.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set head_delay_area 0.0
set head_delay_count 0
set tree_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {![$master isCore] || $type eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]] \
      || [string match sg13g2_decap* [$master getName]]} continue
  set area [area_of $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match clkbuf_* $name]} { incr tree_count }
  if {[regexp {^hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[string match scan_head_delay_* $name]} {
    set head_delay_area [expr {$head_delay_area + $area}]
    incr head_delay_count
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cell_area <= 0.0 || $core_area <= 0.0} {
  puts "FAIL cell_area: no standard cells or no core in $path"
  exit 1
}

# Figures
set hold_total [expr {$hold_area + $head_delay_area}]
set hold_pct [expr {100.0 * $hold_total / $cell_area}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "database $path"
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE hold_repair_cells %d area_um2 %.0f" $hold_count $hold_area]
puts [format "FIGURE scan_head_delay_cells %d area_um2 %.0f" $head_delay_count $head_delay_area]
puts [format "FIGURE hold_buffer_pct %.2f (limit under %.1f)" $hold_pct $hold_limit_pct]
puts [format "FIGURE macro_area_um2 %.0f core_area_um2 %.0f" $macro_area $core_area]
puts [format "FIGURE utilization_pct %.2f (limit %.1f)" $utilization_pct $utilization_limit_pct]

set failures {}
# A built tree always leaves some hold repair, so none at all means the names changed
if {$hold_count == 0 && $tree_count > 0} {
  lappend failures "a clock tree but no cell named hold<N>"
}
if {$hold_pct >= $hold_limit_pct} {
  lappend failures [format "hold buffers take %.2f%% of cell area" $hold_pct]
}
if {$utilization_pct > $utilization_limit_pct} {
  lappend failures [format "utilization is %.2f%%" $utilization_pct]
}
if {[llength $failures]} {
  puts "FAIL cell_area: [join $failures {; }]"
  exit 1
}
puts [format "PASS cell_area: hold buffers %.2f%%, utilization %.2f%%" $hold_pct $utilization_pct]
