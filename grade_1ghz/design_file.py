#!/usr/bin/env python3
# ============================================================================
# design_file.py : design file of the 1 GHz grade
# ============================================================================
"""Writes the grade's design file: the released one with the staged RTL
(every file of its rtl/, new ones included), the bench moved into the staged
tree and the core clock at 1.000 ns."""

import glob
import json
import sys

CORE_PERIOD_NS = 1.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_file.py DESIGN_JSON STAGED_ROOT")
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def staged(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{root}/{path}"
        sys.exit(f"design_file.py: {path} is outside rtl/ and tb/")

    design["files"] = sorted(glob.glob(f"{root}/rtl/*.v"))
    if not design["files"]:
        sys.exit(f"design_file.py: no RTL in {root}/rtl")
    design["bench"]["files"] = [staged(path) for path in design["bench"]["files"]]

    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1:
        sys.exit("design_file.py: no single clk_core entry")
    core[0]["period_ns"] = CORE_PERIOD_NS
    core[0]["target_ns"] = CORE_PERIOD_NS

    design["flow"]["config"] = f"{root}/flow/config.mk"
    design["flow"]["sdc"] = [f"{root}/constraints/full_rate.sdc"]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
