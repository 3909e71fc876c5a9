#!/usr/bin/env python3
# Supply feed points of the unit under its bumps

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
POINTS_ALONG = 5


def m9_straps(def_path):
    """{net: [(x_centre, y_low, y_high, half_width)]} of the vertical M9 stripes, in um."""
    straps = {}
    units = None
    die = None
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire and net is not None:
                    width, x1, y1 = (float(wire.group(k)) for k in (1, 2, 3))
                    x2 = x1 if wire.group(4) == "*" else float(wire.group(4))
                    y2 = y1 if wire.group(5) == "*" else float(wire.group(5))
                    if x1 != x2:
                        raise SystemExit(f"M9 stripe of {net} at y {y1 / units} is not vertical")
                    straps.setdefault(net, []).append(
                        (x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / 2 / units))
    if units is None or die is None:
        raise SystemExit(f"{def_path}: no UNITS or DIEAREA")
    return straps, [value / units for value in die]


def bump_points(straps, centres):
    """Points on the net's M9 stripes that lie under each bump's pad."""
    points = []
    for centre_x, centre_y in centres:
        under = [strap for strap in straps if abs(strap[0] - centre_x) <= PAD / 2]
        if not under:
            raise SystemExit(f"no stripe under the bump at ({centre_x}, {centre_y})")
        for x, y_low, y_high, _ in under:
            for k in range(POINTS_ALONG):
                y = centre_y - PAD / 2 + k * PAD / (POINTS_ALONG - 1)
                if y_low <= y <= y_high:
                    points.append((round(x, 3), round(y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the unit's bump feed points for the IR analysis")
    parser.add_argument("def_path")
    parser.add_argument("output")
    args = parser.parse_args()

    straps, die = m9_straps(args.def_path)
    for net in ("VDD", "VSS"):
        if net not in straps:
            raise SystemExit(f"{args.def_path}: no M9 stripes on {net}")
    width, height = die[2] - die[0], die[3] - die[1]

    # Place each rail's bumps on its own square array, the VSS array offset by half a pitch
    centres = {}
    for net, offset in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        columns = [offset + BUMP_PITCH * i for i in range(int(width // BUMP_PITCH) + 1)
                   if offset + BUMP_PITCH * i + PAD / 2 <= width]
        rows = [offset + BUMP_PITCH * j for j in range(int(height // BUMP_PITCH) + 1)
                if offset + BUMP_PITCH * j + PAD / 2 <= height]
        centres[net] = [(x, y) for x in columns for y in rows]

    lines = [
        "# Unit supply feed points under the bumps, written by flow/top/bump_sources.py from",
        f"# {args.def_path}. Each rail has bumps every {BUMP_PITCH:g} um, the VSS array offset by",
        f"# half a pitch, and each bump feeds the rail's M9 stripes under its {PAD:g} um pad.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = bump_points(straps[net], centres[net])
        print(f"{net}: {len(centres[net])} bumps, {len(points)} feed points")
        body = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
