"""Write the design file of revision 1.3's patched copy.

Usage: eco_design.py DESIGN.json COPY_DIR OUT.json

The copy holds the base's RTL, bench and model with the patches of eco/ applied. Every source and bench file of the
base's design file is named in the copy instead, so that the sign-off judges the revision's RTL and bench, and the
bench's runs get the revision's cases. The sign-off takes at most twelve runs, which the base uses up, so the
revision's bench runs the reset_both case inside the reset_bus run and gives the freed run to its own cases.
"""
import json
import os
import sys

# the bench run that revision 1.3 adds, and the base run that its bench takes into another
NEW_RUNS = ["+test=frame_slip"]
MERGED_RUNS = ["+test=reset_both"]


def main():
    source, copy, out = sys.argv[1:4]
    design = json.load(open(source))
    moved = lambda path: os.path.join(copy, path)
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(moved(path)):
            sys.exit(f"eco_design: {moved(path)} is missing from the patched copy")
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    runs = design["bench"]["plusargs"]
    for run in MERGED_RUNS:
        if run not in runs:
            sys.exit(f"eco_design: the base's bench has no run {run}")
    design["bench"]["plusargs"] = [run for run in runs if run not in MERGED_RUNS] + NEW_RUNS
    design["model"] = moved(design["model"])
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
