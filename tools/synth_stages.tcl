array set stage_option $argv

# synthesize is wrapped rather than tools/synth.tcl changed, so that the flow's stamps stay as they are. The
# stages do not change the netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::stage_option(stages) {*}$args
}

source tools/synth.tcl
