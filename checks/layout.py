import os
import re

import odb

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_block(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for name in LEF_FILES:
            odb.read_lef(db, os.path.join(PLATFORM_LEF, name))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no design in {path}")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def standard_cells(block, physical=True):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not physical and PHYSICAL_ONLY.match(master.getName()):
            continue
        yield inst


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def config_value(path, name):
    for line in open(path):
        match = re.match(rf"^\s*(?:export\s+)?{name}\s*\??=\s*(.*?)\s*$", line)
        if match:
            return match.group(1)
    return None


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"{self.name} FAIL: {message}")

    def note(self, message):
        print(f"{self.name}: {message}")

    def finish(self):
        if self.failures:
            print(f"{self.name}: {len(self.failures)} failures")
            raise SystemExit(1)
        print(f"{self.name} PASS")
