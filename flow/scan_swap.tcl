# Scan flops in place of the core clock's flops

source flow/read_design.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Clock sources alone, to sort the flops by domain
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Shift enable from the scan_en pad
set scan_en_term [$block findBTerm scan_en]
set scan_enable_net NULL
foreach iterm [[$scan_en_term getNet] getITerms] {
  set pad_output [[$iterm getInst] findITerm p2c]
  if {$pad_output ne "NULL"} { set scan_enable_net [$pad_output getNet] }
}
if {$scan_enable_net eq "NULL"} { error "scan swap: no pad drives scan_en into the core" }

# The core clock's flops. The SPI shifter and the TAP run on spi_sclk and stay plain,
# because their pins carry the TAP in test mode.
set spi_flops [dict create]
foreach register [all_registers -clock spi_sclk -edge_triggered] {
  dict set spi_flops [[sta::sta_to_db_inst $register] getName] 1
}
set core_flops {}
set other_flops {}
foreach register [all_registers -clock clk_core -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[dict exists $spi_flops [$inst getName]]} continue
  if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    lappend core_flops $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend other_flops "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $other_flops]} {
  error "scan swap: [llength $other_flops] flops of clk_core have no scan twin: [lrange $other_flops 0 9]"
}

# Swap by a new instance of the same name, since the twin has two pins more.
# SCE takes scan_en and SCD the flop's own Q, which holds each flop in shift until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst $core_flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} [[$inst getMaster] getName] sg13g2_sdfrbp]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_scan_hold]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
global_connect
puts "scan swap: $swapped flops of clk_core, [dict size $spi_flops] of spi_sclk left plain"

write_db $out_dir/uplink_chip.odb
write_def $out_dir/uplink_chip.def
