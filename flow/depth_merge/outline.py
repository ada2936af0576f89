#!/usr/bin/env python3
"""Derives the top's L outline, bands and slice grid from the slice abstract."""
import argparse
import math
import re

# ROUTING SUPPLY
# Track pitches of the top's routing layers in um, by preferred direction.
HORIZONTAL_PITCH = {"M4": 0.048, "M6": 0.064}
VERTICAL_PITCH = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
TRACK_USE = 0.6

# WIRES AND LOGIC PER BAND
# Wires crossing each band, and the area its logic takes when placed at 60%:
# the first synthesis of the top plus 13% for scan flops. The south band also
# keeps room for hold buffers at the slices' 528 lane inputs. Its logic lies
# under the lanes' columns, and the three western columns carry two lanes
# each, so its length is that of four columns rather than the whole width.
BANDS = {
    "wall": {"wires": 900, "direction": "vertical", "logic_um2": 1560, "logic_length": "notch_height"},
    "north": {"wires": 1000, "direction": "horizontal", "logic_um2": 1340, "logic_length": "arm_width"},
    "notch": {"wires": 900, "direction": "horizontal", "logic_um2": 0, "logic_length": "notch_width"},
    "south": {"wires": 100, "direction": "horizontal", "logic_um2": 2030, "logic_length": "lane_columns"},
}

# FIXED MARGINS
WEST_MARGIN = 5.0     # scan pins to slices 0 and 1
EAST_MARGIN = 5.0     # least room east of slice 7
CHANNEL = 5.0         # between slices, no logic
CORE_INSET = 0.54     # die edge to rows
SITE = 0.054
ROW = 0.27
SLICE_STEP = 0.432    # sites and M5 tracks both, so slice pins land on top tracks
ROW_STEP = 2.16       # rows and M4 tracks both, so the west-edge pins land on top tracks

# OUTLINE RATIOS
ASPECT = 2.2
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.45


def tracks_per_um(direction):
    pitches = HORIZONTAL_PITCH if direction == "horizontal" else VERTICAL_PITCH
    return sum(1 / pitch for pitch in pitches.values())


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_slice_size(lef):
    text = open(lef).read()
    match = re.search(r"MACRO\s+depth_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{lef}: no SIZE for depth_slice")
    return float(match.group(1)), float(match.group(2))


def derive(slice_width, slice_height):
    notes = []

    # Band widths from the wire term first; the logic term needs the band's length, so iterate.
    width = 600.0
    for _ in range(20):
        height = width / ASPECT
        lengths = {"notch_height": NOTCH_HEIGHT * height, "arm_width": (1 - NOTCH_WIDTH) * width,
                   "notch_width": NOTCH_WIDTH * width, "width": width,
                   "lane_columns": 4 * (slice_width + CHANNEL)}
        bands = {}
        for name, band in BANDS.items():
            wire_term = band["wires"] / (tracks_per_um(band["direction"]) * TRACK_USE)
            logic_term = band["logic_um2"] / lengths[band["logic_length"]]
            bands[name] = snap(wire_term + logic_term, 1.0)

        # Each requirement on the outline gives a least width.
        candidates = {
            "west arm": (WEST_MARGIN + 3 * slice_width + 2 * CHANNEL + bands["wall"]) / (1 - NOTCH_WIDTH),
            "lower row": WEST_MARGIN + 5 * slice_width + 4 * CHANNEL + EAST_MARGIN,
            "arm height": ASPECT * (bands["south"] + 2 * slice_height + CHANNEL + bands["north"]),
            "notch band": ASPECT * (bands["south"] + slice_height + bands["notch"]) / (1 - NOTCH_HEIGHT),
        }
        binding = max(candidates, key=candidates.get)
        new_width = snap(candidates[binding], 10 * SITE)
        if abs(new_width - width) < 1e-6:
            break
        width = new_width

    # Snapping to sites and rows can take a fraction of a micron from a band,
    # so the width grows a step at a time until every band keeps its own.
    columns = [snap(WEST_MARGIN + column * (slice_width + CHANNEL), SLICE_STEP) for column in range(5)]
    lower_y = snap(bands["south"], ROW_STEP)
    upper_y = snap(lower_y + slice_height + CHANNEL, ROW_STEP)
    while True:
        height = snap(width / ASPECT, ROW)
        notch_x = snap((1 - NOTCH_WIDTH) * width, SITE, up=False)
        notch_y = snap((1 - NOTCH_HEIGHT) * height, ROW, up=False)
        kept = (notch_x - columns[2] - slice_width >= bands["wall"]
                and height - upper_y - slice_height >= bands["north"]
                and notch_y - lower_y - slice_height >= bands["notch"]
                and width - columns[4] - slice_width >= EAST_MARGIN)
        if kept:
            break
        width = round(width + 10 * SITE, 4)

    slices = {0: (columns[0], lower_y), 2: (columns[1], lower_y), 4: (columns[2], lower_y),
              6: (columns[3], lower_y), 7: (columns[4], lower_y),
              1: (columns[0], upper_y), 3: (columns[1], upper_y), 5: (columns[2], upper_y)}

    for name, value in candidates.items():
        notes.append(f"least width from {name}: {value:.1f} um")
    notes.append(f"binding: {binding}")
    for name in BANDS:
        band = BANDS[name]
        notes.append(f"{name} band: {band['wires']} {band['direction']} wires over "
                     f"{tracks_per_um(band['direction']):.1f} tracks/um at {TRACK_USE:.0%}, "
                     f"plus {band['logic_um2']} um2 of placed logic: {bands[name]:.0f} um")
    return {
        "slice": (slice_width, slice_height), "width": width, "height": height,
        "notch": (notch_x, notch_y), "bands": bands, "channel": CHANNEL,
        "columns": columns, "rows": (lower_y, upper_y), "slices": slices, "notes": notes,
    }


