#!/usr/bin/env python3
# Slice floorplan and scan check

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

SCAN_CHAINS = {**{chain: "core_clk" for chain in range(8)}, 8: "ring_clk"}
CLOCK_PORTS = {"core_clk", "ring_clk"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def read_lef(paths):
    masters = {"__sites__": {}}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for site, width, height in re.findall(r"^SITE (\S+)\s*\n(?:(?!END).*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M):
            masters["__sites__"][site] = (float(width), float(height))
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                    master = None
    return masters


def statements(lines):
    """Join the lines of a DEF section into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {},
              "special_layers": set(), "units": 1000}
    section = None
    body = []
    with open(path) as def_file:
        for raw in def_file:
            line = raw.strip()
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x = int(words[7])
                    step_x = int(words[11])
                    design["rows"].append((words[2], x, y, x + count_x * step_x))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                     orient=words[index + 5])
                elif word == "HALO":
                    component["halo"] = [int(value) for value in words[index + 1:index + 5]]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "shapes": [], "point": (0, 0), "orient": "N"}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                    pin["shapes"].append((words[index + 1], numbers))
                elif word in ("PLACED", "FIXED"):
                    pin["point"] = (int(words[index + 2]), int(words[index + 3]))
                    pin["orient"] = words[index + 5]
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT":
                continue
            numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            design["blockages"].append({"soft": "SOFT" in words, "box": tuple(numbers[:4])})
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            design["nets"][name] = connections
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def report(self, name, problems):
        if problems:
            self.failures += 1
            print(f"FAIL {name}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            self.passes += 1
            print(f"pass {name}")


def placed_box(component, master, units):
    width = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Holds the placed slice to its floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default=os.path.join(root, "build/sxu_slice/6_detail_place.def"))
    parser.add_argument("--settings", default=os.path.join(root, "flow/slice/settings.tcl"))
    parser.add_argument("--limits", default=os.path.join(root, "signoff/sxu_slice.limits.toml"))
    parser.add_argument("--lef", action="append", default=None)
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_256x64.lef")]
    print(f"reading {arguments.def_file}")
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    units = design["units"]
    sites = masters.pop("__sites__")
    rows = []
    for site, x_low, y_low, x_high in design["rows"]:
        if site not in sites:
            print(f"FAIL row site {site} is not in the LEF files")
            return 1
        rows.append((x_low, y_low, x_high, y_low + round(sites[site][1] * units)))
    checker = Checker()

    components = design["components"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"FAIL masters not in the LEF files: {' '.join(unknown[:10])}")
        return 1
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    cells = {name: component for name, component in components.items() if name not in macros}
    macro_boxes = {name: placed_box(component, masters[component["master"]], units)
                   for name, component in macros.items()}

    # utilization of cells and macros over the core
    die = design["die"]
    problems = []
    if not rows:
        problems.append("the layout has no rows")
        core = die
    else:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                    for component in cells.values()
                    if "WELLTAP" not in masters[component["master"]]["class"])
    macro_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                     for component in macros.values())
    utilization = (cell_area + macro_area) / core_area if core_area else 0.0
    target = float(settings.get("utilization", "0"))
    print(f"  core {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% at the floorplan")
    # The scan flops and the placement repairs add up to eight points to the starting figure.
    if not target <= utilization + 0.005 <= target + 0.085:
        problems.append(f"utilization {100 * utilization:.1f}% is outside {100 * target:.0f}% to "
                        f"{100 * target + 8:.0f}%")
    if len(macros) != 14:
        problems.append(f"{len(macros)} macros, expected 14")
    checker.report("utilization", problems)

    # halos and rows clear of the macros, and hold buffer room at each pin edge
    problems = []
    halo = round(float(settings.get("macro_halo", "1.0")) * units)
    for name, component in macros.items():
        box = macro_boxes[name]
        if component["halo"] is None or min(component["halo"]) < halo:
            problems.append(f"{name} has halo {component['halo']}, needs {halo} on each side")
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in rows:
            if overlaps(row, keep_out):
                problems.append(f"a row at y {row[1] / units:.3f} runs into the halo of {name}")
                break
        pin_x = box[0] if component["orient"] == "N" else box[2]
        strip = [blockage for blockage in design["blockages"]
                 if blockage["soft"] and min(abs(blockage["box"][0] - pin_x), abs(blockage["box"][2] - pin_x)) <= halo
                 and blockage["box"][1] <= box[1] and blockage["box"][3] >= box[3]]
        if not strip:
            problems.append(f"{name} has no hold buffer room beside its pin edge")
    checker.report("keep-outs", problems)

    # every pin on the spine edge, grouped by interface
    problems = []
    width = die[2] - die[0]
    signal_layer = settings.get("signal_pin_layer", "M5")
    clock_layer = settings.get("clock_pin_layer", "M6")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        layer = clock_layer if base in CLOCK_PORTS else signal_layer
        x = pin["point"][0]
        for shape_layer, shape in pin["shapes"]:
            if shape_layer != layer:
                problems.append(f"{name} is on {shape_layer}, not {layer}")
            if pin["point"][1] + shape[1] != die[1]:
                problems.append(f"{name} is not on the south edge")
        if base in CLOCK_PORTS and abs(x - (die[0] + width / 2)) > 5 * units:
            problems.append(f"clock pin {name} is not at the middle of the edge")
        if base.startswith("bcast_") and not die[0] + width / 4 <= x <= die[0] + 3 * width / 4:
            problems.append(f"{name} is outside the middle half")
        if base.startswith(("vtx_", "tri_")) and x < die[0] + 3 * width / 4:
            problems.append(f"link pin {name} is not at the east end")
        if base.startswith(("ring_", "scan_")) and base not in CLOCK_PORTS and x > die[0] + width / 4:
            problems.append(f"{name} is not at the west end")
    checker.report("pin sides", problems)

    # macros mirrored only, with their pin edges facing the core
    problems = []
    for name, component in macros.items():
        box = macro_boxes[name]
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} is placed {component['orient']}; only R0 (N) and MY (FN) are allowed")
            continue
        if component["status"] not in ("FIXED", "COVER"):
            problems.append(f"{name} is not fixed")
        if component["orient"] == "N" and box[0] - core[0] <= halo:
            problems.append(f"{name} faces its pins to the west edge")
        if component["orient"] == "FN" and core[2] - box[2] <= halo:
            problems.append(f"{name} faces its pins to the east edge")
    checker.report("macro orientation", problems)

    # scan chains from scan_in to scan_out, one clock each, every scan flop once
    problems = []
    net_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[(instance, pin)] = net

    def master_of(instance):
        return masters[components[instance]["master"]]

    def inputs_of(instance):
        return [pin for pin, data in master_of(instance)["pins"].items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def output_of(instance):
        outputs = [pin for pin, data in master_of(instance)["pins"].items() if data["direction"] == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def driver_clock(net):
        for _ in range(32):
            ports = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            drivers = [instance for instance, pin in design["nets"].get(net, [])
                       if instance != "PIN" and output_of(instance) == pin]
            if len(drivers) != 1:
                return None
            inputs = inputs_of(drivers[0])
            clock_inputs = [pin for pin in inputs if pin == "CLK"] or (inputs if len(inputs) == 1 else [])
            if not clock_inputs:
                return None
            net = net_of.get((drivers[0], clock_inputs[0]))
        return None

    def driver_of(net):
        drivers = [instance for instance, pin in design["nets"].get(net, [])
                   if instance != "PIN" and output_of(instance) == pin]
        return drivers[0] if len(drivers) == 1 else None

    def has_port(net, port):
        return ("PIN", port) in design["nets"].get(net, [])

    scan_flops = {name for name, component in components.items()
                  if {"SI", "SE"} <= set(masters[component["master"]]["pins"])}
    visited = set()
    lengths = {}
    for chain, clock in SCAN_CHAINS.items():
        # Walk back from the scan output, since every net has exactly one driver.
        net = port_net.get(f"scan_out[{chain}]")
        flops = 0
        while net is not None and not has_port(net, f"scan_in[{chain}]"):
            driver = driver_of(net)
            if driver is None:
                problems.append(f"chain {chain} has no single driver on net {net} after {flops} flops")
                net = None
            elif driver in scan_flops:
                if driver in visited:
                    problems.append(f"chain {chain} meets {driver} a second time")
                    net = None
                    break
                visited.add(driver)
                flops += 1
                if driver_clock(net_of.get((driver, "CLK"))) != clock:
                    problems.append(f"chain {chain} holds {driver}, which is not on {clock}")
                net = net_of.get((driver, "SI"))
            elif len(inputs_of(driver)) == 1:
                net = net_of.get((driver, inputs_of(driver)[0]))
            else:
                problems.append(f"chain {chain} passes through logic at {driver}")
                net = None
        if net is None:
            problems.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths[chain] = flops
        print(f"  chain {chain}: {flops} flops on {clock}")
    missing = scan_flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core_lengths = [lengths[chain] for chain, clock in SCAN_CHAINS.items() if clock == "core_clk"]
    if core_lengths and max(core_lengths) - min(core_lengths) > 0.02 * max(core_lengths) + 1:
        problems.append(f"core chains are uneven: {core_lengths}")
    for flop in sorted(scan_flops):
        net = net_of.get((flop, "SE"))
        inverted = False
        for _ in range(16):
            if net is None or has_port(net, "scan_en"):
                break
            driver = driver_of(net)
            if driver is None or len(inputs_of(driver)) != 1:
                net = None
                break
            inverted ^= components[driver]["master"].startswith("INV")
            net = net_of.get((driver, inputs_of(driver)[0]))
        else:
            net = None
        if net is None or inverted:
            problems.append(f"scan enable of {flop} does not come from scan_en through buffers")
            break
    checker.report("scan chains", problems)

    # routing layers within the slice's limit
    problems = []
    top_layer = limits.get("routing", {}).get("top_layer", "M6")
    supply_layer = limits.get("routing", {}).get("top_supply_layer", top_layer)
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        if value is None or "-" not in value:
            problems.append(f"the flow sets no {key}")
            continue
        low, high = value.split("-")
        if layer_number(high) > layer_number(top_layer):
            problems.append(f"{key} {value} goes above {top_layer}")
    if settings.get("clock_layers") != "M5-M6":
        problems.append(f"clock nets above the last buffers route on {settings.get('clock_layers')}, not M5-M6")
    for name, pin in design["pins"].items():
        limit = supply_layer if pin["use"] in ("POWER", "GROUND") else top_layer
        for shape_layer, _ in pin["shapes"]:
            if layer_number(shape_layer) > layer_number(limit):
                problems.append(f"pin {name} is on {shape_layer}, above {limit}")
    for layer in sorted(design["special_layers"]):
        if layer.startswith("M") and layer_number(layer) > layer_number(supply_layer):
            problems.append(f"supply wires on {layer}, above {supply_layer}")
    checker.report("routing layers", problems)

    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
