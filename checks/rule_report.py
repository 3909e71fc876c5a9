#!/usr/bin/env python3
# Product-rule report
#
# The three product rules, as this report judges them on the routed DEF of each level:
#
# Reserved tracks. Every third M7 track over the unit, centred at x = 0.016 + 0.192 j um from
# the die's lower-left corner, is reserved across the whole die height, at the M7 wire width
# of the technology LEF. A shape is a violation when its M7 piece or its V7 cut touches or
# overlaps a reserved track. Shapes are wires, vias, patches, special wires and vias, pins,
# fill and the M7 and V7 geometry of every placed cell and macro (the slice by its
# abstract). Routing blockages are not shapes. The slice holds no M7 at all, so at the slice
# level every M7 or V7 shape of its layout, its cells and its abstract is a violation.
#
# Clock layers. A clock net is traced from each clock port through buffers, inverters and
# clock gates. At the unit, every net that leads to a slice clock pin must route on M6 and
# M7 with V6 vias. In the slice, every net that drives no register, macro or clock gate clock
# pin directly (a net above the final buffer level) must route on M5 and M6 with V5 vias.
# Pin access is the only exception: a wire below the lowest allowed layer, or a via that
# reaches below it, is allowed when its whole box lies within 2.0 um of a pin shape of a
# cell or port on the same net. Nothing may lie above the highest allowed layer. A checked
# net with no wiring is a violation.
#
# Padding. Every cell in the rows with five or more signal pins (every pin but power and
# ground, so a scan flop's D, SI, SE, CLK and QN count) keeps one site (0.054 um) free on
# each side: no other cell's box may lie within 0.054 um to its left or right in the same
# row. Fill and decap cells (LEF class CORE SPACER) take whatever sites are left after
# placement and count as free space. Tap cells count as cells. Macros keep their halos and
# are not padded, but they count as neighbours.
#
# Unit abstract. The abstract that chip integration places must leave the reserved tracks open
# as the layout does: no obstruction, pin or via shape of it may touch a reserved track on M7
# or V7, judged as above with the abstract's origin on the die's corner. Its size must be the
# die's, every routing layer up to M7 must be obstructed, every signal pin must have exactly
# the routed unit's shapes, each on the outline, and each supply pin must hold the unit's pin
# shapes and shapes on M8 and M9.

import argparse
import math
import os
import sys
from collections import Counter, defaultdict

# keep the checkout free of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.192
RESERVED_LAYER = "M7"
CLOCK_LAYERS = {"unit": ("M6", "M7"), "slice": ("M5", "M6")}
PIN_ACCESS_UM = 2.0
PADDING_UM = 0.054
PADDED_PINS = 5
CLOCK_GATE_PREFIX = "ICG"
SHOWN = 5

lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def microns(value, design):
    return f"{value / design.units:.3f}"


def place(rect, design):
    return f"({microns(rect[0], design)}, {microns(rect[1], design)})"


def show(offenders):
    for text in offenders[:SHOWN]:
        say(f"    {text}")
    if len(offenders) > SHOWN:
        say(f"    ... and {len(offenders) - SHOWN} more")


# Reserved tracks

def reserved_layers(library):
    return {RESERVED_LAYER, library.cut_above(RESERVED_LAYER)}


def instance_shapes(design, layers):
    """M7 and V7 geometry of the placed cells and macros, as (kind, owner, pieces, via)."""
    found = []
    carriers = {}
    for name, (master, _, _, _, _) in design.components.items():
        if master not in carriers:
            shapes, _, _ = design.master_shapes(master)
            carriers[master] = [(pin, layer) for pin, pieces in shapes.items() for layer, _ in pieces if layer in layers]
        if carriers[master]:
            for pin in {pin for pin, _ in carriers[master]}:
                pieces = [piece for piece in design.instance_shapes(name, pin) if piece[0] in layers]
                found.append(("cell " + ("obstruction" if pin is None else "pin"), f"{name} ({master})", pieces, None))
    return found


def describe_shape(kind, owner, pieces, via, design):
    box = layout.bounding_box([rect for _, rect in pieces])
    layers = "/".join(sorted({layer for layer, _ in pieces}))
    what = f"{kind} {via}" if via else kind
    return f"{what} of {owner} on {layers} at {place(box, design)}-{place(box[2:], design)}"


