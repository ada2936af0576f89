import argparse
import fnmatch
import math
import os
import statistics
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Verdict


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--corner", required=True, help="name printed with the figures")
    parser.add_argument("--liberty", action="append", required=True, help="the corner's Liberty files, repeated")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="extracted parasitics; without it wires are estimated from placement")
    parser.add_argument("--rc-script", help="layer resistance and capacitance for the estimate")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-gates", default="ICG*", help="masters that gate the clock and are no sinks")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="ports whose paths do not make port registers (static enables)")
    parser.add_argument("--block-latency", action="append", default=[], metavar="MASTER=PS",
                        help="a hardened block's own insertion delay, added at its clock pin")
    parser.add_argument("--skew-ps", type=float, required=True, help="largest spread of register arrivals")
    parser.add_argument("--port-offset-ps", type=float, required=True,
                        help="largest distance of a port register from the mean register arrival")
    parser.add_argument("--macro-offset-ps", type=float, required=True,
                        help="largest distance of a macro clock pin from the mean register arrival")
    parser.add_argument("--latency-reference-ps", type=float, help="mean insertion delay to hold to")
    parser.add_argument("--latency-tolerance-ps", type=float, default=10.0)
    return parser.parse_args()


# SESSION
def tcl(design, command):
    # evalTclString hands back a Tcl error as text, so every command of the
    # session is caught here and stops the check.
    result = design.evalTclString(
        f"if {{[catch {{{command}}} ::clock_tree_result]}} "
        "{set ::clock_tree_result \"TCL ERROR: $::clock_tree_result\"}; set ::clock_tree_result")
    if result.startswith("TCL ERROR: "):
        raise SystemExit(f"clock_tree FAIL: {command}: {result[len('TCL ERROR: '):]}")
    return result


def load(design, arguments):
    tcl(design, "set ::clock_tree_built 1")
    for library in arguments.liberty:
        tcl(design, f"read_liberty {{{library}}}")
    design.readDb(arguments.database)
    tcl(design, f"read_sdc {{{arguments.sdc}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    if arguments.spef:
        tcl(design, f"read_spef {{{arguments.spef}}}")
    else:
        if arguments.rc_script:
            tcl(design, f"source {{{arguments.rc_script}}}")
        # The tree is routed on M5 and M6, far less resistive than the
        # platform's average clock wire.
        tcl(design, "set_wire_rc -clock -layer M5")
        tcl(design, "estimate_parasitics -placement")


def arrival_ps(design, iterm):
    # Midway between the early and the late arrival of the rising edge, from
    # the timer's own pin properties. OpenROAD's Python Timing.getPinArrival
    # returned the late arrival for Min as well (checked on the routed top:
    # 711.1 ps for both, against 608.8 and 711.1 ps from the properties), so
    # this check read late arrivals only until then.
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    text = tcl(design,
               f"set ::clock_tree_pin [get_pins -quiet {{{name}}}]; "
               "if {[llength $::clock_tree_pin] != 1} {set ::clock_tree_arrival none} else {"
               "set ::clock_tree_arrival [list [get_property $::clock_tree_pin arrival_min_rise] "
               "[get_property $::clock_tree_pin arrival_max_rise] [sta::time_ui_sta 1.0]]}; "
               "set ::clock_tree_arrival")
    fields = text.split()
    if fields == ["none"]:
        raise SystemExit(f"clock_tree FAIL: the timer has no single pin named {name}")
    try:
        early, late, scale = (float(field) for field in fields)
    except ValueError:
        return None
    if math.isinf(early) or math.isinf(late):
        return None
    return (early + late) / 2 * scale * 1e12


# SINKS
def clock_pin_names(design, master, cache):
    # The Liberty clock pins of a master, whether or not a clock reaches them.
    name = master.getName()
    if name not in cache:
        text = tcl(
            design,
            f"join [lmap pin [get_lib_pins -quiet */{name}/*] "
            "{expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}}]")
        cache[name] = set(text.split())
    return cache[name]


def clock_sinks(design, block, timing, arguments):
    block_latency = {}
    for entry in arguments.block_latency:
        master, value = entry.split("=")
        block_latency[master] = float(value)

    cache = {}
    registers = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and (not design.isSequential(master)
                                     or fnmatch.fnmatch(master.getName(), arguments.clock_gates)):
            continue
        pins = [iterm for iterm in inst.getITerms()
                if iterm.getMTerm().getName() in clock_pin_names(design, master, cache)]
        for iterm in pins:
            arrival = None if iterm.getNet() is None else arrival_ps(design, iterm)
            if master.isBlock():
                if arrival is not None:
                    arrival += block_latency.get(master.getName(), 0.0)
                macros.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", arrival))
            else:
                registers[inst.getName()] = arrival
    return registers, macros


def port_registers(design, block, registers, arguments):
    # Cones through combinational cells, from each input port forward and
    # from each output port back, ending at registers and macros.
    def forward(net, found, seen):
        pending = [net]
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    continue
                if design.isSequential(master):
                    if not design.isInClock(iterm):
                        found.add(inst.getName())
                    continue
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal() and output.getNet() is not None)

    def backward(net, found, seen):
        pending = [net]
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    continue
                if design.isSequential(master):
                    found.add(inst.getName())
                    continue
                pending.extend(input.getNet() for input in inst.getITerms()
                               if input.isInputSignal() and input.getNet() is not None)

    found = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND", "CLOCK") or name == arguments.clock:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.ignore_port):
            continue
        if bterm.getIoType() == "INPUT":
            forward(net, found, set())
        else:
            backward(net, found, set())
    return sorted(name for name in found if name in registers)


