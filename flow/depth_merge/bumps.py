"""Feed points of the top's supply mesh under the chip grid's bumps, for sign-off's [power] table."""
import argparse

import odb

# BUMP ARRAY
# Each rail has a bump every 40 um in both directions, over every other M9
# strap of its net and every other M8 strap of VDD. A VSS bump sits over the
# VSS strap east of a VDD bump and 20 um north of it, so neighbouring bumps are
# more than 20 um apart. A bump is a 16 um pad, which feeds its M9 strap at
# five points along its width.
PAD = 16.0
POINTS = 5


def strap_centers(block, net_name, layer_name, vertical):
    units = block.getDbUnitsPerMicron()
    centers = {}
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if vertical:
                center = (box.xMin() + box.xMax()) / 2 / units
                span = (box.yMin() / units, box.yMax() / units)
            else:
                center = (box.yMin() + box.yMax()) / 2 / units
                span = (box.xMin() / units, box.xMax() / units)
            centers.setdefault(round(center, 3), []).append(span)
    return dict(sorted(centers.items()))


def on_strap(spans, y):
    return any(low <= y <= high for low, high in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()

    vdd_columns = strap_centers(block, "VDD", "M9", True)
    vss_columns = strap_centers(block, "VSS", "M9", True)
    vdd_rows = list(strap_centers(block, "VDD", "M8", False))
    if not vdd_columns or not vss_columns or not vdd_rows:
        raise SystemExit("bumps: the database has no M8/M9 supply mesh")

    bumps = {"VDD": [], "VSS": []}
    for x in list(vdd_columns)[::2]:
        vss_x = min((column for column in vss_columns if column > x), default=None)
        for y in vdd_rows[::2]:
            bumps["VDD"].append((x, y))
            if vss_x is not None:
                bumps["VSS"].append((vss_x, y + 20.0))

    for net, columns in (("VDD", vdd_columns), ("VSS", vss_columns)):
        points = []
        fed = 0
        for x, y in bumps[net]:
            under = [round(y - PAD / 2 + step * PAD / (POINTS - 1), 3) for step in range(POINTS)]
            under = [along for along in under if on_strap(columns[x], along)]
            fed += bool(under)
            points += [(x, along) for along in under]
        print(f"# {net}: {len(points)} points under {fed} bumps on a 40 um pitch")
        print(f"sources.{net} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + "]")


if __name__ == "__main__":
    main()
