import argparse
import re
import sys


# NETLIST
# Flops are named <register>[<bit>]$_<kind>_ after their RTL register, and the clock gates keep their
# instance path. Both come from the COMPONENTS section of the placed DEF.
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE_MASTER = re.compile(r"^ICG")
FLOP_NAME = re.compile(r"^(?P<register>.*?)(?P<bits>(\[\d+\])*)\$_[A-Z0-9_]+_$")
GATE_PINS = ("GCLK", "ENA", "SE", "CLK")


def netlist_cells(def_path):
    flops = []
    gates = []
    ports = []
    section = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] != "-" or section is None:
                continue
            name = words[1].replace("\\", "")
            if section == "PINS":
                if "SPECIAL" not in words:
                    ports.append(name)
            elif FLOP_MASTER.match(words[2]):
                flops.append(name)
            elif GATE_MASTER.match(words[2]):
                gates.append(name)
    return flops, gates, ports


# RTL DUMP
class Variable:
    def __init__(self, code, width, msb, lsb):
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def offset(self, bit):
        """Position of a bit in the value string, which starts at the MSB."""
        if self.msb >= self.lsb and self.lsb <= bit <= self.msb:
            return self.msb - bit
        if self.msb < self.lsb and self.msb <= bit <= self.lsb:
            return bit - self.msb
        return None


