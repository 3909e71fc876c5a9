#!/usr/bin/env python3
# Own top IR drop check on a small unit with planted faults

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# A 60 x 40 um unit with two small slices under an M7, M8 and M9 mesh
DIE = (60000, 40000)
SLICE_SIZE = (20000, 13000)
SLICES = {"u_slice0": (6000, 22000), "u_slice1": (34000, 22000)}
PIN_ROWS = {"VDD": (1500, 5500, 9500), "VSS": (3500, 7500, 11500)}
M7_X = {"VDD": range(2000, 60000, 4000), "VSS": range(4000, 60000, 4000)}
M8_Y = {"VDD": (5000, 15000, 25000, 35000), "VSS": (10000, 20000, 30000)}
M9_X = {"VDD": (2000, 30000, 58000), "VSS": (4000, 32000, 56000)}
SLICE_MW = 5.0

# Cells of the slice and their power: a light spread over the slice and a hot group on its east
# side, under the VDD row at 9.5 um
SLICE_CELLS = {f"u_cell{column}_{row}": ("INVx1_ASAP7_75t_R", 2000 + 3000 * column, 1080 + 2160 * row, 0.1e-3)
               for column in range(6) for row in range(6)}
SLICE_CELLS.update({f"u_hot{index}": ("BUFx2_ASAP7_75t_R", 13000 + 1100 * index, 10800, 0.1e-3) for index in range(6)})
SLICE_CELLS["u_idle"] = ("INVx1_ASAP7_75t_R", 10000, 5940, 0.0)

# Feed points: every M9 stripe at three heights, or one point in a corner
GOOD_SOURCES = {rail: [["M9", x / 1000, y] for x in M9_X[rail] for y in (8, 20, 32)] for rail in M9_X}
CORNER_SOURCES = {"VDD": [["M9", 2.0, 0.5]], "VSS": [["M9", 56.0, 39.5]]}


def slice_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO sxu_slice", "  CLASS BLOCK ;", "  FOREIGN sxu_slice 0 0 ;",
             f"  SIZE {SLICE_SIZE[0] / 1000} BY {SLICE_SIZE[1] / 1000} ;"]
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {rail}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT  1.0 {(y - 144) / 1000:.3f} 19.0 {(y + 144) / 1000:.3f} ;" for y in PIN_ROWS[rail]]
        lines += ["    END", f"  END {rail}"]
    lines += ["END sxu_slice", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def cut_array(layer, columns, rows, size, pitch):
    return [f"+ RECT {layer} ( {(2 * i - columns + 1) * pitch // 2 - size // 2} {(2 * j - rows + 1) * pitch // 2 - size // 2} ) "
            f"( {(2 * i - columns + 1) * pitch // 2 + size // 2} {(2 * j - rows + 1) * pitch // 2 + size // 2} )"
            for i in range(columns) for j in range(rows)]


def unit_def():
    vias = {
        "via67": ["+ RECT M6 ( -500 -144 ) ( 500 144 )", "+ RECT M7 ( -500 -144 ) ( 500 144 )"]
        + cut_array("V6", 8, 2, 32, 120),
        "via78": ["+ RECT M7 ( -500 -500 ) ( 500 500 )", "+ RECT M8 ( -500 -500 ) ( 500 500 )"]
        + cut_array("V7", 6, 6, 32, 150),
        "via89": ["+ RECT M8 ( -800 -500 ) ( 800 500 )", "+ RECT M9 ( -800 -500 ) ( 800 500 )"]
        + cut_array("V8", 6, 4, 40, 200),
    }
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN sxu_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             "ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;",
             f"VIAS {len(vias)} ;"]
    lines += [f"    - {name} " + " ".join(rects) + " ;" for name, rects in vias.items()]
    lines += ["END VIAS", f"COMPONENTS {len(SLICES)} ;"]
    lines += [f"    - {name} sxu_slice + FIXED ( {x} {y} ) N ;" for name, (x, y) in SLICES.items()]
    lines += ["END COMPONENTS", "PINS 2 ;"]
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {rail} + NET {rail} + DIRECTION INOUT + USE {use}")
        for x in M9_X[rail]:
            lines += ["      + PORT", f"        + LAYER M9 ( -800 -{DIE[1] // 2} ) ( 800 {DIE[1] // 2} )",
                      f"        + FIXED ( {x} {DIE[1] // 2} ) N"]
        lines[-1] += " ;"
    lines += ["END PINS", "SPECIALNETS 2 ;"]
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = [f"M7 1000 + SHAPE STRIPE ( {x} 0 ) ( {x} {DIE[1]} )" for x in M7_X[rail]]
        shapes += [f"M8 1000 + SHAPE STRIPE ( 0 {y} ) ( {DIE[0]} {y} )" for y in M8_Y[rail]]
        shapes += [f"M9 1600 + SHAPE STRIPE ( {x} 0 ) ( {x} {DIE[1]} )" for x in M9_X[rail]]
        shapes += [f"M7 0 + SHAPE STRIPE ( {x} {y} ) via78" for x in M7_X[rail] for y in M8_Y[rail]]
        shapes += [f"M8 0 + SHAPE STRIPE ( {x} {y} ) via89" for x in M9_X[rail] for y in M8_Y[rail]]
        for left, bottom in SLICES.values():
            for y in PIN_ROWS[rail]:
                shapes += [f"M6 0 + SHAPE STRIPE ( {x} {bottom + y} ) via67" for x in M7_X[rail]
                           if left + 1000 < x < left + SLICE_SIZE[0] - 1000]
        lines.append(f"    - {rail} ( * {rail} ) + USE {use}")
        lines.append("      + ROUTED " + shapes[0])
        lines += ["      NEW " + shape for shape in shapes[1:]]
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def slice_def():
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN sxu_slice ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SLICE_SIZE[0]} {SLICE_SIZE[1]} ) ;",
             f"COMPONENTS {len(SLICE_CELLS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, (master, x, y, _) in SLICE_CELLS.items()]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def slice_power_rows(names):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{SLICE_CELLS.get(name, ('INVx1_ASAP7_75t_R',))[0]}\t0.0\t0.0\t0.0\t"
             f"{SLICE_CELLS[name][3] if name in SLICE_CELLS else 1e-4}" for name in names]
    return "\n".join(rows) + "\n"


