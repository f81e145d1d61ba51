import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Extra cells of a cluster beyond the mix: level, cluster, kind, cell, count
EXTRAS = {("bastia_attn", "port"): [("asrff", "DFFASRHQNx1_ASAP7_75t_R", 2)]}
# The revision ties of a bit stand this close (um, Manhattan between centres) to each other and to the read logic
REVISION_NEAR = 5.0
HELD = {"FIRM", "FIXED", "LOCKED"}
FIELDS = {
    "plan": None, "site": 5, "master": 3, "spare": 7, "supply": 4, "output": 5, "load": 8, "input": 10,
    "register": 5, "revision": 11, "revision_load": 8, "end": 4,
}
SPARE_NAME = re.compile(r"spare_(?P<cluster>.+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)")
SHOWN = 12


class DumpError(Exception):
    pass


def sequential(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# READING
class Level:
    def __init__(self):
        self.mix = []
        self.plan = {}
        self.sites = {}
        self.shares = {}
        self.inputs_of = {}
        self.spares = {}
        self.pins = defaultdict(dict)
        self.outputs = {}
        self.loads = defaultdict(list)
        self.supplies = defaultdict(dict)
        self.registers = []
        self.revision = {}
        self.revision_loads = defaultdict(list)
        self.end = None


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"line {line}: {text!r} is not a number")


def read_dump(path):
    level = Level()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error}")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        record = fields[0]
        if record not in FIELDS:
            raise DumpError(f"line {line_number}: unknown record {record!r}")
        if FIELDS[record] is not None and len(fields) != FIELDS[record]:
            raise DumpError(f"line {line_number}: {record} has {len(fields)} fields, not {FIELDS[record]}")
        if level.end is not None:
            raise DumpError(f"line {line_number}: a record after the end")
        if record == "plan":
            if fields[1] == "mix" and len(fields) == 5:
                level.mix.append((fields[2], fields[3], int(number(fields[4], line_number))))
            elif fields[1] != "mix" and len(fields) == 3:
                level.plan[fields[1]] = fields[2]
            else:
                raise DumpError(f"line {line_number}: cannot read the plan record")
        elif record == "site":
            level.sites[fields[1]] = (number(fields[2], line_number), number(fields[3], line_number))
            level.shares[fields[1]] = number(fields[4], line_number)
        elif record == "master":
            level.inputs_of[fields[1]] = [] if fields[2] == "-" else fields[2].split(",")
        elif record == "spare":
            name, cell, x, y, status, dont_touch = fields[1:]
            level.spares[name] = {"cell": cell, "at": (number(x, line_number), number(y, line_number)),
                                  "status": status, "dont_touch": dont_touch == "1"}
        elif record == "supply":
            level.supplies[fields[1]][fields[2]] = fields[3]
        elif record == "input":
            name, pin, net, kind, source, source_pin, cell, hops, root = fields[1:]
            level.pins[name][pin] = {"net": net, "kind": kind, "name": source, "pin": source_pin, "cell": cell,
                                     "hops": int(number(hops, line_number)), "root": root}
        elif record == "output":
            level.outputs[(fields[1], fields[2])] = (fields[3], int(number(fields[4], line_number)))
        elif record == "load":
            name, pin, kind, load, load_pin, cell, hops = fields[1:]
            level.loads[(name, pin)].append({"kind": kind, "name": load, "pin": load_pin, "cell": cell,
                                             "hops": int(number(hops, line_number))})
        elif record == "register":
            level.registers.append((fields[1], (number(fields[3], line_number), number(fields[4], line_number))))
        elif record == "revision":
            bit, value, name, cell, x, y, status, dont_touch, net, loads = fields[1:]
            level.revision[(int(bit), value)] = {
                "name": name, "cell": cell, "at": (number(x, line_number), number(y, line_number)),
                "status": status, "dont_touch": dont_touch == "1", "net": net, "loads": int(loads)}
        elif record == "revision_load":
            bit, value, kind, load, load_pin, x, y = fields[1:]
            at = None if kind == "port" else (number(x, line_number), number(y, line_number))
            level.revision_loads[(int(bit), value)].append((kind, load, load_pin, at))
        elif record == "end":
            level.end = (fields[1], int(fields[2]), int(fields[3]))
    if level.end is None:
        raise DumpError(f"{path} has no end record, so the dump stopped early")
    for key in ("tie_low", "tie_high", "tie_loads", "reach", "spread"):
        if key not in level.plan:
            raise DumpError(f"{path} lacks the plan's {key}")
    if not level.mix or not level.sites:
        raise DumpError(f"{path} lacks the plan's mix or sites")
    if level.end[1] != len(level.spares) or level.end[2] != len(level.registers):
        raise DumpError(f"{path} counts {level.end[1]} spares and {level.end[2]} registers, and holds "
                        f"{len(level.spares)} and {len(level.registers)}")
    return level


