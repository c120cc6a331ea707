#!/usr/bin/env python3
"""Writes a level's supply taps and static drop for the hand-off set.

    scripts/handoff_ir.py rbn_core OUT.rst
    scripts/handoff_ir.py triglav_rbn OUT.rst EM_RUN

The tap currents are summed from the resistor currents that analyze_power_grid
writes with -enable_em: a tap's current is the sum over every resistor with one
node on the tap's layer inside its 10 um square and the other node outside it.
Their sum over the taps of a rail must match the rail's total power over the
supply within 1%. The worst drop is read from the node voltages.

rbn_core takes sign-off's run (build/signoff/rbn_core/ir). triglav_rbn takes
sign-off's run of the top, the check of make ir-levels (build/own/ir_levels)
and the same check run again with resistor currents into the folder EM_RUN,
with its log in EM_RUN.log (scripts/handoff_ir_levels.tcl). Its voltages must
equal the check's.

Exit 0 when every table was written, 1 otherwise.
"""
import csv
import filecmp
import json
import os
import re
import sys
import tomllib
from pathlib import Path

SCALE = 1.25
HALF_TAP = 5.0
SIGNOFF = Path("build/signoff")
IR_LEVELS = Path("build/own/ir_levels")
VARIANT = os.environ.get("HANDOFF_VARIANT", "base")
RUN_SUFFIX = "" if VARIANT == "base" else f"-{VARIANT}"
FINAL_DEF = "build/flow/{0}/results/ihp-sg13g2/{0}/" + VARIANT + "/6_final.def"
RAILS = {"rbn_core": ["VDD_SW", "VSS"], "triglav_rbn": ["VDD", "VDD_SW", "VSS"]}


