#!/usr/bin/env python3
"""Unit floorplan check"""

import argparse
import os
import pathlib
import re
import sys

CHANNEL_LIMIT_UM = 12.0
SPINE_LEAST_UM = 45.0
PORT_REGISTER_REACH_UM = 30.0
RESERVED_FIRST_UM = 0.016
RESERVED_PITCH_UM = 0.192
M7_HALF_WIDTH_UM = 0.016
SLICE_MASTER = "sxu_slice"
CHAIN_LIMIT = 1600
RING_CHAINS = 2
CLOCK_PORTS = ("core_clk", "ring_clk")
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FE": "MXR90", "FW": "MYR90"}


class CheckError(Exception):
    pass


def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section),
                      text, re.S | re.M)
    if not match:
        return []
    tokens = match.group(1).split()
    result, current = [], []
    for token in tokens:
        if token == ";":
            if current:
                result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise CheckError("%s: statement without ';' at its end: %s" % (section, " ".join(current[:8])))
    return result


def point_after(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise CheckError("expected a point at: %s" % " ".join(tokens[index:index + 6]))
    return int(tokens[index + 1]), int(tokens[index + 2])


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "FIRM", "COVER") and index > 0 and tokens[index - 1] == "+":
            x, y = point_after(tokens, index + 1)
            return token, x, y, tokens[index + 5]
    return None


