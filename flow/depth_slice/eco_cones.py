import argparse
import collections
import re

import odb

# Structural keys are shared by both netlists, so equal logic gets equal
# numbers. Drive strength and threshold are left out of a cell's function,
# and buffers pass their input's key on.
FUNCTION = re.compile(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$")
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fake)")


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def is_boundary(inst):
    return bool(BOUNDARY.match(inst.getMaster().getName()))


def is_buffer(inst):
    return function_of(inst.getMaster().getName()) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def signal_iterms(inst, io_type):
    return [
        iterm for iterm in inst.getITerms()
        if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and iterm.getMTerm().getIoType() == io_type
    ]


class Netlist:
    def __init__(self, path, keys):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise SystemExit(f"eco_cones: cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.keys = keys
        self.net_keys = {}

    # The driver of a net: ("port", name), (inst, mterm name) or None.
    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() == "OUTPUT":
                return iterm.getInst(), iterm.getMTerm().getName()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port", bterm.getName()
        return None

    def key(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            name = current.getName()
            if name in self.net_keys:
                pending.pop()
                continue
            source = self.driver(current)
            if source is None:
                self.net_keys[name] = self.intern(("open",))
                pending.pop()
                continue
            inst, pin = source
            if inst == "port":
                self.net_keys[name] = self.intern(("port", pin))
                pending.pop()
                continue
            if is_boundary(inst):
                self.net_keys[name] = self.intern(("leaf", inst.getName(), pin))
                pending.pop()
                continue
            inputs = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in signal_iterms(inst, "INPUT")]
            missing = [net for _, net in inputs if net is not None and net.getName() not in self.net_keys]
            if missing:
                pending.extend(missing)
                continue
            values = tuple((pin_name, self.net_keys[net.getName()] if net else -1) for pin_name, net in inputs)
            if is_buffer(inst):
                self.net_keys[name] = values[0][1]
            else:
                self.net_keys[name] = self.intern((function_of(inst.getMaster().getName()), pin, values))
            pending.pop()
        return self.net_keys[net.getName()]

    # Nets driven by a gate, by key, for the logic that the final netlist can
    # take from the base as it stands.
    def gate_nets(self):
        found = {}
        for net in self.block.getNets():
            source = self.driver(net)
            if source is None or source[0] == "port" or is_boundary(source[0]) or is_buffer(source[0]):
                continue
            found.setdefault(self.key(net), (source[0].getName(), source[1]))
        return found

    def intern(self, item):
        return self.keys.setdefault(item, len(self.keys))

    # Every input of a flop, clock gate or macro, and every output port.
    def sinks(self):
        found = {}
        for inst in self.block.getInsts():
            if not is_boundary(inst):
                continue
            for iterm in signal_iterms(inst, "INPUT"):
                found[("pin", inst.getName(), iterm.getMTerm().getName())] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found[("port", bterm.getName(), "")] = bterm.getNet()
        return found


def tcl(*words):
    return " ".join("{" + str(word) + "}" for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base revision's synthesized database")
    parser.add_argument("final", help="final revision's synthesized database")
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()

    keys = {}
    base = Netlist(arguments.base, keys)
    final = Netlist(arguments.final, keys)
    base_sinks = base.sinks()
    final_sinks = final.sinks()

    # CHANGED SINKS
    changed = []
    kinds = collections.Counter()
    for sink, net in sorted(final_sinks.items()):
        if net is None:
            continue
        old = base_sinks.get(sink, "absent")
        if old != "absent" and old is not None and base.key(old) == final.key(net):
            continue
        changed.append(sink)
        inst = final.block.findInst(sink[1]) if sink[0] == "pin" else None
        master = function_of(inst.getMaster().getName()) if inst else "port"
        kinds[(f"{master}/" + re.sub(r"\[\d+\]", "", sink[2])) if inst else "output port"] += 1
    removed = sorted(sink for sink in base_sinks if sink not in final_sinks)
    base_boundary = {inst.getName() for inst in base.block.getInsts() if is_boundary(inst)}
    new_insts = sorted(
        inst.getName() for inst in final.block.getInsts()
        if is_boundary(inst) and inst.getName() not in base_boundary
    )
    final_boundary = {inst.getName() for inst in final.block.getInsts() if is_boundary(inst)}
    gone_insts = sorted(name for name in base_boundary if name not in final_boundary)

    # CONES
    # Gates are copied from the sinks back to the first flop, clock gate,
    # macro or input port, or to the first net whose logic the base netlist
    # has as well. Buffers are left out, since repair buffers the copy again
    # in place.
    reused = base.gate_nets()
    taken = set()
    cells = {}
    nets = {}
    order = []

    def source_of(net):
        while True:
            source = final.driver(net)
            if source is None or source[0] == "port" or is_boundary(source[0]) or not is_buffer(source[0]):
                return source, net
            net = signal_iterms(source[0], "INPUT")[0].getNet()

    def token(net):
        source, net = source_of(net)
        if source is None:
            raise SystemExit(f"eco_cones: net {net.getName()} has no driver")
        inst, pin = source
        if inst == "port":
            return ("port", pin)
        if is_boundary(inst):
            return ("pin", inst.getName(), pin)
        if final.key(net) in reused:
            taken.add(reused[final.key(net)])
            return ("pin", *reused[final.key(net)])
        name = net.getName()
        if name not in nets:
            nets[name] = inst.getName()
            pending.append(inst)
        return ("net", name)

    pending = []
    sink_lines = []
    for sink in changed:
        sink_lines.append((sink, token(final_sinks[sink])))
        while pending:
            inst = pending.pop()
            if inst.getName() in cells:
                continue
            connections = []
            for iterm in signal_iterms(inst, "INPUT"):
                if iterm.getNet() is not None:
                    connections.append((iterm.getMTerm().getName(), token(iterm.getNet())))
            for iterm in signal_iterms(inst, "OUTPUT"):
                if iterm.getNet() is not None:
                    connections.append((iterm.getMTerm().getName(), ("net", iterm.getNet().getName())))
            cells[inst.getName()] = (inst.getMaster().getName(), connections)
            order.append(inst.getName())

    # PATCH
    with open(arguments.patch, "w") as patch:
        for name in new_insts:
            inst = final.block.findInst(name)
            clock = [iterm.getNet() for iterm in signal_iterms(inst, "INPUT") if iterm.getMTerm().getName() == "CLK"]
            patch.write(tcl("flop", name, inst.getMaster().getName()) + "\n")
            for iterm in signal_iterms(inst, "OUTPUT"):
                if iterm.getNet() is not None:
                    patch.write(tcl("flop_output", name, iterm.getMTerm().getName()) + "\n")
            if clock and clock[0] is not None:
                patch.write(tcl("flop_clock", name, *token(clock[0])) + "\n")
        for name in order:
            master, connections = cells[name]
            patch.write(tcl("cell", name, master) + "\n")
            for pin, target in connections:
                patch.write(tcl("connect", name, pin, *target) + "\n")
        for sink, target in sink_lines:
            if sink[2] == "CLK" and sink[1] in new_insts:
                continue
            patch.write(tcl("sink", sink[0], sink[1], sink[2], *target) + "\n")

    print(f"eco_cones: {len(final_sinks)} sinks in the final netlist, {len(changed)} changed")
    for kind, count in kinds.most_common():
        print(f"eco_cones:   {kind}: {count}")
    print(f"eco_cones: {len(new_insts)} new flops, clock gates or macros, {len(gone_insts)} gone")
    for name in gone_insts:
        print(f"eco_cones:   gone {name}")
    print(f"eco_cones: {len(removed)} base sinks have no final counterpart")
    functions = collections.Counter(function_of(master) for master, _ in cells.values())
    print(f"eco_cones: {len(taken)} base gate outputs feed the copy")
    print(f"eco_cones: {len(cells)} gates to copy ({', '.join(f'{f} {c}' for f, c in functions.most_common(8))})")


if __name__ == "__main__":
    main()
