#!/usr/bin/env python3
"""Writes a copy's design.json with every path taken from the project's root."""

import json
import sys

source, prefix = sys.argv[1:]
design = json.load(open(source))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [rooted(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [rooted(path) for path in design["bench"]["data"]]
design["spec"] = rooted(design["spec"]) if design.get("spec") and not design["spec"].startswith("doc/") else design.get("spec")
design["model"] = rooted(design["model"])
print(json.dumps(design, indent=2))
