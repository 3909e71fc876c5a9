#!/usr/bin/env python3
# Point the design descriptions of a patched copy at the copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Rewrite the design descriptions of a patched copy of the tree")
    parser.add_argument("--tree", required=True, help="the copy, as a path from the repository's root")
    args = parser.parse_args()

    tree = args.tree.rstrip("/")
    for name in ("design.json", os.path.join("designs", "sxu_slice.json")):
        path = os.path.join(tree, name)
        with open(path) as handle:
            design = json.load(handle)

        # sources, bench files, bench data and the model come from the copy
        design["files"] = [os.path.join(tree, item) for item in design["files"]]
        bench = design["bench"]
        bench["files"] = [os.path.join(tree, item) for item in bench["files"]]
        bench["data"] = [os.path.join(tree, item) for item in bench["data"]]
        bench["plusargs"] = ["%s +cases=%s" % (run, os.path.join(tree, "tests", "cases")) for run in bench["plusargs"]]
        design["model"] = os.path.join(tree, design["model"])

        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print("design description %s: %d sources, %d bench runs from %s" % (path, len(design["files"]), len(bench["plusargs"]), tree))
    return 0


if __name__ == "__main__":
    sys.exit(main())
