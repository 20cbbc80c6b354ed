#!/usr/bin/env python3
# ============================================================================
# design.py : revision B's design file from the base one
# ============================================================================

import json
import sys

base_file, copy_dir = sys.argv[1], sys.argv[2]
with open(base_file) as handle:
    design = json.load(handle)


def patched(path):
    return f"{copy_dir}/{path}" if path.startswith("rtl/") else path


# RTL from the patched copy, bench told the revision
design["files"] = [patched(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["plusargs"] = [f"{run} +revision=eco" for run in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
