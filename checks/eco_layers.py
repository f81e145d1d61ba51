#!/usr/bin/env python3
"""Wires and vias of a metal ECO by layer: the routed shapes of the NETS section that one DEF has and the other
lacks, and the nets that own them. A report for choosing the layers that a change holds; the sign-off's frozen
check judges them."""
import argparse
import re
import sys
from collections import Counter, defaultdict

VIA = re.compile(r"\b(VIA\d+\w*|\w*via\w*)\s*$", re.I)
LAYER = re.compile(r"^(\w+)\b")


def read_nets(path):
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            if name is None:
                raise ValueError(f"{path}: a NETS line outside a net: {stripped[:60]}")
            text.append(stripped)
            if stripped.endswith(";"):
                whole = " ".join(text)
                head, _, routed = whole.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)))
                shapes = Counter(part.strip().rstrip(" ;") for part in re.split(r"\bNEW\b", routed) if part.strip())
                nets[name] = (pins, shapes)
                name = None
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    return nets


def layer_of(shape):
    """A via counts on its own name (VIA12 joins M1 and M2 through V1), a wire or patch on its layer"""
    via = VIA.search(shape)
    if via:
        return via.group(1)
    layer = LAYER.match(shape)
    if not layer:
        raise ValueError(f"cannot read the layer of {shape[:60]}")
    return layer.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    arguments = parser.parse_args()
    try:
        start = read_nets(arguments.start)
        final = read_nets(arguments.final)
    except (OSError, ValueError) as error:
        print(f"eco-layers: FAIL, {error}")
        sys.exit(1)

    gone = Counter()
    new = Counter()
    owners = defaultdict(set)
    rewired = []
    for name in sorted(set(start) | set(final)):
        pins_start, shapes_start = start.get(name, ((), Counter()))
        pins_final, shapes_final = final.get(name, ((), Counter()))
        if pins_start != pins_final:
            rewired.append(name)
        for shape, count in (shapes_start - shapes_final).items():
            gone[layer_of(shape)] += count
            owners[layer_of(shape)].add(name)
        for shape, count in (shapes_final - shapes_start).items():
            new[layer_of(shape)] += count
            owners[layer_of(shape)].add(name)

    changed = sorted({name for names in owners.values() for name in names})
    print(f"eco-layers: {arguments.start} -> {arguments.final}")
    print(f"eco-layers: {len(rewired)} nets with other pins, {len(changed)} nets with other wires")
    print(f"{'layer':8}{'gone':>6}{'new':>6}{'nets':>6}  nets")
    for layer in sorted(owners, key=lambda text: (re.sub(r"\D", "", text).rjust(3, "0"), text)):
        names = sorted(owners[layer])
        shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
        print(f"{layer:8}{gone[layer]:>6}{new[layer]:>6}{len(names):>6}  {shown}")
    moved = sorted(set(changed) - set(rewired))
    print(f"eco-layers: nets with other wires and the same pins: {', '.join(moved) or 'none'}")


if __name__ == "__main__":
    main()