def revision_value(revision_rtl, instance_rtl):
    """REVISION of the csr core's instance: its own parameter value if it sets one, else the module's default."""
    try:
        module = Path(revision_rtl).read_text()
        parent = Path(instance_rtl).read_text()
    except OSError as error:
        raise DumpError(f"cannot read the revision's RTL: {error}")
    default = re.search(r"parameter\s+logic\s*\[15:0\]\s*REVISION\s*=\s*16'h([0-9a-fA-F_]+)", module)
    if not default:
        raise DumpError(f"cannot find the default of REVISION in {revision_rtl}")
    instance = re.search(r"\battn_revision\b\s*(#\s*\((?P<parameters>.*?)\))?\s*u_revision\s*\(", parent, re.S)
    if not instance:
        raise DumpError(f"cannot find the instance u_revision of attn_revision in {instance_rtl}")
    if instance.group("parameters") is None:
        return int(default.group(1).replace("_", ""), 16), f"the default of REVISION in {revision_rtl}"
    given = re.search(r"\.REVISION\s*\(\s*16'h([0-9a-fA-F_]+)\s*\)", instance.group("parameters"))
    if not given:
        raise DumpError(f"cannot read the REVISION that {instance_rtl} gives u_revision")
    return int(given.group(1).replace("_", ""), 16), f"the parameter of u_revision in {instance_rtl}"


