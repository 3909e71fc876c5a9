#!/usr/bin/env python3
# Static IR drop of the slice and the unit top, summed per rail
#
# The sign-off reports give each level's worst static drop per supply net, as a share of the
# supply. The slice's and the top's drops add along a rail, so each level is held to its own
# share (its limits file) and their sum to the whole budget.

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
    parser.add_argument("--unit-report", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--unit-limits", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    failures = []
    levels = (("slice", "sxu_slice", args.slice_report, args.slice_limits),
              ("top", "sxu_top", args.unit_report, args.unit_limits))
    found = {}
    for label, design, report, limits in levels:
        try:
            limit = level_limit(limits)
            drops, verdict = level_drops(report, design, args.rails)
        except ReportError as error:
            print(f"{label}: {error}")
            failures.append(str(error))
            continue
        found[label] = drops
        print(f"{label}: {report} (sign-off verdict {verdict or 'none'}), share {limit:g}%: "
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
