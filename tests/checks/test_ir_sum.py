#!/usr/bin/env python3
# IR drop sum on made-up sign-off reports

import argparse
import copy
import json
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def report(name, vdd, vss):
    """A sign-off report that holds only what the sum reads."""
    return {
        "name": name, "top": name, "verdict": "PASS", "early": False, "not_run": [],
        "checks": {"ir": {"status": "pass", "items": [
            {"name": "drop/VDD", "status": "pass", "text": f"{vdd} % (at most 1), 6.1 mV at u_cell (10, 20)"},
            {"name": "drop/VSS", "status": "pass", "text": f"{vss} % (at most 1), 5.2 mV at u_cell (12, 20)"},
        ]}},
    }


good = {"slice": report("sxu_slice", 0.82, 0.71), "unit": report("sxu_top", 1.21, 1.05)}


def plant(level, change):
    reports = copy.deepcopy(good)
    change(reports[level])
    return reports


def set_item(number, **fields):
    def change(data):
        data["checks"]["ir"]["items"][number].update(fields)
    return change


# Each fault: the reports with the fault, and the words the check must print
faults = {
    "slice VDD over its share": (plant("slice", set_item(0, text="1.04 % (at most 1)", status="fail")),
                                 ["slice VDD 1.040% over its share of 1%"]),
    "top VSS over its share": (plant("unit", set_item(1, text="1.62 % (at most 1.5)", status="fail")),
                               ["top VSS 1.620% over its share of 1.5%", "sum VSS: 2.330% (limit 2.5%)"]),
    "rail with no value": (plant("unit", set_item(0, text="no value was measured (got None)", status="error")),
                           ["drop/VDD holds no value"]),
    "rail missing": (plant("slice", lambda data: data["checks"]["ir"]["items"].pop(1)),
                     ["the ir check has no item drop/VSS"]),
    "ir check not run": (plant("unit", lambda data: (data["checks"].pop("ir"), data["not_run"].append("ir"))),
                         ["the ir check was not run"]),
    "early run": (plant("slice", lambda data: data.update(early=True)), ["comes from an early run"]),
    "report of the other level": (plant("slice", lambda data: data.update(name="sxu_top")), ["is for 'sxu_top', not sxu_slice"]),
    "missing report": (None, ["is missing"]),
}


def own_report(vdd, vss, verdict="PASS"):
    """An ir-top report that holds only what the sum reads."""
    rails = {"VDD": {"worst_mv": vdd * 7, "worst_pct": vdd}, "VSS": {"worst_mv": vss * 7, "worst_pct": vss}}
    return {"check": "ir_top", "design": "sxu_top", "verdict": verdict, "failures": [],
            "runs": {"placed": {"rails": rails}, "uniform": {"rails": rails}, "lumped": {"rails": rails}}}


def plant_own(change):
    data = own_report(1.21, 1.05)
    change(data)
    return data


# Each fault of the own top report, with the words the check must print
own_faults = {
    "own report VDD over the share": (plant_own(lambda data: data["runs"]["placed"]["rails"]["VDD"].update(worst_pct=2.25)),
                                      ["top VDD 2.250% over its share of 1.5%"]),
    "own report of a run that stopped": (plant_own(lambda data: data.update(verdict="ERROR", failures=["DEF is missing"])),
                                         ["holds no figure (DEF is missing)"]),
    "own report without a rail": (plant_own(lambda data: data["runs"]["placed"]["rails"].pop("VSS")),
                                  ["holds no value for VSS"]),
    "own report of another check": (plant_own(lambda data: data.update(check="ir_sum")), ["is not an ir-top report"]),
    "missing own report": (None, ["own report", "is missing"]),
}


def run_own(scratch, data, tag):
    slice_path = os.path.join(scratch, f"{tag}_slice_report.json")
    own_path = os.path.join(scratch, f"{tag}_own_report.json")
    with open(slice_path, "w") as stream:
        json.dump(good["slice"], stream)
    if data is None:
        if os.path.exists(own_path):
            os.remove(own_path)
    else:
        with open(own_path, "w") as stream:
            json.dump(data, stream)
    command = [sys.executable, os.path.join(root, "checks/ir_sum.py"),
               "--slice-report", slice_path, "--unit-own-report", own_path,
               "--slice-limits", os.path.join(root, "signoff/sxu_slice.limits.toml"),
               "--unit-limits", os.path.join(root, "signoff/sxu_top.limits.toml")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def run(scratch, reports, tag):
    paths = {}
    for level in ("slice", "unit"):
        paths[level] = os.path.join(scratch, f"{tag}_{level}_report.json")
        if reports is not None or level == "unit":
            with open(paths[level], "w") as stream:
                json.dump((reports or good)[level], stream)
        elif os.path.exists(paths[level]):
            os.remove(paths[level])
    command = [sys.executable, os.path.join(root, "checks/ir_sum.py"),
               "--slice-report", paths["slice"], "--unit-report", paths["unit"],
               "--slice-limits", os.path.join(root, "signoff/sxu_slice.limits.toml"),
               "--unit-limits", os.path.join(root, "signoff/sxu_top.limits.toml")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    misses = []

    print("good reports")
    code, output = run(args.scratch, good, "good")
    last = output.strip().splitlines()[-1] if output.strip() else ""
    if code != 0 or last != "PASS ir_sum" or "sum VDD: 2.030%" not in output:
        print(output)
        misses.append(f"good reports: exit {code}, '{last}'")
    else:
        print("  PASS ir_sum")

    for index, (name, (reports, expected)) in enumerate(faults.items()):
        code, output = run(args.scratch, reports, f"fault{index}")
        last = output.strip().splitlines()[-1] if output.strip() else ""
        lost = [words for words in expected if words not in output]
        if code != 1 or not last.startswith("FAIL ir_sum: ") or lost:
            print(f"fault: {name}\n{output}")
            misses.append(f"{name}: exit {code}" + (f", missing '{lost[0]}'" if lost else ""))
        else:
            print(f"fault: {name}\n  {last}")

    print("good slice report with the own top report")
    code, output = run_own(args.scratch, own_report(1.21, 1.05), "own_good")
    last = output.strip().splitlines()[-1] if output.strip() else ""
    named = "top: own ir-top check" in output and "slice: sign-off ir check" in output
    if code != 0 or last != "PASS ir_sum" or "sum VDD: 2.030%" not in output or not named:
        print(output)
        misses.append(f"own top report: exit {code}, '{last}'" + ("" if named else ", sources not named"))
    else:
        print("  PASS ir_sum, each figure named by its source")

    for index, (name, (data, expected)) in enumerate(own_faults.items()):
        code, output = run_own(args.scratch, data, f"own_fault{index}")
        last = output.strip().splitlines()[-1] if output.strip() else ""
        lost = [words for words in expected if words not in output]
        if code != 1 or not last.startswith("FAIL ir_sum: ") or lost:
            print(f"fault: {name}\n{output}")
            misses.append(f"{name}: exit {code}" + (f", missing '{lost[0]}'" if lost else ""))
        else:
            print(f"fault: {name}\n  {last}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(faults) + len(own_faults) + 2 - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
