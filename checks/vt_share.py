import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Verdict, open_block, standard_cells

SLVT_LIMIT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()

    block = open_block(arguments.database)
    verdict = Verdict("vt_share")
    counts = collections.Counter()
    for inst in standard_cells(block, physical=False):
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        counts[match.group(1) if match else "other"] += 1
    total = sum(counts.values())
    if not total:
        verdict.fail("no standard cells")
        verdict.finish()

    # COUNTS
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("other", "other")):
        verdict.note(f"{label} {counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > SLVT_LIMIT:
        verdict.fail(f"SLVT is {share:.1f}% of {total} cells, over {SLVT_LIMIT}%")
    verdict.finish()


if __name__ == "__main__":
    main()