def reserved_tracks(design):
    """The reserved tracks of the unit and a test of whether a box in layout units touches one."""
    width = design.layer_width(RESERVED_LAYER)
    half = width / 2
    first = design.die[0] + design.dbu(TRACK_OFFSET_UM)
    pitch = design.dbu(TRACK_PITCH_UM)
    count = (design.die[2] - first) // pitch + 1

    def on_track(rect):
        track = math.ceil((rect[0] - half - first) / pitch)
        track = max(track, 0)
        return track < count and first + track * pitch <= rect[2] + half

    return on_track, width, first, pitch, count


def check_tracks_unit(design, layers):
    on_track, width, first, pitch, count = reserved_tracks(design)
    cut = design.library.cut_above(RESERVED_LAYER)
    shapes = design.kept + instance_shapes(design, layers)
    offenders = []
    kinds = Counter()
    examined = Counter()
    for kind, owner, pieces, via in shapes:
        examined[kind] += 1
        if any(on_track(rect) for layer, rect in pieces if layer in layers):
            kinds[kind] += 1
            offenders.append(describe_shape(kind, owner, pieces, via, design))
    blocked = sum(number for (kind, layer), number in design.blockages.items() if layer == RESERVED_LAYER)
    say(f"reserved {RESERVED_LAYER} tracks: {count} tracks of {microns(width, design)} um every {microns(pitch, design)} um "
        f"from x = {microns(first, design)} um")
    say(f"  examined {sum(examined.values())} shapes with an {RESERVED_LAYER} or {cut} piece: "
        + (", ".join(f"{number} {kind}" for kind, number in sorted(examined.items())) or "none"))
    say(f"  {blocked} {RESERVED_LAYER} routing blockages are not shapes and were not counted")
    say(f"  {len(offenders)} shapes on a reserved track"
        + (": " + ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items())) if kinds else ""))
    show(offenders)
    return len(offenders), []


def check_tracks_slice(design, layers, abstract):
    shapes = design.kept + instance_shapes(design, layers)
    offenders = [describe_shape(kind, owner, pieces, via, design) for kind, owner, pieces, via in shapes]
    names = "/".join(sorted(layers))
    say(f"reserved {RESERVED_LAYER} tracks: the slice may hold no {names} shape at all")
    say(f"  {len(shapes)} {names} shapes in the layout, its cells and its macros")
    show(offenders)
    abstract_shapes = []
    for master in abstract.masters.values():
        for pin, data in master.pins.items():
            abstract_shapes += [f"pin {pin} of the abstract {master.name} on {layer}" for layer, _ in data["shapes"] if layer in layers]
        abstract_shapes += [f"obstruction of the abstract {master.name} on {layer}" for layer, _ in master.obstructions if layer in layers]
    say(f"  {len(abstract_shapes)} {names} shapes in the abstract that the unit places")
    show(abstract_shapes)
    failures = []
    master = abstract.masters.get(design.name)
    die = (microns(design.die[2] - design.die[0], design), microns(design.die[3] - design.die[1], design))
    if master is None:
        failures.append(f"the abstract holds no {design.name}")
    elif (f"{master.width:.3f}", f"{master.height:.3f}") != die:
        failures.append(f"the abstract is {master.width:.3f} x {master.height:.3f} um but the layout {die[0]} x {die[1]} um")
    else:
        say(f"  the abstract's size, {die[0]} x {die[1]} um, is the layout's")
    for text in failures:
        say(f"  {text}")
    return len(offenders) + len(abstract_shapes), failures


# Clock layers