# JUDGING
class Judge:
    def __init__(self, name, level, supplies, used=()):
        self.name = name
        self.used = set(used)
        self.supplies = supplies
        self.level = level
        self.findings = defaultdict(list)
        self.reach = float(level.plan["reach"])
        self.spread = float(level.plan["spread"])
        self.tie_loads = int(float(level.plan["tie_loads"]))
        self.parsed = {}
        self.expected = {}

    def fail(self, group, text):
        self.findings[group].append(text)

    def low_inputs(self, cell):
        if cell not in self.level.inputs_of:
            raise DumpError(f"the database has no cell {cell}")
        pins = set(self.level.inputs_of[cell]) - {"SE", "SI", "SETN", "RESETN"}
        if sequential(cell):
            pins.discard("CLK")
        return len(pins)

    def high_inputs(self, cell):
        return len({"SETN", "RESETN"} & set(self.level.inputs_of.get(cell, [])))

    def plan_cells(self):
        """Every cell the plan puts in each cluster, by name"""
        for cluster in self.level.sites:
            share = self.level.shares[cluster]
            kinds = [(kind, cell, max(1, math.ceil(count * share))) for kind, cell, count in self.level.mix]
            kinds += EXTRAS.get((self.name, cluster), [])
            low = sum(count * self.low_inputs(cell) for _, cell, count in kinds)
            high = sum(count * self.high_inputs(cell) for _, cell, count in kinds)
            kinds.append(("tie", self.level.plan["tie_low"], math.ceil(low / self.tie_loads)))
            if high:
                kinds.append(("tiehi", self.level.plan["tie_high"], 1))
            for kind, cell, count in kinds:
                for index in range(count):
                    self.expected[f"spare_{cluster}_{kind}_{index}"] = (cluster, kind, index, cell)

    def count(self):
        for name, spare in sorted(self.level.spares.items()):
            match = SPARE_NAME.fullmatch(name)
            if not match or match["cluster"] not in self.level.sites:
                self.fail("count", f"{name} is named as no cluster's spare")
                continue
            self.parsed[name] = (match["cluster"], match["kind"], int(match["index"]))
            if name not in self.expected:
                self.fail("count", f"{name} ({spare['cell']}) is not in the plan's mix")
            elif spare["cell"] != self.expected[name][3]:
                self.fail("count", f"{name} is a {spare['cell']}, and the plan gives {self.expected[name][3]}")
        for name, (cluster, kind, index, cell) in sorted(self.expected.items()):
            if name not in self.level.spares:
                self.fail("count", f"{name} ({cell}) is missing")
        for name in sorted(self.used - set(self.level.spares)):
            self.fail("count", f"{name} is named as used by an ECO and is no spare of {self.name}")

    def places(self):
        for name, (cluster, kind, index) in sorted(self.parsed.items()):
            spare = self.level.spares[name]
            distance = manhattan(spare["at"], self.level.sites[cluster])
            if distance > self.spread:
                self.fail("places", f"{name} stands {distance:.1f} um from the site of {cluster} at "
                          f"{self.level.sites[cluster]}, more than the spread of {self.spread:g} um")
            if spare["status"] not in HELD:
                self.fail("places", f"{name} is {spare['status']}, not fixed in place")
            if not sequential(spare["cell"]) and not spare["dont_touch"]:
                self.fail("places", f"{name} is not dont_touch")

    def expected_clock(self, cluster, index):
        if self.name == "attn_tile":
            return ("pin", "u_gate_tile.u_icg", "GCLK")
        if cluster == "port" and index % 2:
            return ("port", "cfg_clk", "-")
        return ("port", "clk", "-")

    def tied(self, source, cluster, kind, pin):
        return (source["kind"] == "pin" and source["hops"] == 0 and source["pin"] == pin
                and self.parsed.get(source["name"], (None, None))[:2] == (cluster, kind))

    def inputs(self):
        for name, (cluster, kind, index) in sorted(self.parsed.items()):
            cell = self.level.spares[name]["cell"]
            pins = self.level.pins.get(name, {})
            for pin in self.level.inputs_of.get(cell, []):
                if pin not in pins:
                    self.fail("inputs", f"{name} has no record of its input {pin}")
            for pin, source in sorted(pins.items()):
                seen = describe(source)
                if sequential(cell) and pin == "CLK":
                    clock = self.expected_clock(cluster, index)
                    if (source["kind"], source["name"], source["pin"]) != clock:
                        wanted = clock[1] if clock[0] == "port" else f"{clock[1]}/{clock[2]}"
                        self.fail("inputs", f"{name} CLK is on {seen}, and its clock is {wanted}")
                elif pin == "SE":
                    if (source["kind"], source["name"]) != ("port", "scan_en"):
                        self.fail("inputs", f"{name} SE is on {seen}, not on the scan enable")
                elif sequential(cell) and pin == "SI":
                    chain_clock = self.expected_clock(cluster, index)[1] if self.name == "bastia_attn" else "clk"
                    on_port = source["kind"] == "port" and source["name"].startswith("scan_in")
                    on_flop = (source["kind"] == "pin" and source["pin"] == "QN"
                               and source["cell"].startswith("SDF"))
                    if not (on_port or on_flop):
                        self.fail("inputs", f"{name} SI is on {seen}, not on a scan chain")
                    elif on_flop and source["root"] != chain_clock:
                        self.fail("inputs", f"{name} SI follows a flop on {source['root']}, "
                                  f"and {name} is on {chain_clock}")
                elif name in self.used:
                    if source["kind"] not in ("pin", "port"):
                        self.fail("inputs", f"{name} {pin} is on {seen}, and an ECO uses {name}")
                    elif source["kind"] == "pin" and source["cell"].startswith("TIE"):
                        self.fail("inputs", f"{name} {pin} is still on the tie {seen}, and an ECO uses {name}")
                elif pin in ("SETN", "RESETN"):
                    if not self.tied(source, cluster, "tiehi", "H"):
                        self.fail("inputs", f"{name} {pin} is on {seen}, not on its cluster's high tie")
                elif not self.tied(source, cluster, "tie", "L"):
                    self.fail("inputs", f"{name} {pin} is on {seen}, not on a low tie of its cluster")
            for pin, net in sorted(self.level.supplies.get(name, {}).items()):
                if self.supplies and net != pin:
                    self.fail("inputs", f"{name} {pin} is on {net}, not on the {pin} supply")

    def outputs(self):
        for (name, pin), (net, count) in sorted(self.level.outputs.items()):
            if name not in self.parsed:
                continue
            cluster, kind, index = self.parsed[name]
            loads = self.level.loads.get((name, pin), [])
            if len(loads) != count:
                raise DumpError(f"{name} {pin} lists {len(loads)} of its {count} loads")
            shown = ", ".join(describe(load) for load in loads[:3]) + (" and more" if len(loads) > 3 else "")
            if name in self.used:
                if kind == "sdfh" and pin == "QN":
                    chain = [load for load in loads if (load["kind"] == "pin" and load["pin"] == "SI"
                                                        and load["cell"].startswith("SDF"))
                             or (load["kind"] == "port" and load["name"].startswith("scan_out"))]
                    if len(chain) != 1:
                        self.fail("outputs", f"{name} QN drives {len(chain)} scan inputs or outputs, not one")
                    if len(loads) == len(chain):
                        self.fail("outputs", f"{name} QN drives only its chain, and an ECO uses {name}")
                elif not loads:
                    self.fail("outputs", f"{name} {pin} drives nothing, and an ECO uses {name}")
            elif kind in ("tie", "tiehi"):
                strays = [load for load in loads if load["kind"] != "pin" or load["hops"]
                          or self.parsed.get(load["name"], (None,))[0] != cluster]
                if strays:
                    self.fail("outputs", f"{name} drives {describe(strays[0])}, which is no spare input of {cluster}")
                if len(loads) > self.tie_loads:
                    self.fail("outputs", f"{name} drives {len(loads)} inputs, more than {self.tie_loads}")
            elif kind == "sdfh" and pin == "QN":
                chained = len(loads) == 1 and (
                    (loads[0]["kind"] == "pin" and loads[0]["pin"] == "SI" and loads[0]["cell"].startswith("SDF"))
                    or (loads[0]["kind"] == "port" and loads[0]["name"].startswith("scan_out")))
                if not chained:
                    self.fail("outputs", f"{name} QN drives {shown or 'nothing'}, not one scan input or scan output")
            elif loads:
                self.fail("outputs", f"{name} {pin} drives {shown}, and a spare's output must be open")

    def centroids(self):
        members = defaultdict(list)
        for name, (cluster, kind, index) in self.parsed.items():
            members[cluster].append(self.level.spares[name]["at"])
        return {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                for cluster, points in members.items()}

    def registers(self, centroids):
        served = defaultdict(lambda: [0, 0.0])
        worst = None
        if not self.level.registers:
            self.fail("reach", "the level has no registers")
        if not centroids:
            self.fail("reach", "no cluster has a spare")
            return served, worst
        over = 0
        for name, at in self.level.registers:
            cluster, distance = min(((cluster, manhattan(at, centre)) for cluster, centre in centroids.items()),
                                    key=lambda item: item[1])
            served[cluster][0] += 1
            served[cluster][1] = max(served[cluster][1], distance)
            if worst is None or distance > worst[2]:
                worst = (name, cluster, distance)
            if distance > self.reach:
                over += 1
                if over <= SHOWN:
                    self.fail("reach", f"register {name} stands {distance:.1f} um from {cluster}, its nearest "
                              f"cluster, more than the reach of {self.reach:g} um")
        if over > SHOWN:
            self.fail("reach", f"and {over - SHOWN} more registers beyond the reach")
        return served, worst

    def revision(self, value):
        rows = []
        for bit in range(16):
            want = "high" if value >> bit & 1 else "low"
            other = "low" if want == "high" else "high"
            ties = {kind: self.level.revision.get((bit, kind)) for kind in ("high", "low")}
            missing = [kind for kind, tie in ties.items() if tie is None]
            if missing:
                for kind in missing:
                    self.fail("revision", f"bit {bit} has no tie u_{kind}")
                continue
            for kind, tie in ties.items():
                cell = "TIEHIx1" if kind == "high" else "TIELOx1"
                if not tie["cell"].startswith(cell):
                    self.fail("revision", f"{tie['name']} is a {tie['cell']}, not a {cell}")
                if not tie["dont_touch"]:
                    self.fail("revision", f"{tie['name']} is not dont_touch")
                if tie["status"] not in HELD:
                    self.fail("revision", f"{tie['name']} is {tie['status']}, not fixed in place")
            read = [kind for kind, tie in ties.items() if tie["loads"]]
            if read != [want]:
                self.fail("revision", f"bit {bit} reads {' and '.join('u_' + kind for kind in read) or 'no tie'}, "
                          f"and REVISION 0x{value:04X} gives u_{want}")
            if ties[other]["loads"]:
                self.fail("revision", f"{ties[other]['name']} is not read and drives {ties[other]['loads']} loads")
            pair = manhattan(ties["high"]["at"], ties["low"]["at"])
            if pair > REVISION_NEAR:
                self.fail("revision", f"the ties of bit {bit} stand {pair:.1f} um apart, "
                          f"more than {REVISION_NEAR:g} um")
            logic = 0.0
            read_loads = self.level.revision_loads.get((bit, want), [])
            for kind, load, load_pin, at in read_loads:
                if at is None:
                    self.fail("revision", f"{ties[want]['name']} drives port {load}")
                    continue
                logic = max(logic, manhattan(ties[want]["at"], at))
            if logic > REVISION_NEAR:
                self.fail("revision", f"{ties[want]['name']} stands {logic:.1f} um from its read logic, "
                          f"more than {REVISION_NEAR:g} um")
            loads = ", ".join(f"{load}/{load_pin}" for _, load, load_pin, _ in read_loads)
            rows.append((bit, want, read, pair, logic, ties, loads))
        extra = sorted(key for key in self.level.revision if key[0] > 15 or key[1] not in ("high", "low"))
        for bit, kind in extra:
            self.fail("revision", f"{self.level.revision[(bit, kind)]['name']} is no bit of REVISION")
        return rows


