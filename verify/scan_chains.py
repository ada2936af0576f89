import argparse
import collections
import json
import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_")
PORT = re.compile(r"^scan_out\[(\d+)\]$")


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def from_port(net, name):
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return False
        if isinstance(driver, odb.dbBTerm):
            return driver.getName() == name
        if not BUFFER.match(driver.getInst().getMaster().getName()):
            return False
        net = input_net(driver.getInst(), "A")
    return False


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


# BACKWARD TRACE
# From a scan_out port back to its scan_in port, through buffers, inverters,
# test_mode gates, scan flops (SI to QN, which inverts) and hardened blocks
# (scan_in[k] to scan_out[k]). Each net has one driver, so the trace cannot fork.
def trace(block, index, errors):
    port = block.findBTerm(f"scan_out[{index}]")
    net = port.getNet() if port is not None else None
    steps = []
    seen = set()
    while True:
        if net is None:
            errors.append(f"chain {index}: open net after {len(steps)} steps back from scan_out[{index}]")
            return None
        driver = driver_of(net)
        if driver is None:
            errors.append(f"chain {index}: net {net.getName()} has no driver")
            return None
        if isinstance(driver, odb.dbBTerm):
            if driver.getName() != f"scan_in[{index}]":
                errors.append(f"chain {index}: reaches port {driver.getName()} instead of scan_in[{index}]")
                return None
            break

        inst = driver.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in seen:
            errors.append(f"chain {index}: loops at {inst.getName()}")
            return None
        seen.add(inst.getName())
        if SCAN_FLOP.match(master):
            if driver.getMTerm().getName() != "QN":
                errors.append(f"chain {index}: {inst.getName()} drives the chain from {driver.getMTerm().getName()}")
                return None
            steps.append(("flop", inst.getName()))
            net = input_net(inst, "SI")
        elif BUFFER.match(master):
            net = input_net(inst, "A")
        elif INVERTER.match(master):
            steps.append(("inverter", inst.getName()))
            net = input_net(inst, "A")
        elif AND_GATE.match(master):
            # A top port's test_mode gate passes the chain on its other input.
            inputs = [input_net(inst, pin) for pin in ("A", "B")]
            held = [from_port(net, "test_mode") for net in inputs]
            if held.count(True) != 1:
                errors.append(f"chain {index}: {inst.getName()} ({master}) drives the chain without test_mode")
                return None
            steps.append(("gate", inst.getName()))
            net = inputs[held.index(False)]
        elif inst.getMaster().isBlock() and PORT.match(driver.getMTerm().getName()):
            chain = int(PORT.match(driver.getMTerm().getName()).group(1))
            steps.append(("block", inst.getName(), master, chain))
            net = input_net(inst, f"scan_in[{chain}]")
        else:
            errors.append(f"chain {index}: {inst.getName()} ({master}) drives the chain")
            return None
    steps.reverse()
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    errors = []
    chains = []
    index = 0
    while block.findBTerm(f"scan_out[{index}]") is not None:
        steps = trace(block, index, errors)
        chains.append({
            "index": index,
            "traced": steps is not None,
            "flops": [step[1] for step in steps or [] if step[0] == "flop"],
            "inverters": sum(1 for step in steps or [] if step[0] == "inverter"),
            "blocks": [{"instance": step[1], "master": step[2], "chain": step[3]}
                       for step in steps or [] if step[0] == "block"],
        })
        index += 1

    # FLOPS ON NO CHAIN OR ON TWO
    on_chains = [name for chain in chains for name in chain["flops"]]
    scan_flops = sorted(inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    missing = sorted(set(scan_flops) - set(on_chains))
    repeated = sorted(name for name, count in collections.Counter(on_chains).items() if count > 1)
    if missing:
        errors.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
    if repeated:
        errors.append(f"{len(repeated)} scan flops are on two chains, first {repeated[0]}")

    result = {"design": block.getName(), "database": args.database, "scan_flops": len(scan_flops),
              "chains": chains, "errors": errors}
    with open(args.output, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"{block.getName()}: {len(chains)} chains, {len(scan_flops)} scan flops, "
          f"lengths {', '.join(str(len(chain['flops'])) for chain in chains)}")
    for error in errors:
        print(f"error: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
