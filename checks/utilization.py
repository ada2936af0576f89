import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Verdict, area, macros, open_block, standard_cells

# Utilization is standard-cell area, taps included, over the core outside the
# macros. The base netlist fixes the outline at 52%, and the final revision's
# extra logic must still fit in it.
LIMITS = {
    ("depth_slice", "base"): (51.0, 53.0),
    ("depth_slice", "final"): (0.0, 58.0),
}


def utilization(block):
    cells = sum(area(block, inst.getBBox()) for inst in standard_cells(block))
    macro_area = sum(area(block, inst.getBBox()) for inst in macros(block))
    core = area(block, block.getCoreArea())
    return 100.0 * cells / (core - macro_area), cells, core, macro_area


def check(block, level, revision, verdict):
    percent, cells, core, macro_area = utilization(block)
    verdict.note(f"cells {cells:.1f} um2, core {core:.1f} um2, macros {macro_area:.1f} um2, utilization {percent:.2f}%")
    low, high = LIMITS[(level, revision)]
    if not low <= percent <= high:
        verdict.fail(f"utilization {percent:.2f}% outside {low}% to {high}% for {level} {revision}")
    return percent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--level", default="depth_slice")
    parser.add_argument("--revision", default="base")
    arguments = parser.parse_args()

    verdict = Verdict("utilization")
    check(open_block(arguments.database), arguments.level, arguments.revision, verdict)
    verdict.finish()


if __name__ == "__main__":
    main()
