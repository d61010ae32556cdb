#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# usage: copy_design.py PATCHED_DESIGN_JSON COPY_DIR
source, copy = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads(source.read_text())


def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        raise SystemExit(f"{source}: {path} is outside rtl/ and tb/")
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not Path(path).is_file():
        raise SystemExit(f"{source}: {path} is missing from the copy")
source.write_text(json.dumps(design, indent=2) + "\n")
