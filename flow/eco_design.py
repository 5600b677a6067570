#!/usr/bin/env python3
"""Writes the design description of the patched copy with paths from the
project's root, and points the bench at the copy's vectors."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

def moved(path):
    return "%s/%s" % (copy, path)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = ["%s +cases=%s/tests/cases" % (plusargs, copy) for plusargs in bench["plusargs"]]

design["model"] = moved(design["model"]) if design.get("model") else None
json.dump(design, sys.stdout, indent=2)
print()
