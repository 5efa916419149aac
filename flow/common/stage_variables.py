#!/usr/bin/env python3
"""Prints the flow variables that a stage reads, for stage.sh to fingerprint.

usage: stage_variables.py STAGE CONFIG...

These are the variables that ORFS documents for the stage or for every stage, those it documents for
no stage (platform settings), and the level's own variables that ORFS does not know.
"""
import os
import re
import sys

import yaml

STAGES = {
    "synth": {"synth"},
    "floorplan": {"floorplan"},
    "place": {"place"},
    "placecheck": {"place"},
    "cts": {"cts"},
    "grt": {"grt"},
    "route": {"route"},
    "final": {"final"},
    "abstract": {"generate_abstract"},
    "abstract_early": {"generate_abstract"},
    "abstract_signoff": {"generate_abstract"},
    "eco": {"route", "final"},
}
UNREAD = {"NUM_CORES"}

# the project's own variables that only one stage reads; any other is taken as read by every stage.
# The clock tree's are read again by global routing and the ECO, which follow the tree stage anyway.
# The routing stages are two: global route with its repair (grt), then detailed route (route).
OWN = {"SCAN_BUFFER": "place", "SRAM_CLOCK_BUFFER": "cts", "CLOCK_MIN_ROUTING_LAYER": "grt",
       "GRT_HOLD_FLOOR_PS": "grt", "GRT_HOLD_ROUNDS": "grt",
       "CLOCK_SPLIT_TCL": "cts", "CLOCK_LEAF_SLEW_PS": "cts", "CLOCK_LEAF_UM": "cts", "CLOCK_LEVEL_TCL": "cts",
       "CLOCK_LEVEL_BUFFERS": "cts", "SHARD_INSERTION": "cts"}

stage, configs = sys.argv[1], sys.argv[2:]
with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as file:
    known = yaml.safe_load(file)

# ORFS variables that ORFS lists for every stage but that only its GDS step reads: the platform adds
# ADDITIONAL_GDS to GDS_FILES, so a new partition layout would otherwise start the top again from
# synthesis (as it did once, for the shard's ECO).
GDS_ONLY = {"GDS_FILES", "ADDITIONAL_GDS", "SEAL_GDS", "GDS_ALLOW_EMPTY"}

names = set()
for name, entry in known.items():
    stages = set((entry or {}).get("stages") or [])
    if name in GDS_ONLY:
        stages = {"final"}
    if not stages or "All stages" in stages or stages & STAGES[stage]:
        names.add(name)

for config in configs:
    with open(config) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=", line)
            name = match.group(1) if match else None
            if name and name not in known and OWN.get(name, stage) == stage:
                names.add(name)

print(" ".join(sorted(names - UNREAD)))
