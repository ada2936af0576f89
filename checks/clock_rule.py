import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Verdict, open_block


def rule_nets(block, name):
    return {net.getName() for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == name}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed database")
    parser.add_argument("--reference", required=True, help="database from the tree stage, where the rule was assigned")
    parser.add_argument("--rule", default="clock_trunk")
    arguments = parser.parse_args()

    verdict = Verdict("clock_rule")
    expected = rule_nets(open_block(arguments.reference), arguments.rule)
    if not expected:
        verdict.fail(f"no net carries {arguments.rule} in {arguments.reference}")
        verdict.finish()

    block = open_block(arguments.database)
    rule = block.findNonDefaultRule(arguments.rule)
    if rule is None:
        verdict.fail(f"no rule {arguments.rule} in {arguments.database}")
        verdict.finish()
    widths = {}
    for layer in block.getTech().getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            widths[layer.getName()] = layer_rule.getWidth()

    # WIRES
    # Every wire segment above M1 of every trunk net is drawn at the rule's
    # width or wider.
    lengths = collections.Counter()
    narrow = collections.Counter()
    for name in sorted(expected):
        net = block.findNet(name)
        if net is None:
            verdict.fail(f"trunk net {name} is missing")
            continue
        if net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != arguments.rule:
            verdict.fail(f"trunk net {name} has lost {arguments.rule}")
        wire = net.getWire()
        if wire is None:
            verdict.fail(f"trunk net {name} is not routed")
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer not in widths:
                    continue
                width = min(box.getDX(), box.getDY())
                length = max(box.getDX(), box.getDY())
                lengths[layer] += length
                if width < widths[layer]:
                    narrow[layer] += length
    units = block.getDbUnitsPerMicron()
    for layer in sorted(lengths):
        verdict.note(f"{layer}: {lengths[layer] / units:.1f} um of trunk wire, "
                     f"{narrow[layer] / units:.1f} um under the rule's width")
    short = sum(narrow[layer] for layer in widths)
    if not lengths:
        verdict.fail("no trunk wire found above M1")
    elif short:
        verdict.fail(f"{short / units:.1f} um of trunk wire is under {arguments.rule}'s width")
    verdict.note(f"{len(expected)} trunk nets carry {arguments.rule}")
    verdict.finish()


if __name__ == "__main__":
    main()
