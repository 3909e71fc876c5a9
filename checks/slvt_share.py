#!/usr/bin/env python3
# SLVT share of the placed cells
#
# The share is SLVT cells (masters ending in _SL) over all standard cells of a level. Fill,
# decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) carry no function and are
# left out of both counts, which gives the higher share. Macros and the slice instances are
# not standard cells. The unit counts the top's cells and each placed slice's.

import argparse
import os
import sys
from collections import Counter

# keep the checkout free of compiled files
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

LIMIT_PCT = 28.0
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    raise layout.ParseError(f"standard cell {master} has no threshold-voltage suffix")


def count_cells(path, library):
    if not path or not os.path.exists(path):
        raise layout.ParseError(f"layout {path} is missing")
    design = layout.read_def(path, library, judged={"COMPONENTS"})
    if not design.components:
        raise layout.ParseError(f"{path} has no components")
    counts = Counter()
    masters = Counter(master for master, *_ in design.components.values())
    for master, number in masters.items():
        kind = library.masters[master].kind
        if kind.startswith(PHYSICAL):
            counts["physical " + kind.split()[-1].lower()] += number
        elif kind.startswith("CORE"):
            counts[flavour(master)] += number
        else:
            counts["macro " + master] += number
    return design, counts


def share(counts):
    cells = sum(counts[name] for name in FLAVOURS.values())
    return cells, 100.0 * counts["SLVT"] / cells if cells else None


def describe(label, counts):
    cells, percent = share(counts)
    physical = counts["physical spacer"] + counts["physical welltap"]
    with_physical = 100.0 * counts["SLVT"] / (cells + physical) if cells + physical else 0.0
    print(f"{label}: {cells} cells, {counts['SLVT']} SLVT ({percent:.2f}%), {counts['LVT']} LVT, {counts['RVT']} RVT")
    print(f"  not counted: {counts['physical welltap']} tap and {counts['physical spacer']} fill and decap cells "
          f"({with_physical:.2f}% with them)")
    return percent


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the slice, the top and the unit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--unit-def", required=True)
    args = parser.parse_args()

    failures = []
    try:
        library = layout.read_lef(args.lef)
        print(f"read {len(args.lef)} LEFs, limit {LIMIT_PCT:g}% SLVT of the cells at each level and for the unit")
        slice_design, slice_counts = count_cells(args.slice_def, library)
        unit_design, top_counts = count_cells(args.unit_def, library)
        copies = top_counts[f"macro {slice_design.name}"]
        if copies == 0:
            raise layout.ParseError(f"{args.unit_def} places no {slice_design.name}")
        unit_counts = Counter(top_counts)
        for name, number in slice_counts.items():
            unit_counts[name] += copies * number
        rows = [(f"slice {slice_design.name} ({args.slice_def})", slice_counts),
                (f"top {unit_design.name} ({args.unit_def})", top_counts),
                (f"unit, the top and {copies} x {slice_design.name}", unit_counts)]
        for label, counts in rows:
            percent = describe(label, counts)
            if percent is None:
                failures.append(f"{label.split()[0]} has no standard cell")
            elif percent > LIMIT_PCT:
                failures.append(f"{label.split(',')[0].split(' (')[0]} {percent:.2f}% SLVT over {LIMIT_PCT:g}%")
    except layout.ParseError as error:
        failures.append(str(error))
        print(f"error: {error}")
    if failures:
        print("FAIL slvt_share: " + "; ".join(failures))
        return 1
    print("PASS slvt_share")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL slvt_share: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)
