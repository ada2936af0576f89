#!/usr/bin/env python3
import subprocess
import sys


def main():
    split = sys.argv.index("--")
    phrases = sys.argv[1:split]
    command = sys.argv[split + 1:]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    missing = [phrase for phrase in phrases if phrase not in output]
    for line in output.splitlines():
        if "FAIL" in line:
            print("  " + line)
    if result.returncode == 0 or missing:
        print(f"NOT CAUGHT (exit {result.returncode}, missing {missing}): {' '.join(command)}")
        sys.exit(1)
    print(f"caught as expected: {', '.join(phrases)}")


if __name__ == "__main__":
    main()