def power_rows(names):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\tsxu_slice\t0.0\t0.0\t0.0\t0.0" for name in names]
    return "\n".join(rows) + "\n"


def slice_report(power_mw=SLICE_MW):
    figures = {"ir_drop_pct": 0.8} if power_mw is None else {"power_mw": power_mw}
    return {"name": "sxu_slice", "verdict": "OPEN", "early": False, "figures": figures}


def sources_toml(sources):
    lines = ["[power]"]
    lines += [f"sources.{rail} = " + json.dumps(points) for rail, points in sources.items()]
    return "\n".join(lines) + "\n"


def write_case(folder, power=True, slices=tuple(SLICES), report=SLICE_MW, sources=GOOD_SOURCES, layout=None,
               slice_power=tuple(SLICE_CELLS)):
    os.makedirs(folder, exist_ok=True)
    paths = {name: os.path.join(folder, name) for name in
             ("sxu_slice.lef", "sxu_top.def", "instances.tsv", "slice_report.json", "bumps.toml",
              "sxu_slice.def", "slice_instances.tsv")}
    with open(paths["sxu_slice.def"], "w") as stream:
        stream.write(slice_def())
    if slice_power is not None:
        with open(paths["slice_instances.tsv"], "w") as stream:
            stream.write(slice_power_rows(slice_power))
    with open(paths["sxu_slice.lef"], "w") as stream:
        stream.write(slice_lef())
    with open(paths["sxu_top.def"], "w") as stream:
        stream.write(layout if layout is not None else unit_def())
    if power:
        with open(paths["instances.tsv"], "w") as stream:
            stream.write(power_rows(slices))
    with open(paths["slice_report.json"], "w") as stream:
        json.dump(slice_report(report), stream)
    with open(paths["bumps.toml"], "w") as stream:
        stream.write(sources_toml(sources))
    return paths


def run(args, paths, out):
    command = [sys.executable, os.path.join(root, "checks/ir_top.py"), "--lef", *args.lef,
               "--slice-lef", paths["sxu_slice.lef"], "--def", paths["sxu_top.def"],
               "--slice-def", paths["sxu_slice.def"], "--slice-power", paths["slice_instances.tsv"],
               "--power", paths["instances.tsv"], "--slice-report", paths["slice_report.json"],
               "--sources", paths["bumps.toml"], "--limits", os.path.join(root, "signoff/sxu_top.limits.toml"),
               "--out", out, "--openroad", args.openroad, "--threads", str(args.threads), "--timeout", "300"]
    result = subprocess.run(command, capture_output=True, text=True)
    report = None
    if os.path.exists(os.path.join(out, "report.json")):
        with open(os.path.join(out, "report.json")) as stream:
            report = json.load(stream)
    return result.returncode, result.stdout + result.stderr, report


