import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Verdict, open_block

SUPPLY = ("POWER", "GROUND")
DATABASE_HEADER = b"EHTABDAN"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base revision's database")
    parser.add_argument("final", help="the final revision's database")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER",
                        help="a hardened block whose instances keep their places and orientations")
    return parser.parse_args()


# READING
def read(path, verdict):
    # read_db aborts the whole session on a file that is not a database, so
    # the file and its header are checked first.
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        verdict.fail(f"cannot read {path}: no such file")
        return None
    if path.endswith(".odb"):
        with open(path, "rb") as handle:
            if handle.read(len(DATABASE_HEADER)) != DATABASE_HEADER:
                verdict.fail(f"cannot read {path}: not an OpenDB database")
                return None
    try:
        return open_block(path)
    except SystemExit as error:
        verdict.fail(f"cannot read {path}: {error}")
        return None


def um(block, value):
    return f"{value / block.getDbUnitsPerMicron():.3f}"


def points(block, polygon):
    return " ".join(f"({um(block, point.getX())}, {um(block, point.getY())})" for point in polygon.getPoints())


# OUTLINE
def compare_outline(base, final, verdict):
    for name, read_polygon in (("die", lambda block: block.getDieAreaPolygon()),
                               ("core", lambda block: block.getCoreAreaPolygon())):
        was = points(base, read_polygon(base))
        now = points(final, read_polygon(final))
        if was != now:
            verdict.fail(f"{name} outline differs: base {was}, final {now}")


