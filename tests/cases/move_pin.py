#!/usr/bin/env python3
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"


def layer_tracks(tech):
    """Direction and pitch of each routing layer of the kit's technology LEF."""
    tracks = {}
    layer = None
    for line in tech.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:] == [layer]:
            layer = None
        elif layer and words[:1] == ["DIRECTION"]:
            tracks.setdefault(layer, {})["direction"] = words[1]
        elif layer and words[:1] == ["PITCH"]:
            tracks.setdefault(layer, {})["pitch"] = Decimal(words[1])
    return tracks


def text(value):
    value = value.normalize()
    return format(value, "f")


def main(argv):
    if len(argv) != 4:
        print("usage: move_pin.py PIN IN.lef OUT.lef", file=sys.stderr)
        return 2
    pin, source, target = argv[1], Path(argv[2]), Path(argv[3])
    tracks = layer_tracks(TECH_LEF)

    # Every RECT of the pin moves one track across its layer's direction, east or north
    lines = source.read_text().splitlines()
    inside = False
    layer = None
    moved = []
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif words == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            track = tracks[layer]
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            if track["direction"] == "VERTICAL":
                x1, x2 = x1 + track["pitch"], x2 + track["pitch"]
            else:
                y1, y2 = y1 + track["pitch"], y2 + track["pitch"]
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT  {text(x1)} {text(y1)} {text(x2)} {text(y2)} ;"
            moved.append(f"{layer} {' '.join(words[1:5])} to {text(x1)} {text(y1)} {text(x2)} {text(y2)}")
    if not moved:
        print(f"move_pin.py: no pin {pin} with a shape in {source}", file=sys.stderr)
        return 2
    target.write_text("\n".join(lines) + "\n")
    way = "east" if tracks[layer]["direction"] == "VERTICAL" else "north"
    print(f"moved {pin} {way} by one {layer} track ({text(tracks[layer]['pitch'])} um): {'; '.join(moved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
