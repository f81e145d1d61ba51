#!/usr/bin/env bash
# Build the testbench with the clock gate checks from a folder of RTL and run some of its tests:
# bench.sh RTL_DIR OUT_DIR TEST...
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=$1
out=$2
shift 2
mkdir -p "$out"

# The design file and the testbench folder default to the base's. Each file is taken by its name from RTL_DIR or
# from the testbench folder, so that a patched copy of either can stand in.
design=${DESIGN:-design.json}
tb=${TB:-tb}
mapfile -t sources < <(python3 - "$rtl" "$design" "$tb" <<'PY'
import json, os, sys
rtl, design_file, tb = sys.argv[1:4]
design = json.load(open(design_file))
names = [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
names += [os.path.join(tb, os.path.basename(name)) for name in design["bench"]["files"] + ["attn_gating_checks.sv"]]
print("\n".join(names))
PY
)

# BUILD
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module bastia_attn_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" \
  -I"$rtl" -I"$tb" "$tb/models/icg_model.v" "$tb/models/tie_model.v" "${sources[@]}" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j "${JOBS:-3}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

# RUNS
status=0
for test in "$@"; do
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 +test=$test +gating_pe_rule +period_ns=0.8889 ${BENCH_ARGS:-} > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -qx "BENCH PASS" "$out/$test.log" && ! grep -q '%Error\|BENCH FAIL' "$out/$test.log"; then
    printf '%s: pass (%.2f s)\n' "$test" "$seconds"
  else
    printf '%s: fail (%.2f s)\n' "$test" "$seconds"
    status=1
  fi
done
exit $status
