#!/usr/bin/env python3
"""Layouts for checks/metal_spacing.py (with a Python that has the klayout module).

    spacing_cases.py synthetic FOLDER
        writes FOLDER/at_rule.gds, whose M1 to M3 gaps each stand exactly at
        their rule (side to side 18 nm, tip to side 25, tip to tip 27 and 31,
        corner 20); for each rule FOLDER/short_S.N.gds with that gap 1 nm
        short; and FOLDER/under_S.N.gds with it at 17 nm (15 nm for S.2, an
        18 nm tip against a side, as in a routed layout's M3 fault that the
        flow's deck does not mark).

    spacing_cases.py layout IN.gds OUT.gds
        copies a finished layout and adds, in its top cell, one M3 stub whose
        tip stands 15 nm from the side of a routed M3 wire, where nothing else
        on M3 lies within 100 nm; prints the place.
"""
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def nm(layout, value):
    return int(round(value / 1000.0 / layout.dbu))


def wire(layout, x0, y0, x1, y1):
    return db.Box(nm(layout, x0), nm(layout, y0), nm(layout, x1), nm(layout, y1))


def draw(cases, layer):
    """Pairs of shapes, in nm, 2 um apart, each with one gap under test."""
    shapes = []
    base = 0
    for kind, gap in cases:
        if kind == "side":       # two long sides (S.1)
            shapes += [(0, base, 1000, base + 18), (0, base + 18 + gap, 1000, base + 36 + gap)]
        elif kind == "tip_side":  # an 18 nm tip against a long side (S.2)
            shapes += [(0, base, 1000, base + 18), (500, base + 18 + gap, 518, base + 518 + gap)]
        elif kind == "tip_mid":  # two 30 nm tips (S.3)
            shapes += [(0, base, 500, base + 30), (500 + gap, base, 1000 + gap, base + 30)]
        elif kind == "tip_tiny":  # two 18 nm tips (S.4)
            shapes += [(0, base, 500, base + 18), (500 + gap, base, 1000 + gap, base + 18)]
        elif kind == "tip_mixed":  # a 30 nm tip against an 18 nm tip (S.5)
            shapes += [(0, base, 500, base + 30), (500 + gap, base, 1000 + gap, base + 18)]
        elif kind == "corner":   # corner to corner, diagonal gap (S.6)
            step = gap / 2 ** 0.5
            shapes += [(0, base, 500, base + 18), (500 + step, base + 18 + step, 1000 + step, base + 36 + step)]
        base += 2000
    return [(layer, box) for box in shapes]


CASES = [("side", 18, "S.1"), ("tip_side", 25, "S.2"), ("tip_mid", 27, "S.3"), ("tip_tiny", 31, "S.4"),
         ("tip_mixed", 31, "S.5"), ("corner", 20, "S.6")]


def write(path, cases):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("spacing_case")
    for offset, name in enumerate(LAYERS):
        index = layout.layer(*LAYERS[name])
        for _, (x0, y0, x1, y1) in draw(cases, index):
            top.shapes(index).insert(wire(layout, x0 + offset * 4000, y0, x1 + offset * 4000, y1))
    layout.write(str(path))


def synthetic(folder):
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "at_rule.gds", [(kind, gap) for kind, gap, _ in CASES])
    print(f"{folder / 'at_rule.gds'}: every gap at its rule")
    for kind, gap, rule in CASES:
        write(folder / f"short_{rule}.gds", [(kind, gap - 1)])
        print(f"{folder / f'short_{rule}.gds'}: {kind} gap {gap - 1} nm against {rule}'s {gap} nm on M1, M2 and M3")
        under = 15 if kind == "tip_side" else 17
        write(folder / f"under_{rule}.gds", [(kind, under)])
        print(f"{folder / f'under_{rule}.gds'}: {kind} gap {under} nm, under 18 nm, on M1, M2 and M3")


def layout_case(source, output):
    layout = db.Layout()
    layout.read(str(source))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"error: {source} has {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(*LAYERS["M3"])
    if index is None:
        sys.exit(f"error: {source} has no M3")
    # The top cell's own M3: routed wires, as drawn from the database.
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    vertical_tips = region.edges().with_length(nm(layout, 18), nm(layout, 18) + 1, False).with_angle(0, False)
    clearance = nm(layout, 100)
    for tip in vertical_tips.each():
        # Polygon hulls run clockwise, so a wire's upper tip runs left to right.
        if tip.x1 >= tip.x2:
            continue
        # A horizontal bar 15 nm above the tip: its long lower side faces the tip.
        bar = db.Box(tip.x2 - nm(layout, 300), tip.y1 + nm(layout, 15), tip.x1 + nm(layout, 300),
                     tip.y1 + nm(layout, 33))
        own = region.interacting(db.Region(db.Box(tip.p1, tip.p2).enlarged(1, 1)))
        near = region.interacting(db.Region(bar.enlarged(clearance, clearance))) - own
        if not near.is_empty() or not region.interacting(db.Region(bar)).is_empty():
            continue
        top.shapes(index).insert(bar)
        layout.write(str(output))
        x = (tip.x1 + tip.x2) / 2 * layout.dbu
        y = (tip.y1 + nm(layout, 7.5)) * layout.dbu
        print(f"{output}: M3 bar 15 nm above the tip at ({x:.3f}, {y:.3f}) um")
        return
    sys.exit(f"error: no free M3 tip in {source}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "synthetic":
        synthetic(Path(sys.argv[2]))
    elif len(sys.argv) == 4 and sys.argv[1] == "layout":
        layout_case(Path(sys.argv[2]), Path(sys.argv[3]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
