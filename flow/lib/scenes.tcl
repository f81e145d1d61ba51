# Time the slow and the fast corner together, each in a scene whose mode holds its own reading of the constraints.
# The port budgets count from the mean clock arrival, which differs by corner, so one mode for both would give the
# fast corner the slow corner's arrival.
proc read_scenes {sdc} {
  foreach lib $::env(KIT_FAST_LIBS) { read_liberty $lib }
  foreach {scene pattern} {ss *_SS_* ff *_FF_*} {
    set_mode $scene
    define_scene $scene -mode $scene -liberty [lmap lib [get_libs $pattern] { get_name $lib }]
  }
  read_scene_constraints $sdc
  source $::env(KIT_RC)
}

# Read the constraints into each scene's mode again, as after the clock tree, when the port budgets move
proc read_scene_constraints {sdc} {
  foreach scene {ss ff} {
    set ::timing_scene $scene
    read_sdc -mode $scene $sdc
  }
  unset ::timing_scene
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Worst and total slack of one scene, in ps; side is max for setup and min for hold
proc scene_slack {scene side} {
  set scene [sta::find_scene $scene]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}

# Setup and hold at both corners, with the worst paths of setup at the slow and of hold at the fast one
proc report_scenes {file title} {
  set channel [open $file w]
  puts $channel $title
  foreach {scene side check} {ss max setup ff min hold ss min hold ff max setup} {
    puts $channel [format "%s %s: WNS %.1f ps, TNS %.1f ps" $check $scene {*}[scene_slack $scene $side]]
  }
  close $channel
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes ss -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -scenes ff -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
}
