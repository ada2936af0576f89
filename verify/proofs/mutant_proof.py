#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODELS = ["sim/fakeregfile_64x64.sv", "sim/fakeram7_64x256.sv"]
BANK_FILES = ["rtl/depth_bank.sv", "sim/fakeregfile_64x64.sv"]
PREFIX = "mutant_"

# The functional mode holds scan_en low, as the sign-off configuration does.
TIED = {"scan_en": "1'b0", "scan_in": "'0"}


def slice_files(design_file):
    design = json.loads((ROOT / design_file).read_text())
    return design["files"] + MODELS


def proof_files(proof, design_file):
    files = slice_files(design_file)
    if "wrapper" in proof:
        files.append(str((HERE / proof["wrapper"]).relative_to(ROOT)))
    return files


def module_names(paths):
    names = []
    for path in paths:
        names += re.findall(r"^\s*module\s+(\w+)", (ROOT / path).read_text(), re.M)
    return names


def yosys(script):
    subprocess.run(["yosys", "-q", "-p", script], check=True)


# MUTATED COPY
# An edit names its file as in the base, which also finds the file in the
# final revision's copy of the sources.
def write_mutant(proof, files, work):
    texts = {path: (ROOT / path).read_text() for path in files}
    for edit in proof.get("edit", []):
        matches = [path for path in files if path == edit["file"] or path.endswith("/" + edit["file"])]
        if len(matches) != 1:
            sys.exit(f"error: {proof['name']}: {edit['file']} matches {len(matches)} source files")
        path = matches[0]
        count = texts[path].count(edit["find"])
        if count != 1:
            sys.exit(f"error: {proof['name']}: '{edit['find']}' occurs {count} times in {path}")
        texts[path] = texts[path].replace(edit["find"], edit["replace"])

    pattern = re.compile(r"\b(" + "|".join(module_names(files)) + r")\b")
    copies = []
    for path in files:
        copy = work / "mutant" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(pattern.sub(PREFIX + r"\1", texts[path]))
        copies.append(copy)
    return copies


# STATE OF THE ORIGINAL
def read_state(files, work, top):
    netlist = work / "original.json"
    sources = " ".join(str(ROOT / path) for path in files)
    yosys(f"read_slang {sources} {HERE / 'clock_gate_cell.sv'} --top {top}; "
          f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}")
    module = json.loads(netlist.read_text())["modules"][top]

    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            names.setdefault(tuple(net["bits"]), []).append(name)

    registers = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        if cell_name.startswith("$driver$"):
            registers.append(cell_name[len("$driver$"):])
            continue
        exact = names.get(tuple(cell["connections"]["Q"]))
        if not exact:
            sys.exit(f"error: no name for the register of cell {cell_name}")
        registers.append(sorted(exact, key=len)[-1])

    memories = {name: int(memory["size"]) for name, memory in module.get("memories", {}).items()}
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return registers, memories, ports


