#!/usr/bin/env python3
# Rule report on small layouts with planted faults

import argparse
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
cases = os.path.join(root, "tests/cases")
unit_layout = os.path.join(cases, "rule_report_unit.def")
slice_layout = os.path.join(cases, "rule_report_slice.def")
abstract = os.path.join(cases, "rule_report_slice.lef")
unit_abstract = os.path.join(cases, "rule_report_unit.lef")
bad_unit_abstract = os.path.join(cases, "rule_report_unit_bad.lef")

# Each fault: the file it is planted in, the edits, and the words the report must print. The
# bad unit abstract is a file of its own and stands in for the good one unedited.
faults = {
    "unit abstract with an obstruction, a pin and a via on reserved tracks": (
        bad_unit_abstract, [],
        ["3 abstract shapes on a reserved track", "obstruction shape on M7 at (0.160, 0.000)-(0.256, 10.000)",
         "pin VDD via VIA78 on M7/V7 at (0.192, 4.973)", "pin core_clk shape on M7 at (2.688, 9.930)",
         "unit: 3 abstract tracks violations"]),
    "unit abstract pin away from the layout's": (
        unit_abstract, [("RECT 15.040 9.930 15.072 10.000 ;", "RECT 15.040 9.800 15.072 9.870 ;")],
        ["ring_clk: the abstract's shapes are not the layout's", "unit: abstract: 1 pins differ from the routed unit"]),
    "unit abstract supply without M8": (
        unit_abstract, [("      LAYER M8 ;\n        RECT 0 5.900 20 6.100 ;\n", ""), ("      VIA 0.272 6.000 VIA78 ;\n", "")],
        ["VSS: the supply pin needs shapes on M8 and M9"]),
    "unit abstract with M3 open": (
        unit_abstract, [("    LAYER M3 ;\n      RECT 0 0 20 10 ;\n", "")], ["the abstract has no obstruction on M3"]),
    "unit abstract of another size than the unit": (
        unit_abstract, [("SIZE 20 BY 10 ;", "SIZE 20 BY 12 ;")], ["the abstract is 20.000 x 12.000 um but the layout 20.000 x 10.000 um"]),
    "missing unit abstract": ("no unit abstract", [], ["the abstract is missing", "unit: abstract: the abstract is missing"]),
    "signal wire on a reserved track": (unit_layout, [("( 5072 1000 ) ( 5072 5000 )", "( 5008 1000 ) ( 5008 5000 )")],
                                        ["1 shapes on a reserved track: 1 wire", "wire of data_m7 on M7",
                                         "unit: 1 reserved tracks violations"]),
    "power via on a reserved track": (unit_layout, [("( 272 6000 ) VIA78", "( 208 6000 ) VIA78")],
                                      ["1 shapes on a reserved track: 1 special via", "special via VIA78 of VSS"]),
    "port on a reserved track": (unit_layout, [("FIXED ( 15056 9965 )", "FIXED ( 14992 9965 )")],
                                 ["1 shapes on a reserved track: 1 pin", "pin of ring_clk on M7"]),
    "unit clock wire on M4 away from its pins": (
        unit_layout, [("NEW M2 ( 2241 400 ) VIA12 ;", "NEW M2 ( 2241 400 ) VIA12\n      NEW M4 ( 5000 2000 ) ( 8000 2000 ) ;")],
        ["wire of clock_slice on M4", "um from the nearest pin", "unit: 1 clock layers violations"]),
    "unit clock via to M8": (
        unit_layout, [("( 15056 3080 ) VIA67 ;", "( 15056 3080 ) VIA67\n      NEW M7 ( 15056 9000 ) VIA78 ;")],
        ["via VIA78 of ring_clk on M7/M8/V7", "above M7"]),
    "unrouted unit clock net": (
        unit_layout, [("+ USE CLOCK\n      + ROUTED M7 ( 15056 9965 ) ( 15056 3080 ) VIA67 ;", "+ USE CLOCK ;")],
        ["1 checked nets have no wiring", "net ring_clk (ring_clk)", "unit: 1 clock nets have no wiring"]),
    "right neighbour inside the padding": (
        unit_layout, [("neighbour_right INVx1_ASAP7_75t_R + PLACED ( 3564 270 )", "neighbour_right INVx1_ASAP7_75t_R + PLACED ( 3537 270 )")],
        ["1 cell sides break the rule", "scan_flop (SDFHx1_ASAP7_75t_R) right: neighbour_right (INVx1_ASAP7_75t_R) at 0.027 um"]),
    "tap cell inside the padding": (
        unit_layout, [("padding_fill FILLERxp5_ASAP7_75t_R + PLACED ( 2106 270 )", "padding_fill TAPCELL_WITH_FILLER_ASAP7_75t_R + PLACED ( 1998 270 )"),
                      ("neighbour_left INVx1_ASAP7_75t_R + PLACED ( 1944 270 )", "neighbour_left INVx1_ASAP7_75t_R + PLACED ( 1782 270 )")],
        ["scan_flop (SDFHx1_ASAP7_75t_R) left: padding_fill (TAPCELL_WITH_FILLER_ASAP7_75t_R) at 0.000 um"]),
    "M7 wire in the slice": (slice_layout, [("ROUTED M3 ( 5500 400 ) ( 5500 3000 )", "ROUTED M7 ( 5500 400 ) ( 5500 3000 )")],
                             ["1 M7/V7 shapes in the layout", "wire of data_wire on M7", "slice: 1 reserved tracks violations"]),
    "M7 in the slice abstract": (abstract, [("    LAYER M6 ;\n      RECT 0 0.2 6 6 ;", "    LAYER M6 ;\n      RECT 0 0.2 6 6 ;\n    LAYER M7 ;\n      RECT 0 0.2 6 6 ;")],
                                 ["1 M7/V7 shapes in the abstract", "obstruction of the abstract sxu_slice on M7"]),
    "slice clock trunk on M4": (
        slice_layout, [("NEW M2 ( 4887 405 ) VIA12 ;", "NEW M2 ( 4887 405 ) VIA12\n      NEW M4 ( 6000 3000 ) ( 9000 3000 ) ;")],
        ["wire of core_clk on M4", "slice: 1 clock layers violations"]),
    "slice clock net driving only a buffer left unrouted": (
        slice_layout, [("( clock_root A ) + USE CLOCK\n      + ROUTED M6 ( 5000 80 ) ( 5000 405 ) ( 4887 405 ) VIA56\n      NEW M5 ( 4887 405 ) VIA45\n"
                        "      NEW M4 ( 4887 405 ) VIA34\n      NEW M3 ( 4887 405 ) VIA23\n      NEW M2 ( 4887 405 ) VIA12 ;", "( clock_root A ) + USE CLOCK ;")],
        ["net core_clk (core_clk)", "slice: 1 clock nets have no wiring"]),
    "abstract of another size than the slice": (abstract, [("SIZE 6 BY 6 ;", "SIZE 6 BY 7 ;")],
                                                ["the abstract is 6.000 x 7.000 um but the layout 6.000 x 6.000 um"]),
    "unknown field in a component": (unit_layout, [("+ PLACED ( 5400 540 ) N ;", "+ PLACED ( 5400 540 ) N + FROB 3 ;")],
                                     ["unknown field FROB", "FAIL rule_report:"]),
    "section count that does not match": (slice_layout, [("NETS 4 ;", "NETS 5 ;")], ["NETS declares 5 items but holds 4"]),
    "missing unit layout": (None, [], ["the layout is missing", "unit: the layout is missing"]),
}


