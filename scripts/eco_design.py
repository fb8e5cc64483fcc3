#!/usr/bin/env python3
"""Points the patched copy's design.json at the copy's own files, since sign-off reads every path from the
project's root."""

import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def moved(name):
    return os.path.join(copy, name) if os.path.exists(os.path.join(copy, name)) else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
design["model"] = moved(design["model"])
missing = [name for name in design["files"] + design["bench"]["files"] if not name.startswith(copy)]
if missing:
    sys.exit(f"not in the copy: {' '.join(missing)}")
json.dump(design, open(path, "w"), indent=2)
print(f"{path}: {len(design['files'])} design files and {len(design['bench']['files'])} bench files in the copy")
