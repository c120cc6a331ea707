#!/usr/bin/env python3
import hashlib
import os
import re
import sys

import yaml

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
STAGES = ["synth", "floorplan", "place"]

# Our stages by the flow stage whose variables they read first. The later
# parts of placement, the reports and the views read no variable that an
# earlier stage has not already counted.
FLOW_STAGE = {"synth": "synth", "floorplan": "floorplan", "global_place": "place"}

# Variables that the flow's own list gives no stage, by the first stage that
# reads them. Every other variable without a stage counts from synthesis on.
FIRST_STAGE = {
    "ADDITIONAL_LEFS": "floorplan",
    "ADDITIONAL_SLOW_LIBS": "floorplan",
    "ADDITIONAL_FAST_LIBS": "floorplan",
    "SLOW_LIB_FILES": "floorplan",
    "FAST_LIB_FILES": "floorplan",
    "FASTROUTE_TCL": "floorplan",
    "SCAN_CHAINS": "place",
}


# The back end's stages, after placement, by the flow stage whose variables
# they read first. Our own variables of the back end are listed by hand.
BACKEND_STAGES = ["cts", "grt", "route", "final"]
# Stages of our own (the ECO round, the views, the picture) count only the
# variables listed for them here.
BACKEND_FLOW_STAGE = {
    "cts": "cts",
    "grt": "grt",
    "route": "route",
    "eco": "eco",
    "sinks": "sinks",
    "gds": "final",
    "views_final": "views",
    "picture": "picture",
}
BACKEND_FIRST_STAGE = {
    "BACKEND_SDC_FILE": "cts",
    "BANK_CLOCK_LATE": "cts",
    "CORE_LATENCY": "cts",
    "TYP_LIB_FILES": "sinks",
}


def first_backend_stage(name, known):
    if name in BACKEND_FIRST_STAGE:
        return BACKEND_FIRST_STAGE[name]
    stages = (known.get(name) or {}).get("stages") or []
    listed = [stage for stage in BACKEND_STAGES if stage in stages]
    return listed[0] if listed else None


def first_stage(name, known):
    if name in FIRST_STAGE:
        return FIRST_STAGE[name]
    stages = (known.get(name) or {}).get("stages") or ["All stages"]
    if "All stages" in stages:
        return "synth"
    listed = [stage for stage in STAGES if stage in stages]
    return listed[0] if listed else None


def flow_files(text):
    """Files of flow/ that a script sources, such as the outline."""
    names = set(re.findall(r"\bsource\b.*?([\w.-]+\.tcl)\b", text))
    for root, _, files in os.walk(FLOW_DIR):
        for name in files:
            if name in names:
                yield os.path.join(root, name)


def file_digest(path, seen):
    if path in seen:
        return ""
    seen.add(path)
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256(data).hexdigest()
    if path.endswith((".tcl", ".sdc")):
        for other in sorted(flow_files(data.decode(errors="replace"))):
            digest += file_digest(other, seen)
    return digest


def value_digest(value, seen, own_outputs):
    # A file that this level writes itself counts by its name, since it may
    # not exist yet when the key is first taken.
    parts = []
    for token in value.split():
        if os.path.isfile(token) and not token.startswith(own_outputs):
            parts.append(file_digest(os.path.realpath(token), seen))
        else:
            parts.append(token)
    return " ".join(parts)


def main():
    variables_file, stage, previous = sys.argv[1:4]
    extra_files = sys.argv[4:]
    flow_home = os.environ["FLOW_HOME"]
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)

    key = hashlib.sha256()
    if previous != "-":
        with open(previous) as handle:
            key.update(handle.read().encode())
    with open(variables_file) as handle:
        variables = dict(
            match.groups()
            for match in map(re.compile(r'export (\w+)="(.*)"$').match, handle)
            if match
        )
    own_outputs = variables["WORK_HOME"] + os.sep
    seen = set()
    for name in sorted(variables):
        # Lists of the files in the results folder change as the flow runs.
        if name.startswith("RESULTS_") and name != "RESULTS_DIR":
            continue
        if stage in BACKEND_FLOW_STAGE:
            if first_backend_stage(name, known) != BACKEND_FLOW_STAGE[stage]:
                continue
        elif first_stage(name, known) != FLOW_STAGE.get(stage):
            continue
        value = variables[name].replace("${FLOW_HOME}", flow_home)
        # The configuration counts through the variables that it sets, so
        # that an edit of one stage's settings leaves the others alone.
        if name != "DESIGN_CONFIG":
            value = value_digest(value, seen, own_outputs)
        key.update(f"{name}={value}\n".encode())
    for path in extra_files:
        key.update(file_digest(os.path.realpath(path), seen).encode())
    print(key.hexdigest())


if __name__ == "__main__":
    main()