def trace_clocks(design, ports, slice_masters):
    """Follow each clock port through buffers, inverters and clock gates: {net: facts}."""
    library = design.library
    pin_net = {}
    for net in design.nets.values():
        for instance, pin in net.connections:
            pin_net[(instance, pin)] = net.name
    facts = {}
    queue = []
    for port in ports:
        if port not in design.pins or design.pins[port]["net"] not in design.nets:
            raise layout.ParseError(f"clock port {port} is not in the layout")
        queue.append((design.pins[port]["net"], port))
    leaves = Counter()
    while queue:
        name, clock = queue.pop()
        if name in facts:
            continue
        info = {"clock": clock, "children": [], "leaf": False, "slice": False}
        facts[name] = info
        for instance, pin in design.nets[name].connections:
            if instance == "PIN":
                continue
            master = library.masters[design.components[instance][0]]
            data = master.pins.get(pin)
            if data is None:
                raise layout.ParseError(f"net {name}: {master.name} has no pin {pin}")
            if data["direction"] != "INPUT":
                continue
            if master.kind.startswith("BLOCK"):
                info["leaf"] = True
                info["slice"] = info["slice"] or master.name in slice_masters
                leaves["macro or slice pins"] += 1
                continue
            inputs = [p for p in master.signal_pins() if master.pins[p]["direction"] == "INPUT"]
            outputs = [p for p in master.signal_pins() if master.pins[p]["direction"] == "OUTPUT"]
            gate = master.name.startswith(CLOCK_GATE_PREFIX)
            if data["use"] == "CLOCK" and not gate:
                info["leaf"] = True
                leaves["register clock pins"] += 1
            elif gate or (len(inputs) == 1 and outputs):
                if gate:
                    info["leaf"] = True
                    leaves["clock gate clock pins"] += 1
                for output in outputs:
                    child = pin_net.get((instance, output))
                    if child is not None:
                        info["children"].append(child)
                        queue.append((child, clock))
            else:
                leaves["other logic inputs"] += 1

    # mark the nets that lead to a slice pin
    def reaches(name, seen):
        if name in seen:
            return facts[name]["slice"]
        seen.add(name)
        facts[name]["slice"] = facts[name]["slice"] or any(reaches(child, seen) for child in facts[name]["children"])
        return facts[name]["slice"]

    seen = set()
    for name in list(facts):
        reaches(name, seen)
    return facts, leaves


def pin_boxes(design, net):
    boxes = []
    for instance, pin in design.nets[net].connections:
        if instance == "PIN":
            boxes += [rect for _, rect in design.pins[pin]["shapes"]]
        else:
            boxes += [rect for _, rect in design.instance_shapes(instance, pin)]
    return boxes


def distance(rect, box):
    dx = max(box[0] - rect[0], rect[2] - box[2], 0)
    dy = max(box[1] - rect[1], rect[3] - box[3], 0)
    return max(dx, dy)


def check_clocks(design, level, ports, slice_masters):
    library = design.library
    allowed = CLOCK_LAYERS[level]
    lowest = min(library.rank(layer) for layer in allowed)
    highest = max(library.rank(layer) for layer in allowed)
    facts, leaves = trace_clocks(design, ports, slice_masters)
    if level == "unit":
        checked = sorted(name for name, info in facts.items() if info["slice"])
        scope = "nets from the clock ports to the slice clock pins"
    else:
        checked = sorted(name for name, info in facts.items() if not info["leaf"])
        scope = "nets above the final buffer level"
    say(f"clock layers: {scope} on {' and '.join(allowed)}, pin access within {PIN_ACCESS_UM} um of a pin")
    say(f"  traced {len(facts)} clock nets from {', '.join(ports)} to "
        + ", ".join(f"{number} {kind}" for kind, number in sorted(leaves.items())))
    say(f"  {len(checked)} nets are checked")
    failures = []
    if not checked:
        failures.append(f"no clock net is {scope.replace('nets ', '', 1)}, so the clock tree is missing")
        say(f"  {failures[-1]}")
    unrouted = [name for name in checked if not design.nets[name].routed
                and not design.special_nets.get(name, {}).get("shapes")]
    routed = [name for name in checked if name not in unrouted]
    shapes = layout.net_shapes(design, routed) if routed else {}
    offenders = []
    stubs = 0
    farthest = 0
    margin = design.dbu(PIN_ACCESS_UM)
    for name in routed:
        boxes = pin_boxes(design, name)
        records = [(kind, pieces, via) for kind, _, pieces, via in shapes.get(name, [])]
        records += [(kind, pieces, via) for kind, _, pieces, via in design.special_nets.get(name, {}).get("shapes", [])]
        for kind, pieces, via in records:
            ranks = [library.rank(layer) for layer, _ in pieces]
            box = layout.bounding_box([rect for _, rect in pieces])
            label = describe_shape(kind, name, pieces, via, design)
            if min(ranks) >= lowest and max(ranks) <= highest:
                continue
            if max(ranks) > highest:
                offenders.append(f"{label}: above {allowed[-1]}")
                continue
            nearest = min((distance(box, pin) for pin in boxes), default=None)
            if nearest is not None and nearest <= margin:
                stubs += 1
                farthest = max(farthest, nearest)
            else:
                far = "no pin" if nearest is None else f"{microns(nearest, design)} um from the nearest pin"
                offenders.append(f"{label}: {far}")
    say(f"  {len(unrouted)} checked nets have no wiring")
    show([f"net {name} ({facts[name]['clock']})" for name in unrouted])
    say(f"  {stubs} pin-access shapes below {allowed[0]}, the farthest {microns(farthest, design)} um from its pin")
    say(f"  {len(offenders)} shapes break the layer rule")
    by_net = Counter(text.split(" of ", 1)[1].split(" on ", 1)[0] for text in offenders)
    if by_net:
        say("  by net: " + ", ".join(f"{name} {number}" for name, number in by_net.most_common(SHOWN))
            + (f" and {len(by_net) - SHOWN} more nets" if len(by_net) > SHOWN else ""))
    show(offenders)
    if unrouted:
        failures.append(f"{len(unrouted)} clock nets have no wiring")
    return len(offenders) + len(unrouted), failures


