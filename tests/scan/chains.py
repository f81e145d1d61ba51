import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# PARSING
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            plain = token[1:]
            yield plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token
        else:
            yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # bit name: direction
        self.widths = {}  # port name: (msb, lsb)
        self.instances = {}  # name: (cell, {pin: [bits, msb first]})
        self.aliases = []


def bits_of(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def expression(stream, module):
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += expression(stream, module)
            token = next(stream)
            if token == "}":
                return bits
            if token != ",":
                raise NetlistError(f"unexpected {token!r} in a concatenation")
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
        value = token.split("'")[1][1:].replace("_", "")
        return [f"1'b{digit}" for digit in value]
    if "'" in token:
        raise NetlistError(f"constant {token} is not read")
    following = next(stream)
    if following == "[":
        index = next(stream)
        closing = next(stream)
        if closing == ":":
            raise NetlistError(f"part select of {token} is not read")
        if closing != "]":
            raise NetlistError(f"unexpected {closing!r} after {token}[{index}")
        return [f"{token}[{index}]"]
    stream.push(following)
    return bits_of(module, token)


class Stream:
    def __init__(self, items):
        self.items = iter(items)
        self.pushed = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.pushed:
            return self.pushed.pop()
        return next(self.items)

    def push(self, token):
        self.pushed.append(token)


def parse(paths):
    modules = {}
    for path in paths:
        stream = Stream(tokens(Path(path).read_text()))
        for token in stream:
            if token != "module":
                raise NetlistError(f"{path}: expected a module, found {token!r}")
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
            parse_body(stream, module)
    return modules


def parse_body(stream, module):
    for token in stream:
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire"):
            width = None
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in (item for item in statement if item != ","):
                if token == "wire":
                    continue
                if width:
                    module.widths[name] = width
                for bit in bits_of(module, name):
                    module.ports[bit] = token
        elif token == "assign":
            left = expression(stream, module)
            if next(stream) != "=":
                raise NetlistError(f"{module.name}: assign without '='")
            right = expression(stream, module)
            if next(stream) != ";" or len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {left[0]} is not read")
            module.aliases += list(zip(left, right))
        else:
            cell = token
            name = next(stream)
            if next(stream) != "(":
                raise NetlistError(f"{module.name}: instance {name} of {cell} is not read")
            pins = {}
            while True:
                item = next(stream)
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise NetlistError(f"{module.name}: {name} has positional connections")
                pin = next(stream)
                next(stream)
                following = next(stream)
                if following == ")":
                    continue
                stream.push(following)
                pins[pin] = expression(stream, module)
                if next(stream) != ")":
                    raise NetlistError(f"{module.name}: pin {pin} of {name} is not read")
            if next(stream) != ";":
                raise NetlistError(f"{module.name}: instance {name} is not closed")
            module.instances[name] = (cell, pins)


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        self.root = root
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports_on = defaultdict(list)
        for bit, direction in module.ports.items():
            self.ports_on[root(bit)].append(bit)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = f"{pin}[{self.macro_index(cell, pin, offset)}]" if pin in self.macro_widths(cell) else pin
                    if self.is_output(cell, pin_bit):
                        self.driver[root(bit)] = (name, pin_bit)
                    else:
                        self.loads[root(bit)].append((name, pin_bit))

    def macro_widths(self, cell):
        return self.modules[cell].widths if cell in self.modules else {}

    def macro_index(self, cell, pin, offset):
        msb, lsb = self.modules[cell].widths[pin]
        return msb - offset if msb >= lsb else msb + offset

    def is_output(self, cell, pin_bit):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin_bit) == "output"
        return pin_bit in OUTPUT_PINS

    def output_net(self, name, pin):
        return self.root(self.module.instances[name][1][pin][0])

    def pin_net(self, name, pin_bit):
        """Net on one bit of a macro's bus pin"""
        cell, pins = self.module.instances[name]
        pin, index = pin_bit[:-1].split("[")
        msb, lsb = self.modules[cell].widths[pin]
        return self.root(pins[pin][abs(msb - int(index))])

    def clock_root(self, net):
        net = self.root(net)
        for _ in range(1000):
            ports = self.ports_on.get(net)
            if ports:
                return ports[0]
            if net not in self.driver:
                return f"undriven net {net}"
            source, pin = self.driver[net]
            cell = self.module.instances[source][0]
            if cell.startswith("ICG"):
                net = self.output_net(source, "CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                net = self.output_net(source, "A")
            else:
                return f"{cell} {source}"
        return "a loop"


def is_scan_flop(cell):
    return cell.startswith("SDF")


# TRACING
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.passes = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    def successors(self, graph, net, inverters, seen):
        """Chain elements reached from a net through buffers and inverters, with the inverters passed"""
        found = []
        for port in graph.ports_on.get(net, []):
            if graph.module.ports[port] == "output" and port.startswith("scan_out["):
                found.append(("port", port, inverters))
        for name, pin in graph.loads.get(net, []):
            cell = graph.module.instances[name][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inverters))
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append(("macro", (name, pin), inverters))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A" and name not in seen:
                seen.add(name)
                flip = cell.startswith(("INV", "CKINV"))
                found += self.successors(graph, graph.output_net(name, "Y"), inverters + flip, seen)
        return found

    def trace(self, module_name, start):
        """Follow a chain from an input port bit to an output port bit of a module."""
        graph = self.graph(module_name)
        net = graph.root(start)
        flops = []
        inverters = 0
        crossed = []
        visited = set()
        while True:
            found = self.successors(graph, net, inverters, set())
            if len(found) != 1:
                where = flops[-1] if flops else start
                if not found:
                    raise NetlistError(f"{module_name}: the chain from {start} ends after {where}")
                names = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"{module_name}: the chain from {start} forks after {where} into {names}")
            kind, element, inverters = found[0]
            if element in visited:
                raise NetlistError(f"{module_name}: the chain from {start} returns to {element}")
            visited.add(element)
            if kind == "port":
                return {"end": element, "flops": flops, "inverters": inverters, "crossed": crossed,
                        "inverted": (len(flops) + inverters) % 2 == 1}
            if kind == "flop":
                flops.append(element)
                net = graph.output_net(element, "QN")
            else:
                name, pin = element
                cell = graph.module.instances[name][0]
                inner = self.macro_pass(cell, pin)
                flops += [f"{name}/{flop}" for flop in inner["flops"]]
                inverters += inner["inverters"]
                crossed.append((name, pin, inner["end"]))
                net = graph.pin_net(name, inner["end"])

    def macro_pass(self, cell, pin):
        if (cell, pin) not in self.passes:
            self.passes[(cell, pin)] = self.trace(cell, pin)
        return self.passes[(cell, pin)]


