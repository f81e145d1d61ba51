#!/usr/bin/env bash
# Each fault patch must make its run fail on the clock gate rule: faults.sh OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/gating_faults}
rule="passed a clock edge while the array had nothing in flight"
declare -A runs=(
  [tile_92_busy_merge]=idle
  [tile_98_product_value]=idle
  [tile_99_tile_enable]=idle
  [top_29_result_value]=idle
)

failed=0
for name in "${!runs[@]}"; do
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! patch -s -d "$folder/rtl" -p1 < "tests/gating/$name.patch"; then
    echo "$name: FAIL, patch does not apply"
    failed=1
    continue
  fi

  tests/gating/bench.sh "$folder/rtl" "$folder" "${runs[$name]}" > "$folder/result.txt" 2>&1
  log=$folder/${runs[$name]}.log
  if [[ ! -f $log ]]; then
    echo "$name: FAIL, the bench did not build (see $folder/build.log)"
    failed=1
  elif grep -q "fail" "$folder/result.txt" && grep -q "$rule" "$log"; then
    echo "$name: caught in run ${runs[$name]}: $(grep -m1 -o "clock gate .*" "$log")"
  else
    echo "$name: FAIL, run ${runs[$name]} did not fail on the rule"
    failed=1
  fi
done
exit $failed