# Padding

def check_padding(design):
    library = design.library
    margin = design.dbu(PADDING_UM)
    rows = sorted({row["y"] + step * row["step_y"] for row in design.rows for step in range(row["count_y"])})
    if not rows:
        raise layout.ParseError("the layout has no rows")
    heights = [design.dbu(library.masters[master].height) for master, *_ in design.components.values()
               if library.masters[master].kind == "CORE"]
    row_height = min(heights) if heights else 0
    buckets = defaultdict(list)
    spacers = Counter()
    subjects = Counter()
    for name, (master, *_rest) in design.components.items():
        data = library.masters[master]
        if data.kind.startswith("CORE SPACER"):
            spacers[master] += 1
            continue
        box = design.instance_box(name)
        padded = data.kind.startswith("CORE") and len(data.signal_pins()) >= PADDED_PINS
        if padded:
            subjects[master] += 1
        first = max(0, next((i for i, y in enumerate(rows) if y + row_height > box[1]), len(rows)))
        for y in rows[first:]:
            if y >= box[3]:
                break
            buckets[y].append((box[0], box[2], name, padded))
    offenders = []
    for y, cells in buckets.items():
        cells.sort()
        reach = None
        for index, (low, high, name, padded) in enumerate(cells):
            if padded:
                if reach is not None and reach[0] > low - margin:
                    offenders.append((name, "left", reach[1], low - reach[0]))
                if index + 1 < len(cells) and cells[index + 1][0] < high + margin:
                    offenders.append((name, "right", cells[index + 1][2], cells[index + 1][0] - high))
            if reach is None or high > reach[0]:
                reach = (high, name)
    cells = sum(subjects.values())
    say(f"padding: {PADDING_UM} um on each side of every row cell with {PADDED_PINS} or more signal pins")
    say(f"  {cells} such cells of {len(subjects)} masters in {len(buckets)} rows")
    say(f"  {sum(spacers.values())} fill and decap cells count as free space")
    say(f"  {len(offenders)} cell sides break the rule")
    show([f"{name} ({design.components[name][0]}) {side}: {other} ({design.components[other][0]}) "
          f"at {microns(gap, design)} um" for name, side, other, gap in offenders])
    failures = []
    if cells == 0:
        failures.append("no cell has five or more signal pins, which no netlist of this design allows")
        say(f"  {failures[-1]}")
    return len(offenders), failures


# Unit abstract

def side_of(rect, die):
    sides = [name for name, touches in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                                         ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if touches]
    return "/".join(sides)


