#!/usr/bin/env python3
"""Summary of the tile's clock arrivals by the number of clock gates in each register's tree path."""
import collections
import statistics
import sys


def main(path):
    groups = collections.defaultdict(list)
    arrivals = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["register", "ss_ps", "ff_ps"]:
            sys.exit(f"clock-sinks: FAIL, {path} has no table of registers")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"clock-sinks: FAIL, unreadable line: {line.strip()}")
            cells = fields[6].split(",")
            gates = sum("ICG" in cell for cell in cells)
            ss, ff = float(fields[1]), float(fields[2])
            arrivals.append((ss, ff))
            groups[(gates, len(cells))].append(ss)
    if not arrivals:
        sys.exit(f"clock-sinks: FAIL, {path} lists no register")

    ss = [value for value, _ in arrivals]
    ff = [value for _, value in arrivals]
    print(f"registers {len(ss)}")
    print(f"SS arrival {min(ss):.1f} to {max(ss):.1f} ps, mean {statistics.mean(ss):.1f}, deviation {statistics.pstdev(ss):.1f}")
    print(f"FF arrival {min(ff):.1f} to {max(ff):.1f} ps, mean {statistics.mean(ff):.1f}, deviation {statistics.pstdev(ff):.1f}")
    print("gates  cells  registers  SS min  SS max  SS mean")
    for (gates, depth), values in sorted(groups.items()):
        print(f"{gates:5d}  {depth:5d}  {len(values):9d}  {min(values):6.1f}  {max(values):6.1f}  {statistics.mean(values):7.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
