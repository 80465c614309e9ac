#!/usr/bin/env python3
"""Engineering change on the routed block, splice step.

eco.tcl removed the wires of the nets that it changed; eco_route.tcl routed those nets with
every other net held as a special net, whose regular wiring its DEF no longer holds. This
puts the routed DEF's entry of each net that has no wiring in the edited DEF in place of that
entry, and keeps every other entry of the edited DEF, wires and all (a first version took
every entry of the routed DEF and lost the held nets' wires).

usage: eco_splice.py EDITED_DEF ROUTED_DEF OUT_DEF
"""
import sys


def nets_section(lines):
    """Index of the NETS line and of its END NETS line."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """The NETS entries between start and end: a list of (name, [lines])."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            stripped = line.lstrip()
            if not stripped.startswith("- "):
                raise SystemExit(f"eco_splice: unparsed line in NETS: {line.rstrip()}")
            current = (stripped[2:].split()[0], [line])
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"eco_splice: NETS entry of {current[0]} has no end")
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    edited_path, routed_path, out_path = sys.argv[1:]
    with open(edited_path) as handle:
        edited = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    routed_nets = dict(entries(routed, *nets_section(routed)))
    start, end = nets_section(edited)
    out_nets = []
    replaced = 0
    for name, text in entries(edited, start, end):
        if name not in routed_nets:
            raise SystemExit(f"eco_splice: net {name} of the edited DEF is not in the routed DEF")
        routed_text = routed_nets.pop(name)
        if not any("ROUTED" in line for line in text):
            text = routed_text
            replaced += 1
        out_nets.extend(text)
    if routed_nets:
        raise SystemExit(f"eco_splice: {len(routed_nets)} routed nets are not in the edited DEF, "
                         f"such as {next(iter(routed_nets))}")
    with open(out_path, "w") as handle:
        handle.writelines(edited[:start + 1] + out_nets + edited[end:])
    print(f"eco_splice: {replaced} nets taken from {routed_path}")


if __name__ == "__main__":
    main()
