#!/usr/bin/env python3
# =============================================================================
# cell_breakdown.py
# Cell area and workload power by category
# =============================================================================

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict


def fail(text):
    sys.exit(f"BREAKDOWN FAIL: {text}")


def readable(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# -----------------------------------------------------------------------------
# LEF views
# -----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = set()
    for path in paths:
        master = pin = None
        with open(readable(path)) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "area": None, "outputs": set()}
                elif words[0] == "SITE" and master is None:
                    sites.add(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not masters[master]["class"]:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[master]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    for name, master in masters.items():
        if master["area"] is None:
            fail(f"LEF macro {name} has no SIZE")
    if not sites:
        fail("no SITE in the LEF files; the technology LEF is missing")
    return masters, sites


# -----------------------------------------------------------------------------
# DEF components, rows and clock nets
# -----------------------------------------------------------------------------

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ .*)? ;$")
NET_HEAD = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*)(.*)$")
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


def read_def(path, with_nets):
    design = None
    sites = set()
    components = {}
    clock_nets = []
    declared = None
    section = None
    statement = ""
    with open(readable(path)) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if text.startswith("DESIGN "):
                    design = words[1]
                elif text.startswith("ROW "):
                    sites.add(words[2])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                    declared = int(words[1])
                elif text.startswith("NETS ") and with_nets:
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS"):
                if len(components) != declared:
                    fail(f"{path}: {len(components)} components read, {declared} declared")
                section = None
                if not with_nets:
                    break
                continue
            if text.startswith("END NETS"):
                section = None
                break
            if section == "components":
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    fail(f"{path}:{number}: unparsed component '{statement[:80]}'")
                name = match.group(1).replace("\\", "")
                if name in components:
                    fail(f"{path}:{number}: instance {name} appears twice")
                components[name] = match.group(2)
                statement = ""
            else:
                # Only the pins and the net's use are kept, never its wires.
                if text.startswith("- "):
                    statement = text
                elif statement and not text.startswith(ROUTING):
                    statement = f"{statement} {text}"
                if statement and (text.endswith(";") or text.startswith(ROUTING)):
                    match = NET_HEAD.match(statement)
                    if not match:
                        fail(f"{path}:{number}: unparsed net '{statement[:80]}'")
                    if "+ USE CLOCK" in match.group(3):
                        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                        clock_nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
                    statement = ""
    if declared is None or section is not None:
        fail(f"{path}: no complete COMPONENTS section")
    return design, sites, components, clock_nets


# -----------------------------------------------------------------------------
# Synthesized netlist
# -----------------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1)\b.*;$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")


def read_netlist(path, top):
    modules = {}
    body = None
    header = False
    instance = False
    with open(readable(path)) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("//") or (text.startswith("/*") and text.endswith("*/")):
                continue
            if header:
                header = not text.endswith(");")
            elif instance:
                if text == ");":
                    instance = False
                elif not text.startswith("."):
                    fail(f"{path}:{number}: unparsed connection '{text[:80]}'")
            elif body is None:
                if not text.startswith("module "):
                    fail(f"{path}:{number}: unparsed line '{text[:80]}'")
                name = re.match(r"module\s+([^\s(]+)", text).group(1)
                body = modules.setdefault(name, [])
                header = not text.endswith(");")
            elif text == "endmodule":
                body = None
            elif DECLARATION.match(text) or (text.startswith("assign ") and text.endswith(";")):
                continue
            else:
                match = INSTANCE.match(text)
                if not match:
                    fail(f"{path}:{number}: unparsed line '{text[:80]}'")
                body.append((match.group(1), match.group(2).lstrip("\\")))
                instance = not match.group(3).rstrip().endswith(");")
    if top not in modules:
        fail(f"{path}: no module {top}")

    cells = {}
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for master, name in modules[module]:
            if master in modules:
                pending.append((master, f"{prefix}{name}/"))
            else:
                cells[prefix + name] = master
    return cells