def polygon(geometry, inset=0.0):
    width, height = geometry["width"], geometry["height"]
    notch_x, notch_y = geometry["notch"]
    points = [(inset, inset), (width - inset, inset), (width - inset, notch_y - inset),
              (notch_x - inset, notch_y - inset), (notch_x - inset, height - inset), (inset, height - inset)]
    return " ".join(f"{x:.3f} {y:.3f}" for point in points for x, y in [point])


def write_tcl(geometry, path):
    width, height = geometry["width"], geometry["height"]
    notch_x, notch_y = geometry["notch"]
    lower_y, upper_y = geometry["rows"]
    slice_width, slice_height = geometry["slice"]
    bands = geometry["bands"]
    with open(path, "w") as out:
        # The flow sources this inside a procedure.
        out.write("global outline_width outline_height notch_x notch_y slice_width slice_height channel "
                  "lower_row_y upper_row_y slice_origin column_x band_width\n")
        out.write(f"set outline_width {width:.3f}\nset outline_height {height:.3f}\n")
        out.write(f"set notch_x {notch_x:.3f}\nset notch_y {notch_y:.3f}\n")
        out.write(f"set slice_width {slice_width:.3f}\nset slice_height {slice_height:.3f}\n")
        out.write(f"set channel {geometry['channel']:.3f}\n")
        out.write(f"set lower_row_y {lower_y:.3f}\nset upper_row_y {upper_y:.3f}\n")
        out.write("set slice_origin [dict create " + " ".join(
            f"{index} {{{x:.3f} {y:.3f}}}" for index, (x, y) in sorted(geometry["slices"].items())) + "]\n")
        out.write("set column_x {" + " ".join(f"{x:.3f}" for x in geometry["columns"]) + "}\n")
        out.write("set band_width [dict create " + " ".join(
            f"{name} {value:.3f}" for name, value in bands.items()) + "]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--make", help="write DIE_AREA and CORE_AREA here")
    parser.add_argument("--tcl", help="write the floorplan's numbers here")
    args = parser.parse_args()

    geometry = derive(*read_slice_size(args.lef))
    if args.make:
        with open(args.make, "w") as out:
            out.write(f"export DIE_AREA = {polygon(geometry)}\n")
            out.write(f"export CORE_AREA = {polygon(geometry, CORE_INSET)}\n")
    if args.tcl:
        write_tcl(geometry, args.tcl)

    print(f"slice {geometry['slice'][0]:.3f} x {geometry['slice'][1]:.3f} um")
    for line in geometry["notes"]:
        print(line)
    print(f"outline {geometry['width']:.3f} x {geometry['height']:.3f} um, "
          f"notch from x {geometry['notch'][0]:.3f}, y {geometry['notch'][1]:.3f}")
    print(f"east margin {geometry['width'] - geometry['columns'][4] - geometry['slice'][0]:.1f} um, "
          f"north band {geometry['height'] - geometry['rows'][1] - geometry['slice'][1]:.1f} um, "
          f"notch band {geometry['notch'][1] - geometry['rows'][0] - geometry['slice'][1]:.1f} um, "
          f"wall strip {geometry['notch'][0] - geometry['columns'][2] - geometry['slice'][0]:.1f} um")


if __name__ == "__main__":
    main()
