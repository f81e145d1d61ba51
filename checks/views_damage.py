"""Copies of the hand-off views with four faults: one setup arc taken out of the SS Liberty, one pin moved off its edge in the LEF, the late derate dropped from the functional constraints and the FF Liberty's release name changed."""
import os
import re
import shutil
import sys

ARC_PIN = "op_data[5]"
MOVED_PIN = "res_valid"
# Far enough north to leave the south edge, and still inside the outline
MOVE_UM = 1.0


def fail(message):
    sys.exit(f"views_damage: FAIL, {message}")


def drop_setup_arc(text):
    start = text.find(f'pin("{ARC_PIN}")')
    if start < 0:
        fail(f"no pin {ARC_PIN} in the Liberty")
    arc = re.compile(r'\n\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;')
    match = arc.search(text, start)
    if not match or text.find('pin("', start + 1) < match.start():
        fail(f"no setup arc under {ARC_PIN}")
    depth, index = 0, text.index("{", match.start())
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return text[:match.start()] + text[index:]


def move_pin(text):
    pattern = re.compile(rf"(PIN {re.escape(MOVED_PIN)}\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", re.S)
    match = pattern.search(text)
    if not match:
        fail(f"no shape of {MOVED_PIN} in the LEF")
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    moved = f"{x0:g} {y0 + MOVE_UM:g} {x1:g} {y1 + MOVE_UM:g}"
    return text[:match.start(2)] + moved + text[match.end(5):]


def drop_late_derate(text):
    pattern = re.compile(r"^(set_timing_derate -late )([0-9.]+)$", re.M)
    if not pattern.search(text):
        fail("no late derate in the functional constraints")
    return pattern.sub(r"\g<1>1.0000", text)


def rename_release(text):
    pattern = re.compile(r'^(\s*comment\s*:\s*)"Bastia-ATTN release [^"]*"', re.M)
    if not pattern.search(text):
        fail("no release named in the FF Liberty")
    return pattern.sub(r'\g<1>"Bastia-ATTN release 0"', text, count=1)


def main(views, out):
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name in os.listdir(views):
        source = os.path.join(views, name)
        if os.path.isfile(source):
            os.symlink(os.path.abspath(source), os.path.join(out, name))
    for name, damage in (("bastia_attn_ss.lib", drop_setup_arc), ("bastia_attn.lef", move_pin),
                         ("bastia_attn_func.sdc", drop_late_derate), ("bastia_attn_ff.lib", rename_release)):
        os.remove(os.path.join(out, name))
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        with open(os.path.join(out, name), "w") as handle:
            handle.write(damage(text))
    print(f"views_damage: {out} holds the views with the setup arc of {ARC_PIN} taken out of the SS Liberty "
          f"{MOVED_PIN} moved {MOVE_UM} um north in the LEF, the late derate set to 1 in the constraints and the "
          f"FF Liberty naming release 0")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: views_damage.py VIEWS OUT")
    main(*sys.argv[1:])
