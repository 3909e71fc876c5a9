#!/usr/bin/env python3
# Static IR drop of the unit top, with the slices' current along their pins

import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib

import numpy

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_top.tcl")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RUNS = ("uniform", "placed", "lumped")
SPICE_NODE = re.compile(r"^[A-Za-z]+_(\w+?)_(-?\d+)_(-?\d+)$")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")


def share_limit(path):
    need_file(path, "limits file")
    with open(path, "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise CheckError(f"{path} sets no ir_drop_pct")
    return float(value)


def slice_power_mw(path, macro):
    need_file(path, "slice report")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise CheckError(f"slice report {path} cannot be read: {error}") from None
    if report.get("name") != macro:
        raise CheckError(f"slice report {path} is for {report.get('name')!r}, not {macro}")
    if report.get("early"):
        raise CheckError(f"slice report {path} comes from an early run, which has no power")
    value = report.get("figures", {}).get("power_mw")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not value > 0:
        raise CheckError(f"slice report {path} gives no power_mw (got {value!r})")
    return float(value), report.get("verdict", "")


def read_slice_lef(path):
    """The macro's name, its database units, its supply pins {name: (use, [(layer, box)], line
    span)}, every pin name and the file's lines."""
    need_file(path, "slice LEF")
    with open(path) as stream:
        lines = stream.read().splitlines()
    macros = [line.split()[1] for line in lines if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise CheckError(f"slice LEF {path} holds {len(macros)} macros, not one")
    units = 1000
    pins = {}
    names = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(float(words[2]))
        if words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            names.add(name)
            end = index + 1
            while end < len(lines) and lines[end].split()[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise CheckError(f"slice LEF {path}: pin {name} has no END")
            body = [line.split() for line in lines[index + 1:end]]
            use = next((words[1] for words in body if words[:1] == ["USE"]), "SIGNAL")
            if use in ("POWER", "GROUND"):
                shapes = []
                layer = None
                for words in body:
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
                        box = [round(float(value) * units) for value in words[1:5]]
                        shapes.append((layer, box))
                    elif words and words[0] not in ("DIRECTION", "USE", "SHAPE", "PORT", "END", "CLASS"):
                        raise CheckError(f"slice LEF {path}: pin {name} has geometry this check does not split: {' '.join(words)}")
                if not shapes:
                    raise CheckError(f"slice LEF {path}: supply pin {name} has no RECT")
                pins[name] = (use, shapes, (index, end))
            index = end
        index += 1
    for use in ("POWER", "GROUND"):
        if sum(1 for kind, *_ in pins.values() if kind == use) != 1:
            raise CheckError(f"slice LEF {path} must have exactly one {use} pin")
    return macros[0], units, pins, names, lines


def split_box(box, length, units):
    """Abutting pieces of about length um along the box's long side, on the database grid."""
    x1, y1, x2, y2 = box
    along_x = (x2 - x1) >= (y2 - y1)
    low, high = (x1, x2) if along_x else (y1, y2)
    count = max(1, round((high - low) / (length * units)))
    edges = [low + round(k * (high - low) / count) for k in range(count + 1)]
    for start, end in zip(edges, edges[1:]):
        yield (start, y1, end, y2) if along_x else (x1, start, x2, end)


def master_sizes(paths):
    """{master: (width, height)} in um from the cell and macro LEFs."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def slice_cells(path, sizes):
    """[(name, x, y, width, height)] in um of every placed instance of the slice's DEF."""
    need_file(path, "slice DEF")
    units = def_units(path)
    cells = []
    entry = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line.split()
            if not entry or entry[-1] != ";":
                continue
            words, entry = entry, []
            if words[0] != "-":
                raise CheckError(f"slice DEF {path}: component line cannot be read: {' '.join(words)}")
            name, master = words[1].replace("\\", ""), words[2]
            try:
                at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
                x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                orient = words[at + 5]
            except (StopIteration, ValueError, IndexError):
                raise CheckError(f"slice DEF {path}: {name} is not placed") from None
            if master not in sizes:
                raise CheckError(f"slice DEF {path}: no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name, x, y, width, height))
    if not cells:
        raise CheckError(f"slice DEF {path} places no instance")
    return cells


def slice_instance_power(path):
    """{instance: W} from the slice's own power run."""
    need_file(path, "slice power file")
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != POWER_COLUMNS:
            raise CheckError(f"slice power file {path} does not have the columns {POWER_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row[5])
            except (ValueError, IndexError):
                raise CheckError(f"slice power file {path} line {number} cannot be read") from None
            if not math.isfinite(watts) or watts < 0:
                raise CheckError(f"slice power file {path} line {number}: {row[5]} is not a power")
            power[row[0].replace("\\", "")] = watts
    if not power or sum(power.values()) <= 0:
        raise CheckError(f"slice power file {path} holds no power")
    return power


def strap_currents(cells, power, pins, units, split_layer, step):
    """Each supply strap's share of the slice's current, in bins of step um along it. A cell's
    current goes to the nearest strap of each rail, and a macro's is spread over its area."""
    placed = {name for name, *_ in cells}
    unplaced = sorted(set(power) - placed)
    if unplaced:
        raise CheckError(f"the slice's power run names {len(unplaced)} instances that its DEF does not place, "
                         f"such as {unplaced[0]}")
    unpowered = len(placed - set(power))
    if unpowered:
        raise CheckError(f"{unpowered} instances of the slice's DEF have no row in its power run")
    xs, ys, amounts = [], [], []
    for name, x, y, width, height in cells:
        watts = power[name]
        if watts == 0:
            continue
        columns = max(1, math.ceil(width / step))
        rows = max(1, math.ceil(height / step))
        grid_x = x + (numpy.arange(columns) + 0.5) * width / columns
        grid_y = y + (numpy.arange(rows) + 0.5) * height / rows
        mesh_x, mesh_y = numpy.meshgrid(grid_x, grid_y)
        xs.append(mesh_x.ravel())
        ys.append(mesh_y.ravel())
        amounts.append(numpy.full(mesh_x.size, watts / mesh_x.size))
    xs, ys, amounts = numpy.concatenate(xs), numpy.concatenate(ys), numpy.concatenate(amounts)
    straps = {}
    for rail, (use, shapes, _) in pins.items():
        boxes = numpy.array([box for layer, box in shapes if layer == split_layer], dtype=float) / units
        if not len(boxes):
            raise CheckError(f"slice pin {rail} has no shape on {split_layer}")
        gap_x = numpy.maximum(0, numpy.maximum(boxes[:, 0][None, :] - xs[:, None], xs[:, None] - boxes[:, 2][None, :]))
        gap_y = numpy.maximum(0, numpy.maximum(boxes[:, 1][None, :] - ys[:, None], ys[:, None] - boxes[:, 3][None, :]))
        nearest = numpy.argmin(numpy.hypot(gap_x, gap_y), axis=1)
        profiles = []
        for index, box in enumerate(boxes):
            along_x = (box[2] - box[0]) >= (box[3] - box[1])
            low, high = (box[0], box[2]) if along_x else (box[1], box[3])
            bins = max(1, math.ceil((high - low) / step))
            mine = nearest == index
            position = numpy.clip((xs[mine] if along_x else ys[mine]) - low, 0, high - low)
            slot = numpy.minimum((position / (high - low) * bins).astype(int), bins - 1)
            profiles.append(numpy.bincount(slot, amounts[mine], bins))
        straps[rail] = profiles
    return straps, float(amounts.sum())


def weighted_edges(low, high, profile, count):
    """Edges of count pieces between low and high, in database units, that cut the profile into
    equal shares."""
    total = profile.sum()
    if count <= 1 or total <= 0:
        return [low, high]
    cumulative = numpy.concatenate([[0.0], numpy.cumsum(profile)])
    positions = numpy.linspace(low, high, len(profile) + 1)
    targets = numpy.arange(1, count) * total / count
    cuts = numpy.interp(targets, cumulative, positions)
    edges = [low]
    for cut in numpy.round(cuts).astype(int):
        if cut > edges[-1] and cut < high:
            edges.append(int(cut))
    return edges + [high]


def write_split_lef(lines, pins, names, units, length, split_layer, path, weights=None):
    """Each piece of each supply pin becomes a pin of its own. PSM ties all shapes of one pin
    to one terminal node through 1 mohm each, which would short the pieces together and let
    the current leave wherever the top's grid is strongest. PSM gives every pin of an instance
    the same current, so pieces cut at equal shares of the placed cells' current carry it as
    the slice draws it."""
    replaced = {}
    pieces = {}
    decimals = math.ceil(math.log10(units))
    fmt = lambda value: f"{value / units:.{decimals}f}"
    for name, (use, shapes, (first, last)) in pins.items():
        text = []
        count = 0
        strap = 0
        for layer, box in shapes:
            if layer != split_layer:
                parts = [tuple(box)]
            elif weights is None:
                parts = list(split_box(box, length, units))
            else:
                profile, share = weights[name][strap]
                strap += 1
                x1, y1, x2, y2 = box
                along_x = (x2 - x1) >= (y2 - y1)
                edges = weighted_edges(x1 if along_x else y1, x2 if along_x else y2, profile, share)
                parts = [(start, y1, end, y2) if along_x else (x1, start, x2, end)
                         for start, end in zip(edges, edges[1:])]
            for part in parts:
                piece = f"{name}_{count}"
                if piece in names:
                    raise CheckError(f"slice LEF already has a pin named {piece}")
                count += 1
                text += [f"  PIN {piece}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                         f"      LAYER {layer} ;", "        RECT  " + " ".join(fmt(value) for value in part) + " ;",
                         "    END", f"  END {piece}"]
        replaced[first] = (last, text)
        pieces[name] = count
    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            output += text
            index = last + 1
            continue
        output.append(lines[index])
        index += 1
    with open(path, "w") as stream:
        stream.write("\n".join(output) + "\n")
    return pieces


def read_power(path, macro, slice_w):
    """Rows for the network: every instance with its power, the slices' from their own run."""
    need_file(path, "power file")
    rows = []
    slices = {}
    top_w = 0.0
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise CheckError(f"power file {path} has columns {header}, not {POWER_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(POWER_COLUMNS):
                raise CheckError(f"power file {path} line {number} has {len(row)} columns")
            try:
                total = float(row[5])
            except ValueError:
                raise CheckError(f"power file {path} line {number}: total_w {row[5]!r} is not a number") from None
            if not math.isfinite(total) or total < 0:
                raise CheckError(f"power file {path} line {number}: total_w {row[5]} is not a power")
            if row[1] == macro:
                slices[row[0]] = total
                total = slice_w
            else:
                top_w += total
            rows.append((row[0], total))
    if not rows:
        raise CheckError(f"power file {path} has no instance")
    if not slices:
        raise CheckError(f"power file {path} has no instance of {macro}")
    return rows, slices, top_w


def read_sources(path, rails, units):
    need_file(path, "feed point list")
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"feed point list {path} cannot be read: {error}") from None
    points = {}
    layers = set()
    for rail in rails:
        listed = sources.get(rail)
        if not isinstance(listed, list) or not listed:
            raise CheckError(f"feed point list {path} has no [power] sources.{rail}")
        for entry in listed:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CheckError(f"feed point list {path}: sources.{rail} entry {entry!r} is not [layer, x, y]")
            layers.add(entry[0])
        points[rail] = [(float(x), float(y)) for _, x, y in listed]
    if len(layers) != 1:
        raise CheckError(f"feed point list {path} uses layers {sorted(layers)}; the check feeds one layer")
    return points, layers.pop()


def extraction_resistance(rules, layer):
    """kohm/um of one metal in the platform's extraction rules (its first RESOVER entry)."""
    number = int(layer.lstrip("M"))
    with open(rules) as stream:
        lines = stream.read().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == f"Metal {number} RESOVER 0":
            for row in lines[index + 2:index + 4]:
                words = row.split()
                if len(words) == 4:
                    return float(words[3])
    raise CheckError(f"{rules} has no RESOVER entry for {layer}")


def platform_resistances(settings, rules, extra):
    """[(kind, layer, kohm/um or kohm, source)] from the platform's RC settings, and the metals
    that they leave out from its extraction rules."""
    values = []
    with open(settings) as stream:
        for line in stream:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                values.append((match.group(1), match.group(2), float(match.group(3)), "setRC.tcl"))
    if not values:
        raise CheckError(f"{settings} sets no layer resistance")
    for metal in extra:
        if any(layer == metal for _, layer, *_ in values):
            continue
        values.append(("layer", metal, extraction_resistance(rules, metal), "rcx_patterns.rules"))
    return values


def def_units(path):
    with open(path) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if number > 200:
                break
    raise CheckError(f"DEF {path} gives no UNITS DISTANCE MICRONS")


def die_area(path, units):
    with open(path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                if len(values) == 4:
                    return values
            if number > 200:
                break
    raise CheckError(f"DEF {path} gives no rectangular DIEAREA")


def run_sessions(sessions, openroad, threads, timeout):
    """Every session at once, sharing the thread budget."""
    each = max(1, threads // len(sessions))
    started = {}
    for name, (folder, environment) in sessions.items():
        log = open(os.path.join(folder, "openroad.log"), "w")
        command = [openroad, "-no_init", "-no_splash", "-exit", "-threads", str(each), SCRIPT]
        print(f"ir_top: {name} run in {folder} ({each} threads)", flush=True)
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                       env={**os.environ, **environment})
        except OSError as error:
            raise CheckError(f"OpenROAD ({openroad}) cannot be started: {error}") from None
        started[name] = (process, log, time.time())
    results = {}
    for name, (process, log, begin) in started.items():
        try:
            code = process.wait(timeout=max(1, timeout - (time.time() - begin)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = f"killed after {timeout} s"
        log.close()
        results[name] = (code, round(time.time() - begin, 1))
        print(f"ir_top: {name} run ended ({code}) after {results[name][1]} s", flush=True)
    return results


def parse_log(path):
    """Errors, the resistance table and PSM's own report of each rail."""
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error:")]
    connected = {match.group(1) for match in (re.match(r"\[INFO PSM-0040\] All shapes on net (\S+) are connected", line)
                                              for line in lines) if match}
    resistance = {}
    reports = {}
    net = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip() == "Layer resistance:" and not resistance:
            index += 1
            while index < len(lines) and lines[index].startswith("  "):
                match = re.match(r"\s+(\S+): (\S+) Ohm per (square|cut)", lines[index])
                if match:
                    resistance[match.group(1)] = (float(match.group(2)), match.group(3))
                index += 1
            continue
        match = re.match(r"Net\s+: (\S+)", line)
        if match:
            net = match.group(1)
            reports[net] = {}
        match = re.match(r"(Worstcase IR drop|Percentage drop|Total power)\s*: (\S+)", line)
        if match and net:
            reports[net][match.group(1)] = float(match.group(2))
        index += 1
    finished = any(line.startswith("ir_top: finished") for line in lines)
    return errors, resistance, reports, connected, finished


def read_voltages(path, rail_pins, slices, supply, ground):
    """Drop at every pin node of the rail, the worst, and each slice's."""
    need_file(path, "voltage file")
    worst = None
    nodes = 0
    per_slice = {name: [] for name in slices}
    with open(path) as stream:
        header = stream.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise CheckError(f"voltage file {path} has an unknown header: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (ValueError, IndexError):
                raise CheckError(f"voltage file {path} line {number} cannot be read: {line.strip()}") from None
            drop = volts if ground else supply - volts
            nodes += 1
            instance = fields[0].replace("\\", "")
            if worst is None or drop > worst[0]:
                worst = (drop, instance, fields[1], x, y)
            if instance in per_slice and fields[1] in rail_pins:
                per_slice[instance].append((drop, fields[1], x, y))
    if nodes == 0:
        raise CheckError(f"voltage file {path} holds no node")
    return worst, nodes, per_slice


def read_network(path, slices, units):
    """Source nodes and the current at each slice pin, as PSM wrote its network."""
    need_file(path, "network file")
    section = None
    sink = None
    sources = []
    currents = {name: [] for name in slices}
    total = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("* Sinks"):
                section = "sinks"
            elif line.startswith("* Sources"):
                section = "sources"
            elif line.startswith("* Footer"):
                section = None
            elif section == "sinks" and line.startswith("* Sink for "):
                sink = line[len("* Sink for "):].strip().replace("\\", "")
            elif section == "sinks" and line.startswith("I"):
                amps = abs(float(line.split()[-1]))
                total += amps
                instance = sink.rpartition("/")[0]
                if instance in currents:
                    currents[instance].append(amps)
            elif section == "sources" and line.startswith("V"):
                match = SPICE_NODE.match(line.split()[1])
                if not match:
                    raise CheckError(f"network file {path}: source node {line.split()[1]} cannot be read")
                sources.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    return sources, currents, total


def source_offsets(listed, placed):
    """Distance from each listed point to its nearest source node, and back."""
    def nearest(point, others):
        return min(math.hypot(point[0] - other[0], point[1] - other[1]) for other in others)
    to_node = max(nearest(point, placed) for point in listed)
    to_point = max(nearest(point, listed) for point in placed)
    return to_node, to_point


def analyse_run(name, folder, log_result, rails, slices, pin_names, supply, units, listed, layer, tolerance,
                expected_amps, slice_amps, keep_network):
    code, seconds = log_result
    log = os.path.join(folder, "openroad.log")
    errors, resistance, reports, connected, finished = parse_log(log)
    if code != 0 or errors or not finished:
        detail = "; ".join(errors[:3]) or f"exit {code}, no finish line"
        raise CheckError(f"{name} run failed ({detail}), log {log}")
    result = {"seconds": seconds, "rails": {}}
    for rail, ground in rails.items():
        if rail not in connected:
            raise CheckError(f"{name} run: PSM did not find every shape of {rail} connected, log {log}")
        report = reports.get(rail, {})
        if "Worstcase IR drop" not in report or "Total power" not in report:
            raise CheckError(f"{name} run: no IR report for {rail} in {log}")
        worst, nodes, per_slice = read_voltages(os.path.join(folder, f"{rail}.voltage.csv"), pin_names[rail],
                                                slices, supply, ground)
        network = os.path.join(folder, f"{rail}.sp")
        sources, currents, total_amps = read_network(network, slices, units)
        if not keep_network:
            os.remove(network)
        if not sources:
            raise CheckError(f"{name} run: no source node of {rail} in {network}")
        if any(node_layer != layer for node_layer, *_ in sources):
            raise CheckError(f"{name} run: {rail} sources lie on {sorted({n[0] for n in sources})}, not {layer}")
        to_node, to_point = source_offsets(listed[rail], [(x, y) for _, x, y in sources])
        if to_node > tolerance or to_point > tolerance:
            raise CheckError(f"{name} run: {rail} sources lie up to {max(to_node, to_point):.2f} um from the "
                             f"listed feed points (allowed {tolerance} um)")
        if abs(total_amps - expected_amps) > 0.01 * expected_amps:
            raise CheckError(f"{name} run: {rail} sinks draw {total_amps * 1e3:.2f} mA, not the "
                             f"{expected_amps * 1e3:.2f} mA of the power given")
        psm_mv = report["Worstcase IR drop"] * 1e3
        drop_mv = max(worst[0] * 1e3, psm_mv)
        rail_result = {
            "worst_mv": round(drop_mv, 3),
            "worst_pct": round(100 * drop_mv / (supply * 1e3), 4),
            "place": {"instance": worst[1], "pin": worst[2], "x_um": worst[3], "y_um": worst[4],
                      "drop_mv": round(worst[0] * 1e3, 3)},
            "psm_worst_mv": round(psm_mv, 3),
            "pin_nodes": nodes,
            "sources": {"listed": len(listed[rail]), "nodes": len(sources),
                        "farthest_point_um": round(to_node, 3), "farthest_node_um": round(to_point, 3)},
            "network_ma": round(total_amps * 1e3, 3),
            "slices": {},
        }
        for instance in sorted(slices):
            drops = per_slice[instance]
            amps = currents[instance]
            if not drops or not amps:
                raise CheckError(f"{name} run: no {rail} pin node of {instance} was read")
            if abs(sum(amps) - slice_amps) > 0.01 * slice_amps:
                raise CheckError(f"{name} run: {instance} draws {sum(amps) * 1e3:.2f} mA on {rail}, "
                                 f"not {slice_amps * 1e3:.2f} mA")
            top = max(drops)
            rail_result["slices"][instance] = {
                "worst_mv": round(top[0] * 1e3, 3), "worst_pct": round(100 * top[0] / supply, 4),
                "mean_mv": round(1e3 * sum(drop for drop, *_ in drops) / len(drops), 3),
                "pin": top[1], "x_um": top[2], "y_um": top[3], "pins": len(drops),
                "pin_ma_min": round(min(amps) * 1e3, 4), "pin_ma_max": round(max(amps) * 1e3, 4),
            }
        result["rails"][rail] = rail_result
    return result, resistance


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the unit top from its own PSM run")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-def", required=True, help="the slice's routed DEF")
    parser.add_argument("--slice-power", required=True, help="instances.tsv of the slice's own power run")
    parser.add_argument("--def", dest="def_file", required=True, help="the unit's routed DEF")
    parser.add_argument("--power", required=True, help="instances.tsv of the unit's power run")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--slice-report-name", help="the configuration that wrote the slice's report, the macro's name by default")
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.RAIL feed points")
    parser.add_argument("--limits", required=True, help="the unit's limits file (ir_drop_pct)")
    parser.add_argument("--out", required=True, help="folder for report.json, report.txt and the runs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--supply", type=float, default=0.7, help="V at the power run's corner")
    parser.add_argument("--piece-um", type=float, default=2.0)
    parser.add_argument("--bin-um", type=float, default=0.5, help="step of the slice's current map")
    parser.add_argument("--split-layer", default="M6")
    parser.add_argument("--source-size-um", type=float, default=0.1)
    parser.add_argument("--source-tolerance-um", type=float, default=1.0)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--keep-network", action="store_true", help="keep the SPICE networks")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "report.json")
    text_path = os.path.join(args.out, "report.txt")
    for stale in (report_path, text_path):
        if os.path.exists(stale):
            os.remove(stale)
    report = {"check": "ir_top", "design": "sxu_top", "verdict": "ERROR", "supply_v": args.supply,
              "inputs": {}, "failures": []}
    try:
        summary = run_check(args, report)
    except CheckError as error:
        report["failures"].append(str(error))
        summary = [f"FAIL ir_top: {error}"]
    except Exception as error:
        report["failures"].append(f"the check stopped on {type(error).__name__}: {error}")
        summary = [f"FAIL ir_top: {report['failures'][-1]}"]
    with open(report_path, "w") as stream:
        json.dump(report, stream, indent=1)
    with open(text_path, "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if report["verdict"] == "PASS" else 1


def run_check(args, report):
    limit = share_limit(args.limits)
    report["limit_pct"] = limit
    macro, lef_units, pins, names, lef_lines = read_slice_lef(args.slice_lef)
    slice_mw, slice_verdict = slice_power_mw(args.slice_report, args.slice_report_name or macro)
    rows, slices, top_w = read_power(args.power, macro, slice_mw / 1e3)
    for path in args.lef:
        need_file(path, "LEF")
    cells = slice_cells(args.slice_def, master_sizes(args.lef))
    straps, placed_w = strap_currents(cells, slice_instance_power(args.slice_power), pins, lef_units,
                                      args.split_layer, args.bin_um)
    need_file(args.def_file, "DEF")
    units = def_units(args.def_file)
    rails = {name: use == "GROUND" for name, (use, *_) in pins.items()}
    listed, layer = read_sources(args.sources, list(rails), units)
    x_low, y_low, x_high, y_high = die_area(args.def_file, units)
    for rail, points in listed.items():
        for x, y in points:
            if not (x_low <= x <= x_high and y_low <= y <= y_high):
                raise CheckError(f"feed point ({x}, {y}) of {rail} lies outside the die")
    rules = os.path.join(args.platform, "rcx_patterns.rules")
    settings = os.path.join(args.platform, "setRC.tcl")
    need_file(settings, "platform RC settings")
    need_file(rules, "extraction rules")
    platform_rc = platform_resistances(settings, rules, ("M8", "M9"))
    print(f"ir_top: {macro} at {slice_mw:.3f} mW each ({len(slices)} instances), top cells "
          f"{top_w * 1e3:.3f} mW, feed points on {layer}: "
          + ", ".join(f"{rail} {len(points)}" for rail, points in listed.items()), flush=True)

    report["inputs"] = {
        "def": args.def_file, "def_sha256": sha256(args.def_file),
        "slice_lef": args.slice_lef, "slice_def": args.slice_def, "slice_power": args.slice_power,
        "power": args.power, "slice_report": args.slice_report,
        "slice_report_verdict": slice_verdict, "sources": args.sources, "limits": args.limits,
    }
    report["power"] = {"slice_mw": slice_mw, "slices": len(slices), "top_cells_mw": round(top_w * 1e3, 4),
                       "total_mw": round(top_w * 1e3 + slice_mw * len(slices), 4),
                       "slice_rows_in_power_run_mw": {name: value * 1e3 for name, value in sorted(slices.items())}}

    # Prepare both runs
    work = os.path.join(args.out, "runs")
    os.makedirs(work, exist_ok=True)
    power_file = os.path.join(work, "power.tsv")
    with open(power_file, "w") as stream:
        for name, watts in rows:
            stream.write(f"{name}\t{watts!r}\n")
    sessions = {}
    pin_names = {}
    uniform_pieces = {}
    for name in RUNS:
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            if os.path.isfile(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        if name in ("uniform", "placed"):
            weights = None
            if name == "placed":
                weights = {}
                for rail, profiles in straps.items():
                    rail_total = sum(profile.sum() for profile in profiles)
                    weights[rail] = [(profile, max(1, round(uniform_pieces[rail] * profile.sum() / rail_total)))
                                     for profile in profiles]
            slice_lef = os.path.join(folder, f"{macro}_split.lef")
            pieces = write_split_lef(lef_lines, pins, names, lef_units, args.piece_um, args.split_layer, slice_lef,
                                     weights)
            if name == "uniform":
                uniform_pieces = dict(pieces)
            pin_names[name] = {rail: {f"{rail}_{k}" for k in range(pieces[rail])} for rail in rails}
            print(f"ir_top: {name} split LEF " + slice_lef + ": "
                  + ", ".join(f"{rail} {count} pieces" for rail, count in pieces.items()), flush=True)
        else:
            slice_lef = os.path.abspath(args.slice_lef)
            pin_names[name] = {rail: {rail} for rail in rails}
        for rail, ground in rails.items():
            with open(os.path.join(folder, f"{rail}.vsrc"), "w") as stream:
                for x, y in listed[rail]:
                    stream.write(f"{x},{y},{args.source_size_um},{0.0 if ground else args.supply}\n")
        power_rail = next(rail for rail, ground in rails.items() if not ground)
        ground_rail = next(rail for rail, ground in rails.items() if ground)
        sessions[name] = (folder, {
            "IR_TOP_WORK": os.path.abspath(folder),
            "IR_TOP_LEFS": " ".join(os.path.abspath(path) for path in args.lef + [slice_lef]),
            "IR_TOP_DEF": os.path.abspath(args.def_file),
            "IR_TOP_POWER": os.path.abspath(power_file),
            "IR_TOP_SLICE_MASTER": macro,
            "IR_TOP_SUPPLY": repr(args.supply),
            "IR_TOP_POWER_RAIL": power_rail,
            "IR_TOP_GROUND_RAIL": ground_rail,
            "IR_TOP_SOURCE_LAYER": layer,
            "IR_TOP_PLATFORM": os.path.abspath(args.platform),
            "IR_TOP_RC": " ".join(f"{kind} {layer} {value!r}" for kind, layer, value, _ in platform_rc),
        })

    report["placement"] = {"instances": len(cells), "power_mw": round(placed_w * 1e3, 4), "bin_um": args.bin_um,
                           "rails": {rail: [round(float(profile.sum()) / placed_w, 5) for profile in profiles]
                                     for rail, profiles in straps.items()}}

    # Run and read every model
    outcomes = run_sessions(sessions, args.openroad, args.threads, args.timeout)
    expected_amps = (top_w + len(slices) * slice_mw / 1e3) / args.supply
    slice_amps = slice_mw / 1e3 / args.supply
    runs = {}
    resistance = None
    for name, (folder, _) in sessions.items():
        runs[name], table = analyse_run(name, folder, outcomes[name], rails, slices, pin_names[name], args.supply,
                                        units, listed, layer, args.source_tolerance_um, expected_amps, slice_amps,
                                        args.keep_network)
        resistance = resistance or table
    report["runs"] = runs
    given = {layer: (value, source, kind) for kind, layer, value, source in platform_rc}
    report["resistance"] = {}
    for layer_name, (value, per) in resistance.items():
        if layer_name in given:
            setting, source, kind = given[layer_name]
            report["resistance"][layer_name] = {
                "ohm": value, "per": per, "from": source,
                "setting": f"{setting} kohm" + ("/um" if kind == "layer" else " a cut")}
    if len(report["resistance"]) != len(given):
        raise CheckError("PSM's resistance table lacks " + ", ".join(sorted(set(given) - set(report["resistance"]))))
    report["sources"] = {"layer": layer, "size_um": args.source_size_um, "tolerance_um": args.source_tolerance_um}

    # Judge the run with the current as placed against the share
    for rail in rails:
        figure = runs["placed"]["rails"][rail]
        if figure["worst_pct"] > limit:
            report["failures"].append(f"{rail} {figure['worst_mv']:.2f} mV ({figure['worst_pct']:.3f}%) over the "
                                      f"share of {limit:g}%")
    report["verdict"] = "FAIL" if report["failures"] else "PASS"
    return summarize(report, rails)


def summarize(report, rails):
    runs = report["runs"]
    lines = [f"Static IR drop of sxu_top at {report['supply_v']} V, share {report['limit_pct']:g}% a rail, "
             f"{report['power']['total_mw']:.1f} mW ({report['power']['slices']} slices at "
             f"{report['power']['slice_mw']:.2f} mW, top cells {report['power']['top_cells_mw']:.2f} mW)",
             "", f"{'rail':5} {'placed':>17}  {'worst place (placed)':34} {'uniform':>17} {'lumped':>17}"]
    for rail in rails:
        placed, uniform, lumped = (runs[name]["rails"][rail] for name in ("placed", "uniform", "lumped"))
        place = placed["place"]
        where = f"{place['instance']}/{place['pin']} ({place['x_um']:.1f}, {place['y_um']:.1f})"
        lines.append(f"{rail:5} {placed['worst_mv']:7.2f} mV {placed['worst_pct']:5.2f}%  {where:34} "
                     f"{uniform['worst_mv']:7.2f} mV {uniform['worst_pct']:5.2f}% "
                     f"{lumped['worst_mv']:7.2f} mV {lumped['worst_pct']:5.2f}%")
    lines += ["", "Drop at each slice's pins, worst and mean (mV): placed, uniform, lumped"]
    for rail in rails:
        for instance, placed in runs["placed"]["rails"][rail]["slices"].items():
            uniform = runs["uniform"]["rails"][rail]["slices"][instance]
            lumped = runs["lumped"]["rails"][rail]["slices"][instance]
            lines.append(f"  {rail} {instance:10} {placed['worst_mv']:6.2f} {placed['mean_mv']:6.2f}   "
                         f"{uniform['worst_mv']:6.2f} {uniform['mean_mv']:6.2f}   "
                         f"{lumped['worst_mv']:6.2f} {lumped['mean_mv']:6.2f}   ({placed['pins']} pins, "
                         f"worst at {placed['x_um']:.1f}, {placed['y_um']:.1f})")
    placement = report["placement"]
    lines += ["", f"Slice current as placed: {placement['instances']} instances, {placement['power_mw']:.2f} mW in "
                  f"the slice's power run, mapped in {placement['bin_um']} um steps"]
    for rail in rails:
        shares = placement["rails"][rail]
        lines.append(f"  {rail}: {len(shares)} straps, shares {min(shares) * 100:.2f}% to {max(shares) * 100:.2f}% "
                     f"(uniform {100 / len(shares):.2f}%)")
    lines += ["", "Feed points read back from the network (placed run)"]
    for rail in rails:
        sources = runs["placed"]["rails"][rail]["sources"]
        lines.append(f"  {rail}: {sources['listed']} listed, {sources['nodes']} source nodes, farthest "
                     f"{max(sources['farthest_point_um'], sources['farthest_node_um']):.2f} um apart")
    lines.append("Resistances (ohm a square or a cut): " + ", ".join(
        f"{name} {value['ohm']:.4g}" for name, value in report["resistance"].items()))
    for source in sorted({value["from"] for value in report["resistance"].values()}, reverse=True):
        lines.append(f"  from the platform's {source}: "
                     + " ".join(name for name, value in report["resistance"].items() if value["from"] == source))
    lines.append("Run time: " + ", ".join(f"{name} {runs[name]['seconds']} s" for name in RUNS))
    if report["failures"]:
        lines.append("FAIL ir_top: " + "; ".join(report["failures"]))
    else:
        lines.append("PASS ir_top: " + ", ".join(
            f"{rail} {runs['placed']['rails'][rail]['worst_pct']:.3f}%" for rail in rails)
            + f" within {report['limit_pct']:g}%")
    return lines


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL ir_top: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
