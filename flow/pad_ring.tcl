# Pad ring

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Signal pads by the port they serve, supply pads by master
set pad_of_port [dict create]
foreach term [$block getBTerms] {
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      dict set pad_of_port [$term getName] [$inst getName]
    }
  }
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set spare_supply_pads [dict create]
dict for {kind master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  dict set spare_supply_pads $kind [lsort -dictionary $names]
}

# Sides
set io_offset [expr {$bond_pad_offset + $bond_pad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

foreach {row side_pads} [list IO_WEST $pads_west IO_EAST $pads_east IO_NORTH $pads_north IO_SOUTH $pads_south] {
  set names {}
  foreach token $side_pads {
    if {[dict exists $supply_masters $token]} {
      # Take a pad named after this side where the netlist has one
      set queue [dict get $spare_supply_pads $token]
      if {![llength $queue]} { error "pad ring: no $token pad left for $row" }
      set side [string tolower [string range $row 3 end]]
      set index [lsearch -glob $queue *_${side}_*]
      if {$index < 0} { set index 0 }
      lappend names [lindex $queue $index]
      dict set spare_supply_pads $token [lreplace $queue $index $index]
    } elseif {[dict exists $pad_of_port $token]} {
      lappend names [dict get $pad_of_port $token]
    } else {
      error "pad ring: no pad drives port $token"
    }
  }
  place_pads -row $row -mode uniform $names
}
dict for {kind queue} $spare_supply_pads {
  if {[llength $queue]} { error "pad ring: [llength $queue] $kind pads have no place" }
}

# Corners, fillers and bond pads
# A filler stays between every two pads, because some supply pads break the kit's rules where they abut.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_names [$inst getName] }
}
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_pad_size) / 2.0}] [expr {-$bond_pad_size}]] $pad_names
remove_io_rows

# Signal ports on the bond pads' Metal5
# The bond pad's pin is a stack from Metal2 to TopMetal2 and the ports were placed on its
# top plate. Signals must stay on Metal1 to Metal5, so each signal port moves down to the
# Metal5 plate of the same pad.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  foreach pin [$term getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    foreach rect $boxes {
      odb::dbBox_create $pin $port_layer {*}$rect
    }
  }
}
