#!/usr/bin/env python3
"""usage: spef_match.py NETS SPEF...

NETS is the net list that flow/handoff_nets.tcl writes from a layout.
"""
import re
import sys

SHOWN = 10


def plain(name):
    # the SPEF escapes dots, brackets and dollars, the layout only some brackets
    return re.sub(r"\\(.)", r"\1", name)


def layout_nets(path):
    nets = {}
    with open(path) as stream:
        design = stream.readline().split(None, 1)[1].strip()
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            nets[plain(fields[0])] = frozenset(plain(pin) for pin in fields[1:])
    return design, nets


def spef_nets(path):
    design = None
    names = {}
    nets = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET "):
                name = line.split()[1]
                name = plain(names.get(name, name))
                if name in nets:
                    raise SystemExit(f"{path}: net {name} has two D_NETs")
                pins = nets[name] = set()
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*END")):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "conn" and line.startswith("*P "):
                pin = line.split()[1]
                pins.add(plain(names.get(pin, pin)))
            elif section == "conn" and line.startswith("*I "):
                fields = line.split()
                instance, _, port = fields[1].rpartition(":")
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                pins.add(plain(f"{names.get(instance, instance)}:{port} {cell}"))
    return design, {name: frozenset(pins) for name, pins in nets.items()}


def show(title, items):
    if items:
        print(f"  {title}: {len(items)}")
        for item in sorted(items)[:SHOWN]:
            print(f"    {item}")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    design, layout = layout_nets(sys.argv[1])
    failed = False
    for path in sys.argv[2:]:
        spef_design, spef = spef_nets(path)

        # A net of one pin has no wire between pins, and the extractor writes no D_NET for it.
        # Every other net must have one, with the same ports, cell pins and cells.
        missing = {name for name, pins in layout.items() if len(pins) > 1} - spef.keys()
        extra = spef.keys() - layout.keys()
        other_pins = sorted(name for name in layout.keys() & spef.keys() if layout[name] != spef[name])
        if spef_design == design and not missing and not extra and not other_pins:
            print(f"{path}: design {design}, {len(spef)} nets, each with the layout's pins and cells: ok")
            continue

        failed = True
        print(f"{path}: FAIL, not the nets of the layout in {sys.argv[1]}")
        if spef_design != design:
            print(f"  design {spef_design}, layout {design}")
        show("layout nets without a D_NET", missing)
        show("D_NETs that are no net of the layout", extra)
        show("nets with other pins or cells", other_pins)
        for name in other_pins[:3]:
            print(f"  {name}: layout only {sorted(layout[name] - spef[name])}, SPEF only {sorted(spef[name] - layout[name])}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
