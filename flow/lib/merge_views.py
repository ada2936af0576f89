import argparse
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


def pins(text):
    found = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        end = closing(text, match.end() - 1)
        found[match.group(1)] = (match.start(), end)
    return found


def arcs(block):
    found = {}
    for match in re.finditer(r"\btiming\(\)\s*\{", block):
        end = closing(block, match.end() - 1)
        group = block[match.start():end + 1]
        fields = []
        for name in ("related_pin", "timing_type", "timing_sense"):
            value = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", group)
            fields.append(value.group(1).strip() if value else "")
        if not fields[1]:
            raise ValueError("a timing group without its type")
        found[tuple(fields)] = group
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func")
    parser.add_argument("scan")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.func) as file:
        merged = file.read()
    with open(args.scan) as file:
        scan = file.read()

    func_pins = pins(merged)
    scan_pins = pins(scan)
    if set(func_pins) != set(scan_pins):
        missing = sorted(set(func_pins) ^ set(scan_pins))
        sys.exit(f"merge_views: the modes' models differ in their pins: {' '.join(missing[:10])}")

    # An arc of the scan model that the functional model lacks (same pin,
    # related pin, type and sense) is added to its pin. From the end, so that
    # earlier offsets stay valid.
    added = {}
    for name, (start, end) in sorted(func_pins.items(), key=lambda item: -item[1][0]):
        present = arcs(merged[start:end + 1])
        scan_start, scan_end = scan_pins[name]
        new = [group for key, group in arcs(scan[scan_start:scan_end + 1]).items() if key not in present]
        if not new:
            continue
        line = merged.rfind("\n", 0, end) + 1
        inner = merged[line:end] + "  "
        merged = merged[:line] + "".join(f"{inner}{group}\n" for group in new) + merged[line:]
        added[name] = len(new)

    with open(args.output, "w") as file:
        file.write(merged)
    total = sum(added.values())
    listed = ", ".join(f"{name} ({count})" for name, count in sorted(added.items())[:8])
    print(f"merge_views: {total} scan-mode arcs added on {len(added)} pins: {listed}{', ...' if len(added) > 8 else ''}")


if __name__ == "__main__":
    main()
