# ==============================================================================
#  eco1_design.py                    Design file of the patched copy
# ==============================================================================
import json
import os
import sys

base_path, source_dir, bench_path = sys.argv[1:4]
design = json.load(open(base_path))


def moved(path):
    copy = os.path.join(source_dir, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Runs of the ECO's own tests, one plusargs entry a line
if os.path.exists(bench_path):
    for line in open(bench_path):
        line = line.strip()
        if line and not line.startswith("#"):
            design["bench"]["plusargs"].append(line)

json.dump(design, sys.stdout, indent=2)
print()
