#!/usr/bin/env python3
"""Name the release in a hand-off view: the library's comment in a Liberty file, a comment line in a LEF file.

    name_release.py RELEASE FILE ...

The name reads "Bastia-ATTN release RELEASE". A file that already names a release gets the new name. A file of
another kind, or a Liberty file without its library's comment attribute, fails.
"""
import re
import sys

if len(sys.argv) < 3:
    sys.exit("name-release: FAIL, usage: name_release.py RELEASE FILE ...")
name = f"Bastia-ATTN release {sys.argv[1]}"
for path in sys.argv[2:]:
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".lib"):
        text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', rf'\1"{name}";', text, count=1, flags=re.M)
        if not count:
            sys.exit(f"name-release: FAIL, {path} has no library comment")
    elif path.endswith(".lef"):
        lines = [line for line in text.splitlines(keepends=True) if not line.startswith("# Bastia-ATTN release ")]
        at = next((index for index, line in enumerate(lines) if not line.startswith("#")), len(lines))
        lines.insert(at, f"# {name}\n")
        text = "".join(lines)
    else:
        sys.exit(f"name-release: FAIL, {path} is neither Liberty nor LEF")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"name-release: {path}: {name}")
