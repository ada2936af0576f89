import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Verdict, area, macros, open_block, standard_cells

# Utilization is standard-cell area, taps included, over the core outside the
# macros. The base netlist fixed the outline at 52% at RTL freeze (52.35%).
# A base RTL change after the freeze may raise it only as far as leaves the
# final revision within its 58%. The base has 8% less logic than the final,
# so its ceiling is 58 x 0.92.
FINAL_CEILING = 58.0
LIMITS = {
    ("depth_slice", "base"): (51.0, round(FINAL_CEILING * 0.92, 2)),
    ("depth_slice", "final"): (0.0, FINAL_CEILING),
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
