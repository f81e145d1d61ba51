import argparse
import sys


# RECORD
# A line a rising clock edge of tile 0: time in ps, inputs and outputs in hex, as power_dump.sv writes them.
# The input vector holds 1578 bits, and these are the positions of the entry register's valid and kind.
INPUT_BITS = 1578
VALID_BIT = 1555
KIND_LOW_BIT = 1552
KINDS = {"predict": 0, "config": 1, "exact": 2, "value": 3}


def read_record(path):
    """Times of the edges and the beat that the entry register takes at each (None without one)."""
    times = []
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or not words[0].isdigit():
                sys.exit(f"replay_windows: FAIL, unparsed line {number} of {path}")
            if "x" in words[1].lower() or "z" in words[1].lower():
                sys.exit(f"replay_windows: FAIL, unknown input bits at line {number} of {path}")
            inputs = int(words[1], 16)
            if inputs >> INPUT_BITS:
                sys.exit(f"replay_windows: FAIL, line {number} of {path} holds more than {INPUT_BITS} input bits")
            times.append(int(words[0]))
            valid = (inputs >> VALID_BIT) & 1
            beats.append((inputs >> KIND_LOW_BIT) & 3 if valid else None)
    return times, beats


def read_figures(path, run):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    for name in ("from_ns", "to_ns"):
        if f"{run}_{name}" not in figures:
            sys.exit(f"replay_windows: FAIL, no {run}_{name} in {path}")
    return figures[f"{run}_from_ns"], figures[f"{run}_to_ns"]


# PHASE WINDOWS
def phase_windows(beats, first, last, skip):
    """For each kind, the longest run of back-to-back beats inside the window, less its first beats.

    The first beats of a segment share the pipeline and the merge with the segment before it, so a window
    starts some beats in to hold the work of one kind only. A run that reaches the window's end is not taken,
    because it may go on past it.
    """
    windows = {}
    runs = []
    start = first
    for index in range(first + 1, last + 1):
        if index == last or beats[index] != beats[start]:
            runs.append((beats[start], start, index))
            start = index
    for name, kind in KINDS.items():
        if name == "config":
            continue
        candidates = [(end - begin, begin, end) for beat, begin, end in runs
                      if beat == kind and end - begin > skip and end < last]
        if candidates:
            length, begin, end = max(candidates)
            windows[name] = (begin + skip, end)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="bench run (sustained, halfload, idle)")
    parser.add_argument("--record", required=True, help="record of tile 0's ports")
    parser.add_argument("--figures", required=True, help="FIGURE lines of the run")
    parser.add_argument("--phases", action="store_true", help="add one window inside each kind of segment")
    parser.add_argument("--skip", type=int, default=12, help="beats left out at the start of a phase window")
    parser.add_argument("--table", required=True, help="file for the window table")
    arguments = parser.parse_args()

    times, beats = read_record(arguments.record)
    if len(times) < 2:
        sys.exit(f"replay_windows: FAIL, {arguments.record} holds fewer than two edges")
    period = times[1] - times[0]
    for index in range(1, len(times)):
        if times[index] - times[index - 1] != period:
            sys.exit(f"replay_windows: FAIL, edge {index} of {arguments.record} is not one period of {period} ps "
                     "after the edge before")

    # The bench's window is given in whole ns, and it holds the edges from its start up to its end
    from_ns, to_ns = read_figures(arguments.figures, arguments.run)
    inside = [index for index, time in enumerate(times) if from_ns * 1000 <= time < to_ns * 1000]
    if not inside:
        sys.exit(f"replay_windows: FAIL, no edge of {arguments.record} lies between {from_ns} and {to_ns} ns")
    windows = [(arguments.run, inside[0], inside[-1] + 1)]
    if arguments.phases:
        found = phase_windows(beats, inside[0], inside[-1] + 1, arguments.skip)
        for name in ("predict", "exact", "value"):
            if name not in found:
                sys.exit(f"replay_windows: FAIL, no {name} segment longer than {arguments.skip} beats")
            windows.append((f"{arguments.run}_{name}",) + found[name])

    # Window table: name, first edge, edge after the last, period in ps, then the beats of each kind
    lines = []
    for name, first, stop in windows:
        counts = [sum(1 for beat in beats[first:stop] if beat == kind) for kind in KINDS.values()]
        lines.append(" ".join(str(item) for item in [name, first, stop, period] + counts))
        print(f"replay_windows: {name} edges {first} to {stop - 1} ({times[first]} to {times[stop - 1]} ps in the "
              "bench), beats " + " ".join(f"{label}={count}" for label, count in zip(KINDS, counts)))
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
