import argparse
import json
import re
import sys
from pathlib import Path

RUNS = ("idle", "halfload", "sustained")
CORNERS = ("tt", "ss", "ff")
TILES = 16
LIMITS = {"idle": 0.15, "halfload": 0.60}
BLOCK_CYCLES = 400
TILE_CELL = re.compile(r"^g_tile\[(\d+)\]\.u_tile/")


def fail(message):
    sys.exit(f"power-macro: FAIL, {message}")


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


def level_of(name):
    match = TILE_CELL.match(name)
    if not match:
        return "top"
    if int(match.group(1)) >= TILES:
        fail(f"cell {name} lies in no tile of the array")
    return f"tile {match.group(1)}"


LEVELS = ["top"] + [f"tile {index}" for index in range(TILES)]


# REPORTS
def read_groups(path):
    """Internal, switching, leakage and total in W of the clock group and the whole design."""
    groups = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in ("Clock", "Total"):
            groups[words[0]] = [float(value) for value in words[1:5]]
    for name in ("Clock", "Total"):
        if name not in groups:
            fail(f"no {name} line in {path}")
    return groups


HOLD_CELL = re.compile(r"(^|/)hold\d+$")
KINDS = ("clock", "registers", "hold", "logic")


def kind_of(name, clock_cells, registers):
    """The clock network's cells, the registers, the hold repair's buffers (hold<N>) and the other logic."""
    if name in clock_cells:
        return "clock"
    if name in registers:
        return "registers"
    if HOLD_CELL.search(name):
        return "hold"
    return "logic"


def read_cells(path, clock_cells, registers=frozenset()):
    """Power in W a level: dynamic of the clock network, other dynamic, leakage, and the design's sums; and the
    dynamic power of each kind of cell a level."""
    try:
        cells = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    levels = {level: {"clock": 0.0, "other": 0.0, "leakage": 0.0} for level in LEVELS}
    kinds = {level: {kind: 0.0 for kind in KINDS} for level in LEVELS}
    sums = {"total": 0.0, "clock": 0.0, "clock_leakage": 0.0}
    for cell in cells:
        try:
            name = cell["name"].replace("\\", "")
            dynamic = cell["internal"] + cell["switching"]
            leakage = cell["leakage"]
            total = cell["total"]
        except (KeyError, TypeError):
            fail(f"unparsed entry of {path}: {cell}")
        kinds[level_of(name)][kind_of(name, clock_cells, registers)] += dynamic
        level = levels[level_of(name)]
        if name in clock_cells:
            level["clock"] += dynamic
            sums["clock"] += dynamic
            sums["clock_leakage"] += leakage
        else:
            level["other"] += dynamic
        level["leakage"] += leakage
        sums["total"] += total
    for level, figures in levels.items():
        if figures["leakage"] <= 0:
            fail(f"{level} has no leakage in {path}, so its cells are missing")
    return levels, sums, kinds


def dump_span(path):
    """First and last time in ps of a dump."""
    first = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"$timescale") and b"1 ps" not in line and b"1ps" not in line:
                fail(f"{path} is not in ps: {line.decode().strip()}")
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, handle.seek(0, 2) - 65536))
        times = [line for line in handle.read().split(b"\n") if line.startswith(b"#")]
    if first is None or not times:
        fail(f"{path} holds no time steps")
    return first, int(times[-1][1:])


def read_figure(path, name):
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] == name:
            return int(words[2])
    fail(f"no {name} in {path}")


