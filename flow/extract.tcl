# Parasitics of the routed design at each corner, extracted as sign-off extracts them

# Cut resistance as the kit's technology LEF gives it
proc kit_cut_resistance {} {
  global platform_dir
  set file [open $platform_dir/lef/sg13g2_tech.lef]
  set found [dict create]
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  if {![dict size $found]} {
    error "extraction: no cut resistance in the technology LEF"
  }
  return $found
}

# Writes PREFIX_CORNER.spef for each corner that the session's scenes use, and reads each
# into the scenes of its corner
proc extract_corners {prefix} {
  global extraction_rules extraction_scale

  # setRC.tcl leaves the cuts of the database far below the kit's resistance, which suits
  # its estimates. The extraction takes them from the database, so they are set back first.
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistance] {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $extraction_rules

  # Only nets with routed wire, as in sign-off. The pad nets have none: port, pad and bond
  # pad meet by abutment. The extraction would price the port's shape and the bond pad's
  # stacked plates as 1.6 pF of wire on each of them, where sign-off gives them the pins'
  # Liberty load alone.
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend routed [$net getName]
    }
  }
  write_spef -nets $routed $prefix.spef
  set file [open $prefix.spef]
  set nominal [read $file]
  close $file
  file delete $prefix.spef

  set scenes [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set found 0
    foreach corner [dict keys $extraction_scale] {
      if {$name eq $corner || [string match *_$corner $name]} {
        dict lappend scenes $corner $name
        set found 1
      }
    }
    if {!$found} {
      error "extraction: scene $name has no corner in extraction_scale"
    }
  }
  dict for {corner names} $scenes {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $extraction_scale $corner] PF" scaled]} {
      error "extraction: no capacitance unit of 1 PF in $prefix.spef"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    foreach name $names {
      read_spef -corner $name ${prefix}_$corner.spef
    }
  }
}