def run(lefs, slice_def, unit_def, slice_lef, unit_lef):
    command = [sys.executable, os.path.join(root, "checks/rule_report.py"), "--lef", *lefs, "--slice-lef", slice_lef,
               "--slice-def", slice_def, "--unit-def", unit_def, "--unit-lef", unit_lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    misses = []

    # run the good layouts first, so every caught fault is the planted one
    print("good layouts")
    code, output = run(args.lef, slice_layout, unit_layout, abstract, unit_abstract)
    last = output.strip().splitlines()[-1] if output.strip() else ""
    if code != 0 or last != "PASS rule_report":
        print(output)
        misses.append(f"good layouts: exit {code}, '{last}'")
    else:
        print("  PASS rule_report")

    for index, (name, (target, edits, expected)) in enumerate(faults.items()):
        paths = {slice_layout: slice_layout, unit_layout: unit_layout, abstract: abstract, unit_abstract: unit_abstract}
        if target is None:
            paths[unit_layout] = os.path.join(args.scratch, "no_such_layout.def")
        elif target == "no unit abstract":
            paths[unit_abstract] = os.path.join(args.scratch, "no_such_abstract.lef")
        elif target == bad_unit_abstract:
            paths[unit_abstract] = bad_unit_abstract
        else:
            with open(target) as stream:
                text = stream.read()
            for old, new in edits:
                if text.count(old) != 1:
                    misses.append(f"{name}: the edit does not apply to {os.path.basename(target)}")
                    break
                text = text.replace(old, new)
            planted = os.path.join(args.scratch, f"fault{index}_{os.path.basename(target)}")
            with open(planted, "w") as stream:
                stream.write(text)
            paths[target] = planted
        code, output = run(args.lef, paths[slice_layout], paths[unit_layout], paths[abstract], paths[unit_abstract])
        last = output.strip().splitlines()[-1] if output.strip() else ""
        lost = [words for words in expected if words not in output]
        if code != 1 or not last.startswith("FAIL rule_report: ") or lost:
            print(f"fault: {name}\n{output}")
            misses.append(f"{name}: exit {code}" + (f", missing '{lost[0]}'" if lost else ""))
        else:
            print(f"fault: {name}\n  {last}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(faults) + 1 - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
