#!/usr/bin/env python3
"""Compare two timing models of one block, table by table.

    lib_compare.py REFERENCE.lib OTHER.lib --tolerance PS [--report FILE] [--report-only]

Each pin's timing groups are matched by related pin, timing type, sense and condition, in their order. Every value
of every delay, transition and constraint table must lie within the tolerance of the reference's; the pin
capacitances are listed. A pin, arc or table that one model has and the other has not fails, as does a line that
cannot be read. With --report-only, values beyond the tolerance are counted but do not fail.
"""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*\s*\([^()]*\)\s*\{|\}|[^;{}]+;', text)


def numbers_in(text):
    return [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def parse(path):
    """pins[name] = {"cap": float, "arcs": {key: {table: (index_1, index_2, values)}}}"""
    text = open(path).read()
    pins = {}
    templates = {}
    template = None
    table = None
    stack = []
    pin = None
    arc = None
    arc_keys = {}
    for token in tokens(text):
        token = token.strip()
        if token.endswith("{"):
            head = re.match(r"([A-Za-z_]\w*)\s*\((.*)\)", token[:-1].strip())
            if not head:
                raise ValueError(f"{path}: cannot read group '{token}'")
            kind, name = head.group(1), head.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "lu_table_template":
                template = templates.setdefault(name, {"index_1": [], "index_2": []})
            elif kind == "pin":
                pin = pins.setdefault(name, {"cap": None, "arcs": {}})
                arc_keys = {}
            elif kind == "timing" and pin is not None:
                arc = {"attrs": {}, "tables": {}}
            elif kind in TABLES and arc is not None:
                base = templates.get(name, {"index_1": [], "index_2": []})
                table = {"index_1": list(base["index_1"]), "index_2": list(base["index_2"]), "values": None}
                arc["tables"][kind] = table
        elif token == "}":
            kind, _ = stack.pop()
            if kind == "lu_table_template":
                template = None
            elif kind in TABLES:
                table = None
            if kind == "timing" and arc is not None:
                a = arc["attrs"]
                base = (a.get("related_pin", ""), a.get("timing_type", ""), a.get("timing_sense", ""),
                        a.get("when", a.get("sdf_cond", "")))
                count = arc_keys.get(base, 0)
                arc_keys[base] = count + 1
                pin["arcs"][base + (count,)] = arc["tables"]
                arc = None
            elif kind == "pin":
                pin = None
        else:
            body = token.rstrip(";").strip()
            if ":" in body:
                key, value = [part.strip() for part in body.split(":", 1)]
                value = value.strip('"')
                if arc is not None and key in ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond"):
                    arc["attrs"][key] = value
                elif pin is not None and arc is None and key == "capacitance" and stack[-1][0] == "pin":
                    pin["cap"] = float(value)
            elif body.startswith("index_1") or body.startswith("index_2"):
                target = table if table is not None else template
                if target is not None:
                    target[body[:7]] = numbers_in(body[7:])
            elif body.startswith("values") and table is not None:
                table["values"] = numbers_in(body[len("values"):])
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return pins


def grid(table):
    """Rows over index_1, columns over index_2 (one column for a scalar or one-axis table)."""
    rows = table["index_1"] or [0.0]
    cols = table["index_2"] or [0.0]
    values = table["values"]
    if values is None or len(values) != len(rows) * len(cols):
        raise ValueError("table size does not match its indices")
    return rows, cols, [values[i * len(cols):(i + 1) * len(cols)] for i in range(len(rows))]


def interpolate(axis, x):
    """Index below x and the weight of the one above, extrapolating beyond the ends."""
    if len(axis) == 1:
        return 0, 0.0
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return i, (x - axis[i]) / (axis[i + 1] - axis[i])


def value_at(table, x, y):
    rows, cols, values = grid(table)
    i, u = interpolate(rows, x)
    j, v = interpolate(cols, y)
    i1 = min(i + 1, len(rows) - 1)
    j1 = min(j + 1, len(cols) - 1)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i1][j] + (1 - u) * v * values[i][j1] +
            u * v * values[i1][j1])


def differences(reference, other):
    """The other table minus the reference at each of the reference's points."""
    rows, cols, values = grid(reference)
    return [value_at(other, x, y) - values[i][j] for i, x in enumerate(rows) for j, y in enumerate(cols)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report")
    parser.add_argument("--report-only", action="store_true")
    args = parser.parse_args()
    try:
        ref = parse(args.reference)
        other = parse(args.other)
    except (OSError, ValueError) as error:
        print(f"lib-compare: FAIL, {error}")
        return 1

    problems = []
    rows = []
    worst = {table: (0.0, "") for table in TABLES}
    for name in sorted(set(ref) | set(other)):
        if name not in ref or name not in other:
            problems.append(f"pin {name} only in {'the reference' if name in ref else 'the other model'}")
            continue
        a, b = ref[name]["arcs"], other[name]["arcs"]
        for key in sorted(set(a) | set(b)):
            if key not in a or key not in b:
                problems.append(f"pin {name} arc {key[:3]} only in {'the reference' if key in a else 'the other model'}")
                continue
            for table in sorted(set(a[key]) | set(b[key])):
                ta, tb = a[key].get(table), b[key].get(table)
                if ta is None or tb is None:
                    problems.append(f"pin {name} arc {key[:3]} table {table} only in one model")
                    continue
                try:
                    diffs = differences(ta, tb)
                except ValueError as error:
                    problems.append(f"pin {name} arc {key[:3]} table {table}: {error}")
                    continue
                largest = max(diffs, key=abs)
                rows.append((name, key[0], key[1], table, ta["values"][0], tb["values"][0], largest))
                if abs(largest) > abs(worst[table][0]):
                    worst[table] = (largest, f"{name} from {key[0]} ({key[1]})")
    if args.report:
        with open(args.report, "w") as out:
            out.write("pin\trelated\ttype\ttable\treference_first\tother_first\tlargest_difference_ps\n")
            for row in rows:
                out.write("\t".join(str(x) for x in row[:4]) + f"\t{row[4]:.2f}\t{row[5]:.2f}\t{row[6]:+.2f}\n")
    over = [row for row in rows if abs(row[6]) > args.tolerance]
    for table in TABLES:
        value, where = worst[table]
        print(f"lib-compare: {table}: largest difference {value:+.2f} ps{', at ' + where if where else ''}")
    caps = [other[n]["cap"] - ref[n]["cap"] for n in ref if n in other and ref[n]["cap"] is not None and other[n]["cap"] is not None]
    if caps:
        print(f"lib-compare: pin capacitance: largest difference {max(caps, key=abs):+.4f} fF over {len(caps)} pins")
    print(f"lib-compare: {len(rows)} tables compared, {len(over)} with a value more than {args.tolerance} ps off")
    for problem in problems[:20]:
        print(f"lib-compare: {problem}")
    if problems or not rows or (over and not args.report_only):
        print("lib-compare: FAIL")
        return 1
    if over:
        print(f"lib-compare: REPORT, {len(over)} tables beyond {args.tolerance} ps, not judged (--report-only)")
        return 0
    print("lib-compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