def main():
    arguments = parse_arguments()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    load(design, arguments)
    block = design.getBlock()
    timing = openroad.Timing(design)
    verdict = Verdict("clock_tree")
    corner = arguments.corner

    registers, macros = clock_sinks(design, block, timing, arguments)
    unclocked = sorted(name for name, arrival in registers.items() if arrival is None)
    for name in unclocked[:10]:
        verdict.fail(f"{corner}: register {name} gets no clock")
    arrivals = [arrival for arrival in registers.values() if arrival is not None]
    if not arrivals:
        verdict.fail(f"{corner}: no register is clocked by {arguments.clock}")
        verdict.finish()

    # REGISTERS
    mean = statistics.fmean(arrivals)
    skew = max(arrivals) - min(arrivals)
    verdict.note(f"{block.getName()} at {corner}: {len(arrivals)} registers, insertion delay min {min(arrivals):.1f}, "
                 f"max {max(arrivals):.1f}, mean {mean:.1f} ps, skew {skew:.1f} ps")
    if skew > arguments.skew_ps:
        verdict.fail(f"{corner}: register skew {skew:.1f} ps over {arguments.skew_ps} ps")
    if max(arrivals) - min(arrivals) == 0:
        verdict.fail(f"{corner}: every register has the same arrival, so the clock is ideal or has no tree")
    if arguments.latency_reference_ps is not None:
        drift = mean - arguments.latency_reference_ps
        verdict.note(f"{corner}: mean insertion delay {drift:+.1f} ps from the reference {arguments.latency_reference_ps} ps")
        if abs(drift) > arguments.latency_tolerance_ps:
            verdict.fail(f"{corner}: mean insertion delay {mean:.1f} ps is {drift:+.1f} ps from the reference, "
                         f"beyond {arguments.latency_tolerance_ps} ps")

    # MACROS
    for name, arrival in macros:
        if arrival is None:
            verdict.fail(f"{corner}: macro clock pin {name} gets no clock")
            continue
        offset = arrival - mean
        verdict.note(f"{corner}: macro {name} arrival {arrival:.1f} ps, {offset:+.1f} ps from the register mean")
        if abs(offset) > arguments.macro_offset_ps:
            verdict.fail(f"{corner}: macro {name} is {offset:+.1f} ps from the register mean, "
                         f"beyond {arguments.macro_offset_ps} ps")

    # PORT REGISTERS
    ports = port_registers(design, block, registers, arguments)
    if not ports:
        verdict.fail(f"{corner}: no register lies on a port path")
    else:
        offsets = sorted(((registers[name] - mean, name) for name in ports), key=lambda pair: abs(pair[0]))
        worst, worst_name = offsets[-1]
        verdict.note(f"{corner}: {len(ports)} port registers, arrival {min(o for o, _ in offsets) + mean:.1f} to "
                     f"{max(o for o, _ in offsets) + mean:.1f} ps, worst {worst:+.1f} ps from the mean at {worst_name}")
        beyond = [(offset, name) for offset, name in offsets if abs(offset) > arguments.port_offset_ps]
        for offset, name in beyond[-10:]:
            verdict.fail(f"{corner}: port register {name} is {offset:+.1f} ps from the mean, "
                         f"beyond {arguments.port_offset_ps} ps")
        if beyond:
            verdict.note(f"{corner}: {len(beyond)} port registers beyond {arguments.port_offset_ps} ps")
    verdict.finish()


if __name__ == "__main__":
    main()
