#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${POWER_BUILD:?no output folder given}
top_netlist=${POWER_TOP_NETLIST:?no top netlist given}
tile_netlist=${POWER_TILE_NETLIST:?no tile netlist given}
models=${POWER_MODELS:?no cell models given}
rtl_simulator=${POWER_RTL_SIMULATOR:?no RTL simulator given}
netlist_simulator=${POWER_NETLIST_SIMULATOR:?no netlist simulator given}
runs=(sustained halfload idle)
bench=$out/bench
netlist=$out/netlist

for file in "$top_netlist" "$tile_netlist" $models; do
  if [[ ! -s $file ]]; then
    echo "activity: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Results of an earlier run must not stand in for this one
rm -rf "$bench" "$netlist"
rm -f "$out"/*.vcd "$out"/*.window "$out"/*.figures
mkdir -p "$bench" "$netlist"

# RTL BENCH
# Each run records the macro's ports at every clock edge, and its FIGURE lines give the steady-state window
# POWER_DESIGN names the design file, whose RTL and bench are those of the netlists
design_file=${POWER_DESIGN:-design.json}
mapfile -t rtl < <(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
package = [name for name in files if name.endswith("/attn_pkg.sv")]
print("\n".join(package + [name for name in files if name not in package]))' "$design_file")
mapfile -t bench_files < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
printf '%s\n' tb/models/icg_model.v tb/models/tie_model.v "${rtl[@]}" "${bench_files[@]}" tests/power/macro_dump.sv \
  > "$bench/files.f"

for run in "${runs[@]}"; do
  $rtl_simulator --top macro_dump -f "$bench/files.f" +test=$run +record="$bench/$run.record" \
    > "$bench/$run.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$bench/$run.log"; then
    echo "activity: FAIL, $run did not pass the bench (see $bench/$run.log)"
    exit 1
  fi
  grep '^FIGURE' "$bench/$run.log" > "$out/$run.figures"
  python3 tests/power/macro_record.py window --run $run --record "$bench/$run.record" \
    --figures "$out/$run.figures" --table "$out/$run.window"
done

# NETLIST RUNS
# The bench runs again on the routed netlists of both levels, side by side, up to the end of each window. Its
# ports must match the RTL run's at every edge, and the nets are dumped over the window alone.
printf '%s\n' $models "$top_netlist" "$tile_netlist" "${bench_files[@]}" > "$netlist/files.f"
echo tests/power/macro_dump.sv >> "$netlist/files.f"

pids=()
for run in "${runs[@]}"; do
  read -r name first stop period edges < "$out/$run.window"
  $netlist_simulator --top macro_dump -f "$netlist/files.f" +test=$run +record="$netlist/$run.record" \
    +vcd="$out/$run.vcd" +from_ps=$first +to_ps=$stop > "$netlist/$run.log" 2>&1 &
  pids+=($!)
done
failed=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  if ! wait "${pids[$index]}"; then
    echo "activity: FAIL, the netlist run of $run ended with an error (see $netlist/$run.log)"
    failed=1
  fi
done
if [[ $failed != 0 ]]; then
  exit 1
fi

for run in "${runs[@]}"; do
  if ! grep -q '^macro_dump: window from' "$netlist/$run.log" || [[ ! -s $out/$run.vcd ]]; then
    echo "activity: FAIL, the netlist run of $run wrote no complete dump (see $netlist/$run.log)"
    exit 1
  fi
  python3 tests/power/macro_record.py compare --name $run --rtl "$bench/$run.record" \
    --netlist "$netlist/$run.record" --table "$out/$run.window"
done
