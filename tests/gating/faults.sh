#!/usr/bin/env bash
# Each fault patch must make its run fail on the rule that it breaks: faults.sh OUT_DIR [NAME...]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/gating_faults}
shift || true
idle="passed a clock edge while the array had nothing in flight"
load="loaded its registers"
pe="in which the PE serves no key"
inputs="changed its multiplier inputs"
found="tile clock gates and"

# patch: run, message that the run must print (the first rule that a fault breaks stops the run: 98 and 29 load
# the merge's group registers before the array has been idle for 8 cycles)
declare -A runs=(
  [tile_92_busy_merge]=idle          [tile_98_product_value]=idle      [tile_99_tile_enable]=idle
  [top_29_result_value]=idle         [tile_pe_serve_operand_b]=random  [tile_94_parameters]=halfload
  [top_ingress_q_value]=halfload     [top_mid_data]=idle               [top_97_weight_sum_reset]=idle
  [tile_gate_not_a_cell]=idle
)
declare -A rules=(
  [tile_92_busy_merge]=$idle         [tile_98_product_value]=$load     [tile_99_tile_enable]=$idle
  [top_29_result_value]=$load        [tile_pe_serve_operand_b]=$pe     [tile_94_parameters]=$load
  [top_ingress_q_value]=$load        [top_mid_data]=$load              [top_97_weight_sum_reset]=$load
  [tile_gate_not_a_cell]=$found
)
# a second message that the same run must print; the first error stops a run, so that run is repeated with a
# raised error limit
declare -A also=([tile_pe_serve_operand_b]=$inputs)

names=("$@")
[[ ${#names[@]} -gt 0 ]] || names=("${!runs[@]}")
failed=0
for name in "${names[@]}"; do
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if [[ -z ${runs[$name]:-} ]] || ! patch -s -d "$folder/rtl" -p1 < "tests/gating/$name.patch"; then
    echo "$name: FAIL, no run listed or the patch does not apply"
    failed=1
    continue
  fi

  tests/gating/bench.sh "$folder/rtl" "$folder" "${runs[$name]}" > "$folder/result.txt" 2>&1
  log=$folder/${runs[$name]}.log
  if [[ ! -f $log ]]; then
    echo "$name: FAIL, the bench did not build (see $folder/build.log)"
    failed=1
    continue
  fi
  if [[ -n ${also[$name]:-} ]]; then
    timeout 300 "$folder/obj/bench" +verilator+seed+1 +test=${runs[$name]} +gating_pe_rule +period_ns=0.8889 \
      +verilator+error+limit+100000 > "$folder/${runs[$name]}.all.log" 2>&1
  fi
  if grep -q "fail" "$folder/result.txt" && grep -q "${rules[$name]}" "$log" &&
     { [[ -z ${also[$name]:-} ]] || grep -q "${also[$name]}" "$folder/${runs[$name]}.all.log"; }; then
    echo "$name: caught in run ${runs[$name]}: $(grep -m1 -o "clock gate .*\|PE (.*\|gating checks: found.*" "$log")"
    [[ -z ${also[$name]:-} ]] || echo "$name: also: $(grep -m1 -o "PE (.*changed.*" "$folder/${runs[$name]}.all.log")"
  else
    echo "$name: FAIL, run ${runs[$name]} did not fail on the rule ('${rules[$name]}')"
    failed=1
  fi
done
exit $failed
