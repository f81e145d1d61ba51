#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir-sum: FAIL, no IR items in {path} ({error})")
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            sys.exit(f"ir-sum: FAIL, unparsed IR item in {path}: {item}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        sys.exit(f"ir-sum: FAIL, {path} has no drop for {', '.join(missing)}")
    return drops


def main(tile_report, top_report):
    tile = rail_drops(tile_report)
    top = rail_drops(top_report)
    failed = False
    for rail in RAILS:
        total = tile[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PCT else "fail"
        failed |= verdict == "fail"
        print(f"{verdict}  {rail}: tile {tile[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% (limit {LIMIT_PCT}%)")
    print("ir-sum: FAIL" if failed else "ir-sum: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ir_sum.py TILE_REPORT.json TOP_REPORT.json")
    sys.exit(main(*sys.argv[1:]))
