# Sign-off modes, each timed at the slow and fast corners

set mode_files {func constraints/func.sdc shift constraints/shift.sdc capture constraints/capture.sdc bist constraints/bist.sdc}
foreach {mode file} $mode_files {
  read_sdc -mode $mode $file
}
set scene_names [lmap scene [sta::scenes] {$scene name}]
foreach {mode file} [lrange $mode_files 2 end] {
  dict for {name files} $corner_libraries {
    if {"${mode}_$name" ni $scene_names} {
      define_scene ${mode}_$name -mode $mode -liberty $files
    }
  }
}

# Behind the tree every clock is propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach {mode file} $mode_files {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_mode func