def check_abstract(path, design, library):
    """The unit's abstract against the reserved tracks and the routed unit's pins."""
    say()
    say(f"== unit abstract: {path}")
    if not path or not os.path.exists(path):
        say("  the abstract is missing")
        return None, ["the abstract is missing"]
    scope = layout.Library()
    scope.layers, scope.layer_order, scope.vias = library.layers, library.layer_order, library.vias
    layout.read_lef([path], scope)
    master = scope.masters.get(design.name)
    if master is None:
        say(f"  the abstract holds no {design.name}")
        return None, [f"the abstract holds no {design.name}"]
    failures = []

    # bring the abstract to layout units, its origin on the die's corner
    def placed(rect):
        return (design.dbu(rect[0]) + design.die[0], design.dbu(rect[1]) + design.die[1],
                design.dbu(rect[2]) + design.die[0], design.dbu(rect[3]) + design.die[1])

    size = (f"{master.width:.3f}", f"{master.height:.3f}")
    die = (microns(design.die[2] - design.die[0], design), microns(design.die[3] - design.die[1], design))
    if size != die:
        failures.append(f"the abstract is {size[0]} x {size[1]} um but the layout {die[0]} x {die[1]} um")
    else:
        say(f"  the abstract's size, {die[0]} x {die[1]} um, is the layout's")

    # list every shape and via with an owner
    items = []
    for owner, shapes, vias in [(f"pin {name}", data["shapes"], data["vias"]) for name, data in master.pins.items()] \
            + [("obstruction", master.obstructions, master.obstruction_vias)]:
        pieces = Counter(shapes)
        for via, via_pieces in vias:
            pieces.subtract(via_pieces)
            items.append((f"{owner} via {via}", [(layer, placed(rect)) for layer, rect in via_pieces]))
        for (layer, rect), number in pieces.items():
            items += [(f"{owner} shape", [(layer, placed(rect))])] * number

    # judge the shapes on the reserved tracks
    on_track, width, first, pitch, count = reserved_tracks(design)
    layers = reserved_layers(library)
    offenders = []
    examined = 0
    for owner, pieces in items:
        judged = [(layer, rect) for layer, rect in pieces if layer in layers]
        if not judged:
            continue
        examined += 1
        if any(on_track(rect) for _, rect in judged):
            box = layout.bounding_box([rect for _, rect in judged])
            names = "/".join(sorted({layer for layer, _ in judged}))
            offenders.append(f"{owner} on {names} at {place(box, design)}-{place(box[2:], design)}")
    say(f"reserved {RESERVED_LAYER} tracks in the abstract: {count} tracks of {microns(width, design)} um every "
        f"{microns(pitch, design)} um from x = {microns(first, design)} um")
    say(f"  examined {examined} obstruction, pin and via shapes with an {'/'.join(sorted(layers))} piece")
    say(f"  {len(offenders)} abstract shapes on a reserved track")
    show(offenders)

    # see that the routing layers up to M7 are closed
    obstructed = Counter(layer for layer, _ in master.obstructions)
    closed = [name for name in library.layer_order if library.layers[name]["type"] == "ROUTING"
              and library.rank(name) <= library.rank(RESERVED_LAYER)]
    say("  obstructions: " + ", ".join(f"{layer} {obstructed[layer]}" for layer in sorted(obstructed, key=library.rank)))
    for layer in closed:
        if not obstructed[layer]:
            failures.append(f"the abstract has no obstruction on {layer}")

    # hold the supply pins to M8 and M9 and to the layout's supply pins
    differ = []
    supplies = {name: pin for name, pin in master.pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            differ.append(f"the abstract has no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers_seen = Counter(layer for layer, _ in pin["shapes"])
        say(f"  supply {name}: " + ", ".join(f"{number} {layer}" for layer, number in sorted(layers_seen.items()))
            + " pin shapes")
        if not layers_seen["M8"] or not layers_seen["M9"]:
            differ.append(f"{name}: the supply pin needs shapes on M8 and M9")
        if name in design.pins:
            lost = Counter(design.pins[name]["shapes"]) - Counter((layer, placed(rect)) for layer, rect in pin["shapes"])
            if lost:
                differ.append(f"{name}: {sum(lost.values())} of the layout's pin shapes are not in the abstract")

    # compare the signal pins with the routed unit's, and name each one's side
    sides = Counter()
    signals = {name: data for name, data in design.pins.items() if data["use"] not in ("POWER", "GROUND")}
    for name, data in sorted(signals.items()):
        pin = master.pins.get(name)
        if pin is None:
            differ.append(f"{name}: not in the abstract")
            continue
        if Counter((layer, placed(rect)) for layer, rect in pin["shapes"]) != Counter(data["shapes"]):
            differ.append(f"{name}: the abstract's shapes are not the layout's")
            continue
        if any(not side_of(rect, design.die) for _, rect in data["shapes"]):
            differ.append(f"{name}: a shape lies off the outline")
            continue
        for layer, rect in data["shapes"]:
            sides[(side_of(rect, design.die), layer)] += 1
    extra = sorted(set(master.pins) - set(signals) - set(supplies))
    differ += [f"{name}: in the abstract but not in the layout" for name in extra]
    say(f"  {sum(sides.values())} signal pin shapes on the outline: "
        + ", ".join(f"{side} {layer} {number}" for (side, layer), number in sorted(sides.items())))
    say(f"  {len(differ)} pins differ from the routed unit")
    show(differ)
    if differ:
        failures.append(f"{len(differ)} pins differ from the routed unit")
    return len(offenders), failures


# Levels

def check_level(level, path, library, abstract, ports):
    say()
    say(f"== {level} level: {path}")
    if not path or not os.path.exists(path):
        say("  the layout is missing")
        return None, ["the layout is missing"], None
    layers = reserved_layers(library)
    design = layout.read_def(path, library, layers)
    say(f"read {design.name}: {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets, "
        f"{len(design.special_nets)} special nets"
        + ("; not judged: " + ", ".join(f"{section} ({number})" for section, number in sorted(design.skipped.items()))
           if design.skipped else ""))
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if not design.sections.get(section):
            raise layout.ParseError(f"{path}: section {section} is missing or empty")
    counts = {}
    failures = []
    if level == "unit":
        counts["reserved tracks"], more = check_tracks_unit(design, layers)
    else:
        counts["reserved tracks"], more = check_tracks_slice(design, layers, abstract)
    failures += more
    counts["clock layers"], more = check_clocks(design, level, ports, set(abstract.masters))
    failures += more
    counts["padding"], more = check_padding(design)
    failures += more
    return counts, failures, design


def main():
    parser = argparse.ArgumentParser(description="Report the product rules on the routed slice and unit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, as the unit places it")
    parser.add_argument("--slice-def")
    parser.add_argument("--unit-def")
    parser.add_argument("--unit-lef", help="the unit's abstract, held to the reserved tracks and the unit's pins")
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    results = {}
    failures = []
    try:
        library = layout.read_lef(args.lef)
        abstract = layout.read_lef([args.slice_lef])
        layout.read_lef([args.slice_lef], library)
        say(f"read {len(args.lef) + 1} LEFs: {len(library.masters)} masters, abstract of {', '.join(abstract.masters)}")
    except layout.ParseError as error:
        failures.append(str(error))
        say(f"error: {error}")
    else:
        for level, path in (("slice", args.slice_def), ("unit", args.unit_def)):
            try:
                counts, more, design = check_level(level, path, library, abstract, args.clock_ports)
                if level == "unit" and counts is not None:
                    counts["abstract tracks"], extra = check_abstract(args.unit_lef, design, library)
                    more += [f"abstract: {text}" for text in extra]
            except layout.ParseError as error:
                counts, more = None, [str(error)]
                say(f"error: {error}")
            results[level] = counts
            failures += [f"{level}: {text}" for text in more]

    say()
    say(f"{'rule':<18}{'slice':>10}{'unit':>10}")
    for rule in ("reserved tracks", "abstract tracks", "clock layers", "padding"):
        cells = [str(results[level][rule]) if results.get(level) and results[level].get(rule) is not None else "-"
                 for level in ("slice", "unit")]
        say(f"{rule:<18}{cells[0]:>10}{cells[1]:>10}")
    for level in ("slice", "unit"):
        if results.get(level):
            for rule, number in results[level].items():
                if number:
                    failures.append(f"{level}: {number} {rule} violations")
        elif not any(text.startswith(level) for text in failures):
            failures.append(f"{level}: not checked")
    verdict = "PASS rule_report" if not failures else "FAIL rule_report: " + "; ".join(failures)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines + [verdict]) + "\n")
    print(verdict)
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL rule_report: the report stopped on {type(error).__name__}: {error}")
        sys.exit(1)
