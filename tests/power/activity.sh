#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${POWER_BUILD:-build/power}
netlist=${POWER_NETLIST:-build/attn_tile/finish.v}
models=${POWER_MODELS:?no cell models given}
rtl_simulator=${POWER_RTL_SIMULATOR:?no RTL simulator given}
netlist_simulator=${POWER_NETLIST_SIMULATOR:?no netlist simulator given}
bench=$out/bench
replay=$out/replay

for file in "$netlist" $models; do
  if [[ ! -s $file ]]; then
    echo "activity: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Results of an earlier run must not stand in for this one
rm -rf "$bench" "$replay"
rm -f "$out"/*.vcd "$out"/*.windows "$out"/*.figures
mkdir -p "$bench" "$replay"

# RTL BENCH
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
files = ["rtl/attn_pkg.sv"] + [name for name in design["files"] if name != "rtl/attn_pkg.sv"]
print("\n".join(files + design["bench"]["files"]))')

$rtl_simulator --top-module power_dump -Mdir "$bench/obj" -o power_dump \
  tb/models/icg_model.v tb/models/tie_model.v "${sources[@]}" tests/power/power_dump.sv > "$bench/build.log" 2>&1 \
  || { tail -20 "$bench/build.log"; echo "activity: FAIL, the bench did not build"; exit 1; }

# Each run records tile 0's ports at every edge, and its FIGURE lines give the steady-state window
for run in sustained halfload idle; do
  "$bench/obj/power_dump" +test=$run +record="$bench/$run.record" > "$bench/$run.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$bench/$run.log"; then
    echo "activity: FAIL, $run did not pass the bench (see $bench/$run.log)"
    exit 1
  fi
  grep '^FIGURE' "$bench/$run.log" > "$out/$run.figures"

  phases=()
  if [[ $run == sustained ]]; then phases=(--phases); fi
  python3 tests/power/replay_windows.py --run $run --record "$bench/$run.record" --figures "$out/$run.figures" \
    --table "$out/$run.windows" "${phases[@]}"
done

# NETLIST REPLAY
# Every window replays its run from the first edge into the netlist, comparing the tile's outputs at every
# edge, and dumps the nets and cell pins of the window alone.
printf '%s\n' $models "$netlist" tests/power/tile_replay.sv > "$replay/files.f"
for run in sustained halfload idle; do
  while read -r name first stop period rest; do
    status=0
    $netlist_simulator --top tile_replay -f "$replay/files.f" +record="$bench/$run.record" \
      +from=$first +to=$stop +period_ps=$period +vcd="$out/$name.vcd" > "$replay/$name.log" 2>&1 || status=$?
    if [[ $status != 0 ]] || ! grep -q "^tile_replay: the netlist's outputs match the bench's" "$replay/$name.log"; then
      grep -i -E '^tile_replay: edges|^(error|fatal)' "$replay/$name.log" || true
      echo "activity: FAIL, the replay of $name did not match the bench (see $replay/$name.log)"
      exit 1
    fi
    if [[ ! -s $out/$name.vcd ]]; then
      echo "activity: FAIL, the replay of $name wrote no dump"
      exit 1
    fi
    echo "activity: $name, $(grep '^tile_replay: edges' "$replay/$name.log" | sed 's/^tile_replay: //')"
  done < "$out/$run.windows"
done