# Each fault: how the case is written, and the words the check must print
faults = {
    "missing power file": (dict(power=False), ["power file", "is missing"]),
    "one feed point in a corner": (dict(sources=CORNER_SOURCES), ["over the share of 1.5%"]),
    "slice report without power": (dict(report=None), ["gives no power_mw"]),
    "power run without one slice": (dict(slices=("u_slice0",)), ["1 instances of the DEF have no row in the power run"]),
    "feed point outside the die": (dict(sources={**GOOD_SOURCES, "VSS": [["M9", 70.0, 20.0]]}), ["lies outside the die"]),
    "feed points below the top layer": (dict(sources={rail: [["M8", p[1], p[2]] for p in points]
                                                      for rail, points in GOOD_SOURCES.items()}),
                                        ["not on the feed points' M8"]),
    "DEF cut short": (dict(layout=unit_def()[:-400]), ["run failed"]),
    "missing slice power file": (dict(slice_power=None), ["slice power file", "is missing"]),
    "slice power of a cell the slice lacks": (dict(slice_power=(*SLICE_CELLS, "u_gone")),
                                              ["1 instances that its DEF does not place"]),
}


def placed_pieces(path):
    """The placed run cuts the VDD row under the hot cell into shorter pieces near it."""
    if not os.path.exists(path):
        return [f"no placed split LEF {path}"]
    pieces = []
    with open(path) as stream:
        pin = None
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["RECT"] and pin and pin.startswith("VDD_"):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                if abs((y1 + y2) / 2 - 9.5) < 0.01:
                    pieces.append((x1, x2))
    hot = [x2 - x1 for x1, x2 in pieces if x1 <= 17.0 <= x2]
    cool = [x2 - x1 for x1, x2 in pieces if x1 <= 4.0 <= x2]
    if not hot or not cool or not hot[0] < cool[0]:
        return [f"VDD pieces at 9.5 um are not shorter by the hot cell ({hot} against {cool})"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if os.path.isdir(args.scratch):
        shutil.rmtree(args.scratch)
    os.makedirs(args.scratch)
    misses = []

    print("good unit", flush=True)
    start = time.time()
    paths = write_case(os.path.join(args.scratch, "good"))
    code, output, report = run(args, paths, os.path.join(args.scratch, "good", "out"))
    last = output.strip().splitlines()[-1] if output.strip() else ""
    problems = []
    if code != 0 or not last.startswith("PASS ir_top") or not report or report.get("verdict") != "PASS":
        problems.append(f"exit {code}, '{last}'")
    else:
        for rail in ("VDD", "VSS"):
            spread = report["runs"]["uniform"]["rails"][rail]
            lumped = report["runs"]["lumped"]["rails"][rail]
            placed = report["runs"]["placed"]["rails"][rail]
            for name, figure in (("uniform", spread), ("placed", placed)):
                if figure["sources"]["nodes"] != len(GOOD_SOURCES[rail]):
                    problems.append(f"{rail} {name} has {figure['sources']['nodes']} source nodes for "
                                    f"{len(GOOD_SOURCES[rail])} points")
                if any(slice_figure["pins"] < 2 for slice_figure in figure["slices"].values()):
                    problems.append(f"{rail} {name} slice pins were not split")
            if not spread["worst_mv"] < lumped["worst_mv"]:
                problems.append(f"{rail} spread {spread['worst_mv']} mV is not below lumped {lumped['worst_mv']} mV")
        problems += placed_pieces(os.path.join(args.scratch, "good", "out", "runs", "placed", "sxu_slice_split.lef"))
        shares = report["placement"]["rails"]["VDD"]
        if shares.index(max(shares)) != PIN_ROWS["VDD"].index(9500):
            problems.append(f"VDD strap shares {shares} do not put the most current under the hot cell")
    if problems:
        print(output)
        misses.append("good unit: " + "; ".join(problems))
    else:
        print("  " + "\n  ".join(line for line in output.strip().splitlines() if line.startswith(("VDD ", "VSS ", "PASS"))))
        print(f"  ({time.time() - start:.0f} s)")

    for index, (name, (case, expected)) in enumerate(faults.items()):
        folder = os.path.join(args.scratch, f"fault{index}")
        paths = write_case(folder, **case)
        code, output, report = run(args, paths, os.path.join(folder, "out"))
        last = output.strip().splitlines()[-1] if output.strip() else ""
        lost = [words for words in expected if words not in output]
        if code != 1 or not last.startswith("FAIL ir_top: ") or lost or (report and report["verdict"] == "PASS"):
            print(f"fault: {name}\n{output}")
            misses.append(f"{name}: exit {code}" + (f", missing '{lost[0]}'" if lost else ""))
        else:
            print(f"fault: {name}\n  {last}", flush=True)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(faults) + 1 - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