def transform(rect, x, y, orient):
    (x1, y1), (x2, y2) = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for px, py in corners:
        if orient == "N":
            turned.append((px, py))
        elif orient == "S":
            turned.append((-px, -py))
        elif orient == "E":
            turned.append((py, -px))
        elif orient == "W":
            turned.append((-py, px))
        elif orient == "FN":
            turned.append((-px, py))
        elif orient == "FS":
            turned.append((px, -py))
        elif orient == "FE":
            turned.append((py, px))
        elif orient == "FW":
            turned.append((-py, -px))
        else:
            raise CheckError("unknown orientation %s" % orient)
    xs = [p[0] + x for p in turned]
    ys = [p[1] + y for p in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_slice_size(lef_path):
    text = pathlib.Path(lef_path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % SLICE_MASTER, text, re.S)
    if not match:
        raise CheckError("%s has no SIZE for %s" % (lef_path, SLICE_MASTER))
    return float(match.group(1)), float(match.group(2))


def read_pin_directions(paths):
    """Map each master of the LEF files to its pins and their directions."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {})
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                master[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master[pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                del master[pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_nets(def_path):
    """Read the connections of each net, leaving its wiring aside."""
    nets = {}
    in_nets = False
    name = None
    done = False
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                return nets
            if words[0] == "-":
                name = words[1]
                nets[name] = []
                done = False
                words = words[2:]
            if name is None or done:
                continue
            tokens = " ".join(words).replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                if tokens[index] in ("+", ";"):
                    done = True
                    break
                if tokens[index] == "(":
                    nets[name].append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                else:
                    index += 1
    if not in_nets:
        raise CheckError("%s has no NETS section" % def_path)
    raise CheckError("%s: NETS has no END" % def_path)


def read_slice_chains(path):
    """Read the slice's chain lengths and clocks as its stitching stage prints them."""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.search(r"scan chain (\d+): (\d+) (\w+) flops", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if not chains:
        raise CheckError("%s lists no slice scan chain" % path)
    return chains


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_flow_settings(report, flow_dir):
    # Check the padding comes before every placement and legalization
    for script in sorted(flow_dir.glob("*.tcl")):
        lines = script.read_text().splitlines()
        padded = False
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if stripped.startswith("pad_wide_cells"):
                padded = True
            if re.match(r"(global_placement|detailed_placement)\b", stripped):
                report.check("padding before %s" % stripped.split()[0], padded,
                             "%s line %d" % (script.name, number))

    # Check the routing layers
    layer_settings = []
    for script in sorted(flow_dir.glob("*.tcl")):
        for line in script.read_text().splitlines():
            match = re.match(r"\s*set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", line)
            if match:
                layer_settings.append((script.name, int(match.group(2))))
    report.check("signal layers", bool(layer_settings) and all(top == 7 for _, top in layer_settings),
                 "highest signal layer %s, the unit routes up to M7" %
                 ", ".join("M%d in %s" % (top, name) for name, top in layer_settings))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed unit to its floorplan.")
    parser.add_argument("--def", dest="def_path", default="build/sxu_top/7_detail_place.def")
    parser.add_argument("--slice-lef", default="build/sxu_slice/sxu_slice.lef")
    parser.add_argument("--flow", default="flow/top", help="folder of the unit's stage scripts")
    parser.add_argument("--slice-chains", default="build/sxu_slice/4_global_place.log",
                        help="the slice's chain lengths, as lines 'scan chain N: LENGTH CLOCK flops' "
                             "that the slice's stitching stage prints")
    parser.add_argument("--cell-lef", action="append", default=None, help="LEF files of the cells")
    args = parser.parse_args()

    report = Report()
    try:
        run(report, args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        report.check("read", False, str(error))
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


def run(report, args):
    print("checking %s against the unit floorplan" % args.def_path)
    text = pathlib.Path(args.def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())
    um = lambda value: value / dbu
    slice_width, slice_height = read_slice_size(args.slice_lef)
    slice_w = round(slice_width * dbu)
    slice_h = round(slice_height * dbu)

    # Outline
    ratio = (die_x2 - die_x1) / (die_y2 - die_y1)
    report.check("outline", 1.6 <= ratio <= 2.4,
                 "%.3f x %.3f um, width over height %.2f" % (um(die_x2 - die_x1), um(die_y2 - die_y1), ratio))

    # Slices
    components = {}
    for tokens in statements(text, "COMPONENTS"):
        if tokens[0] != "-":
            raise CheckError("COMPONENTS: unread statement %s" % " ".join(tokens[:6]))
        components[tokens[1]] = (tokens[2], placement(tokens))
    slices = {}
    for name, (master, place) in components.items():
        if master == SLICE_MASTER:
            match = re.fullmatch(r"u_slice(\d)", name)
            if not match or place is None:
                raise CheckError("slice %s is misnamed or unplaced" % name)
            slices[int(match.group(1))] = place
    report.check("slices", sorted(slices) == list(range(8)), "found %s" % sorted(slices))
    if sorted(slices) != list(range(8)):
        return
    north_y = die_y2 - slice_h
    for index, (status, x, y, orient) in sorted(slices.items()):
        want_orient, want_y = ("N", north_y) if index < 4 else ("FS", die_y1)
        report.check("u_slice%d" % index,
                     orient == want_orient and y == want_y and status in ("FIXED", "FIRM"),
                     "%s at (%.3f, %.3f) %s, wanted %s at y %.3f" %
                     (status, um(x), um(y), ORIENT_NAMES.get(orient, orient), ORIENT_NAMES[want_orient], um(want_y)))
    for index in range(4):
        report.check("column %d" % index, slices[index][1] == slices[index + 4][1],
                     "u_slice%d above u_slice%d" % (index, index + 4))
    channels = [um(slices[index + 1][1] - slices[index][1] - slice_w) for index in range(3)]
    report.check("channels", all(0 < width <= CHANNEL_LIMIT_UM for width in channels),
                 "%s um, at most %.0f" % (", ".join("%.3f" % width for width in channels), CHANNEL_LIMIT_UM))
    spine_bottom = die_y1 + slice_h
    spine_top = north_y
    report.check("spine", um(spine_top - spine_bottom) >= SPINE_LEAST_UM,
                 "%.3f um between the slice rows" % um(spine_top - spine_bottom))
    centre_left = slices[1][1] + slice_w
    centre_right = slices[2][1]

    # Cells only in the spine
    outside = [name for name, (master, place) in components.items()
               if master != SLICE_MASTER and place and not spine_bottom <= place[2] < spine_top]
    unplaced = [name for name, (master, place) in components.items() if place is None]
    report.check("cells in spine", not outside and not unplaced,
                 "%d cells placed, %d outside the spine, %d unplaced" %
                 (len(components) - 8, len(outside), len(unplaced)))

    # Pin sides and layers
    wrong = []
    counts = {"west": 0, "east": 0, "north": 0, "supply": 0}
    for tokens in statements(text, "PINS"):
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        shapes = []
        index = 0
        layer = None
        rect = None
        while index < len(tokens):
            if tokens[index] == "LAYER":
                layer = tokens[index + 1]
                rect = (point_after(tokens, index + 2), point_after(tokens, index + 6))
            if tokens[index] in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                x, y = point_after(tokens, index + 1)
                shapes.append((layer, transform(rect, x, y, tokens[index + 5])))
            index += 1
        if not shapes:
            wrong.append("%s unplaced" % name)
            continue
        if use in ("POWER", "GROUND"):
            counts["supply"] += 1
            if any(shape_layer != "M9" for shape_layer, _ in shapes):
                wrong.append("%s not on M9" % name)
            continue
        shape_layer, (x1, y1, x2, y2) = shapes[0]
        if name.startswith("fab_"):
            counts["west"] += 1
            ok = x1 == die_x1 and shape_layer in ("M4", "M6") and spine_bottom <= y1 and y2 <= spine_top
        elif name.startswith("mesh_"):
            counts["east"] += 1
            ok = x2 == die_x2 and shape_layer in ("M4", "M6") and spine_bottom <= y1 and y2 <= spine_top
        else:
            counts["north"] += 1
            ok = y2 == die_y2 and shape_layer in ("M5", "M7") and centre_left <= x1 and x2 <= centre_right
        if shape_layer == "M7":
            offset = (um((x1 + x2) / 2) - RESERVED_FIRST_UM) % RESERVED_PITCH_UM
            if min(offset, RESERVED_PITCH_UM - offset) < 0.048:
                ok = False
        if not ok:
            wrong.append("%s %s (%.3f %.3f %.3f %.3f)" % (name, shape_layer, um(x1), um(y1), um(x2), um(y2)))
    report.check("pins", not wrong and counts["west"] and counts["east"] and counts["north"],
                 "%d west, %d east, %d north, %d supply%s" %
                 (counts["west"], counts["east"], counts["north"], counts["supply"],
                  "; wrong: " + ", ".join(wrong[:5]) if wrong else ""))

    # Reserved M7 tracks
    blocked = set()
    for tokens in statements(text, "BLOCKAGES"):
        if tokens[:3] == ["-", "LAYER", "M7"] and "RECT" in tokens:
            at = tokens.index("RECT")
            (x1, y1), (x2, y2) = point_after(tokens, at + 1), point_after(tokens, at + 5)
            if y1 <= die_y1 and y2 >= die_y2:
                blocked.add((x1, x2))
    missing = 0
    track = 0
    while round((RESERVED_FIRST_UM + RESERVED_PITCH_UM * track) * dbu) <= die_x2:
        centre = round((RESERVED_FIRST_UM + RESERVED_PITCH_UM * track) * dbu)
        half = round(M7_HALF_WIDTH_UM * dbu)
        if not any(x1 <= max(die_x1, centre - half) and x2 >= min(die_x2, centre + half) for x1, x2 in blocked):
            missing += 1
        track += 1
    report.check("reserved track blockages", missing == 0 and track > 0,
                 "%d reserved M7 tracks, %d without a full-height blockage" % (track, missing))

    strap_faults = 0
    straps = 0
    for tokens in statements(text, "SPECIALNETS"):
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and tokens[index + 1] == "M7":
                width = int(tokens[index + 2])
                at = tokens.index("(", index)
                x, _ = point_after(tokens, at)
                straps += 1
                left, right = um(x - width / 2), um(x + width / 2)
                nearest = round((left - RESERVED_FIRST_UM) / RESERVED_PITCH_UM)
                for track in (nearest - 1, nearest, nearest + 1):
                    centre = RESERVED_FIRST_UM + RESERVED_PITCH_UM * track
                    if right > centre - M7_HALF_WIDTH_UM + 1e-6 and left < centre + M7_HALF_WIDTH_UM - 1e-6:
                        strap_faults += 1
    report.check("M7 straps", straps > 0 and strap_faults == 0,
                 "%d M7 supply wires, %d on a reserved track; V6 and V7 cuts are checked in the grid stage" %
                 (straps, strap_faults))

    # Port paths within reach of their edge
    regions = {}
    for tokens in statements(text, "REGIONS"):
        regions[tokens[1]] = (point_after(tokens, 2), point_after(tokens, 6))
    groups = {}
    for tokens in statements(text, "GROUPS"):
        members = []
        region = None
        for index, token in enumerate(tokens[2:], 2):
            if token == "+":
                if tokens[index + 1] == "REGION":
                    region = tokens[index + 2]
                break
            members.append(token)
        groups[tokens[1]] = (members, region)
    for group, edge in (("fabric_ports", die_x1), ("mesh_ports", die_x2)):
        members, _ = groups.get(group, ([], None))
        distances = []
        for member in members:
            master, place = components[member]
            if place is None:
                raise CheckError("%s of %s is unplaced" % (member, group))
            distances.append(um(abs(place[1] - edge)) if edge == die_x1 else um(abs(edge - place[1])))
        report.check(group, bool(members) and max(distances) <= PORT_REGISTER_REACH_UM,
                     "%d cells, farthest %.1f um from the edge" % (len(members), max(distances, default=0)))
    members, _ = groups.get("centre_register", ([], None))
    centre = (die_x1 + die_x2) / 2
    spread = [um(abs(components[member][1][1] - centre)) for member in members]
    report.check("centre register", bool(members) and max(spread) <= 10.0,
                 "%d registers, farthest %.1f um from the unit centre" % (len(members), max(spread, default=0)))

    check_flow_settings(report, pathlib.Path(args.flow))

    check_scan(report, args, {name: master for name, (master, _) in components.items()})


def check_scan(report, args, components):
    # Read the cells' pins, the slice's pins and chains, and the connections
    try:
        masters = read_pin_directions(args.cell_lef or CELL_LEFS)
        masters.update(read_pin_directions([args.slice_lef]))
        slice_chains = read_slice_chains(args.slice_chains)
        nets = read_nets(args.def_path)
    except (CheckError, OSError) as error:
        report.check("scan chains", False, "cannot trace the chains: %s" % error)
        return
    net_of = {}
    port_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[(instance, pin)] = net

    def pins_of(instance):
        master = components.get(instance)
        if master not in masters:
            raise CheckError("%s has master %s, which no LEF file holds" % (instance, master))
        return masters[master]

    def driver_of(net):
        drivers = [(instance, pin) for instance, pin in nets.get(net, [])
                   if instance != "PIN" and pins_of(instance).get(pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else (None, None)

    def inputs_of(instance):
        return [pin for pin, direction in pins_of(instance).items() if direction == "INPUT"]

    def is_scan_flop(instance):
        return {"SI", "SE", "CLK"} <= set(pins_of(instance))

    def clock_of(net):
        for _ in range(64):
            ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            instance, _ = driver_of(net)
            if instance is None:
                return None
            inputs = inputs_of(instance)
            through = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if through is None:
                return None
            net = net_of.get((instance, through))
        return None

    scan_flops = {name for name, master in components.items()
                  if master != SLICE_MASTER and {"SI", "SE"} <= set(masters.get(master, {}))}
    chain_count = len([name for name in port_net if re.fullmatch(r"scan_out\[\d+\]", name)])
    problems = []
    lengths = {}
    visited = set()
    try:
        for chain in range(chain_count):
            clock = "ring_clk" if chain >= chain_count - RING_CHAINS else "core_clk"
            # Walk back from the scan output, since every net has one driver
            net = port_net.get("scan_out[%d]" % chain)
            own = 0
            passed = []
            length = 0
            while net is not None and ("PIN", "scan_in[%d]" % chain) not in nets.get(net, []):
                instance, pin = driver_of(net)
                if instance is None:
                    problems.append("chain %d has no single driver on net %s" % (chain, net))
                    net = None
                elif components[instance] == SLICE_MASTER:
                    match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                    if not match or int(match.group(1)) not in slice_chains:
                        problems.append("chain %d leaves %s at %s, which is no known slice chain" % (chain, instance, pin))
                        net = None
                        break
                    slice_length, slice_clock = slice_chains[int(match.group(1))]
                    if slice_clock != clock:
                        problems.append("chain %d on %s passes slice chain %s of %s on %s" %
                                        (chain, clock, match.group(1), instance, slice_clock))
                    passed.insert(0, "%s/%s" % (instance, match.group(1)))
                    length += slice_length
                    net = net_of.get((instance, "scan_in[%s]" % match.group(1)))
                elif is_scan_flop(instance):
                    if instance in visited:
                        problems.append("chain %d meets %s a second time" % (chain, instance))
                        net = None
                        break
                    visited.add(instance)
                    own += 1
                    if clock_of(net_of.get((instance, "CLK"))) != clock:
                        problems.append("chain %d on %s holds %s, which is not on %s" % (chain, clock, instance, clock))
                    net = net_of.get((instance, "SI"))
                elif len(inputs_of(instance)) == 1:
                    net = net_of.get((instance, inputs_of(instance)[0]))
                else:
                    problems.append("chain %d passes through logic at %s" % (chain, instance))
                    net = None
            if net is None:
                problems.append("chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
            lengths[chain] = length + own
            print("  chain %d: %s, then %d unit flops on %s, %d in all" %
                  (chain, "slice chains " + " ".join(passed) if passed else "no slice chain", own, clock, length + own))
        missing = scan_flops - visited
        if missing:
            problems.append("%d unit scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    except CheckError as error:
        problems.append(str(error))
    report.check("scan chains", chain_count > 0 and not problems,
                 "%d chains, %d unit scan flops%s" % (chain_count, len(scan_flops),
                                                      "; " + "; ".join(problems[:5]) if problems else ""))
    longest = max(lengths.values(), default=0)
    over = sorted(chain for chain, length in lengths.items() if length > CHAIN_LIMIT)
    report.check("scan chain length", chain_count > 0 and not over,
                 "longest %d flops, at most %d%s" % (longest, CHAIN_LIMIT,
                                                    "; over it: %s" % over if over else ""))

    # Check that scan_en reaches every scan flop and slice through buffers alone
    problems = []
    enabled = [(name, "SE") for name in sorted(scan_flops)] + \
              [(name, "scan_en") for name, master in sorted(components.items()) if master == SLICE_MASTER]
    try:
        for instance, pin in enabled:
            net = net_of.get((instance, pin))
            inverted = False
            for _ in range(16):
                if net is None or ("PIN", "scan_en") in nets.get(net, []):
                    break
                driver, _ = driver_of(net)
                if driver is None or len(inputs_of(driver)) != 1:
                    net = None
                    break
                inverted ^= components[driver].startswith("INV")
                net = net_of.get((driver, inputs_of(driver)[0]))
            else:
                problems.append("%s/%s is more than 16 buffers away from scan_en" % (instance, pin))
                continue
            if net is None or inverted:
                problems.append("%s/%s does not get scan_en through buffers" % (instance, pin))
    except CheckError as error:
        problems.append(str(error))
    report.check("scan enable", bool(enabled) and not problems,
                 "%d scan flops and slices%s" % (len(enabled), "; " + "; ".join(problems[:3]) if problems else ""))


if __name__ == "__main__":
    sys.exit(main())
