#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]


def sources(design, rtl):
    files = []
    for path in design["files"] + design["bench"]["files"]:
        if rtl and path.startswith("rtl/"):
            path = str(Path(rtl) / Path(path).name)
        if path not in files:
            files.append(path)
    return files


# The slice's lane count, which the top's RTL leaves at its default.
LANES_DEFAULT = "parameter int LANES = 8"


def configure_lanes(design, args, work):
    """A copy of the RTL (rtl/ or --rtl) whose depth_slice has LANES lanes."""
    folder = work / f"rtl_lanes{args.lanes}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in design["files"]:
        if path.startswith("rtl/"):
            source = Path(args.rtl) / Path(path).name if args.rtl else ROOT / path
            shutil.copy(source, folder / Path(path).name)
    slice_file = folder / "depth_slice.sv"
    text = slice_file.read_text()
    if text.count(LANES_DEFAULT) != 1:
        sys.exit(f"BENCH CHECKS FAIL {args.name}: '{LANES_DEFAULT}' occurs {text.count(LANES_DEFAULT)} times "
                 f"in depth_slice.sv")
    slice_file.write_text(text.replace(LANES_DEFAULT, f"parameter int LANES = {args.lanes}"))
    return str(folder)


def build(design, args, work):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.threads),
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "--x-initial", "unique", "--x-assign", "unique", *WARNINGS,
               "--Mdir", str(work / "obj"), "--top-module", design["bench"]["top"], "-o", "bench",
               *args.models, *sources(design, args.rtl), *args.extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit(f"BENCH CHECKS FAIL {args.name}: the bench did not build (see {work / 'build.log'})")
    return work / "obj" / "bench"


def run(binary, plusargs, period_ns, work):
    name = re.sub(r"[^\w=,]", "", plusargs.replace(" ", ","))
    log = work / f"run.{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    log.write_text(output)

    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = result.returncode == 0 and verdicts == ["BENCH PASS"] and not errors
    cycles = next((found.group(1) for found in map(re.compile(r"(\d+) cycles$").search, lines) if found), "?")

    # Fill coverage of the bound skid checks, one line per slice
    filled = []
    highest = 0
    for line in lines:
        found = re.match(r"SKID \S*slice(\d+)\S*: highest count (\d+)", line)
        if found:
            highest = max(highest, int(found.group(2)))
            filled.append((int(found.group(1)), int(found.group(2))))
    report = f"RUN {plusargs}: {'PASS' if passed else 'FAIL'}, {cycles} cycles"
    if filled:
        full = [str(slice_index) for slice_index, count in sorted(filled) if count == highest]
        report += f"; highest skid count {highest} (slices {', '.join(full)})"

    # Words compared by the bound reload lane check
    lanes = next((found for found in map(re.compile(r"RELOAD LANES \S+: (\d+) beats accepted, (\d+) words").match, lines)
                  if found), None)
    if lanes:
        report += f"; {lanes.group(2)} reload words checked of {lanes.group(1)} beats accepted"
    for line in errors[:3]:
        report += "\n    " + line
    return passed, report


def main():
    parser = argparse.ArgumentParser(description="Build the top's bench with more bench files and run the runs of a design file.")
    parser.add_argument("--name", default="bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="a folder whose files stand in for those of rtl/")
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--extra", nargs="*", default=[], help="more bench files, such as bound checks")
    parser.add_argument("--runs", nargs="*", help="only the runs whose plusargs name one of these tests")
    parser.add_argument("--except", dest="skip", nargs="*", default=[],
                        help="leave out the runs whose plusargs name one of these tests")
    parser.add_argument("--lanes", type=int, help="build every slice with this many compare lanes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.lanes is not None:
        args.rtl = configure_lanes(design, args, work)
        print(f"bench with LANES = {args.lanes} in every slice ({args.rtl})")
    binary = build(design, args, work)

    def names(plusargs, tests):
        return any(f"+test={test} " in plusargs + " " for test in tests)

    runs = design["bench"]["plusargs"]
    if args.runs:
        runs = [plusargs for plusargs in runs if names(plusargs, args.runs)]
    for test in args.skip:
        if not any(names(plusargs, [test]) for plusargs in runs):
            sys.exit(f"BENCH CHECKS FAIL {args.name}: no run to leave out matches {test}")
    runs = [plusargs for plusargs in runs if not names(plusargs, args.skip)]
    if not runs:
        sys.exit(f"BENCH CHECKS FAIL {args.name}: no run left to run")
    period_ns = design["clocks"][0]["period_ns"]

    with ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, period_ns, work), runs))
    for _, report in results:
        print(report)

    failed = sum(1 for passed, _ in results if not passed)
    verdict = "FAIL" if failed else "PASS"
    print(f"BENCH CHECKS {verdict} {args.name}: {len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
