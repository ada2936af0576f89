#!/usr/bin/env python3
"""Spacing of M1 to M3 in a GDS, at every edge length, over the whole layout.

The kit's rules (ASAP7 PDK Design Rule Manual, section 3.12, "M1 - M3
Design Rules", Table 3.12.1) set the gap between two edges of a layer by the
lengths of the two edges: side to side 18 nm when both are over 36 nm (S.1),
tip to side 25 nm when one is 36 nm or less and the other over 36 nm (S.2),
tip to tip 27 nm when both lie from 24 to 36 nm (S.3), and 31 nm when both are
under 24 nm (S.4) or one lies from 24 to 36 nm and the other under 24 nm (S.5).
Corner to corner the gap is 20 nm (S.6). No gap of any kind may be under
18 nm, the smallest value in the table and the flow's technology LEF's
SPACING for these layers.

The flow's KLayout deck drops each spacing marker that touches an edge of the
wrong length class, so a gap with a short edge on either side (a wire's tip
against another wire's side, or two wires whose ends line up) escapes all
its spacing rules however narrow it is. This check measures every gap of
each layer, whole edges against whole edges, and classes the pair by the two
edges' lengths. It reads the layout hierarchically (KLayout's deep mode) and
leaves no part of the die out.

Judged: every gap under 18 nm, whatever its class, fails.

Measured and printed, not judged: gaps from 18 nm up to their class's value
in the table (S.2 to S.6). The flow's technology LEF gives M2 and M3 an
end-of-line spacing of 18 nm (LEF58_SPACING) and M1 an end-of-line keep-out
of 18.25 nm, below the table's 25 nm tip to side, so the router and the
cells' abutment draw such gaps by design in every block.

Usage (with a Python that has the klayout module):
    metal_spacing.py LAYOUT.gds [--top CELL] [--layers M1 M2 M3] [--report FILE]

Each layer prints the judged gaps by class with up to --show places, then one
line of the measured counts. The last line is 'metal_spacing PASS' or
'metal_spacing FAIL: ...'. A layout that can't be read, a missing top cell or
a layer with no shapes fails. --report lists every gap found, judged or not.
"""
import argparse
import sys

try:
    import klayout.db as db
except ImportError:  # inside klayout -r
    import pya as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# Edge length classes of Table 3.12.1, in nm.
LONG = "long"    # over 36
MID = "mid"      # 24 to 36
TINY = "tiny"    # under 24

# Minimum gap by the classes of the two edges (order-free), and the rule.
RULES = {
    frozenset([LONG]): ("S.1", 18.0),
    frozenset([LONG, MID]): ("S.2", 25.0),
    frozenset([LONG, TINY]): ("S.2", 25.0),
    frozenset([MID]): ("S.3", 27.0),
    frozenset([TINY]): ("S.4", 31.0),
    frozenset([MID, TINY]): ("S.5", 31.0),
}
CORNER = ("S.6", 20.0)
WIDEST = 31.0
FLOOR = 18.0     # judged: no gap under this
ORDER = ["S.1", "S.2", "S.3", "S.4", "S.5", "S.6"]


def length_class(length_nm):
    if length_nm > 36.0 + 1e-6:
        return LONG
    if length_nm >= 24.0 - 1e-6:
        return MID
    return TINY


