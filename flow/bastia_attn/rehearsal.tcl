source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
source flow/rehearsal/fix.tcl
set out $::env(REHEARSAL)
file mkdir $out
read_db $build/finish.odb
set ::clock_tree_built 1
read_top_scenes $sdc

# FIX IN SPARES
# On a copy of the final top: a new register in the packer's cluster, a register of the register port's clock on
# the asynchronous spare of that clock, reset with the port's reset, and revision 3 in place of 2 by bit 0.
set_routing_layers -signal M2-M7 -clock M4-M7
rehearse_register packer
rehearse_async spare_port_asrff_1 cfg_clk {u_csr_cfg.u_reset_sync.release_stage$_DFF_PN0_}
rehearse_revision 0
rehearse_route M7 $out/route_drc.rpt
rehearse_outputs $out $sdc packer
