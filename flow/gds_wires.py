"""Give the GDS every routed wire rectangle of the database.

The stock final stage writes the GDS through DEF and KLayout's DEF reader. Where the
detailed router ends a wire with a short piece of zero extension, "( 156750 11223 )
( 156753 * 0 )", OpenROAD's database extends the segment before it by half a width past
that point (to 156759), as the router checked it, while the DEF reader ends the wire at the
last point (156753). On run 27's final block eight M2 wire ends were 6 nm shorter in the GDS
than in the database, and sign-off's lvs check refused them (run 28). Each such end lies
inside the M2 pin of the flop that the wire reaches, so the metal was there through the cell;
the GDS's own wire was shorter than the database's. This script adds, on each metal layer, the
part of the database's wire rectangles (6_wires.txt, from flow/gds_wires.tcl) that the top
cell's wires do not cover, to the top cell, and rewrites the GDS.

usage: gds_wires.py GDS WIRES LYT
"""
import re
import sys

import klayout.db as db


def layer_numbers(lyt):
    """Metal layer name to (layer, datatype) from the platform's KLayout technology file."""
    text = open(lyt).read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    if not numbers:
        sys.exit(f"gds_wires: no metal layers in the layer map of {lyt}")
    return numbers


def main():
    gds, wires, lyt = sys.argv[1:4]
    numbers = layer_numbers(lyt)
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = 1000.0 * layout.dbu  # database units of the wires file (nm) per GDS unit
    boxes = {}
    count = 0
    with open(wires) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"gds_wires: unread line in {wires}: {line.strip()}")
            name = fields[0]
            if name not in numbers:
                sys.exit(f"gds_wires: layer {name} is not in the layer map")
            x0, y0, x1, y1 = (int(round(int(v) / scale)) for v in fields[1:])
            boxes.setdefault(name, []).append(db.Box(x0, y0, x1, y1))
            count += 1
    if count == 0:
        sys.exit(f"gds_wires: no wire rectangles in {wires}")
    added = 0
    for name, rects in sorted(boxes.items()):
        index = layout.layer(*numbers[name])
        wanted = db.Region()
        for box in rects:
            wanted.insert(box)
        wanted.merge()
        # the top cell's own wires: a wire end that lies inside a cell's pin is still added,
        # since the check compares the database's wires with the GDS's
        present = db.Region(top.shapes(index))
        missing = wanted - present
        pieces = missing.count()
        if pieces:
            top.shapes(index).insert(missing)
            print(f"gds_wires: {name}: {pieces} pieces of the database's wires added, "
                  f"largest {max(max(p.bbox().width(), p.bbox().height()) for p in missing.each()) * layout.dbu * 1000:.0f} nm")
        added += pieces
    layout.write(gds)
    print(f"gds_wires: {count} wire rectangles read, {added} pieces added to {gds}")


if __name__ == "__main__":
    main()
