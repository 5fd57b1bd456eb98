#!/usr/bin/env python3
"""Compares a metal-only ECO's DEF with its start: every component unchanged, and no wire or via
on the held layers changed in any net. Prints the nets whose wiring changed and their layers, and the
layers on which any wire or via differs."""
import re
import sys

HELD = re.compile(r'^(M[6-9]|Pad)\b|\bVIA(5|6|7|8|9)\d')


def section(text, name):
    start = text.find('\n' + name + ' ')
    if start < 0:
        raise SystemExit(f'FAIL no {name} section')
    end = text.index('\nEND ' + name, start)
    return text[start:end]


def nets(text):
    found = {}
    for name in ('NETS', 'SPECIALNETS'):
        for chunk in re.split(r'\n    - ', section(text, name))[1:]:
            found[name + ' ' + chunk.split()[0]] = chunk
    return found


def segments(chunk):
    parts = re.split(r'\s(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW)\s', chunk)
    return {' '.join(part.split()).split(';')[0].strip() for part in parts[1:]}


def layers(chunk):
    return sorted(set(re.findall(r'\b(M\d)\b', chunk)) | set(re.findall(r'\b(VIA\d\d)', chunk)))


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: mask_compare.py START.def ECO.def')
    start, eco = (open(path).read() for path in sys.argv[1:])
    failures = 0
    if section(start, 'COMPONENTS') != section(eco, 'COMPONENTS'):
        print('FAIL components differ: a cell was added, removed, moved or resized')
        failures += 1
    before, after = nets(start), nets(eco)
    for name in sorted(set(before) - set(after)):
        print(f'FAIL net {name} is gone')
        failures += 1
    changed = 0
    touched = set()
    for name in sorted(after):
        old = before.get(name, '')
        if old == after[name]:
            continue
        changed += 1
        for segment in segments(old) ^ segments(after[name]):
            touched.update(layers(segment))
        held_old = {s for s in segments(old) if HELD.search(s)}
        held_new = {s for s in segments(after[name]) if HELD.search(s)}
        state = 'new' if name not in before else 'changed'
        print(f'{state} {name}: {" ".join(layers(after[name]))}')
        if held_old != held_new:
            print(f'FAIL {name} changes wires or vias on M6 to M9: {len(held_old - held_new)} removed, '
                  f'{len(held_new - held_old)} added')
            failures += 1
    print(f'layers with a changed wire or via: {" ".join(sorted(touched)) or "none"}')
    print(f'masks: {changed} nets changed or new, components unchanged' if failures == 0
          else f'masks: FAIL ({failures})')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
