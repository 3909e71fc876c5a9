#!/usr/bin/env python3
# Unit floorplan check on a bad layout

import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
bad_layout = os.path.join(root, "tests/cases/top_floorplan_bad.def")
slice_outline = os.path.join(root, "tests/cases/top_floorplan_slice.lef")

# Each planted fault must fail its own check with this message.
expected = {
    "u_slice5": "R0, wanted MX",
    "channels": "14.000",
    "cells in spine": "1 outside the spine",
    "pins": "fab_tdata[0] M6",
    "reserved track blockages": "511 without a full-height blockage",
    "M7 straps": "1 on a reserved track",
}

print(f"running the unit floorplan check on {os.path.relpath(bad_layout, root)}")
result = subprocess.run([sys.executable, os.path.join(root, "flow/check_floorplan_top.py"),
                         "--def", bad_layout, "--slice-lef", slice_outline,
                         "--flow", os.path.join(root, "flow/top")],
                        capture_output=True, text=True)
print(result.stdout, end="")
print(result.stderr, end="")

misses = []
if result.returncode != 1:
    misses.append(f"exit code {result.returncode}, expected 1")
for check, message in expected.items():
    lines = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {check}:")]
    if not lines:
        misses.append(f"check {check} did not fail")
    elif message not in lines[0]:
        misses.append(f"check {check} failed without '{message}'")

for miss in misses:
    print(f"MISS {miss}")
print(f"{0 if misses else 1} passed, {1 if misses else 0} failed")
sys.exit(1 if misses else 0)