class Unusable(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unusable(f"missing or empty {path}")
    return path


def taps_of(level):
    with open(need(f"flow/{level}/power_sources.toml"), "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {rail: [(layer, float(x), float(y)) for layer, x, y in points] for rail, points in sources.items()}


def psm_log(path):
    text = need(path).read_text()
    found = {}
    for key, pattern in (("power", r"Total power\s*:\s*(\S+) W"), ("supply", r"Supply voltage\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            raise Unusable(f"no {key} in {path}")
        found[key] = float(match.group(1))
    return found


def psm_logs(text, path):
    """The reports of several analyses in one log, by net."""
    found = {}
    for block in re.findall(r"#+ IR report #+(.*?)#+\n", text, re.S):
        net = re.search(r"Net\s*:\s*(\S+)", block).group(1)
        found[net] = {
            "power": float(re.search(r"Total power\s*:\s*(\S+) W", block).group(1)),
            "supply": float(re.search(r"Supply voltage\s*:\s*(\S+) V", block).group(1)),
        }
    if not found:
        raise Unusable(f"no IR report in {path}")
    return found


def tap_currents(path, taps):
    inside = []
    for layer, x, y in taps:
        inside.append(lambda node, layer=layer, x=x, y=y: node[0] == layer
                      and abs(node[1] - x) <= HALF_TAP + 1e-4 and abs(node[2] - y) <= HALF_TAP + 1e-4)
    currents = [0.0] * len(taps)
    crossings = [0] * len(taps)
    with open(need(path)) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            raise Unusable(f"unexpected header in {path}: {header}")
        for row in rows:
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
            except (IndexError, ValueError):
                raise Unusable(f"unparsed line in {path}: {row}")
            for index, is_inside in enumerate(inside):
                if is_inside(first) != is_inside(second):
                    currents[index] += amps
                    crossings[index] += 1
    for index, count in enumerate(crossings):
        if count == 0:
            raise Unusable(f"tap {index + 1} at {taps[index]} meets no resistor in {path}")
    return currents


def worst_drop(path, supply, ground, name=None):
    """The node of the worst drop. Nodes that tie are printed to the microvolt,
    so the named instance, or else the first that is not a filler, is taken."""
    worst = None
    tied = []
    with open(need(path)) as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise Unusable(f"unparsed line in {path}: {row}")
            drop = volts if ground else supply - volts
            row["Instance"] = row["Instance"].replace("\\", "")
            if worst is None or drop > worst:
                worst, tied = drop, [row]
            elif drop == worst:
                tied.append(row)
    if worst is None:
        raise Unusable(f"no nodes in {path}")
    named = [row for row in tied if row["Instance"] == name]
    if name and not named:
        raise Unusable(f"{name} is not among the {len(tied)} nodes of the worst drop in {path}")
    plain = [row for row in tied if not row["Instance"].startswith("FILLER")]
    row = (named or plain or tied)[0]
    return {"drop": worst, "layer": row["Layer"], "x": float(row["X location"]), "y": float(row["Y location"]),
            "instance": row["Instance"]}


def check_sum(currents, power, supply, what):
    expected = power / supply
    if abs(sum(currents) - expected) > 0.01 * expected + 1e-6:
        raise Unusable(f"{what}: taps carry {sum(currents) * 1e3:.3f} mA, the rail's power gives {expected * 1e3:.3f} mA")


def def_units(level):
    with open(need(FINAL_DEF.format(level))) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return float(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise Unusable(f"no UNITS in {FINAL_DEF.format(level)}")


def signoff_sources(path, taps, units):
    """Sign-off's script must feed the rail at the taps of power_sources.toml."""
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]',
                       re.search(r"set ::so::sources (.*)", need(path).read_text()).group(1))
    centres = sorted((layer, (int(a) + int(c)) / 2 / units, (int(b) + int(d)) / 2 / units)
                     for layer, a, b, c, d in boxes)
    if len(centres) != len(taps) or any(
            one[0] != two[0] or abs(one[1] - two[1]) > 1e-3 or abs(one[2] - two[2]) > 1e-3
            for one, two in zip(centres, sorted(taps))):
        raise Unusable(f"the taps of {path} differ from power_sources.toml")


def report_drops(level):
    report = json.loads(need(SIGNOFF / (level + RUN_SUFFIX) / "report.json").read_text())
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\S+)", item["name"])
        figure = re.search(r"([0-9.]+) mV at (\S+)", item["text"])
        if match and figure:
            digits = len(figure.group(1).partition(".")[2])
            status = item["status"] + (", pending" if "pending" in item else "")
            drops[match.group(1)] = (float(figure.group(1)), 0.5 * 10 ** -digits + 1e-9, figure.group(2), status)
    if not drops:
        raise Unusable(f"no drop items in {SIGNOFF / (level + RUN_SUFFIX) / 'report.json'}")
    return drops


def limit_pct(level):
    match = re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)", need(f"signoff/{level}.limits.toml").read_text(), re.M)
    if not match:
        raise Unusable(f"no ir_drop_pct in signoff/{level}.limits.toml")
    return float(match.group(1))


def signoff_run(level, taps):
    """Taps and drops of sign-off's whole run of the level."""
    folder = SIGNOFF / (level + RUN_SUFFIX) / "ir"
    drops = report_drops(level)
    units = def_units(level)
    run = {}
    for rail in RAILS[level]:
        ground = rail == "VSS"
        log = psm_log(folder / f"{rail}.log")
        signoff_sources(folder / f"{rail}.tcl", taps[rail], units)
        supply = float(re.search(r'set ::so::volts "([0-9.]+)"', need(folder / f"{rail}.tcl").read_text()).group(1)) \
            if ground else log["supply"]
        currents = tap_currents(folder / f"{rail}.current.csv", taps[rail])
        check_sum(currents, log["power"], supply, f"sign-off {level} {rail}")
        millivolts, rounding, instance, status = drops[rail]
        worst = worst_drop(folder / f"{rail}.voltage.csv", log["supply"], ground, instance)
        if abs(worst["drop"] * 1e3 - millivolts) > rounding:
            raise Unusable(f"sign-off {level} {rail}: the voltages give {worst['drop'] * 1e3:.3f} mV, "
                          f"report.json {millivolts} mV")
        worst["note"] = f"sign-off {status}"
        run[rail] = {"currents": currents, "worst": worst, "supply": supply}
    return run


def levels_run(em_run, taps):
    """Taps from the rerun with resistor currents, drops from make ir-levels."""
    text = need(IR_LEVELS / "clean.log").read_text()
    verdicts = {net: verdict for verdict, net in re.findall(r"^(PASS|FAIL) (\S+)\s+top", text, re.M)}
    em_log = need(Path(em_run).parent / (Path(em_run).name + ".log"))
    logs = psm_logs(em_log.read_text(), em_log)
    supply = logs["VDD"]["supply"]
    run = {}
    for rail in RAILS["triglav_rbn"]:
        if rail not in verdicts or rail not in logs:
            raise Unusable(f"no result for {rail} in {IR_LEVELS / 'clean.log'} or {em_log}")
        voltages = need(IR_LEVELS / "clean" / f"{rail}.voltage.csv")
        if not filecmp.cmp(voltages, need(Path(em_run) / f"{rail}.voltage.csv"), shallow=False):
            raise Unusable(f"{em_run}/{rail}.voltage.csv differs from {voltages}")
        currents = tap_currents(Path(em_run) / f"{rail}.current.csv", taps[rail])
        check_sum(currents, logs[rail]["power"], supply, f"ir-levels {rail}")
        worst = worst_drop(voltages, supply, rail == "VSS")
        worst["note"] = f"make ir-levels {verdicts[rail]}"
        run[rail] = {"currents": currents, "worst": worst, "supply": supply}
    return run


def partition_origin():
    top_def = FINAL_DEF.format("triglav_rbn")
    units = def_units("triglav_rbn")
    with open(need(top_def)) as handle:
        for line in handle:
            match = re.match(r"\s*- u_core rbn_core \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if match:
                if match.group(3) != "N":
                    raise Unusable(f"u_core is placed {match.group(3)} in {top_def}, not N")
                return float(match.group(1)) / units, float(match.group(2)) / units
    raise Unusable(f"no u_core in {top_def}")


def combined_run(levels, partition, taps, core_taps):
    """The shell's current at the top's taps, plus the partition's own current
    at each of its taps, which the top's taps land on."""
    dx, dy = partition_origin()
    run = {}
    for rail in RAILS["triglav_rbn"]:
        currents = list(levels[rail]["currents"])
        for (layer, x, y), amps in zip(core_taps.get(rail, []), partition[rail]["currents"] if rail in partition else []):
            match = [index for index, tap in enumerate(taps[rail])
                     if tap[0] == layer and abs(tap[1] - x - dx) < 1e-3 and abs(tap[2] - y - dy) < 1e-3]
            if len(match) != 1:
                raise Unusable(f"rbn_core's {rail} tap at ({x}, {y}) lands on no tap of the top")
            currents[match[0]] += amps
        run[rail] = {"currents": currents, "worst": None, "supply": levels[rail]["supply"]}
    return run


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write(level, runs, out, notes):
    tap_rows = []
    drop_rows = []
    for name, run in runs:
        for rail in RAILS[level]:
            currents = run[rail]["currents"]
            for index, ((layer, x, y), amps) in enumerate(zip(taps_of(level)[rail], currents), 1):
                tap_rows.append([name, rail, index, layer, f"{x:.3f}", f"{y:.3f}",
                                 f"{amps * 1e3:.3f}", f"{amps * SCALE * 1e3:.3f}"])
            tap_rows.append([name, rail, "all", "", "", "", f"{sum(currents) * 1e3:.3f}",
                             f"{sum(currents) * SCALE * 1e3:.3f}"])
            worst = run[rail]["worst"]
            if worst:
                percent = 100 * worst["drop"] / run[rail]["supply"]
                drop_rows.append([name, rail, f"{worst['drop'] * 1e3:.2f}", f"{percent:.3f}",
                                  f"{percent * SCALE:.3f}", f"{limit_pct(level):.1f}", worst["layer"],
                                  f"{worst['x']:.3f}", f"{worst['y']:.3f}", worst["instance"], worst["note"]])
    title = f"{level} supply taps and static drop"
    lines = [".. Written by scripts/handoff_ir.py (make handoff).", "", title, "=" * len(title), ""]
    lines += notes + [""]
    lines += ["Tap currents", "------------", ""]
    lines += table(["Analysis", "Rail", "Tap", "Layer", "x (um)", "y (um)", "mA", f"mA at {SCALE}x"], tap_rows)
    lines += ["Worst drop", "----------", ""]
    lines += table(["Analysis", "Rail", "mV", "%", f"% at {SCALE}x", "Limit %", "Layer", "x (um)", "y (um)",
                    "Instance", "Result"], drop_rows)
    Path(out).write_text("\n".join(lines))


COMMON = [
    "Static analysis with ideal supplies at the taps of the level's power sources (x and y in the level's own",
    "coordinates), at the power of the workload run (typical corner, func_on). The analysis is linear, so at 1.25",
    "times that power every current and drop is 1.25 times the figure at the workload's power. The columns at",
    "1.25x are scaled from it, not from a second run. A tap's current is summed over the resistors that leave its",
    "10 um square in the analysis's own resistor currents.",
]


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    level, out = sys.argv[1], sys.argv[2]
    try:
        taps = taps_of(level)
        if level == "rbn_core":
            runs = [("sign-off", signoff_run(level, taps))]
            notes = COMMON + ["", "sign-off is the level's whole sign-off run, with every cell's current where it lies."]
        else:
            core_taps = taps_of("rbn_core")
            partition = signoff_run("rbn_core", core_taps)
            levels = levels_run(sys.argv[3], taps)
            runs = [("sign-off", signoff_run(level, taps)), ("ir-levels", levels),
                    ("shell+core", combined_run(levels, partition, taps, core_taps))]
            notes = COMMON + [
                "",
                "- sign-off is the top's whole sign-off run. It draws rbn_core's whole power at one node joined to the",
                "  middle of each of the partition's pin shapes, so its VDD_SW and VSS figures are the two 'tool:' rows",
                "  of the top's sign-off and not the chip's load.",
                "- ir-levels is the check of make ir-levels on the top's own metal, with the shell's power and the",
                "  partition's current drawn at its own taps (zero here).",
                "- shell+core adds to ir-levels the current of each rbn_core tap from the partition's own sign-off run",
                "  at the top's tap that lands on it. It leaves out current that the VSS join at the partition's west",
                "  edge carries between the levels.",
            ]
    except (Unusable, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL {level} IR table: {error}")
        sys.exit(1)
    write(level, runs, out, notes)
    print(f"PASS {level} IR table: {out}")


if __name__ == "__main__":
    main()
