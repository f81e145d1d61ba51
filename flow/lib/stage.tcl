proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(KIT_RC)
}

# Both formats, because only the router reads its own database and OpenROAD takes the DEF
proc save_stage {build name} {
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Cell area in um2
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# Setup summary and worst paths
proc report_setup {file title} {
  set channel [open $file w]
  puts $channel "$title"
  puts $channel "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
  close $channel
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
}

