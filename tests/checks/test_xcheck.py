#!/usr/bin/env python3
# Four-state check on copies of the RTL with a control register's reset removed

import argparse
import filecmp
import os
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each fault: the file, the sed edit that removes one reset assignment, and what must be named
faults = {
    "mesh_tvalid without reset": ("rtl/top/sxu_mesh_out.sv", r"/^      mesh_tvalid <= 1'b0;$/d", "mesh_tvalid is x"),
    "block tag counter without reset": ("rtl/top/sxu_dispatch.sv", r"/^      next_tag <= 7'd0;$/d", "fab_tready is x"),
}


def run(scratch, source, name):
    command = ["make", "-C", root, "--no-print-directory", "xcheck", f"XCHECK_SOURCE={source}",
               f"XCHECK_DIR={os.path.join(scratch, name, 'run')}"]
    # the verdict is the last line of the standard output, ahead of make's own error line
    result = subprocess.run(command, capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    return result.returncode, result.stdout + result.stderr, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()
    scratch = os.path.abspath(args.scratch)
    os.makedirs(scratch, exist_ok=True)
    misses = []

    print("unchanged RTL")
    code, output, last = run(scratch, ".", "unchanged")
    if code != 0 or last != "PASS xcheck":
        print(output)
        misses.append(f"unchanged RTL: exit {code}, '{last}'")
    else:
        print("  PASS xcheck")

    for index, (name, (path, edit, expected)) in enumerate(faults.items()):
        copy = os.path.join(scratch, f"fault{index}")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(root, "rtl"), os.path.join(copy, "rtl"))
        subprocess.run(["sed", "-i", edit, os.path.join(copy, path)], check=True)
        if filecmp.cmp(os.path.join(root, path), os.path.join(copy, path), shallow=False):
            print(f"fault: {name}\n  the edit changed nothing in {path}")
            misses.append(f"{name}: the edit does not apply")
            continue
        code, output, last = run(scratch, copy, f"fault{index}")
        if code == 0 or not last.startswith("FAIL xcheck: ") or expected not in output:
            print(f"fault: {name}\n{output}")
            misses.append(f"{name}: exit {code}, '{last}'")
        else:
            print(f"fault: {name}\n  {last}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(faults) + 1 - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
