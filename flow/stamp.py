#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re

SECTION = re.compile(r"^# ([A-Z][A-Z0-9 ]+)$")


def config_sections(path, names):
    # The lines above the first section are common to every stage.
    lines = pathlib.Path(path).read_text().splitlines()
    chosen = []
    current = ""
    for line in lines:
        match = SECTION.match(line)
        if match:
            current = match.group(1)
        if current == "" or current in names:
            chosen.append(line)
    missing = set(names) - {SECTION.match(line).group(1) for line in lines if SECTION.match(line)}
    if missing:
        raise SystemExit(f"stamp: {path} has no section {', '.join(sorted(missing))}")
    return "\n".join(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--config", help="make fragment with sections marked '# NAME'")
    parser.add_argument("--section", action="append", default=[])
    parser.add_argument("--text", action="append", default=[], help="settings given on the command line")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for name in sorted(set(arguments.files)):
        digest.update(name.encode() + b"\0" + pathlib.Path(name).read_bytes() + b"\0")
    if arguments.config:
        digest.update(config_sections(arguments.config, arguments.section).encode())
    for text in arguments.text:
        digest.update(text.encode() + b"\0")

    # Rewrite only on a change of content, so that the stamp's date follows the
    # content and a fresh checkout reruns nothing.
    stamp = pathlib.Path(arguments.stamp)
    value = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
