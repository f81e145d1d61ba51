#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def read_table(path):
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 3 or fields[0] not in ('fault', 'ran'):
            sys.exit(f'{path}:{number}: expected kind, name and pattern separated by tabs')
        kind, name, pattern = fields
        rules.append((kind, name, re.compile(pattern)))
    if not rules:
        sys.exit(f'{path}: no patterns')
    return rules


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: layout_messages.py TABLE LOG...')
    rules = read_table(sys.argv[1])
    failed = False

    lines = []
    for log in map(Path, sys.argv[2:]):
        if not log.is_file() or log.stat().st_size == 0:
            print(f'FAIL  log {log}: missing or empty')
            failed = True
            continue
        lines += [(log, number, text) for number, text in enumerate(log.read_text(errors='replace').splitlines(), 1)]

    # One line for each fault or check, in the table's order
    for name in dict.fromkeys(name for _, name, _ in rules):
        kind = next(kind for kind, rule_name, _ in rules if rule_name == name)
        patterns = [pattern for _, rule_name, pattern in rules if rule_name == name]
        hits = [(log, number, text) for log, number, text in lines if any(p.search(text) for p in patterns)]
        if kind == 'fault' and hits:
            log, number, text = hits[0]
            print(f'FAIL  {name}: {len(hits)} message{"s" if len(hits) > 1 else ""}, first {log}:{number}: {text.strip()}')
            failed = True
        elif kind == 'ran' and not hits:
            print(f'FAIL  {name}: not found in the logs')
            failed = True
        else:
            print(f'pass  {name}')

    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
