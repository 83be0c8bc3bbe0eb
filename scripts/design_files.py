#!/usr/bin/env python3
"""Print the RTL files of one level, as designs/LEVEL.json lists them, with absolute paths."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "designs" / f"{sys.argv[1]}.json").read_text())
print(" ".join(str(root / name) for name in design["files"]))
