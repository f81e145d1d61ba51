"""Read-back of the top's hand-off views against the interface and the integration notes."""
import argparse
import os
import re
import sys

DESIGN = "bastia_attn"
CORNERS = ("ss", "tt", "ff")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
# The macro's own routing, which must be obstructed over the whole outline
ROUTING_LAYERS = tuple(f"M{level}" for level in range(1, 8))


class Findings:
    def __init__(self, step):
        self.step = step
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def stop(self, message):
        print(f"check-views: {self.step}: FAIL, {message}")
        sys.exit(1)

    def verdict(self, summary):
        for message in self.failures[:40]:
            print(f"check-views: {self.step}: FAIL, {message}")
        if len(self.failures) > 40:
            print(f"check-views: {self.step}: FAIL, and {len(self.failures) - 40} more")
        if self.failures:
            sys.exit(1)
        print(f"check-views: {self.step}: PASS, {summary}")


def read_text(findings, path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        findings.stop(f"cannot read {path}: {error}")


# DOCUMENT TABLES
def list_table(findings, path, section):
    lines = read_text(findings, path).splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == section and re.fullmatch(r"=+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        findings.stop(f"{path} has no section {section}")
    index = start
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        if index + 1 < len(lines) and re.fullmatch(r"=+", lines[index + 1].strip()) and lines[index].strip():
            findings.stop(f"section {section} of {path} has no table")
        index += 1
    rows = []
    for line in lines[index + 1:]:
        if not line.strip() or line.strip() == ":header-rows: 1":
            continue
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}"
        else:
            break
    if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
        findings.stop(f"the table of section {section} in {path} does not parse")
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def column(findings, row, name, section):
    if name not in row:
        findings.stop(f"the table of section {section} has no column '{name}'")
    return row[name]


def interface_ports(findings, path):
    ports = {}
    for row in list_table(findings, path, "Ports"):
        name = column(findings, row, "port", "Ports").strip("`")
        direction = column(findings, row, "dir", "Ports")
        bits = column(findings, row, "bits", "Ports")
        edge = column(findings, row, "edge", "Ports")
        if direction not in ("in", "out") or not bits.isdigit() or edge not in ("north", "south", "east", "west"):
            findings.stop(f"the interface's row of {name} does not parse")
        ports[name] = {"dir": direction, "bits": int(bits), "edge": edge}
    return ports


def bit_names(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def expand(findings, ports, cell):
    names = []
    for token in re.findall(r"``([^`]+)``", cell):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", token)
        if not match or match.group(1) not in ports:
            findings.stop(f"'{token}' names no port of the interface")
        name, high, low = match.groups()
        width = ports[name]["bits"]
        if high is None:
            names += bit_names(name, width)
            continue
        low = high if low is None else low
        if int(high) >= width or int(low) > int(high):
            findings.stop(f"'{token}' lies outside the port")
        names += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    return names


def picoseconds(findings, text, what):
    match = re.match(r"\s*([0-9][0-9,]*(?:\.[0-9]+)?) ps\b", text)
    if not match:
        findings.stop(f"{what}: '{text}' is no time in ps")
    return float(match.group(1).replace(",", ""))


def expectations(findings, interface, notes):
    """Every port bit of the interface, with its edge, direction and, from the notes, its kind, clock and budgets."""
    ports = interface_ports(findings, interface)
    clocks = {}
    for row in list_table(findings, notes, "Clocks and resets"):
        name = column(findings, row, "clock", "Clocks and resets").strip("`")
        clocks[name] = {
            "period": picoseconds(findings, column(findings, row, "period, functional", "Clocks and resets"), name),
            "setup_uncertainty": picoseconds(findings, row.get("setup uncertainty", ""), name),
            "hold_uncertainty": picoseconds(findings, row.get("hold uncertainty", ""), name),
        }
    layers = {}
    for row in list_table(findings, notes, "Pin map"):
        edge = column(findings, row, "edge", "Pin map")
        layers[edge] = re.findall(r"\bM\d\b", column(findings, row, "layers", "Pin map"))

    bits = {}
    for name, port in ports.items():
        for bit in bit_names(name, port["bits"]):
            bits[bit] = {"port": name, "dir": port["dir"], "edge": port["edge"], "kind": None}
    for name in clocks:
        if name not in bits or bits[name]["dir"] != "in":
            findings.stop(f"clock {name} is no input of the interface")
        bits[name].update(kind="clock", clock=name)
    for row in list_table(findings, notes, "Port timing"):
        clock = column(findings, row, "clock", "Port timing").strip("`")
        high = column(findings, row, "outside, max", "Port timing")
        low = column(findings, row, "outside, min", "Port timing")
        if clock in clocks and "asynchronous" in high:
            entry = {"kind": "reset", "clock": clock}
        elif clock in clocks and "shift only" in high:
            entry = {"kind": "shift", "clock": clock}
        elif clock in clocks:
            entry = {"kind": "clocked", "clock": clock, "max": picoseconds(findings, high, clock),
                     "min": picoseconds(findings, low, clock)}
        elif clock == "static":
            entry = {"kind": "static"}
        elif clock == "not read":
            entry = {"kind": "unread"}
        else:
            findings.stop(f"the port timing row with clock '{clock}' does not parse")
        for bit in expand(findings, ports, column(findings, row, "ports", "Port timing")):
            if bits[bit]["kind"]:
                findings.stop(f"{bit} has two rows in the notes' port timing")
            bits[bit].update(entry)
    missing = [bit for bit, entry in bits.items() if not entry["kind"]]
    if missing:
        findings.stop(f"{len(missing)} port bits have no row in the notes' port timing, such as {missing[:3]}")
    return bits, clocks, layers


def derates(findings, notes):
    """The notes' on-chip variation derate, early and late, of cell and of net delays."""
    found = {}
    for row in list_table(findings, notes, "On-chip variation"):
        delays = column(findings, row, "delays", "On-chip variation")
        kind = {"cells": "cell", "nets": "net"}.get(delays.split(",")[0].split()[0])
        if kind is None or kind in found:
            findings.stop(f"the on-chip variation row '{delays}' does not parse")
        factors = []
        for side in ("early", "late"):
            text = column(findings, row, side, "On-chip variation")
            if not re.fullmatch(r"[0-9]+\.[0-9]+", text):
                findings.stop(f"the {side} derate of {kind} delays, '{text}', is no factor")
            factors.append(float(text))
        found[kind] = tuple(factors)
    if set(found) != {"cell", "net"}:
        findings.stop("the notes' on-chip variation table needs one row of cells and one of nets")
    return found


# LEF
LEF_IGNORED = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "ANTENNA")


def read_lef(findings, path):
    size, pins, obstructions = None, {}, {}
    pin = None
    owner = None
    layer = None
    in_macro = False
    for number, raw in enumerate(read_text(findings, path).splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == DESIGN
            continue
        if not in_macro:
            continue
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            owner = pins[pin]["shapes"]
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "PORT":
            layer = None
        elif key == "OBS":
            pin = None
            owner = None
            layer = None
        elif key == "LAYER":
            layer = words[1]
            if owner is None and pin is None:
                obstructions.setdefault(layer, [])
        elif key == "RECT":
            box = tuple(float(word) for word in words[-4:])
            if layer is None:
                findings.stop(f"{path}:{number}: a shape with no layer")
            if pin is None:
                obstructions[layer].append(box)
            else:
                owner.append((layer, box))
        elif key == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
                owner = None
            elif len(words) > 1 and words[1] == DESIGN:
                in_macro = False
        elif not key.startswith(LEF_IGNORED):
            findings.stop(f"{path}:{number}: unparsed line '{line}'")
    if size is None:
        findings.stop(f"{path} holds no macro {DESIGN} with a size")
    return size, pins, obstructions


def covers(boxes, width, height):
    """Whether the union of the boxes covers the outline."""
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2]) if 0 < value < width]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3]) if 0 < value < height]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False
    return True


