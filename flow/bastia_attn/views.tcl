set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)
file mkdir $handoff

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_lef build/attn_tile_views/attn_tile.lef
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_liberty build/attn_tile_views/attn_tile_$corner.lib
foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
read_db $::env(HANDOFF_TOP)/finish.odb
read_spef $handoff/bastia_attn.spef

# TIMING VIEW
# The routed top with its extracted wires, its propagated clocks and the tiles' views of the same corner. The
# clock ports are left undriven under timing_views, because a model counts their driving cell into every arc.
# The derates reach the model's setup and hold arcs only. Its delay arcs come out without them, and the
# integrating level derates those as it derates its own cells.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints constraints/bastia_attn/func.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/bastia_attn.spef
report_clock_latency
write_timing_model -library_name bastia_attn_$corner -cell_name bastia_attn $handoff/bastia_attn_$corner.lib

# ABSTRACT
# M9 holds only the supply stripes, which are the macro's VDD and VSS pins, so the blanket obstruction that the
# writer puts on every occupied layer is taken off M9 and the chip's M9 straps can land on the pins.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff/bastia_attn.lef
  set channel [open $handoff/bastia_attn.lef]
  set text [read $channel]
  close $channel
  set obstruction {\n(\s*)LAYER M9 ;\n\s*RECT [^;]*;}
  set start [string first "\n  OBS" $text]
  if {$start < 0 || ![regexp -start $start $obstruction $text]} { error "views: the abstract has no M9 obstruction to take off" }
  set text [regsub -start $start $obstruction $text ""]
  set channel [open $handoff/bastia_attn.lef w]
  puts -nonewline $channel $text
  close $channel
}
