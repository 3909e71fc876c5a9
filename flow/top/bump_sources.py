#!/usr/bin/env python3
# Supply feed points of the unit under its bumps

import argparse
import math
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


def array_centres(offset, pitch, length):
    """Centres along one side of a bump array with a bump offset um in, keeping each pad that
    lies wholly over the unit."""
    first = offset - pitch * math.floor((offset - PAD / 2) / pitch)
    count = math.floor((length - PAD / 2 - first) / pitch) + 1
    return [round(first + pitch * i, 3) for i in range(max(0, count))]


def farthest_point(centres, width, height):
    """The point of the outline farthest from any bump, and its distance, in um."""
    corners = [(0.0, 0.0), (width, 0.0), (0.0, height), (width, height)]
    xs = sorted({x for x, _ in centres})
    ys = sorted({y for _, y in centres})
    edges = [(x, y) for x in (0.0, width) for y in [(a + b) / 2 for a, b in zip(ys, ys[1:])]]
    edges += [(x, y) for y in (0.0, height) for x in [(a + b) / 2 for a, b in zip(xs, xs[1:])]]
    best = None
    for px, py in corners + edges:
        distance = min(math.hypot(px - x, py - y) for x, y in centres)
        if best is None or distance > best[0]:
            best = (distance, px, py)
    return best


def main():
    parser = argparse.ArgumentParser(description="Write the unit's bump feed points for the IR analysis")
    parser.add_argument("def_path")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=BUMP_PITCH, help="bump pitch of each rail, um")
    parser.add_argument("--vdd-offset", type=float, nargs=2, default=(BUMP_PITCH / 2, BUMP_PITCH / 2),
                        metavar=("X", "Y"), help="a VDD bump's centre from the south-west corner, um")
    parser.add_argument("--vss-offset", type=float, nargs=2, default=(BUMP_PITCH, BUMP_PITCH),
                        metavar=("X", "Y"), help="a VSS bump's centre from the south-west corner, um")
    args = parser.parse_args()

    straps, die = m9_straps(args.def_path)
    for net in ("VDD", "VSS"):
        if net not in straps:
            raise SystemExit(f"{args.def_path}: no M9 stripes on {net}")
    width, height = die[2] - die[0], die[3] - die[1]

    # Repeat each rail's array over the unit, keeping the pads that lie wholly on it
    offsets = {"VDD": args.vdd_offset, "VSS": args.vss_offset}
    centres = {}
    for net, (offset_x, offset_y) in offsets.items():
        columns = array_centres(offset_x, args.pitch, width)
        rows = array_centres(offset_y, args.pitch, height)
        centres[net] = [(x, y) for x in columns for y in rows]
        if not centres[net]:
            raise SystemExit(f"no {net} bump pad fits on the unit")

    lines = [
        "# Unit supply feed points under the bumps, written by flow/top/bump_sources.py from",
        f"# {args.def_path}. Each rail has bumps every {args.pitch:g} um, a VDD bump at "
        f"({args.vdd_offset[0]:g}, {args.vdd_offset[1]:g}) um",
        f"# and a VSS bump at ({args.vss_offset[0]:g}, {args.vss_offset[1]:g}) um from the south-west corner, "
        f"and each bump feeds the rail's",
        f"# M9 stripes under its {PAD:g} um pad. Only pads that lie wholly on the unit are kept.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = bump_points(straps[net], centres[net])
        distance, x, y = farthest_point(centres[net], width, height)
        print(f"{net}: {len(centres[net])} bumps from ({centres[net][0][0]:g}, {centres[net][0][1]:g}) um, "
              f"{len(points)} feed points, farthest edge point ({x:.1f}, {y:.1f}) is {distance:.1f} um from a bump")
        body = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
