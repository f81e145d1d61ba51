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
