# Macro placement

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_xmid [expr {($core_x0 + $core_x1) / 2.0}]
set core_ymid [expr {($core_y0 + $core_y1) / 2.0}]

# Macros by instance path
set macro_of [dict create]
foreach {name place orient facing} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "macros: $name matches [llength $found] macros" }
  dict set macro_of $name [lindex $found 0]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Centre column: two facing pairs, back to back, centred on the core
set column_height [expr {2 * $pin_channel + $back_gap}]
foreach name {u_bin0 u_bin1 u_energy u_floor} {
  set column_height [expr {$column_height + [lindex [macro_size [dict get $macro_of $name]] 1]}]
}
set column_top [expr {$core_ymid + $column_height / 2.0}]

# Lower-left corners by place
foreach {name place orient facing} $macros {
  lassign [macro_size [dict get $macro_of $name]] width height
  switch $place {
    west_upper { set x $core_x0; set y [expr {$core_ymid + $pin_channel / 2.0}] }
    west_lower { set x $core_x0; set y [expr {$core_ymid - $pin_channel / 2.0 - $height}] }
    east_upper { set x [expr {$core_x1 - $width}]; set y [expr {$core_ymid + $pin_channel / 2.0}] }
    east_lower { set x [expr {$core_x1 - $width}]; set y [expr {$core_ymid - $pin_channel / 2.0 - $height}] }
    north_east { set x [expr {$core_x1 - $width}]; set y [expr {$core_y1 - $height}] }
    south_east { set x [expr {$core_x1 - $width}]; set y $core_y0 }
    centre_1 { set x [expr {$core_xmid - $width / 2.0}]; set y [expr {$column_top - $height}] }
    centre_2 { set x [expr {$core_xmid - $width / 2.0}]; set y [expr {$column_top - $column_height / 2.0 + $back_gap / 2.0}] }
    centre_3 { set x [expr {$core_xmid - $width / 2.0}]; set y [expr {$column_top - $column_height / 2.0 - $back_gap / 2.0 - $height}] }
    centre_4 { set x [expr {$core_xmid - $width / 2.0}]; set y [expr {$column_top - $column_height}] }
    default { error "macros: unknown place $place" }
  }
  # Snap to the row grid so that rows are cut cleanly
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  if {$x + $width > $core_x1} { set x [expr {$x - $site_width}] }
  if {$y + $height > $core_y1} { set y [expr {$y - $row_height}] }
  place_macro -macro_name [[dict get $macro_of $name] getName] -location [list $x $y] -orientation $orient -exact
  [dict get $macro_of $name] setPlacementStatus FIRM
}

# No two macros may overlap, whatever size the core came out at
set placed [dict values $macro_of]
foreach first $placed {
  foreach second [lrange $placed [expr {[lsearch $placed $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros: [$first getName] overlaps [$second getName]"
    }
  }
}