# HARNESS OF TWO SLICES, OR OF THE ORIGINAL ALONE
def write_harness(proof, registers, memories, ports, work):
    copies = ["gold"] if proof["kind"] == "original" else ["gold", "gate"]
    excluded = set(proof.get("exclude", []))
    unknown = excluded - set(registers) - set(memories)
    if unknown:
        sys.exit(f"error: {proof['name']}: no state named {', '.join(sorted(unknown))}")

    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name not in TIED]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]

    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input logic [{ports[name][1] - 1}:0] {name}" for name in inputs))
    lines.append(");")
    lines.append("")
    lines.append("  logic first = 1'b1;")
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    first <= 1'b0;")
    lines.append("  end")
    lines.append("")
    for name in outputs:
        for copy in copies:
            lines.append(f"  logic [{ports[name][1] - 1}:0] {copy}_{name};")
    lines.append("")

    for copy in copies:
        connections = []
        for name, (direction, _) in ports.items():
            if name in TIED:
                connections.append(f"    .{name} ({TIED[name]})")
            elif direction == "input":
                connections.append(f"    .{name} ({name})")
            else:
                connections.append(f"    .{name} ({copy}_{name})")
        # A lone copy with edits is the mutant itself; of two copies only the gate is.
        top = proof.get("top", "depth_slice")
        mutated = copy == "gate" or (len(copies) == 1 and proof.get("edit"))
        module = PREFIX + top if mutated else top
        lines.append(f"  {module} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Both copies start from zeros, as the sign-off proofs do.
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    for copy in copies:
        for register in registers:
            lines.append(f"      assume ({copy}.{register} == '0);")
        for memory, size in memories.items():
            for word in range(size):
                lines.append(f"      assume ({copy}.{memory}[{word}] == '0);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    if len(copies) == 2:
        lines.append("  always_comb begin")
        for name in outputs:
            if name not in proof.get("exclude_outputs", []):
                lines.append(f"    assert (gold_{name} == gate_{name});")
        for register in registers:
            if register not in excluded:
                lines.append(f"    assert (gold.{register} == gate.{register});")
        for memory, size in memories.items():
            if memory not in excluded:
                for word in range(size):
                    lines.append(f"    assert (gold.{memory}[{word}] == gate.{memory}[{word}]);")
        lines.append("  end")
        lines.append("")

    for name in proof.get("invariants", []):
        lines.append((HERE / name).read_text().rstrip())
        lines.append("")
    lines.append("endmodule")

    harness = work / "proof_top.sv"
    harness.write_text("\n".join(lines) + "\n")
    return harness


def write_job(proof, sources, work):
    memories = ["memory_map", "opt -fast"] if proof.get("map_memories") else []
    defines = " ".join(f"-D {name}" for name in proof.get("defines", []))
    if proof["kind"] == "bank" and proof.get("multiclock", True):
        multiclock = "on"
        script = [f"read_verilog -formal {HERE / 'formal_clock.v'}",
                  f"read_slang --top proof_top {defines} " + " ".join(sources),
                  "prep -top proof_top", *memories]
    elif proof["kind"] == "bank":
        multiclock = "off"
        script = [f"read_slang --top proof_top {defines} " + " ".join(sources), "prep -top proof_top", *memories]
    else:
        # Every register is on the root clock once the clock gates are turned
        # into enables, so one step is one cycle.
        netlist = work / "proof.json"
        yosys(f"read_slang --top proof_top {defines} {' '.join(sources)} {HERE / 'clock_gate_cell.sv'}; "
              f"hierarchy -top proof_top; proc; flatten; write_json {work / 'gated.json'}")
        subprocess.run([sys.executable, str(HERE / "clock_enables.py"), str(work / "gated.json"), str(netlist)],
                       check=True)
        multiclock = "off"
        script = [f"read_json {netlist}", "prep -top proof_top", *memories]

        # CUT POINTS
        # Every cell of the slice outside the kept instances drives its
        # outputs with free values, the memories among them. A rule proved
        # against any behaviour of the rest of the slice holds in the slice.
        if proof.get("keep"):
            kept = " ".join(f"proof_top/c:*gold.*{name}.* %d" for name in proof["keep"])
            script += [f"cutpoint proof_top/c:*gold.* {kept}", "opt_clean"]

    job = work / "proof.sby"
    job.write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {proof.get('depth', 1)}",
        f"multiclock {multiclock}",
        f"timeout {proof.get('timeout', 1800)}",
        "",
        "[engines]",
        proof.get("engine", "smtbmc yices"),
        "",
        "[script]",
        *script,
        "",
    ]))
    return job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--work", default="build/proofs")
    parser.add_argument("--list", default=str(HERE / "survivors.toml"))
    parser.add_argument("--design", default="designs/depth_slice.json",
                        help="the slice's design file, designs/depth_slice_final.json for the final revision")
    args = parser.parse_args()

    proofs = {proof["name"]: proof for proof in tomllib.loads(Path(args.list).read_text())["proof"]}
    if args.name not in proofs:
        sys.exit(f"error: no proof named {args.name}")
    proof = proofs[args.name]

    work = (ROOT / args.work / proof["name"]).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if proof["kind"] == "bank":
        copies = write_mutant(proof, BANK_FILES, work)
        sources = [str(ROOT / path) for path in BANK_FILES] + [str(copy) for copy in copies]
        sources.append(str(HERE / proof["harness"]))
    else:
        files = proof_files(proof, args.design)
        copies = write_mutant(proof, files, work) if proof.get("edit") else []
        registers, memories, ports = read_state(files, work, proof.get("top", "depth_slice"))
        harness = write_harness(proof, registers, memories, ports, work)
        sources = [str(ROOT / path) for path in files] + [str(copy) for copy in copies] + [str(harness)]
    job = write_job(proof, sources, work)

    result = subprocess.run(["sby", "-f", "-d", str(work / "proof"), str(job)],
                            capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    for line in result.stdout.splitlines():
        if "summary:" in line and ("returned" in line or "failed assertion" in line or "Elapsed clock" in line):
            print(line.split("summary: ", 1)[1])

    expected = "FAIL" if proof["expect"] == "different" else "PASS"
    verdict = "as expected" if status == expected else "NOT as expected"
    print(f"PROOF {proof['name']}: {status}, {verdict} ({proof['expect']})")
    return 0 if status == expected else 1


if __name__ == "__main__":
    sys.exit(main())
