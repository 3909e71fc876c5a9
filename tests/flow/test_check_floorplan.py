#!/usr/bin/env python3
# Floorplan check on a bad slice layout

import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
bad_layout = os.path.join(root, "tests/cases/slice_floorplan_bad.def")

# Every group of the check must fail on this layout, each for the fault planted in it.
expected = {
    "utilization": "3 macros, expected 14",
    "keep-outs": "has halo None",
    "pin sides": "bcast_data[0] is not on the south edge",
    "macro orientation": "is placed E",
    "scan chains": "chain 0 does not run from scan_in[0] to scan_out[0]",
    "routing layers": "pin scan_en is on M7, above M6",
}

print(f"running the floorplan check on {os.path.relpath(bad_layout, root)}")
result = subprocess.run([sys.executable, os.path.join(root, "flow/check_floorplan.py"), bad_layout],
                        capture_output=True, text=True)
print(result.stdout, end="")
print(result.stderr, end="")

misses = []
if result.returncode != 1:
    misses.append(f"exit code {result.returncode}, expected 1")
for group, message in expected.items():
    if f"FAIL {group}" not in result.stdout:
        misses.append(f"group {group} did not fail")
    elif message not in result.stdout:
        misses.append(f"group {group} failed without '{message}'")

for miss in misses:
    print(f"MISS {miss}")
print(f"{0 if misses else 1} passed, {1 if misses else 0} failed")
sys.exit(1 if misses else 0)
