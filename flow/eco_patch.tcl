# Functional patch on the start database: copied cones, new and removed registers, dead
# gates swept, and first places for the new cells

source flow/read_design.tcl
source flow/backend_settings.tcl
set out_dir $::env(STAGE_OUT)
read_db $::env(START_DB)
set block [ord::get_db_block]
source $::env(PATCH_CHANGES)

# Netlist names to database names, which escape bus brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} { error "eco patch: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco patch: no instance $name" }
  return $inst
}

proc is_input {iterm} {
  expr {[$iterm getIoType] in {INPUT INOUT}}
}

proc is_output {iterm} {
  expr {[$iterm getIoType] eq "OUTPUT"}
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco patch: [$inst getName] has no pin $pin" }
  return $iterm
}

set start_cells [llength [$block getInsts]]

# The start's cells by name, which the later stages keep as they are
set file [open $out_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { puts $file [$inst getName] }
}
close $file

# Nets whose pins change, for the router
set touched [dict create]

# Nets of the patch
foreach name $patch_nets {
  if {[$block findNet [db_name $name]] ne "NULL"} { error "eco patch: net $name exists already" }
  odb::dbNet_create $block [db_name $name]
}

# New registers, as scan flops like the others. Each holds its own output in shift until
# the placement stage stitches it into a chain.
set new_insts {}
set new_flops {}
foreach flop $patch_flops {
  lassign $flop name master output
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp]]
  if {$twin eq "NULL"} { error "eco patch: $master has no scan twin" }
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  [find_pin $inst Q] connect [find_net $output]
  [find_pin $inst SCD] connect [find_net $output]
  lappend new_insts $inst
  lappend new_flops $inst
}
set new_names [lmap inst $new_insts {$inst getName}]

# Copied cells
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [find_pin $inst $pin] connect [find_net $net]
  }
  lappend new_names $name
}

# Pins that take the new cones
set loosened {}
foreach connection $patch_connections {
  lassign $connection name pin net
  set iterm [find_pin [find_inst $name] $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend loosened [[$iterm getNet] getName]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  dict set touched [[find_net $net] getName] 1
}

# Scan pins behind a net, through any buffers or delay cells on the way
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![is_input $iterm]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_head_delay_* [$inst getName]] \
        || [string match scan_out_gate_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_loads $output] }
    }
  }
  return $found
}

# Removed registers leave their chains, which close over the gap
set removed 0
foreach name $patch_removed {
  set inst [find_inst $name]
  set scan_input [[find_pin $inst SCD] getNet]
  set output [[find_pin $inst Q] getNet]
  foreach iterm [scan_loads $output] {
    $iterm disconnect
    $iterm connect $scan_input
  }
  dict set touched [$scan_input getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend loosened [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Dead logic
# A cell whose outputs reach nothing but antenna diodes goes, with the diodes, and its
# inputs are looked at in turn. Registers, macros, pads, clock gates and the hand-placed
# cells always stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} { return 0 }
  if {[regexp {dfrbp|dllr|lgcp} [$master getName]]} { return 0 }
  if {[string match *.u_cell $name] || [string match scan_head_delay_* $name] || [string match scan_out_gate_* $name]} {
    return 0
  }
  return 1
}

proc live_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[is_input $iterm] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

set swept_cells {}
set swept_nets 0
while {[llength $loosened]} {
  set name [lindex $loosened end]
  set loosened [lrange $loosened 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [live_loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] > 1} continue
  if {[llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    if {![sweepable $driver]} continue
    set others 0
    foreach iterm [$driver getITerms] {
      if {[is_output $iterm] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [live_loads [$iterm getNet]]} {
        set others 1
      }
    }
    if {$others} continue
    foreach iterm [$driver getITerms] {
      if {[is_input $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend loosened [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend swept_cells "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    lappend swept_cells "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr swept_nets
}

# Ties on a removed register's outputs go with the last of the logic that read them
set new_insts [lmap name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]

# First places, each new cell at the mean of what it joins: the driver of each net it
# loads, and the loads of each net it drives. Nets with many pins count by their driver
# alone. New cells that join only new cells take their places in later rounds.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
for {set round 0} {$round < 30} {incr round} {
  set moved 0
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set other_inst [$other getInst]
        if {[is_input $iterm] && ![is_output $other]} continue
        if {[is_output $iterm] && [llength [$net getITerms]] > 12} continue
        if {[$other_inst getPlacementStatus] eq "NONE" && ![dict exists $placed [$other_inst getName]]} continue
        lassign [pin_centre $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} continue
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne [list $x $y]} {
      incr moved
    }
    $inst setLocation $x $y
    dict set placed [$inst getName] [list $x $y]
  }
  if {$moved == 0} break
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} { error "eco patch: [$inst getName] joins nothing placed" }
  $inst setPlacementStatus PLACED
}
global_connect

set file [open $out_dir/touched_nets.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file

set report [open $out_dir/swept.rpt w]
puts $report [join $swept_cells "\n"]
close $report
puts [format "eco patch: %d cells and %d registers added, %d registers removed, %d cells and %d nets swept, %d cells before, %d after" \
  [expr {[llength $new_insts] - [llength $new_flops]}] [llength $new_flops] $removed [llength $swept_cells] $swept_nets \
  $start_cells [llength [$block getInsts]]]

write_db $out_dir/uplink_chip.odb
