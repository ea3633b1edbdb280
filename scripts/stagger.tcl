# Scan group clock arrivals in shift: steps between groups, skew within them, dead period

set step_limit 2.75
set separation_limit 2.0
set skew_limit 0.6
set dead_period 35.0

foreach name {CHECK_DB SCAN_HANDOFF STAGGER_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL stagger: $name is not set"
    exit 1
  }
}
foreach name {CHECK_DB SCAN_HANDOFF} {
  if {![file exists $::env($name)]} {
    puts "FAIL stagger: no file $::env($name)"
    exit 1
  }
}

# Both corners in one session
source flow/backend_settings.tcl
define_corners {*}[dict keys $corners]
dict for {name views} $corners {
  lassign $views cell_corner io_corner sram_corner
  read_liberty -corner $name $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $name $io_lib_dir/sg13g2_io_$io_corner.lib
  foreach master $sram_masters {
    read_liberty -corner $name $sram_dir/lib/${master}_$sram_corner.lib
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
source $platform_dir/setRC.tcl

# Parasitics
# A routed database is extracted as the final stage extracts it, anything earlier is
# estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/extract.tcl
  file mkdir $::env(STAGGER_OUT)
  extract_corners $::env(STAGGER_OUT)/parasitics
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $::env(CHECK_DB), parasitics $parasitics"

# Groups of the hand-off file, whose group list comes before its chains
set groups {}
set group -1
set handoff [open $::env(SCAN_HANDOFF)]
while {[gets $handoff line] >= 0} {
  if {[regexp {"chains"} $line]} break
  if {[regexp {"group": (\d+)} $line -> group]} {
    dict set groups $group {}
    continue
  }
  if {$group < 0 || [regexp {"clock"} $line]} continue
  foreach {-> name} [regexp -all -inline {"(u_core[^"]+)"} $line] {
    dict lappend groups $group $name
  }
}
close $handoff
if {[lsort -integer [dict keys $groups]] ne {0 1 2 3}} {
  puts "FAIL stagger: the hand-off file has groups [dict keys $groups]"
  exit 1
}

# A hand-off file of another scan run names flops that this database lacks
set absent {}
dict for {group names} $groups {
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} { lappend absent $name }
  }
}
if {[llength $absent]} {
  puts "stagger: for example [lrange $absent 0 2]"
  puts "FAIL stagger: the hand-off file names [llength $absent] flops that the database lacks"
  exit 1
}

