"""Removes the clock tree path arcs from a timing model of a block without a clock tree."""
import re
import sys


def strip_clock_tree_paths(text):
    # Before the clock tree the clock port drives one unbuffered net, so the
    # model's clock tree path is that net's delay (over 2 ns at SS). The top
    # would subtract it at every input of the block. The arcs are dropped, so
    # the top sees the block's clock as ideal until views from the tree exist.
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        group = text[match.start():end + 1]
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", group):
            kept.append(text[position:match.start()])
            position = end + 1
            removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    text, removed = strip_clock_tree_paths(text)
    if removed == 0:
        sys.exit(f"{path}: no clock tree path arcs found")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {removed} clock tree path arcs removed")


if __name__ == "__main__":
    main()
