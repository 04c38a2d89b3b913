#!/usr/bin/env python3
"""Holds the bound on rerouted nets in a change's configuration to the change's own net list."""

import sys
import tomllib

config, listing = sys.argv[1:]
goals = [goal for goal in tomllib.load(open(config, "rb")).get("goal", []) if goal["figure"] == "nets_rerouted"]
nets = [line.split()[0] for line in open(listing) if line.strip()]
bounds = [goal.get("max") for goal in goals]
if bounds != [len(nets)]:
    sys.exit(f"FAIL change nets: {listing} lists {len(nets)} nets, and {config} bounds nets_rerouted by {bounds}")
print(f"PASS change nets: {len(nets)} nets in {listing}, the bound of nets_rerouted in {config}")
