#!/usr/bin/env python3
# SLVT share on small layouts with planted faults

import argparse
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
cases = os.path.join(root, "tests/cases")
slice_layout = os.path.join(cases, "rule_report_slice.def")
unit_layout = os.path.join(cases, "rule_report_unit.def")
abstract = os.path.join(cases, "rule_report_slice.lef")

# Each fault: the file it is planted in, the edits, and the words the check must print.
faults = {
    "slice over the limit": (slice_layout, [("clock_root BUFx2_ASAP7_75t_R", "clock_root BUFx2_ASAP7_75t_SL"),
                                            ("data_driver INVx1_ASAP7_75t_R", "data_driver INVx1_ASAP7_75t_SL")],
                             ["slice sxu_slice 40.00% SLVT over 28%"]),
    "top over the limit": (unit_layout, [("clock_buffer BUFx2_ASAP7_75t_R", "clock_buffer BUFx2_ASAP7_75t_SL"),
                                         ("data_driver INVx1_ASAP7_75t_R", "data_driver INVx1_ASAP7_75t_SL")],
                           ["top sxu_top 40.00% SLVT over 28%", "unit, the top and 1 x sxu_slice: 10 cells, 2 SLVT (20.00%)"]),
    "SLVT fill and decap left out of the share": (unit_layout, [("FILLERxp5_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_SL"),
                                                       ("COMPONENTS 8 ;", "COMPONENTS 9 ;"),
                                                       ("END COMPONENTS", "    - more_fill DECAPx10_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;\nEND COMPONENTS"),
                                                       ("clock_buffer BUFx2_ASAP7_75t_R", "clock_buffer BUFx2_ASAP7_75t_SL"),
                                                       ("data_driver INVx1_ASAP7_75t_R", "data_driver INVx1_ASAP7_75t_SL")],
                                         ["top sxu_top 40.00% SLVT over 28%", "not counted: 1 tap and 2 fill and decap cells"]),
    "unit with no slice": (unit_layout, [("COMPONENTS 8 ;", "COMPONENTS 7 ;"), ("    - u_slice0 sxu_slice + FIXED ( 12000 3000 ) N ;\n", "")],
                           ["places no sxu_slice"]),
    "missing slice layout": (None, [], ["is missing"]),
}


def run(lefs, slice_def, unit_def):
    command = [sys.executable, os.path.join(root, "checks/slvt_share.py"), "--lef", *lefs, abstract,
               "--slice-def", slice_def, "--unit-def", unit_def]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    misses = []

    print("good layouts")
    code, output = run(args.lef, slice_layout, unit_layout)
    last = output.strip().splitlines()[-1] if output.strip() else ""
    if code != 0 or last != "PASS slvt_share":
        print(output)
        misses.append(f"good layouts: exit {code}, '{last}'")
    else:
        print("  PASS slvt_share")

    for index, (name, (target, edits, expected)) in enumerate(faults.items()):
        paths = {slice_layout: slice_layout, unit_layout: unit_layout}
        if target is None:
            paths[slice_layout] = os.path.join(args.scratch, "no_such_layout.def")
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
        code, output = run(args.lef, paths[slice_layout], paths[unit_layout])
        last = output.strip().splitlines()[-1] if output.strip() else ""
        lost = [words for words in expected if words not in output]
        if code != 1 or not last.startswith("FAIL slvt_share: ") or lost:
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
