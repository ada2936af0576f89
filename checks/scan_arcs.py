import argparse
import fnmatch
import re
import sys


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced braces after offset {start}")


def pin_arcs(text):
    found = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        block = text[match.start():closing(text, match.end() - 1) + 1]
        found[match.group(1)] = set(re.findall(r"\btiming_type\s*:\s*(\w+)\s*;", block))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--inputs", nargs="+", default=[], help="ports that need setup and hold arcs")
    parser.add_argument("--outputs", nargs="+", default=[], help="ports that need a clock-to-output arc")
    args = parser.parse_args()

    try:
        with open(args.liberty) as file:
            arcs = pin_arcs(file.read())
    except (OSError, ValueError) as error:
        print(f"scan_arcs FAIL {args.liberty}: {error}")
        return 1
    if not arcs:
        print(f"scan_arcs FAIL {args.liberty}: no pins read")
        return 1

    checked = 0
    bare = []
    for patterns, needs in ((args.inputs, ("setup_", "hold_")), (args.outputs, ("rising_edge", "falling_edge"))):
        for pattern in patterns:
            names = sorted(name for name in arcs if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
            if not names:
                bare.append(f"{pattern} (no such pin)")
            for name in names:
                checked += 1
                types = arcs[name]
                if needs[0] == "setup_":
                    missing = [need.rstrip("_") for need in needs if not any(kind.startswith(need) for kind in types)]
                else:
                    missing = [] if types & set(needs) else ["clock-to-output"]
                if missing:
                    bare.append(f"{name} (no {' or '.join(missing)})")

    if bare:
        shown = ", ".join(bare[:12]) + (f" and {len(bare) - 12} more" if len(bare) > 12 else "")
        print(f"scan_arcs FAIL {args.liberty}: {len(bare)} of {checked} scan ports without their arcs: {shown}")
        return 1
    print(f"scan_arcs PASS {args.liberty}: {checked} scan ports with setup and hold or clock-to-output arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
