import argparse
import sys


# RECORD
# A line a rising edge of clk or cfg_clk, as macro_dump.sv writes it: time in ps, the clock, then the
# macro's inputs and outputs in binary, 1 ps after the edge.
INPUT_BITS = 845
OUTPUT_BITS = 807


def fail(message):
    sys.exit(f"macro_record: FAIL, {message}")


def read_record(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if (len(words) != 4 or not words[0].isdigit() or words[1] not in ("clk", "cfg_clk")
                    or len(words[2]) != INPUT_BITS or len(words[3]) != OUTPUT_BITS):
                fail(f"unparsed line {number} of {path}")
            lines.append((int(words[0]), words[1], words[2].lower(), words[3].lower()))
    if not lines:
        fail(f"{path} holds no edges")
    return lines


def read_window(path, run):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = words[2]
    for name in ("from_ns", "to_ns"):
        if not figures.get(f"{run}_{name}", "").isdigit():
            fail(f"no {run}_{name} in {path}")
    return int(figures[f"{run}_from_ns"]) * 1000, int(figures[f"{run}_to_ns"]) * 1000


def clk_edges(lines, first, stop):
    return [time for time, clocks, _, _ in lines if clocks == "clk" and first <= time < stop]


# WINDOW
# The window of a run in ps, from its FIGURE lines, checked against the edges of its RTL record
def window(arguments):
    lines = read_record(arguments.record)
    first, stop = read_window(arguments.figures, arguments.run)
    if stop <= first:
        fail(f"the {arguments.run} window ends at {stop} ps, not after its start at {first} ps")
    if first < lines[0][0] or stop > lines[-1][0]:
        fail(f"the {arguments.run} window from {first} to {stop} ps lies outside the record")
    edges = clk_edges(lines, first, stop)
    if len(edges) < 2:
        fail(f"the {arguments.run} window holds fewer than two clk edges")
    period = edges[1] - edges[0]
    if any(later - earlier != period for earlier, later in zip(edges, edges[1:])):
        fail(f"the clk edges of the {arguments.run} window are not evenly spaced")
    with open(arguments.table, "w") as table:
        table.write(f"{arguments.run} {first} {stop} {period} {len(edges)}\n")
    print(f"macro_record: {arguments.run} window {first} to {stop} ps, {len(edges)} clk edges of {period} ps")


# COMPARISON
# Inputs must be equal at every edge. An output bit must be equal wherever the RTL knows it; the RTL starts
# its registers unknown and the netlist at 0, so they differ until reset, which must end before the window.
def compare(arguments):
    expected = read_record(arguments.rtl)
    actual = read_record(arguments.netlist)
    first, stop = (int(value) for value in open(arguments.table).read().split()[1:3])
    # An edge is sampled 1 ps after it, and the netlist's run stops at the window's end
    expected = [line for line in expected if line[0] + 1 < stop]
    if len(actual) < len(expected):
        fail(f"the netlist's record ends at {actual[-1][0]} ps, before the window ends at {stop} ps")
    actual = actual[:len(expected)]

    differing = 0
    unknown_edges = 0
    last_unknown = None
    for (time, clocks, inputs, outputs), (time_net, clocks_net, inputs_net, outputs_net) in zip(expected, actual):
        if (time, clocks, inputs) != (time_net, clocks_net, inputs_net):
            fail(f"the netlist's run drove other clocks or inputs at {time} ps than the RTL's, so the bench took "
                 "another course")
        if "x" in outputs or "z" in outputs:
            unknown_edges += 1
            last_unknown = time
        bits = sum(1 for want, got in zip(outputs, outputs_net) if want in "01" and want != got)
        if bits:
            differing += 1
            if differing <= 3:
                print(f"macro_record: at {time} ps {bits} output bits of the netlist differ from the RTL's")

    print(f"macro_record: {arguments.name}, {len(expected)} edges to {stop} ps compared, {differing} differ, "
          f"the RTL's outputs partly unknown at {unknown_edges}")
    if differing:
        fail(f"the netlist's outputs differ from the RTL's at {differing} of {len(expected)} edges")
    if last_unknown is not None and last_unknown >= first:
        fail(f"the RTL's outputs are partly unknown at {last_unknown} ps, inside the window")
    print(f"macro_record: {arguments.name}, the netlist's outputs match the bench's")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window", help="window of a run from its FIGURE lines")
    window_command.add_argument("--run", required=True)
    window_command.add_argument("--record", required=True, help="record of the RTL run")
    window_command.add_argument("--figures", required=True)
    window_command.add_argument("--table", required=True, help="file for the window")
    compare_command = commands.add_parser("compare", help="netlist run against the RTL run")
    compare_command.add_argument("--name", required=True)
    compare_command.add_argument("--rtl", required=True)
    compare_command.add_argument("--netlist", required=True)
    compare_command.add_argument("--table", required=True, help="window of the run")
    arguments = parser.parse_args()
    {"window": window, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
