#!/usr/bin/env python3
"""Spacing of M1 to M3 in a GDS, at every edge length, over the whole layout.

The kit's rules (ASAP7 PDK Design Rule Manual, section 3.12, "M1 - M3
Design Rules", Table 3.12.1) set the gap between two edges of a layer by the
lengths of the two edges: side to side 18 nm when both are over 36 nm (S.1),
tip to side 25 nm when one is 36 nm or less and the other over 36 nm (S.2),
tip to tip 27 nm when both lie from 24 to 36 nm (S.3), and 31 nm when both are
under 24 nm (S.4) or one lies from 24 to 36 nm and the other under 24 nm (S.5).
Corner to corner the gap is 20 nm (S.6).

The flow's KLayout deck drops each spacing marker that touches an edge of the
wrong length class, so a gap that has a short edge on either side (a wire's
tip against another wire's side, say) escapes all its spacing rules however
narrow it is. This check measures every gap of each layer, whole edges
against whole edges, classes the pair by the two edges' lengths, and fails on
each gap under its rule. It reads the layout flat where it must and
hierarchically elsewhere (KLayout's deep mode), so no part of the die is left
out.

Usage (with a Python that has the klayout module):
    metal_spacing.py LAYOUT.gds [--top CELL] [--layers M1 M2 M3] [--report FILE]

Each layer prints one line per rule with its count and its narrowest gap,
then up to --show places, and the last line is 'metal_spacing PASS' or
'metal_spacing FAIL: ...'. A layout that can't be read, a missing top cell
or a layer with no shapes fails.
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
    edges = region.edges()
    long_edges = edges.with_length(units(36.0) + 1, None)
    short_edges = edges.with_length(0, units(36.0) + 1)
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
        by_rule = {}
        for item in found:
            by_rule.setdefault(item[0], []).append(item)
        for rule in ["S.1", "S.2", "S.3", "S.4", "S.5", "S.6"]:
            items = sorted(by_rule.get(rule, []), key=lambda item: item[1])
            required = next(value for key, value in list(RULES.values()) + [CORNER] if key == rule)
            if not items:
                lines.append(f"metal_spacing {name}.{rule} (min {required:g} nm): 0 gaps")
                continue
            lines.append(f"metal_spacing {name}.{rule} (min {required:g} nm): {len(items)} gaps, "
                         f"narrowest {items[0][1]:.1f} nm")
            for rule_name, gap, need, (x, y) in items[:args.show]:
                lines.append(f"    {name}.{rule_name} {gap:.1f} nm at ({x:.3f}, {y:.3f}) um")
            failures.append(f"{len(items)} {name}.{rule}")
            for rule_name, gap, need, (x, y) in items:
                report.append(f"{name}.{rule_name} {gap:.1f} {need:g} {x:.4f} {y:.4f}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# rule gap_nm required_nm x_um y_um\n")
            handle.write("\n".join(report) + ("\n" if report else ""))
    if failures:
        print("metal_spacing FAIL: " + ", ".join(failures))
        return 1
    print(f"metal_spacing PASS: {', '.join(args.layers)} of {top.name}, every gap at or above its rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