def describe(source):
    if source["kind"] == "port":
        text = f"port {source['name']}"
    elif source["kind"] == "pin":
        text = f"{source['name']}/{source['pin']}"
    else:
        return source["kind"]
    return text + (f" through {source['hops']} repeaters" if source["hops"] else "")


# REPORT
def table(judge, centroids, served, worst, revision_rows, value, origin):
    level = judge.level
    lines = [f"Spare cells of {judge.name}", ""]
    kinds = [kind for kind, _, _ in level.mix] + sorted(
        {kind for (name, cluster), extras in EXTRAS.items() if name == judge.name for kind, _, _ in extras}
    ) + ["tie", "tiehi"]
    found = defaultdict(int)
    for name, (cluster, kind, index) in judge.parsed.items():
        found[(cluster, kind)] += 1
    planned = defaultdict(int)
    for cluster, kind, index, cell in judge.expected.values():
        planned[(cluster, kind)] += 1

    lines.append("Count by cluster and kind, found of planned")
    width = max(len(cluster) for cluster in level.sites) + 2
    lines.append("cluster".ljust(width) + "".join(kind.rjust(7) for kind in kinds))
    for cluster in level.sites:
        cells = [f"{found[(cluster, kind)]}/{planned[(cluster, kind)]}" for kind in kinds]
        lines.append(cluster.ljust(width) + "".join(cell.rjust(7) for cell in cells))
    lines.append("")

    lines.append("Left unused, by cluster and kind")
    lines.append("cluster".ljust(width) + "".join(kind.rjust(7) for kind in kinds))
    for cluster in level.sites:
        left = defaultdict(int)
        for name, (member, kind, index) in judge.parsed.items():
            if member == cluster and name not in judge.used:
                left[kind] += 1
        lines.append(cluster.ljust(width) + "".join(str(left[kind]).rjust(7) for kind in kinds))
    used = ", ".join(sorted(judge.used)) or "none"
    lines.append(f"used by an ECO: {used}")
    lines.append("")

    lines.append("Clusters (um; distances are Manhattan)")
    lines.append(f"{'cluster':16}{'site':>16}{'centroid':>18}{'cells':>7}{'farthest':>10}{'registers':>11}{'worst':>8}")
    for cluster, site in level.sites.items():
        members = [name for name, parsed in judge.parsed.items() if parsed[0] == cluster]
        farthest = max((manhattan(level.spares[name]["at"], site) for name in members), default=0.0)
        centre = centroids.get(cluster)
        centre_text = f"{centre[0]:.1f}, {centre[1]:.1f}" if centre else "-"
        count, distance = served.get(cluster, (0, 0.0))
        lines.append(f"{cluster:16}{f'{site[0]:g}, {site[1]:g}':>16}{centre_text:>18}{len(members):>7}"
                     f"{farthest:>10.1f}{count:>11}{distance:>8.1f}")
    if worst:
        lines.append(f"worst register: {worst[0]}, {worst[2]:.1f} um from {worst[1]} (reach {judge.reach:g} um)")
    lines.append("")

    lines.append("Spares, their places and what each input is on")
    for name in sorted(level.spares):
        spare = level.spares[name]
        pins = level.pins.get(name, {})
        inputs = " ".join(f"{pin}={describe(source)}" for pin, source in sorted(pins.items())) or "-"
        flags = spare["status"] + (" dont_touch" if spare["dont_touch"] else "") + (" used" if name in judge.used else "")
        lines.append(f"{name:30} {spare['cell']:24} {spare['at'][0]:8.2f} {spare['at'][1]:8.2f} {flags:16} {inputs}")
    lines.append("")

    if judge.name == "bastia_attn":
        lines.append(f"Revision ties, REVISION 0x{value:04X} from {origin}")
        lines.append(f"{'bit':>3}  {'reads':6}{'read tie at':>18}{'pair um':>9}{'logic um':>10}  loads of the read tie")
        for bit, want, read, pair, logic, ties, loads in revision_rows:
            at = ties[want]["at"]
            lines.append(f"{bit:>3}  {'+'.join(read) or '-':6}{f'{at[0]:.2f}, {at[1]:.2f}':>18}{pair:>9.2f}"
                         f"{logic:>10.2f}  {loads}")
        lines.append("")

    lines.append("Findings")
    for group, texts in judge.findings.items():
        lines.extend(f"{group}: {text}" for text in texts)
    if not judge.findings:
        lines.append("none")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("attn_tile", "bastia_attn"))
    parser.add_argument("--dump", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--revision-rtl", default="rtl/attn_revision.sv")
    parser.add_argument("--instance-rtl", default="rtl/attn_csr_core.sv")
    parser.add_argument("--used", nargs="*", default=[], metavar="SPARE",
                        help="spares that an ECO wires into the design's logic")
    parser.add_argument("--skip-supplies", action="store_true",
                        help="leave the supply pins unjudged, in a database from before their connection")
    arguments = parser.parse_args()
    prefix = f"check-spares: {arguments.level}"

    try:
        level = read_dump(arguments.dump)
        if level.end[0] != arguments.level:
            raise DumpError(f"{arguments.dump} holds {level.end[0]}, not {arguments.level}")
        judge = Judge(arguments.level, level, not arguments.skip_supplies, arguments.used)
        judge.plan_cells()
        judge.count()
        judge.places()
        judge.inputs()
        judge.outputs()
        centroids = judge.centroids()
        served, worst = judge.registers(centroids)
        value, origin, revision_rows = None, None, []
        if arguments.level == "bastia_attn":
            value, origin = revision_value(arguments.revision_rtl, arguments.instance_rtl)
            revision_rows = judge.revision(value)
    except (DumpError, ValueError, KeyError) as error:
        print(f"{prefix}: FAIL, cannot judge the dump: {error}")
        sys.exit(1)

    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.table).write_text(table(judge, centroids, served, worst, revision_rows, value, origin))

    clusters = len(level.sites)
    farthest = max((manhattan(level.spares[name]["at"], level.sites[parsed[0]])
                    for name, parsed in judge.parsed.items()), default=0.0)
    used = f", {len(judge.used)} used by an ECO on the design's logic" if judge.used else ""
    summaries = {
        "count": f"{len(level.spares)} spares of {len(judge.expected)} planned in {clusters} clusters",
        "places": f"farthest spare {farthest:.1f} um from its site (spread {judge.spread:g} um)",
        "inputs": "every input on its tie, clock, chain or scan enable, "
                  + ("and every supply connected" if judge.supplies else "supplies not judged before finish") + used,
        "outputs": "outputs open, ties on their own cluster, flops on their chains" + used,
        "reach": (f"worst register {worst[0]} {worst[2]:.1f} um from {worst[1]} (reach {judge.reach:g} um)"
                  if worst else "no register"),
    }
    if arguments.level == "bastia_attn":
        summaries["revision"] = f"REVISION 0x{value:04X} from {origin}, 16 bits on their ties"
    for group, summary in summaries.items():
        texts = judge.findings.get(group, [])
        if not texts:
            print(f"{prefix}: pass  {group}, {summary}")
            continue
        print(f"{prefix}: FAIL  {group}, {len(texts)} findings; {summary}")
        for text in texts[:SHOWN]:
            print(f"{prefix}:   {text}")
        if len(texts) > SHOWN:
            print(f"{prefix}:   and {len(texts) - SHOWN} more in {arguments.table}")
    total = sum(len(texts) for texts in judge.findings.values())
    print(f"{prefix}: {'FAIL' if total else 'PASS'}, {total} findings, table in {arguments.table}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