# Rising and falling arrivals at each flop's clock pin, early and late, in one scene.
# Times are measured from the clock's own edge at the pad, so the falling ones lose half a
# period.
proc clock_arrivals {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set rise {}
  set fall {}
  foreach line [split $text "\n"] {
    if {[regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
      set rise [list $early $late]
    }
    if {[regexp {v\) r ---:--- f (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
      set fall [list $early $late]
    }
  }
  list $rise $fall
}

set failures {}
set missing 0
foreach scene {slow fast} {
  foreach group {0 1 2 3} {
    set nominal {}
    set early_rise {}
    set late_rise {}
    set late_fall {}
    foreach name [dict get $groups $group] {
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
      if {$pin eq ""} {
        if {[incr missing] <= 5} { puts "stagger: no pin $name/CLK" }
        continue
      }
      lassign [clock_arrivals $pin $scene] rise fall
      if {$rise eq "" || $fall eq ""} {
        if {[incr missing] <= 5} { puts "stagger: no clock arrival at $name/CLK" }
        continue
      }
      lassign $rise early late
      lappend nominal [expr {($early + $late) / 2.0}]
      lappend early_rise $early
      lappend late_rise $late
      lappend late_fall [expr {[lindex $fall 1] - $period / 2.0}]
    }
    if {![llength $nominal]} {
      lappend failures "no clock arrival in group $group at $scene"
      continue
    }
    set low [tcl::mathfunc::min {*}$nominal]
    set high [tcl::mathfunc::max {*}$nominal]
    dict set arrival $scene $group mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    dict set arrival $scene $group earliest [tcl::mathfunc::min {*}$early_rise]
    dict set arrival $scene $group latest [tcl::mathfunc::max {*}$late_rise]
    dict set arrival $scene $group latest_fall [tcl::mathfunc::max {*}$late_fall]
    dict set arrival $scene $group skew [expr {$high - $low}]
    puts [format "FIGURE %s group %d flops %d arrival %.3f to %.3f mean %.3f skew %.3f" \
      $scene $group [llength $nominal] $low $high [dict get $arrival $scene $group mean] [expr {$high - $low}]]
    if {$high - $low > $skew_limit} {
      lappend failures [format "group %d skew %.3f ns at %s" $group [expr {$high - $low}] $scene]
    }
  }
}
if {$missing} {
  lappend failures "$missing clock pins of the hand-off file have no arrival"
}
if {[llength $failures]} {
  puts "FAIL stagger: [join $failures {; }]"
  exit 1
}

# Skew of each group, the larger of its two corners
set group_skews {}
foreach group {0 1 2 3} {
  set skew 0.0
  foreach scene {slow fast} {
    set skew [expr {max($skew, [dict get $arrival $scene $group skew])}]
  }
  lappend group_skews [format %.3f $skew]
  puts [format "FIGURE group %d skew_ns %.3f (limit %.2f)" $group $skew $skew_limit]
}

# Steps at the fast corner
# The step compares group means. The separation compares the earliest derated edge of a
# group with the latest of the group before it, so skew and derate are both in it.
set worst_step 1e9
set worst_separation 1e9
foreach group {1 2 3} {
  set before [expr {$group - 1}]
  set step [expr {[dict get $arrival fast $group mean] - [dict get $arrival fast $before mean]}]
  set separation [expr {[dict get $arrival fast $group earliest] - [dict get $arrival fast $before latest]}]
  puts [format "FIGURE fast step %d-%d %.3f separation %.3f" $before $group $step $separation]
  set worst_step [expr {min($worst_step, $step)}]
  set worst_separation [expr {min($worst_separation, $separation)}]
}
puts [format "FIGURE stagger_step_ns %.3f (limit %.2f)" $worst_step $step_limit]
puts [format "FIGURE group_separation_ns %.3f (limit %.2f)" $worst_separation $separation_limit]
puts [format "FIGURE group_separation_margin_ns %.3f" [expr {$worst_separation - $separation_limit}]]
if {$worst_step < $step_limit} {
  lappend failures [format "stagger step %.3f ns at fast" $worst_step]
}
if {$worst_separation < $separation_limit} {
  lappend failures [format "groups %.3f ns apart at fast" $worst_separation]
}

# Dead period at the slow corner
# The last group clock to fall must be low before scan_en may change, which is one dead
# period after the pad clock falls.
set latest_fall 0.0
foreach group {0 1 2 3} {
  set latest_fall [expr {max($latest_fall, [dict get $arrival slow $group latest_fall])}]
}
puts [format "FIGURE slow group 3 high from %.3f to %.3f ns after the pad rises, scan_en may change at %.3f" \
  [dict get $arrival slow 3 latest] [expr {$period / 2.0 + [dict get $arrival slow 3 latest_fall]}] \
  [expr {$period / 2.0 + $dead_period}]]
puts [format "FIGURE dead_period_margin_ns %.3f (latest group clock fall %.3f after the pad's)" \
  [expr {$dead_period - $latest_fall}] $latest_fall]
if {$latest_fall >= $dead_period} {
  lappend failures [format "a group clock falls %.3f ns after the pad clock, past the dead period" $latest_fall]
}

if {[llength $failures]} {
  puts "FAIL stagger: [join $failures {; }]"
  exit 1
}
puts [format "PASS stagger: step %.3f ns (limit %.2f); groups %.3f ns apart at fast, %.3f ns over the %.1f ns target;\
 skew of groups 0 to 3 %s ns (limit %.1f); dead period margin %.3f ns (%s)" \
  $worst_step $step_limit $worst_separation [expr {$worst_separation - $separation_limit}] $separation_limit \
  [join $group_skews {, }] $skew_limit [expr {$dead_period - $latest_fall}] $parasitics]
