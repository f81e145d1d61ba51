# Slow and fast scenes of the top, the tiles by their view of the same corner. The kit's fast libraries and the
# tile's fast view are read here; the slow ones come with the level's setup.
proc read_top_scenes {sdc} {
  foreach lib $::env(KIT_FAST_LIBS) { read_liberty $lib }
  read_liberty build/attn_tile_views/attn_tile_ff.lib
  foreach {scene pattern} {ss *_SS_* ff *_FF_*} {
    set_mode $scene
    set libs [lmap lib [get_libs $pattern] { get_name $lib }]
    define_scene $scene -mode $scene -liberty [concat $libs attn_tile_$scene]
  }
  read_scene_constraints $sdc
  source $::env(KIT_RC)
}

# Mean arrival at the top's flops, arrival at each tile's clock pin and at the tile's flops through the insertion
# delay of its view, and the latency and skew of each clock
proc report_tree {file} {
  set channel [open $file w]
  foreach scene {ss ff} {
    puts $channel "$scene: mean clock arrival at the top's flops [format %.1f [mean_clock_arrival clk $scene]] ps"
  }
  puts $channel "tile clock pins, arrival in ps: ss early, ss late, ff early, ff late"
  foreach pin [get_pins -of_objects [get_cells -hier *u_tile] -filter "name == clk"] {
    set line [get_full_name $pin]
    foreach scene {ss ff} {
      with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
      regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
      append line " $early $late"
    }
    puts $channel $line
  }
  close $channel
  report_clock_latency -include_internal_latency >> $file
  report_clock_skew -include_internal_latency >> $file
}
