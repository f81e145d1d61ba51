#!/usr/bin/env python3
"""Hand-off views of a release that changed the top in metal alone, held against the views of its base release:
the abstract must be the base's but for the line that names the release, and the tile's netlist, SPEF and GDS must
be the base's. The timing models are compared and their differences reported, not judged."""
import argparse
import re
import sys
from pathlib import Path

RELEASE_LINE = re.compile(r"^# Bastia-ATTN release \S+$")


def abstract(base, new, findings):
    lines_base = base.read_text().splitlines()
    lines_new = new.read_text().splitlines()
    if len(lines_base) != len(lines_new):
        findings.append(f"{new.name}: {len(lines_new)} lines against {len(lines_base)} in the base")
        return
    for number, (old, line) in enumerate(zip(lines_base, lines_new), 1):
        if old == line:
            continue
        if RELEASE_LINE.match(old) and RELEASE_LINE.match(line):
            print(f"views-against: {new.name} line {number} names the release: {line}")
            continue
        findings.append(f"{new.name} line {number} differs: {line[:80]!r} against {old[:80]!r}")
        return


def same_bytes(base, new, findings):
    if base.read_bytes() != new.read_bytes():
        findings.append(f"{new.name} differs from the base's")


def same_layout(base, new, findings):
    import klayout.db as db

    layouts = []
    for path in (base, new):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    if not db.LayoutDiff().compare(layouts[0], layouts[1], 0):
        findings.append(f"{new.name} differs from the base's in shapes, cells or texts")


def model(base, new):
    """Lines of the model that differ from the base's, by a line-by-line comparison"""
    import difflib

    old_lines = base.read_text().splitlines()
    new_lines = new.read_text().splitlines()
    changed = sum(1 for line in difflib.unified_diff(old_lines, new_lines, n=0, lineterm="")
                  if line.startswith("+") and not line.startswith("+++"))
    return f"{new.name}: {changed} of {len(new_lines)} lines differ from the base's ({len(old_lines)} lines)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hand-off folder of the base release")
    parser.add_argument("--views", required=True, help="hand-off folder of the new release")
    arguments = parser.parse_args()
    base = Path(arguments.base)
    views = Path(arguments.views)
    findings = []
    try:
        abstract(base / "bastia_attn.lef", views / "bastia_attn.lef", findings)
        for name in ("attn_tile.v", "attn_tile.spef"):
            same_bytes(base / name, views / name, findings)
        same_layout(base / "attn_tile.gds", views / "attn_tile.gds", findings)
        for corner in ("ss", "tt", "ff"):
            name = f"bastia_attn_{corner}.lib"
            print(f"views-against: {model(base / name, views / name)}")
    except (OSError, RuntimeError, ImportError) as error:
        print(f"views-against: FAIL, {error}")
        sys.exit(1)
    for text in findings:
        print(f"views-against:   {text}")
    verdict = "FAIL" if findings else "PASS"
    print(f"views-against: {verdict}, the abstract and the tile's views against {base}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
