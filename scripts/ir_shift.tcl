# Static IR drop of the scan shift case, per rail, fed at the core supply pads

set scale 1.25
set limit_mv 24.0
set shift_period 25.0

foreach name {CHECK_DB SHIFT_ACTIVITY} {
  if {![file exists $::env($name)]} {
    puts "FAIL ir_shift: no file $::env($name)"
    exit 1
  }
}
set out_dir $::env(IR_OUT)

# Typical corner, as for the workload's own IR case
source flow/settings.tcl
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set supply 1.2
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
if {abs($period - $shift_period) > 0.01} {
  puts "FAIL ir_shift: the shift clock has a period of $period ns"
  exit 1
}
source $platform_dir/setRC.tcl

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $::env(CHECK_DB), parasitics $parasitics"

# Shift activity and power
# The pads' own power stays in. It is drawn beside the sources, so it adds little drop.
read_saif -scope scan_shift_tb/dut $::env(SHIFT_ACTIVITY)
with_output_to_variable text {report_activity_annotation}
set annotated 0
set unannotated 0
regexp {saif\s+(\d+)} $text -> annotated
regexp {unannotated\s+(\d+)} $text -> unannotated
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "FIGURE activity_pins %d of %d (%.1f%%)" $annotated [expr {$annotated + $unannotated}] $coverage]
if {$coverage < 95.0} {
  puts [format "FAIL ir_shift: the shift activity covers %.1f%% of the pins" $coverage]
  exit 1
}
with_output_to_variable text {report_power}
set report [open $out_dir/power.rpt w]
puts $report $text
close $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_w]} {
  puts "FAIL ir_shift: no total in the power report"
  exit 1
}
puts [format "FIGURE shift_power_mw %.2f at %.0f ns, typical corner" [expr {1000.0 * $total_w}] $period]

# Sources: every core supply pad's own supply pin, on the highest layer of the part that
# faces the core, where the ring joins the pad. The shapes of the outer half, at the bond
# pad, stay out, since the pad's inner metal between the two has no view in the kit.
proc pad_sources {master pin_name net_name volts path} {
  global block
  set file [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
    set transform [$inst getTransform]
    set half_height [expr {[[$inst getMaster] getHeight] / 2}]
    set best ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] < $half_height} continue
        set level [[$box getTechLayer] getRoutingLevel]
        if {$best eq "" || $level > [lindex $best 0]} {
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          set best [list $level $rect]
        }
      }
    }
    if {$best eq ""} continue
    set rect [lindex $best 1]
    set x [ord::dbu_to_microns [expr {([$rect xMin] + [$rect xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
    set size [ord::dbu_to_microns [expr {max([$rect dx], [$rect dy])}]]
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    incr count
  }
  close $file
  return $count
}

set failures {}
foreach {net master pin volts} [list VDD sg13g2_IOPadVdd vdd $supply VSS sg13g2_IOPadVss vss 0.0] {
  set sources $out_dir/$net.vsrc
  set count [pad_sources $master $pin $net $volts $sources]
  puts "ir_shift: $net fed at $count pads"
  if {$count == 0} {
    lappend failures "no core supply pad feeds $net"
    continue
  }
  set voltages $out_dir/$net.voltage.csv
  set source_volts $volts
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages} message]} {
    lappend failures "analysis of $net stopped: $message"
    continue
  }

  # Worst distance from the source voltage at any instance pin
  set worst 0.0
  set pins 0
  set input [open $voltages]
  gets $input
  while {[gets $input line] >= 0} {
    set pin_volts [lindex [split $line ,] end]
    if {![string is double -strict $pin_volts]} continue
    set worst [expr {max($worst, abs($pin_volts - $source_volts))}]
    incr pins
  }
  close $input
  if {$pins == 0} {
    lappend failures "no pin voltage of $net was read"
    continue
  }
  # The grid is linear, so the drop at 1.25 times the power is 1.25 times this one
  set drop_mv [expr {1000.0 * $worst * $scale}]
  puts [format "FIGURE ir_shift %s drop_mv %.2f at %.2f times the shift power (%.2f mV at its own), %.2f%% of %.1f V" \
    $net $drop_mv $scale [expr {1000.0 * $worst}] [expr {$drop_mv / 10.0 / $supply}] $supply]
  dict set drops $net $drop_mv
  if {$drop_mv >= $limit_mv} {
    lappend failures [format "%s drops %.2f mV" $net $drop_mv]
  }
}

if {[llength $failures]} {
  puts "FAIL ir_shift: [join $failures {; }]"
  exit 1
}
puts [format "PASS ir_shift: VDD %.2f mV, VSS %.2f mV at %.2f times the shift power, limit %.0f mV (%s)" \
  [dict get $drops VDD] [dict get $drops VSS] $scale $limit_mv $parasitics]