# -----------------------------------------------------------------------------
# Sign-off power and figures
# -----------------------------------------------------------------------------

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    table = {}
    with open(readable(path)) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in '{line.strip()[:80]}'")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to total_w")
            if fields[0] in table:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            table[fields[0]] = (fields[1], internal, leakage, total)
    return table


def read_macro_power(path):
    # Each macro instance carries this much beside its Liberty power, as the
    # sign-off configuration states; included files are followed.
    macro_mw = {}
    pending = [path]
    while pending:
        with open(readable(pending.pop()), "rb") as source:
            config = tomllib.load(source)
        included = config.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    return macro_mw


def read_record(path, name):
    figures = {}
    with open(readable(path)) as source:
        if source.readline().strip() != "name,figure,value":
            fail(f"{path}: header is not name,figure,value")
        for number, line in enumerate(source, 2):
            fields = line.strip().split(",")
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            if fields[0] == name:
                figures[fields[1]] = float(fields[2])
    if not figures:
        fail(f"{path}: no rows for {name}")
    return figures


# -----------------------------------------------------------------------------
# Categories
# -----------------------------------------------------------------------------

# Names that the placer, the repairs and the project's own scripts give new
# instances, tried in order on the name below the last hierarchy divider
ADDED_NAMES = [
    (r"_eco_chain\d+$",                       "ECO delay-gate chains"),
    (r"_eco_second$",                         "ECO swaps"),
    (r"^(clkbuf|clkinv|clkload|delaybuf)_",   "Clock tree"),
    (r"^scan_in_buffer_\d+",                  "Scan port buffers"),
    (r"^sram_pin_buffer\d*$",                 "SRAM pin buffers"),
    (r"^(input|output)\d+$",                  "Port buffers"),
    (r"^ANTENNA_\d+$",                        "Antenna diodes"),
    (r"^(antbuf|antload)\d+$",                "Antenna repeaters and loads"),
    (r"^hold\d+$",                            "Hold repair"),
    (r"^(rebuffer|remap|clone|split)\d+$",    "Setup repair"),
    (r"^(load_slew|max_cap|max_length|wire|fanout)\d+$", "Slew repair"),
]

# Timing-driven global placement runs the limit repair on its own, and that
# repair names its buffers as setup repair does elsewhere.
STAGE_NAMES = {"place": {"Setup repair": "Slew repair by the placer"}}

GROUPS = [
    "Clock tree", "Clock nets, other drivers", "Clock gates", "Registers", "Combinational logic",
    "Resized synthesized cells", "Port buffers", "Scan port buffers", "Slew repair by the placer", "Slew repair",
    "Tie cells of repair",
    "Setup repair", "Hold repair", "SRAM pin buffers", "Antenna diodes", "Antenna repeaters and loads",
    "ECO swaps", "ECO delay-gate chains", "Taps", "Endcaps and decap", "Fill", "Macros", "Not attributed",
]

# Groups that no stage column splits
UNSTAGED = {"Clock nets, other drivers", "Clock gates", "Registers", "Combinational logic", "Macros"}

# Groups outside sign-off's cell area (no fill, decap or tap, and no macro)
OUTSIDE_CELL_AREA = {"Taps", "Endcaps and decap", "Fill", "Macros"}


def function_group(master):
    cell = master.split("__")[-1]
    if re.match(r"s?dlclkp", cell):
        return "Clock gates"
    if re.match(r"(s|se|e)?df|dl[xr]", cell):
        return "Registers"
    return "Combinational logic"


def scan_twin(synthesized, master):
    # The floorplan swaps every flop for its mux-D twin under the same name.
    library, _, cell = synthesized.rpartition("__")
    return master == f"{library}__s{cell}"


def class_group(lef_class, master):
    if lef_class.startswith("BLOCK"):
        return "Macros"
    if lef_class == "CORE SPACER":
        return "Fill"
    if lef_class == "CORE WELLTAP":
        return "Taps"
    if lef_class == "CORE ANTENNACELL":
        return "Antenna diodes"
    if "decap" in master:
        return "Endcaps and decap"
    if lef_class == "CORE TIEHIGH" or lef_class == "CORE TIELOW" or "__conb_" in master:
        return "Tie cells of repair"
    return None