def read_header(handle):
    variables = {}
    scope = []
    timescale = []
    in_timescale = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if in_timescale:
            if words[0] == "$end":
                in_timescale = False
            else:
                timescale.extend(w for w in words if w != "$end")
                in_timescale = "$end" not in words
            continue
        if words[0] == "$timescale":
            timescale.extend(w for w in words[1:] if w != "$end")
            in_timescale = "$end" not in words
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            variables[".".join(scope + [name])] = Variable(code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    return variables, " ".join(timescale)


def read_changes(handle, wanted):
    """Value changes of the wanted codes, as a list of (time, {code: value string})."""
    changes = []
    current = None
    for line in handle:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        head = line[0]
        if head == "#":
            current = {}
            changes.append((int(line[1:]), current))
            continue
        if head in "bB":
            value, code = line[1:].split()
        elif head in "rR":
            continue
        else:
            value, code = head, line[1:]
        if current is not None and code in wanted:
            current[code] = value.lower()
    return changes


# SIGNALS OF THE NETLIST
class Signal:
    """One netlist pin or port, taken from a bit of an RTL variable and possibly inverted."""

    def __init__(self, variable, offset, invert):
        self.variable = variable
        self.offset = offset
        self.invert = invert

    def value(self, text):
        width = self.variable.width
        # Left-extension of a shortened vector, as the VCD format allows
        if len(text) < width:
            fill = "0" if text[0] == "1" else text[0]
            text = fill * (width - len(text)) + text
        bit = text[self.offset]
        if self.invert and bit in "01":
            return "1" if bit == "0" else "0"
        return bit


def rtl_bit(variables, path, bits):
    """The variable and string offset of an RTL register bit, unpacked indices first."""
    variable = variables.get(path + bits)
    if variable is not None and variable.width == 1:
        return variable, 0
    match = re.match(r"^(.*)\[(\d+)\]$", bits)
    if match:
        variable = variables.get(path + match.group(1))
        if variable is not None:
            offset = variable.offset(int(match.group(2)))
            if offset is not None:
                return variable, offset
    return None, None


def map_signals(variables, scope, flops, gates, ports):
    signals = {}
    missing = []
    for flop in flops:
        match = FLOP_NAME.match(flop)
        variable = None
        if match:
            variable, offset = rtl_bit(variables, scope + "." + match.group("register"), match.group("bits"))
        if variable is None:
            missing.append(flop)
            continue
        # The flops hold the register's value and drive it inverted on QN
        signals[(flop, "QN")] = Signal(variable, offset, True)
    for gate in gates:
        for pin in GATE_PINS:
            variable = variables.get(f"{scope}.{gate}.{pin}")
            if variable is None:
                missing.append(f"{gate}/{pin}")
                continue
            signals[(gate, pin)] = Signal(variable, 0, False)
    for port in ports:
        match = re.match(r"^(.*?)(\[(\d+)\])?$", port)
        variable = variables.get(f"{scope}.{match.group(1)}")
        offset = None
        if variable is not None:
            offset = 0 if match.group(3) is None else variable.offset(int(match.group(3)))
        if offset is None:
            missing.append(port)
            continue
        signals[(None, port)] = Signal(variable, offset, False)
    return signals, missing


# BEATS AND PHASE WINDOWS
KINDS = {"predict": 0, "config": 1, "exact": 2, "value": 3}


def edges(changes, variables, scope):
    """Rising clock edges with the beat that the entry register takes at each."""
    clock = variables[f"{scope}.clk"].code
    valid = variables[f"{scope}.bus_in_valid"].code
    kind = variables[f"{scope}.bus_in_kind"].code
    state = {clock: "x", valid: "x", kind: "xx"}
    result = []
    for time, values in changes:
        before = dict(state)
        state.update({code: values[code] for code in (clock, valid, kind) if code in values})
        if before[clock] == "0" and state[clock] == "1":
            beat = None
            if before[valid] == "1" and "x" not in before[kind]:
                beat = int(before[kind].rjust(2, "0"), 2)
            result.append((time, beat))
    return result


def phase_windows(clock_edges, skip):
    """For each kind, the longest run of back-to-back beats, less its first beats.

    The first beats of a segment share the pipeline and the merge with the segment before it, so a window
    starts some beats in to hold the work of one kind only.
    """
    windows = {}
    runs = []
    start = 0
    for index in range(1, len(clock_edges) + 1):
        if index == len(clock_edges) or clock_edges[index][1] != clock_edges[start][1]:
            runs.append((clock_edges[start][1], start, index))
            start = index
    for name, kind in KINDS.items():
        if name == "config":
            continue
        candidates = [(end - begin, begin, end) for beat, begin, end in runs if beat == kind and end - begin > skip]
        if not candidates:
            continue
        length, begin, end = max(candidates)
        if end >= len(clock_edges):
            continue
        windows[name] = (clock_edges[begin + skip][0], clock_edges[end][0])
    return windows


def window_counts(clock_edges, start, stop):
    """Clock cycles of a window and the beats of each kind taken in them."""
    inside = [beat for time, beat in clock_edges if start <= time < stop]
    counts = [sum(1 for beat in inside if beat == kind) for kind in KINDS.values()]
    return [len(inside)] + counts


# OUTPUT
def identifier(index):
    text = ""
    index += 1
    while index:
        index, digit = divmod(index - 1, 94)
        text += chr(33 + digit)
    return text


def write_dump(path, source, timescale, scope, signals, changes, start, stop):
    """The window [start, stop) of the dump, with its times counted from start."""
    keys = sorted(signals, key=lambda key: (key[0] or "", key[1]))
    codes = {key: identifier(index) for index, key in enumerate(keys)}
    by_variable = {}
    for key in keys:
        by_variable.setdefault(signals[key].variable.code, []).append(key)
    values = {}
    raw = {}
    with open(path, "w") as out:
        out.write(f"$comment generated by tests/power/netlist_activity.py from {source}, {start} to {stop} ps $end\n")
        out.write(f"$timescale {timescale} $end\n")
        for name in scope.split("."):
            out.write(f"$scope module {name} $end\n")
        for key in keys:
            if key[0] is None:
                out.write(f"$var wire 1 {codes[key]} {key[1]} $end\n")
        for key in keys:
            if key[0] is not None:
                out.write(f"$scope module {key[0]} $end\n$var wire 1 {codes[key]} {key[1]} $end\n$upscope $end\n")
        for _ in scope.split("."):
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")

        started = False
        for time, change in changes:
            if time >= stop:
                break
            if time > start and not started:
                out.write("#0\n$dumpvars\n")
                for key in keys:
                    out.write(f"{values.get(key, 'x')}{codes[key]}\n")
                out.write("$end\n")
                started = True
            updates = []
            for code, text in change.items():
                raw[code] = text
                for key in by_variable.get(code, ()):
                    value = signals[key].value(text)
                    if values.get(key) != value:
                        values[key] = value
                        updates.append(key)
            if started and updates:
                out.write(f"#{time - start}\n")
                for key in updates:
                    out.write(f"{values[key]}{codes[key]}\n")
        if not started:
            out.write("#0\n$dumpvars\n")
            for key in keys:
                out.write(f"{values.get(key, 'x')}{codes[key]}\n")
            out.write("$end\n")
        out.write(f"#{stop - start}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="RTL dump of a run")
    parser.add_argument("--scope", required=True, help="tile instance in the dump, dot separated")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the tile")
    parser.add_argument("--out", required=True, help="dump under netlist names")
    parser.add_argument("--phases", help="prefix of the phase dumps (<prefix>_predict.vcd and so on)")
    parser.add_argument("--skip", type=int, default=12, help="beats left out at the start of a phase window")
    parser.add_argument("--table", help="file for the window and beat table")
    arguments = parser.parse_args()

    flops, gates, ports = netlist_cells(arguments.def_path)
    with open(arguments.vcd) as handle:
        variables, timescale = read_header(handle)
        if f"{arguments.scope}.clk" not in variables:
            sys.exit(f"netlist_activity: FAIL, no clk under {arguments.scope} in {arguments.vcd}")
        signals, missing = map_signals(variables, arguments.scope, flops, gates, ports)
        wanted = {signal.variable.code for signal in signals.values()}
        wanted |= {variables[f"{arguments.scope}.{name}"].code for name in ("clk", "bus_in_valid", "bus_in_kind")}
        changes = read_changes(handle, wanted)
    if timescale != "1ps":
        sys.exit(f"netlist_activity: FAIL, timescale {timescale} where 1ps is expected")
    if len(changes) < 2:
        sys.exit(f"netlist_activity: FAIL, {arguments.vcd} holds no value changes")

    print(f"netlist_activity: {len(flops)} flops, {len(gates)} clock gates, {len(ports)} ports in the netlist")
    print(f"netlist_activity: {len(signals)} pins and ports named from the RTL, {len(missing)} not found")
    for name in missing[:20]:
        print(f"netlist_activity: not in the dump: {name}")

    clock_edges = edges(changes, variables, arguments.scope)
    windows = [("run", changes[0][0], changes[-1][0])]
    if arguments.phases:
        found = phase_windows(clock_edges, arguments.skip)
        for name in ("predict", "exact", "value"):
            if name not in found:
                sys.exit(f"netlist_activity: FAIL, no {name} segment longer than {arguments.skip} beats")
            windows.append((name, found[name][0], found[name][1]))

    # Window table: name, length in ps, clock cycles, then the beats of each kind
    lines = []
    for name, start, stop in windows:
        path = arguments.out if name == "run" else f"{arguments.phases}_{name}.vcd"
        write_dump(path, arguments.vcd, timescale, arguments.scope, signals, changes, start, stop)
        counts = window_counts(clock_edges, start, stop)
        lines.append(" ".join(str(item) for item in [name, stop - start] + counts))
        print(f"netlist_activity: {path} from {start} to {stop} ps, cycles and beats "
              + " ".join(f"{label}={count}" for label, count in zip(["cycles"] + list(KINDS), counts)))
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
