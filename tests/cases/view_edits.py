#!/usr/bin/env python3
import os
import re
import sys


def move_arc(lines, port, timing_type, shift):
    """Moves both constraint values of one input's setup or hold arc by a number of ps."""
    inside = False
    arc = False
    moved = []
    for index, line in enumerate(lines):
        pin = re.match(r'\s*pin\("([^"]+)"\)', line)
        if pin:
            inside = pin.group(1) == port
            arc = False
        elif inside and re.match(r"\s*timing\(\)", line):
            arc = False
        elif inside and re.match(rf"\s*timing_type : {timing_type};", line):
            arc = True
        values = re.match(r'(\s*)values\("([-0-9.]+)"\);', line)
        if inside and arc and values:
            value = float(values.group(2))
            lines[index] = f'{values.group(1)}values("{value + shift:.5f}");'
            moved.append(f"{value:.2f} to {value + shift:.2f} ps")
    if not moved:
        sys.exit(f"view_edits.py: no {timing_type} arc of {port}")
    print(f"{port} {timing_type} moved by {shift:+.0f} ps: {', '.join(moved)}")
    return lines


def rename(lines, library):
    """The same view under another library name."""
    for index, line in enumerate(lines):
        if re.match(r"library \(\w+\)", line):
            lines[index] = f"library ({library}) {{"
            print(f"library renamed to {library}")
            return lines
    sys.exit("view_edits.py: no library line")


def main(argv):
    if len(argv) == 7 and argv[1] == "arc":
        edit = lambda lines: move_arc(lines, argv[4], argv[5], float(argv[6]))
    elif len(argv) == 5 and argv[1] == "rename":
        edit = lambda lines: rename(lines, argv[4])
    else:
        print("usage: view_edits.py arc IN.lib OUT.lib PORT TIMING_TYPE PS | rename IN.lib OUT.lib LIBRARY",
              file=sys.stderr)
        return 2
    with open(argv[2]) as source:
        lines = source.read().splitlines()
    lines = edit(lines)
    # The target may be a link to the good view, so the copy replaces the link instead of writing through it
    with open(argv[3] + ".new", "w") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(argv[3] + ".new", argv[3])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
