include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth.v"
def = "build/attn_tile/finish.def"
gds = "build/attn_tile/attn_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile/shift.sdc"]

# Port budgets of the tile, from the floorplan (constraints/attn_tile/func.sdc)
# The operand bus and the result lanes are driven by the next tile's feedthrough repeater, of the BUFx8 to
# BUFx12 class, and not by a port buffer.
[[timing.port]]
name = ["bus_in_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["bus_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4119]

[[timing.port]]
name = ["res_in*"]
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["res_out[0]", "res_out[1]", "res_out[2]", "res_out[3]", "res_out[4]", "res_out[5]", "res_out[6]",
        "res_out[7]", "res_out[8]", "res_out[9]", "res_out[10]", "res_out[11]", "res_out[12]", "res_out[13]",
        "res_out[14]", "res_out[15]", "res_out[16]", "res_out[17]", "res_out[18]", "res_out[19]",
        "res_out[20]", "res_out[21]", "res_out[22]", "res_out[23]", "res_out[24]", "res_out[25]",
        "res_out[26]", "res_out[27]", "res_out[28]", "res_out[29]", "res_out[30]", "res_out[31]",
        "res_out[32]", "res_out[33]", "res_out[34]", "res_out[35]", "res_out[36]", "res_out[37]",
        "res_out[38]", "res_out[39]", "res_out[40]", "res_out[41]", "res_out[42]", "res_out[43]",
        "res_out[44]", "res_out[45]", "res_out[46]", "res_out[47]"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["res_out*"]
modes = ["func"]
output_ns = [0.0, 0.4569]

[[timing.port]]
name = ["reset", "stall", "margin*", "shift*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3555]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3555]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"

# PORTS THAT CARRY NOTHING
# Every tile is the same copy, so the last Q pair's lanes leave as zero and the lanes of the tile to the west
# would enter past the 720 bits that pass on; the top leaves those pins open.
[[allow]]
what = "constant_output"
names = [
  "bus_out_q[240]", "bus_out_q[241]", "bus_out_q[242]", "bus_out_q[243]", "bus_out_q[244]", "bus_out_q[245]",
  "bus_out_q[246]", "bus_out_q[247]", "bus_out_q[248]", "bus_out_q[249]", "bus_out_q[250]", "bus_out_q[251]",
  "bus_out_q[252]", "bus_out_q[253]", "bus_out_q[254]", "bus_out_q[255]"
]
reason = "the operand bus shifts one Q pair out a tile, so the top 16 bits of bus_out_q are zero in every copy"

[[allow]]
what = "unread_input"
names = [
  "res_in[720]", "res_in[721]", "res_in[722]", "res_in[723]", "res_in[724]", "res_in[725]", "res_in[726]",
  "res_in[727]", "res_in[728]", "res_in[729]", "res_in[730]", "res_in[731]", "res_in[732]", "res_in[733]",
  "res_in[734]", "res_in[735]", "res_in[736]", "res_in[737]", "res_in[738]", "res_in[739]", "res_in[740]",
  "res_in[741]", "res_in[742]", "res_in[743]", "res_in[744]", "res_in[745]", "res_in[746]", "res_in[747]",
  "res_in[748]", "res_in[749]", "res_in[750]", "res_in[751]", "res_in[752]", "res_in[753]", "res_in[754]",
  "res_in[755]", "res_in[756]", "res_in[757]", "res_in[758]", "res_in[759]", "res_in[760]", "res_in[761]",
  "res_in[762]", "res_in[763]", "res_in[764]", "res_in[765]", "res_in[766]", "res_in[767]"
]
reason = "the result lanes shift one lane of 48 bits a tile, so the top lane of res_in has nowhere to go"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take only scan_en, and test_mode is kept as a port so that every level has the same test interface"

# CLOCK GATE AND REGISTER LOAD CHECKS
# The same testbench with tb/attn_gating_checks.sv bound in: the idle, load and PE rules of the plan's clock
# gating, judged at every clock gate cell and in every run. The bench itself may not bind, so the checks run
# as a bench of their own, which counts for coverage and mutants. Here the tile is the design, so its ports stay
# and every run must find the PE rule (+gating_pe_rule).
[[extra_bench]]
top = "bastia_attn_tb"
files = [
  "tb/models/tie_model.v", "rtl/attn_revision.sv",
  "rtl/attn_sync.sv", "rtl/attn_reset_sync.sv", "rtl/attn_top_stage.sv", "rtl/attn_ingress.sv",
  "rtl/attn_sequencer.sv", "rtl/attn_pair_packer.sv", "rtl/attn_packer.sv", "rtl/attn_mid_stage.sv",
  "rtl/attn_egress.sv", "rtl/attn_csr_cfg.sv", "rtl/attn_csr_core.sv", "rtl/bastia_attn.sv",
  "tb/attn_tb_pkg.sv", "tb/bastia_attn_tb.sv", "tb/attn_gating_checks.sv"
]
plusargs = [
  "+test=sustained +gating_pe_rule",
  "+test=onepass +gating_pe_rule",
  "+test=halfload +gating_pe_rule",
  "+test=idle +gating_pe_rule",
  "+test=backpressure +gating_pe_rule",
  "+test=random +gating_pe_rule",
  "+test=extremes +gating_pe_rule",
  "+test=core_reset +gating_pe_rule",
  "+test=cfg_reset +gating_pe_rule",
  "+test=registers +gating_pe_rule",
  "+test=cases +gating_pe_rule"
]
timescale = "1ns/1ps"