def close(first, second, tolerance=1e-3):
    return abs(first - second) <= tolerance * max(abs(first), abs(second), 1e-12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder of the dumps and reports")
    arguments = parser.parse_args()
    build = Path(arguments.build)

    clock_cells = set(line.strip().replace("\\", "") for line in read_text(build / "clock_cells.txt").splitlines())
    clock_cells.discard("")
    registers = set(line.strip().replace("\\", "") for line in read_text(build / "register_cells.txt").splitlines())
    registers.discard("")

    # WINDOWS
    windows = {}
    for run in RUNS:
        words = read_text(build / f"{run}.window").split()
        if len(words) != 5 or words[0] != run:
            fail(f"unparsed window of {run}: {' '.join(words)}")
        windows[run] = [int(word) for word in words[1:]]
        first, stop, period, edges = windows[run]
        print(f"power-macro: {run} window {first / 1000:.0f} to {stop / 1000:.0f} ns, {edges} cycles of {period} ps")

    # Each dump must span its run's window exactly, so that no dump stands in for another
    mismatched = 0
    for run in RUNS:
        first, stop = windows[run][:2]
        span = dump_span(build / f"{run}.vcd")
        if span != (first, stop):
            print(f"power-macro: FAIL, the dump of {run} spans {span[0]} to {span[1]} ps, its window {first} to {stop} ps")
            mismatched += 1

    # POWER PER LEVEL
    # Every cell's power must add up to the report's total, and the clock network's to its clock group.
    power = {}
    leakage = {}
    kinds = {}
    for run in RUNS:
        groups = read_groups(build / f"{run}.groups.rpt")
        levels, sums, kinds[run] = read_cells(build / f"{run}.tt.json", clock_cells, registers)
        clock_group = groups["Clock"][0] + groups["Clock"][1]
        if not close(sums["total"], groups["Total"][3]):
            fail(f"{run}: the cells add up to {sums['total']:.6e} W, the report to {groups['Total'][3]:.6e} W")
        if not close(sums["clock"], clock_group) or not close(sums["clock_leakage"], groups["Clock"][2]):
            fail(f"{run}: the clock network's cells give {sums['clock']:.6e} W, the clock group {clock_group:.6e} W")
        power[run] = levels
        for corner in ("ss", "ff"):
            corner_levels, _, _ = read_cells(build / f"{run}.{corner}.json", clock_cells)
            leakage[(run, corner)] = {level: figures["leakage"] for level, figures in corner_levels.items()}

    # BLOCK RATE
    # The loaded runs are judged at one block every 400 cycles. The half-load bench offers blocks at that rate,
    # and the sustained bench runs its blocks back to back, so the sustained run's energy per block is spread
    # over 400 cycles with the macro idle for the rest.
    sustained_cycles = read_figure(build / "sustained.figures", "sustained_cycles_per_block")
    halfload_cycles = read_figure(build / "halfload.figures", "halfload_cycles_per_block")
    print(f"power-macro: sustained run at {sustained_cycles} cycles a block, half load at {halfload_cycles}")
    if sustained_cycles > BLOCK_CYCLES:
        fail(f"the sustained run takes {sustained_cycles} cycles a block, more than {BLOCK_CYCLES}")
    if abs(halfload_cycles - BLOCK_CYCLES) > 1:
        fail(f"the half-load run takes {halfload_cycles} cycles a block, not {BLOCK_CYCLES}")
    busy = sustained_cycles / BLOCK_CYCLES
    power["sustained_rated"] = {
        level: {part: busy * power["sustained"][level][part] + (1 - busy) * power["idle"][level][part]
                for part in ("clock", "other", "leakage")}
        for level in LEVELS}

    # TABLES
    def row(label, figures):
        total = figures["clock"] + figures["other"] + figures["leakage"]
        return (f"  {label:<10} {1000 * total:10.3f} {1000 * figures['clock']:10.3f} "
                f"{1000 * figures['other']:10.3f} {1000 * figures['leakage']:10.4f}")

    def summed(levels, names):
        return {part: sum(levels[name][part] for name in names) for part in ("clock", "other", "leakage")}

    totals = {}
    for run in ("idle", "halfload", "sustained", "sustained_rated"):
        levels = power[run]
        tiles = summed(levels, LEVELS[1:])
        macro = summed(levels, LEVELS)
        totals[run] = macro
        print()
        print(f"{run} (mW)      total      clock      other    leakage")
        for level in LEVELS:
            print(row(level, levels[level]))
        print(row("tiles", tiles))
        print(row("macro", macro))

    # BY KIND
    # Dynamic power at TT of the clock network, the registers, the hold buffers and the other logic, by level,
    # with the leakage of all cells beside it
    print()
    print("by kind (mW)           clock  registers       hold      logic    leakage")
    for run in RUNS:
        for label, names in (("top", ["top"]), ("tiles", LEVELS[1:]), ("macro", LEVELS)):
            figures = {kind: sum(kinds[run][name][kind] for name in names) for kind in KINDS}
            held = sum(power[run][name]["leakage"] for name in names)
            print(f"  {run:<10} {label:<6}" + "".join(f"{1000 * figures[kind]:11.3f}" for kind in KINDS)
                  + f"{1000 * held:11.4f}")

    print()
    print("leakage (mW)      SS, top   SS, tiles   SS, macro     FF, top   FF, tiles   FF, macro")
    for run in RUNS:
        cells = []
        for corner in ("ss", "ff"):
            figures = leakage[(run, corner)]
            tiles = sum(figures[level] for level in LEVELS[1:])
            cells += [figures["top"], tiles, figures["top"] + tiles]
        print(f"  {run:<12}" + "".join(f"{1000 * value:12.4f}" for value in cells))

    # RATIOS
    def total(figures):
        return figures["clock"] + figures["other"] + figures["leakage"]

    sustained = total(totals["sustained_rated"])
    print()
    print(f"power-macro: sustained {1000 * total(totals['sustained']):.3f} mW back to back, {1000 * sustained:.3f} mW "
          f"at {BLOCK_CYCLES} cycles a block")
    failures = 0
    for run, limit in LIMITS.items():
        ratio = total(totals[run]) / sustained
        back_to_back = total(totals[run]) / total(totals["sustained"])
        verdict = "pass" if ratio <= limit else "FAIL"
        print(f"{verdict:<5} {run}/sustained {ratio:.3f} (limit {limit:.2f}, margin {limit - ratio:.3f}), "
              f"{back_to_back:.3f} against blocks back to back")
        if ratio > limit:
            failures += 1
    reasons = []
    if mismatched:
        reasons.append(f"{mismatched} dumps do not span their windows")
    if failures:
        reasons.append(f"{failures} of the specification's power ratios are not met by the macro")
    if reasons:
        fail(", and ".join(reasons))
    print("power-macro: pass")


if __name__ == "__main__":
    main()
