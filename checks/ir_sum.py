#!/usr/bin/env python3
# Static IR drop of the slice and the unit top, summed per rail
#
# The sign-off reports give each level's worst static drop per supply net, as a share of the
# supply. The top's may come from the own ir-top check instead, which feeds each slice's
# current into its pins where its cells draw it. The slice's and the top's drops add along a rail, so each level is
# held to its own share (its limits file) and their sum to the whole budget.

import argparse
import json
import os
import re
import sys
import tomllib

TOTAL_LIMIT_PCT = 2.5


class ReportError(Exception):
    pass


def level_limit(path):
    if not os.path.exists(path):
        raise ReportError(f"limits file {path} is missing")
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path} sets no ir_drop_pct")
    return float(value)


def own_drops(path, design, rails):
    """{rail: percent} from the project's own ir-top check, its run with the slices' current
    where their cells draw it."""
    if not os.path.exists(path):
        raise ReportError(f"own report {path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise ReportError(f"own report {path} cannot be read: {error}") from None
    if report.get("check") != "ir_top" or report.get("design") != design:
        raise ReportError(f"own report {path} is not an ir-top report of {design}")
    if report.get("verdict") not in ("PASS", "FAIL"):
        reason = "; ".join(report.get("failures", [])) or "no verdict"
        raise ReportError(f"own report {path} holds no figure ({reason})")
    figures = report.get("runs", {}).get("placed", {}).get("rails", {})
    drops = {}
    for rail in rails:
        value = figures.get(rail, {}).get("worst_pct")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ReportError(f"own report {path} holds no value for {rail}")
        drops[rail] = float(value)
    layout = report.get("inputs", {}).get("def")
    return drops, report["verdict"] + (f", on {layout}" if layout else "")


def level_drops(path, design, rails):
    """{rail: percent} from the ir check of a whole sign-off run."""
    if not os.path.exists(path):
        raise ReportError(f"report {path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise ReportError(f"report {path} cannot be read: {error}") from None
    if report.get("name") != design:
        raise ReportError(f"report {path} is for {report.get('name')!r}, not {design}")
    if report.get("early"):
        raise ReportError(f"report {path} comes from an early run, which has no IR drop")
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "was not run" if "ir" in report.get("not_run", []) else "is not in it"
        raise ReportError(f"report {path}: the ir check {reason}")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReportError(f"report {path}: the ir check has no item drop/{rail}")
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ReportError(f"report {path}: drop/{rail} holds no value ({item.get('status')}: {item.get('text', '')})")
        drops[rail] = float(match.group(1))
    return drops, report.get("verdict", "")


def main():
    parser = argparse.ArgumentParser(description="Sum the slice's and the top's static IR drop per rail")
    parser.add_argument("--slice-report", required=True)
    unit = parser.add_mutually_exclusive_group(required=True)
    unit.add_argument("--unit-report", help="the unit's sign-off report")
    unit.add_argument("--unit-own-report", help="report.json of the own ir-top check, in place of the sign-off's")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--unit-limits", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--slice-name", default="sxu_slice", help="the configuration that wrote the slice's report")
    parser.add_argument("--unit-name", default="sxu_top", help="the configuration that wrote the unit's sign-off report")
    args = parser.parse_args()

    failures = []
    if args.unit_own_report:
        unit = (args.unit_own_report, own_drops, "own ir-top check, slices' current along their pins")
    else:
        unit = (args.unit_report, level_drops, "sign-off ir check")
    levels = (("slice", args.slice_name, args.slice_report, level_drops, "sign-off ir check", args.slice_limits),
              ("top", "sxu_top" if args.unit_own_report else args.unit_name, *unit, args.unit_limits))
    found = {}
    for label, design, report, reader, source, limits in levels:
        try:
            limit = level_limit(limits)
            drops, verdict = reader(report, design, args.rails)
        except ReportError as error:
            print(f"{label}: {error}")
            failures.append(str(error))
            continue
        found[label] = drops
        print(f"{label}: {source}, {report} (verdict {verdict or 'none'}), share {limit:g}%: "
              + ", ".join(f"{rail} {drops[rail]:.3f}%" for rail in args.rails))
        for rail in args.rails:
            if drops[rail] > limit:
                failures.append(f"{label} {rail} {drops[rail]:.3f}% over its share of {limit:g}%")
    if len(found) == len(levels):
        for rail in args.rails:
            total = sum(found[label][rail] for label, *_ in levels)
            print(f"sum {rail}: {total:.3f}% (limit {TOTAL_LIMIT_PCT:g}%)")
            if total > TOTAL_LIMIT_PCT:
                failures.append(f"{rail} sum {total:.3f}% over {TOTAL_LIMIT_PCT:g}%")
    if failures:
        print("FAIL ir_sum: " + "; ".join(failures))
        return 1
    print("PASS ir_sum")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL ir_sum: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
