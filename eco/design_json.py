#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  design.json of a patched copy of the tree, its RTL and
#                 bench taken from the copy; the bench reads its cases from
#                 tests/cases of the tree, which the patches do not change
# ----------------------------------------------------------------------------

import json
import sys


def main():
    source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
    design = json.load(open(source))
    design["files"] = [f"{prefix}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{prefix}/{path}" for path in bench["inc"]]
    design["inc"] = [f"{prefix}/{path}" for path in design["inc"]]
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
