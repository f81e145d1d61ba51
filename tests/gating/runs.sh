#!/usr/bin/env bash
# Every run of the top's design file, on the RTL, with the clock gate checks: runs.sh OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."

mapfile -t tests < <(python3 -c 'import json; [print(a.split("=", 1)[1]) for a in json.load(open("design.json"))["bench"]["plusargs"]]')
tests/gating/bench.sh rtl "${1:-build/gating_runs}" "${tests[@]}"