def chain_ports(module):
    return sorted((bit for bit, direction in module.ports.items()
                   if direction == "input" and bit.startswith("scan_in[")), key=lambda bit: int(bit[8:-1]))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for the shift testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level has")
    parser.add_argument("--through", type=int, default=0,
                        help="the chains below this index pass every macro once, in the order of their index")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failures = []
    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        tracer = Tracer(modules)
        top = modules[arguments.top]
        graph = tracer.graph(arguments.top)
        chains = []
        for start in chain_ports(top):
            try:
                chains.append((start, tracer.trace(arguments.top, start)))
            except NetlistError as error:
                failures.append(str(error))
                chains.append((start, None))
    except StopIteration:
        print(f"SCAN CHAINS FAIL: {' '.join(arguments.netlists)} ends early")
        return 1
    except NetlistError as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    # CHECKS
    on_chain = defaultdict(list)
    rows = []
    for start, chain in chains:
        index = int(start[8:-1])
        if chain is None:
            continue
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {start} ends at {chain['end']}")
        own = [flop for flop in chain["flops"] if "/" not in flop]
        for flop in chain["flops"]:
            on_chain[flop].append(index)
        crossed = chain["crossed"]
        clocks = {graph.clock_root(graph.module.instances[flop][1]["CLK"][0]) for flop in own}
        clocks |= {graph.clock_root(graph.module.instances[name][1]["clk"][0]) for name, _, _ in crossed}
        clocks = sorted(clocks)
        if len(clocks) > 1:
            failures.append(f"chain {start} mixes clocks {', '.join(clocks)}")
        rows.append((index, len(chain["flops"]), len(own), len(crossed), chain["inverters"],
                     int(chain["inverted"]), ", ".join(clocks) or "none"))

    if len(chains) != arguments.chains:
        failures.append(f"{len(chains)} chains, where the level has {arguments.chains}")
    macros = sorted((name for name, (cell, _) in top.instances.items() if cell in modules),
                    key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    for start, chain in chains:
        if chain is None:
            continue
        index = int(start[8:-1])
        passed = [name for name, _, _ in chain["crossed"]]
        if index < arguments.through and passed != macros:
            failures.append(f"chain {start} passes {len(passed)} of the {len(macros)} macros or not in order")
        if index >= arguments.through and passed:
            failures.append(f"chain {start} passes macros, such as {passed[0]}")

    # Every scan flop of every level is on exactly one chain
    def all_flops(name, prefix=""):
        for instance, (cell, _) in modules[name].instances.items():
            if is_scan_flop(cell):
                yield prefix + instance
            elif cell in modules:
                yield from all_flops(cell, f"{prefix}{instance}/")

    scan_flops = list(all_flops(arguments.top))
    missing = [flop for flop in scan_flops if flop not in on_chain]
    twice = [flop for flop, indices in on_chain.items() if len(indices) > 1]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if twice:
        failures.append(f"{len(twice)} scan flops are on more than one chain, such as {twice[0]}")
    # The spare asynchronous flops stand off the chains by design, and are named apart from the level's own
    unscanned = sorted(name for name, (cell, _) in top.instances.items() if re.match(r"DFF|DHL|DLL", cell))
    spares = [name for name in unscanned if name.startswith("spare_")]
    plain = len(unscanned) - len(spares)
    spare_scan = sum(1 for flop in scan_flops if flop.rsplit("/", 1)[-1].startswith("spare_"))

    # OUTPUTS
    unscanned_line = f"{plain} flops and latches of {arguments.top} without scan"
    if spares:
        unscanned_line += f", and {len(spares)} spare flops off the chains: {', '.join(spares)}"
    lines = [f"Scan chains of {arguments.top}, traced by tests/scan/chains.py from {' '.join(arguments.netlists)}",
             f"{len(scan_flops)} scan flops ({spare_scan} of them spares), {unscanned_line}", "",
             f"{'chain':>5} {'flops':>6} {'own':>6} {'macros':>6} {'inverters':>9} {'inverts':>7}  clock"]
    lines += [f"{index:>5} {length:>6} {own:>6} {crossed:>6} {inverters:>9} {inverts:>7}  {clocks}"
              for index, length, own, crossed, inverters, inverts, clocks in rows]
    lines += [f"FAIL: {failure}" for failure in failures]
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures or len(rows) != len(chains) or not rows:
        print(f"SCAN CHAINS FAIL: {len(failures)} faults in the chains of {arguments.top}")
        return 1

    lengths = ", ".join(str(row[1]) for row in rows)
    inverts = "".join(str(row[5]) for row in reversed(rows))
    Path(arguments.include).write_text(
        f"// Written by tests/scan/chains.py from {' '.join(arguments.netlists)}\n"
        f"localparam int CHAINS = {len(rows)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {len(rows)}'b{inverts};\n")
    print(f"SCAN CHAINS PASS: {len(rows)} chains of {arguments.top}, {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN CHAINS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
