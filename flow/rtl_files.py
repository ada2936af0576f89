#!/usr/bin/env python3
import argparse
import pathlib
import re

DEFINITION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    # DEFINITIONS
    units = {}
    for path in sorted(pathlib.Path(arguments.rtl).glob("*.sv")):
        text = strip_comments(path.read_text())
        for kind, name in DEFINITION.findall(text):
            units[name] = (kind, path, text)
    if arguments.top not in units:
        raise SystemExit(f"rtl_files: no module {arguments.top} under {arguments.rtl}")

    # REACHABLE UNITS
    needed = []
    pending = [arguments.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        text = units[name][2]
        for other in units:
            if other != name and re.search(rf"\b{re.escape(other)}\b", text):
                pending.append(other)

    files = sorted({units[name][1] for name in needed if units[name][0] == "package"})
    files += sorted({units[name][1] for name in needed if units[name][0] == "module"} - set(files))
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main()