def on_edge(edge, box, width, height):
    epsilon = 1e-6
    return {
        "west": abs(box[0]) < epsilon,
        "east": abs(box[2] - width) < epsilon,
        "south": abs(box[1]) < epsilon,
        "north": abs(box[3] - height) < epsilon,
    }[edge]


def check_lef(findings, path, bits, layers):
    (width, height), pins, obstructions = read_lef(findings, path)
    for name, use in SUPPLIES.items():
        pin = pins.pop(name, None)
        if pin is None:
            findings.fail(f"LEF: no supply pin {name}")
            continue
        if pin["use"] != use:
            findings.fail(f"LEF: {name} has USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            findings.fail(f"LEF: {name} has no shapes")
        others = sorted({layer for layer, box in pin["shapes"] if layer != SUPPLY_LAYER})
        if others:
            findings.fail(f"LEF: {name} has shapes on {', '.join(others)}, not only on {SUPPLY_LAYER}")
    for name in sorted(set(pins) - set(bits)):
        findings.fail(f"LEF: pin {name} is no port of the interface")
    for bit, entry in bits.items():
        pin = pins.get(bit)
        if pin is None:
            findings.fail(f"LEF: port {bit} has no pin")
            continue
        direction = {"in": "INPUT", "out": "OUTPUT"}[entry["dir"]]
        if pin["direction"] != direction:
            findings.fail(f"LEF: {bit} is {pin['direction']}, not {direction}")
        if not pin["shapes"]:
            findings.fail(f"LEF: {bit} has no shapes")
        allowed = layers.get(entry["edge"], [])
        for layer, box in pin["shapes"]:
            if layer not in allowed:
                findings.fail(f"LEF: {bit} has a shape on {layer}, and the {entry['edge']} edge takes {allowed}")
            if not on_edge(entry["edge"], box, width, height):
                findings.fail(f"LEF: {bit} has a shape at {box}, off the {entry['edge']} edge")
    for layer in ROUTING_LAYERS:
        if not covers(obstructions.get(layer, []), width, height):
            findings.fail(f"LEF: the obstructions on {layer} do not cover the outline")
    if obstructions.get(SUPPLY_LAYER):
        findings.fail(f"LEF: {SUPPLY_LAYER} carries obstructions, and it must hold only the supply pins")
    above = sorted(set(obstructions) - set(ROUTING_LAYERS), key=lambda name: (len(name), name))
    print(f"check-views: LEF: {DESIGN} {width} x {height} um, {len(bits)} signal pins, "
          f"obstructions also on {', '.join(above) or 'no other layer'}")
    return width, height


# LIBERTY
def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def read_liberty(findings, path):
    text = read_text(findings, path)
    match = re.search(rf'\bcell\s*\(\s*"?{DESIGN}"?\s*\)', text)
    if not match:
        findings.stop(f"{path} has no cell {DESIGN}")
    try:
        cell = block(text, match.start())
        pins = {}
        for found in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', cell):
            body = block(cell, found.start())
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            arcs = set()
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                group = block(body, timing.start())
                related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', group)
                kind = re.search(r"\btiming_type\s*:\s*(\w+)", group)
                arcs.add((related.group(1).strip() if related else "", kind.group(1) if kind else "combinational"))
            pins[found.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "clock": bool(re.search(r"\bclock\s*:\s*true\b", body)),
                "arcs": arcs,
            }
    except ValueError as error:
        findings.stop(f"{path} does not parse: {error}")
    return pins


def expected_arcs(entry):
    if entry["kind"] in ("clocked", "shift") and entry["dir"] == "in":
        return {(entry["clock"], "setup_rising"), (entry["clock"], "hold_rising")}
    if entry["kind"] in ("clocked", "shift"):
        return {(entry["clock"], "rising_edge")}
    if entry["kind"] == "reset":
        return {(entry["clock"], "setup_rising")}
    return set()


def check_liberty(findings, path, corner, bits):
    pins = read_liberty(findings, path)
    for name in sorted(set(pins) - set(bits)):
        findings.fail(f"{corner} Liberty: pin {name} is no port of the interface")
    counted = 0
    for bit, entry in bits.items():
        pin = pins.get(bit)
        if pin is None:
            findings.fail(f"{corner} Liberty: port {bit} has no pin")
            continue
        direction = {"in": "input", "out": "output"}[entry["dir"]]
        if pin["direction"] != direction:
            findings.fail(f"{corner} Liberty: {bit} is {pin['direction']}, not {direction}")
        if entry["kind"] == "clock":
            if not pin["clock"]:
                findings.fail(f"{corner} Liberty: clock {bit} is not marked as a clock")
            continue
        found = {arc for arc in pin["arcs"] if arc[0] != bit}
        want = expected_arcs(entry)
        for related, kind in sorted(want - found):
            findings.fail(f"{corner} Liberty: {bit} lacks its {kind} arc from {related}")
        for related, kind in sorted(found - want):
            findings.fail(f"{corner} Liberty: {bit} has an unexpected {kind} arc from {related or 'no pin'}")
        counted += len(want & found)
    print(f"check-views: {corner} Liberty: {counted} arcs of the interface found in {path}")


# HAND-OFF CONSTRAINTS
def check_sdc(findings, path, bits, variation):
    """The budgets, the derates and the reference pin of each clock, as the hand-off constraints give them."""
    delays = {}
    references = {}
    derated = {}
    pattern = re.compile(r"set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-(min|max)"
                         r"\s+-add_delay(?:\s+-reference_pin\s+\[get_pins \{([^}]+)\}\])?\s+\[get_ports \{([^}]+)\}\]$")
    for number, line in enumerate(read_text(findings, path).splitlines(), 1):
        if re.match(r"set_timing_derate\b", line):
            match = re.fullmatch(r"set_timing_derate\s+-(early|late)((?:\s+-(?:cell|net)_delay)*)\s+([0-9.]+)",
                                 line.strip())
            if not match:
                findings.stop(f"{path}:{number}: unparsed line '{line.strip()}'")
            side, kinds, value = match.groups()
            for kind in re.findall(r"(cell|net)_delay", kinds) or ("cell", "net"):
                derated[(kind, side)] = float(value)
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        match = pattern.match(line.strip())
        if not match:
            findings.stop(f"{path}:{number}: unparsed line '{line.strip()}'")
        side, value, clock, bound, reference, port = match.groups()
        delays[(port, bound)] = (side, float(value), clock)
        if reference:
            references.setdefault(clock, set()).add(reference)
    for bit, entry in bits.items():
        if entry["kind"] != "clocked":
            continue
        side = {"in": "input", "out": "output"}[entry["dir"]]
        for bound in ("max", "min"):
            given = delays.get((bit, bound))
            if given is None:
                findings.fail(f"hand-off constraints: {bit} has no {bound} {side} delay")
            elif given[0] != side or given[2] != entry["clock"] or abs(given[1] - entry[bound]) > 0.01:
                findings.fail(f"hand-off constraints: {bit} has a {bound} {given[0]} delay of {given[1]} ps on "
                              f"{given[2]}, and the notes give {entry[bound]} ps on {entry['clock']}")
    for kind, factors in variation.items():
        for side, factor in zip(("early", "late"), factors):
            given = derated.get((kind, side))
            if given is None:
                findings.fail(f"hand-off constraints: no {side} derate of {kind} delays")
            elif abs(given - factor) > 1e-6:
                findings.fail(f"hand-off constraints: {side} derate of {kind} delays {given}, and the notes give "
                              f"{factor}")
    for clock, pins in references.items():
        if len(pins) != 1:
            findings.fail(f"hand-off constraints: {clock} has {len(pins)} reference pins")
    return {clock: sorted(pins)[0] for clock, pins in references.items()}


# WRAPPER
def write_wrapper(path, interface):
    ports = interface_ports(Findings("wrapper"), interface)
    lines = [f"module {DESIGN}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, port in ports.items():
        width = "" if port["bits"] == 1 else f" [{port['bits'] - 1}:0]"
        lines.append(f"  {'input' if port['dir'] == 'in' else 'output'}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {DESIGN} u_{DESIGN} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_release(findings, views, release):
    """Each timing model's library comment and the abstract's header name the release."""
    name = f"Bastia-ATTN release {release}"
    for corner in CORNERS:
        path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        text = read_text(findings, path)
        if text is not None and not re.search(r'^\s*comment\s*:\s*"' + re.escape(name) + '"', text, re.M):
            findings.fail(f"{path}: the library comment does not name {name}")
    path = os.path.join(views, f"{DESIGN}.lef")
    text = read_text(findings, path)
    if text is not None and f"# {name}\n" not in text:
        findings.fail(f"{path}: no header line names {name}")


def static(arguments):
    findings = Findings("views")
    bits, clocks, layers = expectations(findings, arguments.interface, arguments.notes)
    variation = derates(findings, arguments.notes)
    views = arguments.views
    check_lef(findings, os.path.join(views, f"{DESIGN}.lef"), bits, layers)
    for corner in CORNERS:
        check_liberty(findings, os.path.join(views, f"{DESIGN}_{corner}.lib"), corner, bits)
    check_release(findings, views, arguments.release)
    references = check_sdc(findings, os.path.join(views, f"{DESIGN}_func.sdc"), bits, variation)
    for clock in clocks:
        if clock not in references:
            findings.fail(f"hand-off constraints: no reference pin for {clock}")

    os.makedirs(arguments.out, exist_ok=True)
    write_wrapper(os.path.join(arguments.out, "wrapper.v"), arguments.interface)
    with open(os.path.join(arguments.out, "ports.tsv"), "w") as handle:
        for bit, entry in bits.items():
            handle.write("\t".join([bit, entry["dir"], entry["kind"], entry.get("clock", "-"),
                                    str(entry.get("max", "-")), str(entry.get("min", "-"))]) + "\n")
    with open(os.path.join(arguments.out, "derates.tsv"), "w") as handle:
        for kind, (early, late) in variation.items():
            handle.write(f"{kind}\t{early}\t{late}\n")
    with open(os.path.join(arguments.out, "clocks.tsv"), "w") as handle:
        for clock, entry in clocks.items():
            handle.write("\t".join([clock, str(entry["period"]), str(entry["setup_uncertainty"]),
                                    str(entry["hold_uncertainty"]), references.get(clock, "-")]) + "\n")
    findings.verdict(f"{len(bits)} port bits in the LEF and in the Liberty at {', '.join(CORNERS).upper()}, "
                     f"budgets and reference pins of the hand-off constraints")


# COMPARISON WITH THE SIGN-OFF
def read_table(findings, path, width):
    rows = []
    for number, line in enumerate(read_text(findings, path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != width:
            findings.stop(f"{path}:{number}: unparsed line '{line}'")
        rows.append(fields)
    return rows


def signoff_figures(findings, path, bound):
    """Port slacks in ps from the sign-off's endpoint table: an output's own row, and for an input the worst
    of the endpoints whose worst path starts at it."""
    kinds = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[bound]
    figures = {}
    rows = 0
    for number, line in enumerate(read_text(findings, path).splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            findings.stop(f"{path}:{number}: unparsed slack line '{line}'")
        _, side, kind, _, value, endpoint, startpoint = fields
        if side != bound or kind not in kinds:
            continue
        try:
            slack = 1000.0 * float(value)
        except ValueError:
            findings.stop(f"{path}:{number}: unparsed slack '{value}'")
        rows += 1
        port = endpoint if kind.startswith("output") else startpoint
        if "/" in port:
            continue
        figures[port] = min(slack, figures.get(port, slack))
    if not rows:
        findings.stop(f"{path} holds no {bound} slack rows")
    return figures


def slack_table(findings, path):
    values = {}
    for port, check, value in read_table(findings, path, 3):
        values[(port, check)] = None if value == "none" else float(value)
    return values


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "-"


def compare(arguments):
    findings = Findings("compare")
    ports = {fields[0]: fields for fields in read_table(findings, arguments.ports, 6)}
    wrapper = slack_table(findings, arguments.slacks)
    netlist = slack_table(findings, arguments.netlist)
    signoff = {
        "setup": signoff_figures(findings, arguments.signoff_setup, "max"),
        "hold": signoff_figures(findings, arguments.signoff_hold, "min"),
    }

    rows = []
    for port, (_, direction, kind, clock, _, _) in ports.items():
        if kind != "clocked":
            continue
        base = re.sub(r"\[\d+\]$", "", port)
        for check in ("setup", "hold"):
            if wrapper.get((port, check)) is None:
                findings.fail(f"{port}: the wrapper gives no {check} slack")
                continue
            ours = wrapper[(port, check)]
            flat = netlist.get((port, check))
            theirs = signoff[check].get(port)
            rows.append((port, base, check, ours, flat, theirs))
            if ours < 0:
                findings.fail(f"{port}: {check} slack {ours:.1f} ps in the wrapper")
            if theirs is None:
                findings.fail(f"{port}: the sign-off gives no {check} figure")
            elif abs(ours - theirs) > arguments.tolerance:
                findings.fail(f"{port}: {check} {ours:.1f} ps in the wrapper, {theirs:.1f} ps at sign-off")

    def text(value):
        return "-" if value is None else f"{value:.2f}"

    with open(arguments.out, "w") as handle:
        handle.write("port\tcheck\twrapper_ps\tnetlist_ps\tsignoff_ps\n")
        for port, _, check, ours, flat, theirs in rows:
            handle.write(f"{port}\t{check}\t{text(ours)}\t{text(flat)}\t{text(theirs)}\n")

    groups = {}
    for port, base, check, ours, flat, theirs in rows:
        group = groups.setdefault((check, base), {"ports": 0, "ours": [], "theirs": [], "to_signoff": [],
                                                  "to_netlist": [], "over": 0})
        group["ports"] += 1
        group["ours"].append(ours)
        if flat is not None:
            group["to_netlist"].append(ours - flat)
        if theirs is not None:
            group["theirs"].append(theirs)
            group["to_signoff"].append(ours - theirs)
            group["over"] += abs(ours - theirs) > arguments.tolerance
    print("check-views: check, ports, count, worst in the wrapper, worst at sign-off, wrapper less sign-off, "
          "over the tolerance, wrapper less delivered netlist (ps)")
    for (check, base), group in sorted(groups.items()):
        theirs = f"{min(group['theirs']):.1f}" if group["theirs"] else "-"
        print(f"check-views: {check}, {base}, {group['ports']}, {min(group['ours']):.1f}, {theirs}, "
              f"{span(group['to_signoff'])}, {group['over']}, {span(group['to_netlist'])}")
    findings.verdict(f"{len(rows)} port figures within {arguments.tolerance} ps of the sign-off's")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    views = steps.add_parser("views")
    views.add_argument("--views", required=True)
    views.add_argument("--interface", required=True)
    views.add_argument("--notes", required=True)
    views.add_argument("--out", required=True)
    views.add_argument("--release", required=True)
    comparison = steps.add_parser("compare")
    comparison.add_argument("--ports", required=True)
    comparison.add_argument("--slacks", required=True)
    comparison.add_argument("--netlist", required=True)
    comparison.add_argument("--signoff-setup", required=True)
    comparison.add_argument("--signoff-hold", required=True)
    comparison.add_argument("--tolerance", type=float, required=True)
    comparison.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"views": static, "compare": compare}[arguments.step](arguments)


if __name__ == "__main__":
    main()
