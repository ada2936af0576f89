#!/usr/bin/env python3
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CATEGORIES = [
    ("macros", re.compile(r"^fake")),
    ("flops", re.compile(r"^(S?DFF|SDF)")),
    ("latches", re.compile(r"^DHL|^DLL")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^BUF|^HB")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stat", help="Yosys stat report, for the chip area")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro, whose area is left out")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = collections.Counter()
    vt = collections.Counter()
    masters = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[master] += 1
        category = next((name for name, pattern in CATEGORIES if pattern.match(master)), "logic")
        cells[category] += 1
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        if suffix:
            vt[suffix.group(1)] += 1

    standard = sum(count for name, count in cells.items() if name != "macros")
    rows = [("all standard cells", standard),
            ("logic cells without buffers", standard - cells["buffers"])]
    rows += [(name, cells[name]) for name, _ in CATEGORIES] + [("other logic", cells["logic"])]
    for name, count in rows:
        print(f"{name:30s} {count:8d}")
    for flavour in sorted(vt):
        print(f"{'threshold ' + flavour:30s} {vt[flavour]:8d}")
    if arguments.stat:
        area = re.findall(r"Chip area for (?:top )?module.*?:\s*([\d.]+)", open(arguments.stat).read())
        if not area:
            raise SystemExit(f"cell_count: no chip area in {arguments.stat}")
        macro_area = 0.0
        for library in arguments.macro_lib:
            text = open(library).read()
            name = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M).group(1)
            macro_area += masters[name] * float(re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M).group(1))
        print(f"{'standard cell area um2':30s} {float(area[-1]) - macro_area:10.1f}")

if __name__ == "__main__":
    main()
