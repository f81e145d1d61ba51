#!/usr/bin/env python3
"""Count the hold buffers of a routed level by where they stand, from its DEF.

    hold_cone.py FINAL.def [--ports PATTERN ...] [--stages STAGE.def ...]

The hold buffers are the cells that the flow's hold repair names hold<N>. For each input port that matches a
pattern, the buffers between the pin and the first cell that is not a buffer (the input buffers, the tile's
feedthrough repeaters and the repair's buffers are buffers; an output port is a load) are counted in two parts:
those on the pin's own chain, through buffers of one load each up to the port's first fan-out, which delay every
load of the port at once, and those after it, which delay one load each. With the DEFs of the layout stages, in
order, the final hold buffers are also counted by the stage in whose DEF each first stands. A file that cannot be
read, or has no components or nets, fails.
"""
import argparse
import collections
import fnmatch
import re
import sys

BUFFERS = ("hold", "input", "load_slew", "rebuffer", "wire", "split", "feedthrough")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--ports", nargs="+", default=["op_data*", "op_valid", "res_ready", "csr_*", "scan_in*"])
parser.add_argument("--stages", nargs="+", default=[], help="DEFs of the layout stages, in order")
arguments = parser.parse_args()


def clean(name):
    return name.replace("\\", "")


masters = {}
nets = {}
pins = {}
try:
    with open(arguments.def_file) as handle:
        section = None
        net = None
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("PINS "):
                section = "pins"
                continue
            if section == "pins" and text.startswith("- ") and "DIRECTION INPUT" in text:
                pins[clean(text.split()[1])] = True
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                masters[clean(fields[1])] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    net = clean(name)
                    nets[net] = []
                    text = text[2 + len(name):]
                if net is None:
                    continue
                if text.startswith(("+", "NEW", "ROUTED")):
                    if text.endswith(";"):
                        net = None
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[net].append((clean(instance), pin))
                if text.endswith(";"):
                    net = None
except OSError as error:
    sys.exit(f"hold-cone: FAIL, cannot read {arguments.def_file}: {error}")
if not masters or not nets or not pins:
    sys.exit(f"hold-cone: FAIL, {arguments.def_file} has no components, nets or input pins")

output_net = {}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance != "PIN" and pin == "Y":
            output_net[instance] = net
holds = [name for name in masters if re.fullmatch(r"hold\d+", name)]


def loads(net):
    """Cell inputs and output ports on a net"""
    return [(instance, pin) for instance, pin in nets.get(net, [])
            if (instance != "PIN" and pin != "Y") or (instance == "PIN" and pin not in pins)]


def is_buffer(instance):
    return instance.startswith(BUFFERS) and instance in output_net


counted = set()
groups = collections.defaultdict(lambda: [0, 0, 0])
for port in sorted(nets):
    pattern = next((p for p in arguments.ports if fnmatch.fnmatchcase(port, p)), None)
    if pattern is None or port not in pins:
        continue
    group = groups[pattern]
    group[0] += 1
    # The pin's own chain runs through every buffer with a single load, the input buffer among them, up to the
    # first net with more than one load.
    net = port
    while len(loads(net)) == 1 and is_buffer(loads(net)[0][0]) and loads(net)[0][0] not in counted:
        buffer = loads(net)[0][0]
        counted.add(buffer)
        if buffer.startswith("hold"):
            group[1] += 1
        net = output_net[buffer]
    stack = [net]
    while stack:
        for instance, _ in loads(stack.pop()):
            if is_buffer(instance) and instance not in counted:
                if instance.startswith("hold"):
                    group[2] += 1
                counted.add(instance)
                stack.append(output_net[instance])

print(f"hold-cone: {arguments.def_file}: {len(holds)} hold buffers")
print("ports\tcount\ton the pin's chain\tafter its first fan-out")
for pattern, (ports, shared, after) in groups.items():
    print(f"{pattern}\t{ports}\t{shared}\t{after}")
inside = sum(1 for name in holds if name in counted)
print(f"hold-cone: {inside} in the cones of these ports, {len(holds) - inside} elsewhere")


# BY STAGE
def stage_holds(path):
    found = set()
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("COMPONENTS "):
                    inside = True
                elif text.startswith("END COMPONENTS"):
                    break
                elif inside and text.startswith("- "):
                    name = clean(text.split()[1])
                    if re.fullmatch(r"hold\d+", name):
                        found.add(name)
    except OSError as error:
        sys.exit(f"hold-cone: FAIL, cannot read {path}: {error}")
    if not inside:
        sys.exit(f"hold-cone: FAIL, {path} has no components")
    return found


if arguments.stages:
    final = set(holds)
    earlier = set()
    print("stage\tfirst in its DEF\tof them in the final layout")
    for path in arguments.stages:
        present = stage_holds(path)
        new = present - earlier
        print(f"{path}\t{len(new)}\t{len(new & final)}")
        earlier |= present
    if not final <= earlier:
        sys.exit(f"hold-cone: FAIL, {len(final - earlier)} final hold buffers stand in no stage's DEF")