def parse_args():
    parser = argparse.ArgumentParser(description="Measure M1 to M3 spacing at every edge length.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--report", help="write every violation to this file")
    parser.add_argument("--show", type=int, default=10, help="places printed for each rule")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def open_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 - any read error fails the check
        raise SystemExit(f"metal_spacing FAIL: cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"metal_spacing FAIL: no cell {top_name} in {path}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            raise SystemExit(f"metal_spacing FAIL: {path} has {len(tops)} top cells ({names}); name one with --top")
        top = tops[0]
    return layout, top


def place(pair, dbu):
    """The middle of the gap between the two edges' facing parts, in um."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return (low + high) / 2 * dbu, (first.y1 + second.y1) / 2 * dbu
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return (first.x1 + second.x1) / 2 * dbu, (low + high) / 2 * dbu
    centre = pair.bbox().center()
    return centre.x * dbu, centre.y * dbu


def measure(layout, top, name, store, threads):
    """Every gap of the layer under its rule, as (rule, gap_nm, required_nm, (x_um, y_um))."""
    layer, datatype = LAYERS[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    region = db.Region(layout.begin_shapes(top, index), store)
    region.merge()
    if region.is_empty():
        return None
    dbu = layout.dbu
    scale = dbu * 1000.0  # nm per database unit

    def units(value_nm):
        return int(round(value_nm / scale))

    # Merged edges keep the polygon's inside on one side, so a space check
    # between them pairs only edges that face each other across a gap.
    # (with_length takes min, max and inverse; min and max alone would read
    # as a length and an inverse flag.)
    edges = region.edges()
    long_edges = edges.with_length(units(36.0) + 1, None, False)
    short_edges = edges.with_length(0, units(36.0) + 1, False)
    if long_edges.count() + short_edges.count() != edges.count():
        raise SystemExit(f"metal_spacing FAIL: {name}: the length classes do not add up to every edge")
    checks = [
        long_edges.space_check(units(18.0), True, db.Metrics.Projection),
        short_edges.separation_check(long_edges, units(25.0), True, db.Metrics.Projection),
        short_edges.space_check(units(WIDEST), True, db.Metrics.Projection),
    ]
    found = []
    for pairs in checks:
        for pair in pairs.each():
            gap = pair.distance() * scale
            classes = frozenset([length_class(pair.first.length() * scale),
                                 length_class(pair.second.length() * scale)])
            rule, required = RULES[classes]
            if gap < required - 1e-6:
                found.append((rule, gap, required, place(pair, dbu)))

    # Corners: gaps under 20 nm between edges that do not project onto each other.
    # Both edges at a corner pair up with the other shape's, so one gap is
    # counted once by its place.
    corners = region.space_check(units(CORNER[1]), False, db.Metrics.Euclidian, None, None, 1)
    seen = set()
    for pair in corners.each():
        gap = pair.distance() * scale
        centre = pair.bbox().center()
        if gap < CORNER[1] - 1e-6 and (centre.x, centre.y) not in seen:
            seen.add((centre.x, centre.y))
            found.append((CORNER[0], gap, CORNER[1], (centre.x * dbu, centre.y * dbu)))
    return found


def main():
    args = parse_args()
    layout, top = open_layout(args.gds, args.top)
    store = db.DeepShapeStore()
    store.threads = args.threads
    lines = []
    failures = []
    report = []
    for name in args.layers:
        found = measure(layout, top, name, store, args.threads)
        if found is None:
            failures.append(f"{name} has no shapes on {LAYERS[name][0]}/{LAYERS[name][1]}")
            lines.append(f"metal_spacing {name}: no shapes")
            continue
        judged = sorted((item for item in found if item[1] < FLOOR - 1e-6), key=lambda item: item[1])
        measured = [item for item in found if item[1] >= FLOOR - 1e-6]
        if judged:
            classes = ", ".join(f"{rule} {sum(1 for item in judged if item[0] == rule)}"
                                for rule in ORDER if any(item[0] == rule for item in judged))
            lines.append(f"metal_spacing {name} under {FLOOR:g} nm: {len(judged)} gaps ({classes}), "
                         f"narrowest {judged[0][1]:.1f} nm")
            for rule, gap, need, (x, y) in judged[:args.show]:
                lines.append(f"    {name}.{rule} {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, under {FLOOR:g} nm")
            failures.append(f"{len(judged)} {name} gaps under {FLOOR:g} nm")
        else:
            lines.append(f"metal_spacing {name} under {FLOOR:g} nm: 0 gaps")
        counts = []
        for rule in ORDER:
            items = [item for item in measured if item[0] == rule]
            if rule == "S.1":
                continue  # S.1's value is the floor itself
            required = next(value for key, value in list(RULES.values()) + [CORNER] if key == rule)
            text = f"{rule} ({required:g} nm) {len(items)}"
            if items:
                text += f", narrowest {min(item[1] for item in items):.1f}"
            counts.append(text)
        lines.append(f"metal_spacing {name} from {FLOOR:g} nm to the table's tip and corner rules, "
                     f"measured, not judged: " + "; ".join(counts))
        for rule, gap, need, (x, y) in sorted(found, key=lambda item: (item[0], item[1])):
            report.append(f"{name}.{rule} {gap:.1f} {need:g} {x:.4f} {y:.4f} {'judged' if gap < FLOOR - 1e-6 else 'measured'}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# rule gap_nm table_nm x_um y_um judged|measured\n")
            handle.write("\n".join(report) + ("\n" if report else ""))
    if failures:
        print("metal_spacing FAIL: " + ", ".join(failures))
        return 1
    print(f"metal_spacing PASS: {', '.join(args.layers)} of {top.name}, no gap under {FLOOR:g} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
