"""Write the eight-lane derivative's design description from its patched copy.

Usage: design.py SOURCE OUT.json
"""
import json
import os
import sys

source, out = sys.argv[1], sys.argv[2]
with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)


def copied(path):
    copy = os.path.join(source, path)
    if not os.path.exists(copy):
        sys.exit(f"design.py: {copy} is missing")
    return copy


design["top"] = "heron_sdirx8"
design["files"] = [copied(path.replace("rtl/heron_sdirx.sv", "rtl/heron_sdirx8.sv")) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["bench"]["defines"] = {"HERON_TB_LANES": "8", "HERON_TB_GROUP_APPLY": "1"}

# The shortest lost-lane run also takes back a mode change while a held dual has a position change
# of its own, since the command allows no more runs
runs = design["bench"]["plusargs"]
host_run = "+test=lost_quad_square"
if host_run not in runs:
    sys.exit(f"design.py: no run {host_run} to add mode_restore to")
runs[runs.index(host_run)] = host_run + ",mode_restore"
design["model"] = copied(design["model"])
design["flow"] = {"config": "derivative/config.mk", "sdc": ["constraints/heron_sdirx.sdc"]}

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