# PINS
def shape(box):
    layer = box.getTechLayer()
    if layer is None:
        via = box.getTechVia()
        name = via.getName() if via is not None else "no layer"
    else:
        name = layer.getName()
    return (name, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = sorted(shape(box) for bpin in bterm.getBPins() for box in bpin.getBoxes())
        found[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
    return found


def shape_text(block, shape_key):
    layer, x1, y1, x2, y2 = shape_key
    return f"{layer} ({um(block, x1)}, {um(block, y1)}) to ({um(block, x2)}, {um(block, y2)})"


def compare_pins(base, final, verdict):
    was = pins(base)
    now = pins(final)
    for name in sorted(set(was) - set(now)):
        verdict.fail(f"pin {name} is missing from the final revision")
    for name in sorted(set(now) - set(was)):
        verdict.fail(f"pin {name} is new in the final revision")
    for name in sorted(set(was) & set(now)):
        was_io, was_type, was_shapes = was[name]
        now_io, now_type, now_shapes = now[name]
        if (was_io, was_type) != (now_io, now_type):
            verdict.fail(f"pin {name} is {was_io} {was_type} in the base and {now_io} {now_type} in the final revision")
        if not was_shapes and not now_shapes:
            verdict.fail(f"pin {name} has no shape in either revision")
        for gone in sorted(set(was_shapes) - set(now_shapes)):
            verdict.fail(f"pin {name} lost its shape {shape_text(base, gone)}")
        for added in sorted(set(now_shapes) - set(was_shapes)):
            verdict.fail(f"pin {name} has a new shape {shape_text(final, added)}")
    verdict.note(f"{len(was)} pins in the base, {len(now)} in the final revision")


# PIN ORDER
def edges(block):
    corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if corners[0] == corners[-1]:
        corners.pop()
    die = block.getDieArea()
    found = []
    for index, start in enumerate(corners):
        end = corners[(index + 1) % len(corners)]
        if start[0] == end[0]:
            side = {die.xMin(): "west", die.xMax(): "east"}.get(start[0], "inner")
            label = f"{side} edge at x {um(block, start[0])}"
        else:
            side = {die.yMin(): "south", die.yMax(): "north"}.get(start[1], "inner")
            label = f"{side} edge at y {um(block, start[1])}"
        found.append((label, start, end))
    return found


def distance(point, start, end):
    x, y = point
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    nearest_x = min(max(x, low_x), high_x)
    nearest_y = min(max(y, low_y), high_y)
    return abs(x - nearest_x) + abs(y - nearest_y)


def pin_order(block):
    # Each signal pin belongs to the nearest edge of the die's outline, the
    # notch walls included, and is ordered along it.
    outline = edges(block)
    order = {label: [] for label, _, _ in outline}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY or not bterm.getBPins():
            continue
        box = bterm.getBPins()[0].getBBox()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        label, start, end = min(outline, key=lambda edge: distance(centre, edge[1], edge[2]))
        along = centre[1] if start[0] == end[0] else centre[0]
        order[label].append((along, bterm.getName()))
    return {label: [name for _, name in sorted(names)] for label, names in order.items()}


def compare_order(base, final, verdict):
    was = pin_order(base)
    now = pin_order(final)
    for label in sorted(set(was) | set(now)):
        was_names = was.get(label, [])
        now_names = now.get(label, [])
        for name in sorted(set(was_names) - set(now_names)):
            verdict.fail(f"pin {name} has left the {label}")
        for name in sorted(set(now_names) - set(was_names)):
            verdict.fail(f"pin {name} has joined the {label}")
        common = set(was_names) & set(now_names)
        was_common = [name for name in was_names if name in common]
        now_common = [name for name in now_names if name in common]
        for position, (was_name, now_name) in enumerate(zip(was_common, now_common)):
            if was_name != now_name:
                verdict.fail(f"{label}: position {position} holds {was_name} in the base and {now_name} in the final revision")
    verdict.note("pins by edge: " + ", ".join(f"{label} {len(names)}" for label, names in sorted(was.items())))


# HARDENED BLOCKS
def placements(block, masters):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in masters:
            x, y = inst.getLocation()
            found[inst.getName()] = (master, x, y, inst.getOrient())
    return found


def compare_blocks(base, final, masters, verdict):
    was = placements(base, masters)
    now = placements(final, masters)
    for master in masters:
        if not any(entry[0] == master for entry in was.values()):
            verdict.fail(f"the base has no instance of {master}")
    for name in sorted(set(was) - set(now)):
        verdict.fail(f"instance {name} is missing from the final revision")
    for name in sorted(set(now) - set(was)):
        verdict.fail(f"instance {name} ({now[name][0]}) is new in the final revision")
    for name in sorted(set(was) & set(now)):
        was_master, was_x, was_y, was_orient = was[name]
        now_master, now_x, now_y, now_orient = now[name]
        if was_master != now_master:
            verdict.fail(f"instance {name} is a {was_master} in the base and a {now_master} in the final revision")
        if (was_x, was_y) != (now_x, now_y):
            verdict.fail(f"instance {name} moved from ({um(base, was_x)}, {um(base, was_y)}) "
                         f"to ({um(final, now_x)}, {um(final, now_y)})")
        if was_orient != now_orient:
            verdict.fail(f"instance {name} turned from {was_orient} to {now_orient}")
    if masters:
        verdict.note(f"{len(was)} instances of {', '.join(masters)} in the base, {len(now)} in the final revision")


def main():
    arguments = parse_arguments()
    verdict = Verdict("geometry")
    base = read(arguments.base, verdict)
    final = read(arguments.final, verdict)
    if base is None or final is None:
        verdict.finish()

    if base.getName() != final.getName():
        verdict.fail(f"the base holds {base.getName()} and the final revision {final.getName()}")
        verdict.finish()
    if base.getDbUnitsPerMicron() != final.getDbUnitsPerMicron():
        verdict.fail(f"database units differ: {base.getDbUnitsPerMicron()} and {final.getDbUnitsPerMicron()} per um")
        verdict.finish()
    verdict.note(f"{base.getName()}: {arguments.base} against {arguments.final}")

    compare_outline(base, final, verdict)
    compare_pins(base, final, verdict)
    compare_order(base, final, verdict)
    compare_blocks(base, final, arguments.block, verdict)
    verdict.finish()


if __name__ == "__main__":
    main()