def added_group(name, label):
    base = name.rsplit("/", 1)[-1]
    for pattern, group in ADDED_NAMES:
        if re.search(pattern, base):
            return STAGE_NAMES.get(label, {}).get(group, group)
    return "Not attributed"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell area and workload power of a routed database by category")
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DEF",
                        help="stage DEFs in flow order, the reported database last")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, cell LEF, macro LEFs")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with power/instances.tsv")
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--banned", metavar="LABEL=FILE",
                        help="stage of a kit-update swap and its banned cells, one a line")
    parser.add_argument("--record", help="runs/signoff.csv, for figures that report.json lacks")
    parser.add_argument("--name", help="configuration name in the record")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not label or not path:
            fail(f"stage '{entry}' is not LABEL=DEF")
        if label in [known for known, _ in stages]:
            fail(f"stage label {label} given twice")
        stages.append((label, readable(path)))
    power_path = os.path.join(args.signoff, "power", "instances.tsv")
    report_path = os.path.join(args.signoff, "report.json")
    for path in [power_path, report_path, args.netlist, args.config, *args.lef]:
        readable(path)

    masters, lef_sites = read_lefs(args.lef)
    swap_stage, banned = None, set()
    if args.banned:
        swap_stage, _, path = args.banned.partition("=")
        if swap_stage not in [label for label, _ in stages]:
            fail(f"--banned names stage {swap_stage}, which no --stage gives")
        with open(readable(path)) as source:
            banned = set(source.read().split())
        if not banned:
            fail(f"{path} names no cell")

    # -------------------------------------------------------------------------
    # Instance history through the stages
    # -------------------------------------------------------------------------

    # Per instance: stage index since which it is present without a gap, the
    # stage index of its last master change, and the master before it.
    history = {}
    previous = {}
    changes = []
    for index, (label, path) in enumerate(stages):
        last = index == len(stages) - 1
        design, sites, components, clock_nets = read_def(path, with_nets=last)
        if index == 0:
            synthesized = read_netlist(args.netlist, design)
        for master in set(components.values()):
            if master not in masters:
                fail(f"{path}: master {master} is in no LEF file")
        if sites - lef_sites:
            fail(f"{path}: row sites {' '.join(sorted(sites - lef_sites))} are in no LEF file")
        count = {"added": 0, "synthesized": 0, "inserted": 0, "swapped": 0, "area": 0.0}
        current = {}
        if index == 0:
            # The first stage is held to the synthesized netlist.
            previous = synthesized
            history = {name: (0, None, None) for name in synthesized}
        for name, master in components.items():
            spacer = masters[master]["class"] == "CORE SPACER"
            if name not in previous:
                current[name] = (index, None, None)
                count["added"] += not spacer
                continue
            since, changed, before = history[name]
            if previous[name] != master:
                if previous[name] not in masters:
                    fail(f"synthesized master {previous[name]} of {name} is in no LEF file")
                changed, before = index, previous[name]
                count["synthesized" if name in synthesized and since == 0 else "inserted"] += 1
                count["area"] += masters[master]["area"] - masters[before]["area"]
                count["swapped"] += label == swap_stage and before in banned
            current[name] = (since, changed, before)
        count["removed"] = sum(1 for name, master in previous.items()
                               if name not in components and masters.get(master, {}).get("class") != "CORE SPACER")
        changes.append((label, count))
        history, previous = current, components
    final = previous
    removed_synthesized = sum(1 for name in synthesized if name not in final)

    # -------------------------------------------------------------------------
    # Sign-off power, matched to the layout
    # -------------------------------------------------------------------------

    power = read_power(power_path)
    only_layout = [name for name in final if name not in power]
    only_power = [name for name in power if name not in final]
    if only_layout or only_power:
        fail(f"{len(only_layout)} layout instances not in the power table (first {only_layout[:3]}), "
             f"{len(only_power)} power table instances not in the layout (first {only_power[:3]})")
    for name, master in final.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the layout and {power[name][0]} in the power table")
    macro_mw = read_macro_power(args.config)
    for master in set(final.values()):
        if masters[master]["class"].startswith("BLOCK") and master not in macro_mw:
            fail(f"macro {master} has no power.macro_mw entry in {args.config}")

    with open(report_path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    source_of = {figure: "report.json" for figure in figures}
    if args.record:
        if not args.name:
            fail("--record needs --name")
        for figure, value in read_record(args.record, args.name).items():
            if figure not in figures:
                figures[figure] = value
                source_of[figure] = os.path.basename(args.record)

    # -------------------------------------------------------------------------
    # Rows
    # -------------------------------------------------------------------------

    clock_drivers = set()
    undriven = 0
    for pins in clock_nets:
        drivers = [inst for inst, pin in pins if inst in final and pin in masters[final[inst]]["outputs"]]
        clock_drivers.update(drivers)
        undriven += not drivers

    rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": 0.0, "grown": 0.0, "share": 0.0})
    functions = defaultdict(float)
    for name, master in final.items():
        since, changed, before = history[name]
        area = masters[master]["area"]
        _, internal, leakage, total = power[name]
        grown = share = 0.0
        group = class_group(masters[master]["class"], master)
        stage = stages[since][0]
        if name in synthesized and since > 0:
            fail(f"synthesized instance {name} reappears at stage {stage} after a stage without it")
        if name in synthesized and group in (None, "Tie cells of repair"):
            origin = synthesized[name]
            if master == origin or scan_twin(origin, master):
                group = function_group(origin)
            else:
                # A resized cell counts whole where it took its last master.
                # The resize's share of its power is the internal and leakage
                # power in the ratio of the added area, because both follow
                # the drive strength, while switching follows the load.
                stage = stages[changed][0]
                group = "ECO swaps" if stage == swap_stage and before in banned else "Resized synthesized cells"
                grown = area - masters[origin]["area"]
                share = (internal + leakage) * grown / area
        elif group is None:
            group = added_group(name, stage)
        function = "Macros" if group == "Macros" else function_group(master)
        if group == "Clock tree" or name in clock_drivers:
            function = "Clock network"
        if name in clock_drivers and group != "Clock tree" and function_group(master) != "Clock gates":
            group = "Clock nets, other drivers"
        if group == "Macros":
            total += macro_mw[master]
        if group in UNSTAGED:
            stage = ""
        row = rows[(group, stage)]
        row["cells"] += 1
        row["area"] += area
        row["power"] += total
        row["grown"] += grown
        row["share"] += share
        functions[function] += total

    # -------------------------------------------------------------------------
    # Totals against the layout, the power table and sign-off
    # -------------------------------------------------------------------------

    order = {label: index for index, (label, _) in enumerate(stages)}
    keys = sorted(rows, key=lambda key: (GROUPS.index(key[0]), order.get(key[1], -1)))

    def total(field, groups=None):
        return sum(rows[key][field] for key in keys if groups is None or key[0] in groups)

    cell_groups = set(GROUPS) - OUTSIDE_CELL_AREA
    layout_area = sum(masters[master]["area"] for master in final.values())
    table_power = sum(entry[3] for entry in power.values())
    table_power += sum(macro_mw.get(master, 0.0) for master in final.values()
                       if masters[master]["class"].startswith("BLOCK"))

    problems = []
    if total("cells") != len(final):
        problems.append(f"rows hold {total('cells')} cells, the layout {len(final)}")
    if abs(total("area") - layout_area) > 1e-6 * layout_area:
        problems.append(f"rows hold {total('area'):.3f} um2, the layout {layout_area:.3f}")
    if abs(total("power") - table_power) > 1e-6 * table_power:
        problems.append(f"rows hold {total('power'):.4f} mW, the power table {table_power:.4f}")

    # The record gives six significant digits, report.json full precision.
    comparison = []
    for text, figure, computed, unit in [
            ("standard cells, no fill, decap or tap", "placed_cells", total("cells", cell_groups), "cells"),
            ("standard-cell area, no fill, decap or tap", "cell_area_um2", total("area", cell_groups), "um2"),
            ("macro area", "macro_area_um2", total("area", {"Macros"}), "um2"),
            ("power, instances and macro_mw", "power_mw", total("power"), "mW"),
            ("clock network (any row)", "clock_power_mw", functions["Clock network"], "mW"),
            ("registers (any row)", "sequential_power_mw", functions["Registers"], "mW"),
            ("other standard cells (any row)", "combinational_power_mw", functions["Combinational logic"], "mW"),
            ("macros", "macro_power_mw", functions["Macros"], "mW")]:
        value = figures.get(figure)
        if value is None:
            if figure in ("cell_area_um2", "power_mw"):
                problems.append(f"sign-off figure {figure} is in neither report.json nor the record")
            comparison.append((text, computed, unit, figure, None, "not given"))
            continue
        value = float(value)
        if source_of[figure] == "report.json":
            same = abs(computed - value) <= 1e-6 * max(abs(value), 1.0)
        else:
            same = f"{computed:.6g}" == f"{value:.6g}"
        if not same:
            problems.append(f"{figure}: computed {computed:.3f}, sign-off {value}")
        comparison.append((text, computed, unit, figure, value, source_of[figure]))

    # -------------------------------------------------------------------------
    # Table
    # -------------------------------------------------------------------------

    rule = "-" * 100
    lines = [f"Cell area and workload power of {design}, {stages[-1][1]}",
             f"Power per instance from {power_path}, with power.macro_mw of {args.config}",
             "",
             f"{'Category':<30} {'Stage':<10} {'Cells':>8} {'Area um2':>12} {'Power mW':>10} "
             f"{'Resize um2':>12} {'Resize mW':>10}",
             rule]
    for key in keys:
        row = rows[key]
        resized = key[0] in ("Resized synthesized cells", "ECO swaps") and row["grown"] != 0.0
        shown = row["power"] if abs(row["power"]) >= 5e-4 else 0.0
        lines.append(f"{key[0]:<30} {key[1]:<10} {row['cells']:>8} {row['area']:>12.1f} {shown:>10.3f}"
                     + (f" {row['grown']:>12.1f} {row['share']:>10.3f}" if resized else ""))
    lines += [rule,
              f"{'All instances':<41} {total('cells'):>8} {total('area'):>12.1f} {total('power'):>10.3f}",
              "",
              "Totals, computed from the layout and power table against sign-off's figures",
              f"  {'Figure':<44} {'Computed':>14} {'Sign-off':>14}  Source"]
    for text, computed, unit, figure, value, source in comparison:
        shown = f"{value:>14.3f}" if value is not None else f"{'':>14}"
        lines.append(f"  {text + ', ' + unit:<44} {computed:>14.3f} {shown}  {figure}, {source}")
    lines += ["",
              f"Clock nets (USE CLOCK): {len(clock_nets)}, {len(clock_drivers)} driving instances, "
              f"{undriven} driven from a port only",
              "",
              "Changes by stage against the stage before (the first against the netlist), fill left out",
              f"  {'Stage':<10} {'Added':>8} {'Removed':>8} {'Resized':>8} {'Inserted ones':>14} "
              f"{'From banned':>12} {'Resize um2':>11}"]
    for label, count in changes:
        lines.append(f"  {label:<10} {count['added']:>8} {count['removed']:>8} "
                     f"{count['synthesized'] + count['inserted']:>8} {count['inserted']:>14} "
                     f"{count['swapped']:>12} {count['area']:>11.1f}")
    lines.append(f"  Synthesized instances that the stages removed: {removed_synthesized}")
    if any(key[0] == "Not attributed" for key in keys):
        lines.append("  Instances under Not attributed follow none of the naming rules.")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if problems:
        fail("; ".join(problems))
    if args.out:
        with open(args.out, "w") as result:
            result.write(text)

if __name__ == "__main__":
    main()
