include = "signoff/bastia_attn.limits.toml"
design = "designs/bastia_attn_ack.json"
patience = 4

[files]
synth = "build/bastia_attn_ack/synth.v"
def = "build/bastia_attn_ack/finish.def"
gds = "build/bastia_attn_ack/bastia_attn.gds"

[[mode]]
name = "func"
sdc = ["constraints/bastia_attn/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bastia_attn/shift.sdc"]

[[macro]]
name = "attn_tile"
lef = "build/attn_tile_views/attn_tile.lef"
gds = "build/attn_tile/attn_tile.gds"
lib = { slow = "build/attn_tile_views/attn_tile_ss.lib", typical = "build/attn_tile_views/attn_tile_tt.lib", fast = "build/attn_tile_views/attn_tile_ff.lib" }

# Scan ports in functional mode: the tile's scan budget of 40% of the period, and chain 20 on the register clock
[[timing.port]]
name = ["scan_in[20]"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out[20]"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3556]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3556]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously at its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cfg.request_level", "u_csr_core.acknowledge_level"]
reason = "the request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cfg.request_write", "u_csr_cfg.request_address", "u_csr_cfg.request_data", "u_csr_core.read_data"]
reason = "holding registers, stable while the handshake level that qualifies them is up"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data reaches only the idle test inputs of the scan flops while scan_en is 0"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held at one value in each mode"

# PORTS THAT CARRY NOTHING
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the interface ignores the two low address bits"

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]",
  "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
  "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
  "csr_wdata[31]"
]
reason = "the widest writable register is MARGIN with 13 bits, and bits that no register holds ignore writes"

# CLOCK GATE, REGISTER LOAD AND READ DATA CHECKS
# The base top's extra bench, with the testbench and gate rules taken from the patched copy: the locked testbench
# expects ID 0x4154_0002, STATUS without HELD and no read_reset test. The mutation runs see no crossing wires by name,
# so read_reset runs with +ports_only, and the read data check judges only where the names stand (make
# check-read-hold requires it there).
[[extra_bench]]
top = "bastia_attn_tb"
files = [
  "build/eco/source/tb/attn_tb_pkg.sv", "build/eco/source/tb/bastia_attn_tb.sv",
  "build/eco/source/tb/attn_gating_checks.sv"
]
plusargs = [
  "+test=sustained", "+test=onepass", "+test=halfload", "+test=idle", "+test=backpressure",
  "+test=random", "+test=extremes", "+test=core_reset", "+test=cfg_reset", "+test=registers",
  "+test=cases", "+test=read_reset +ports_only"
]
timescale = "1ns/1ps"

# COVERAGE
[[coverage.exclude]]
module = "attn_revision"
reason = "the revision is a constant on tie cells, which never toggles by design, and the registers run checks its value when it reads ID"

# RELEASE 1.3'S LAYOUT, CHANGED IN METAL ALONE
# The change draws on M2 to M4 and V1 to V3 and holds the layers above.
[frozen]
start = "build/bastia_attn_eco/finish.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the acknowledge's next state and revision 4 are wired from a register port spare and the revision ties"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# FAULTS OF STATUS.HELD AND OF THE ACKNOWLEDGE
# Each plants a fault in the patched register core of build/eco/source (make eco-source first); the bench must fail.
[[fault]]
patch = "eco/faults/held_set_lost.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/held_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/held_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/held_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/held_read_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/ack_cleared_by_reset.patch"
fails = "bench"
