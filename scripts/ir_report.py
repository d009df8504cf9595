#!/usr/bin/env python3
import argparse
import csv
import datetime
import json
import os
import re
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir-drop: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    """IR report of one net at one load: total power (W), worst drop (V) and the tie's spread."""
    if not os.path.isfile(path):
        fail(f"{path}: no report of the grid analysis")
    with open(path) as handle:
        text = handle.read()
    fields = dict(re.findall(r"^(Total power|Worstcase IR drop)\s*:\s*(\S+)", text, re.M))
    tie = re.search(r"^tie: ([0-9]+) rounds, widest spread (\S+)", text, re.M)
    try:
        return {"power": float(fields["Total power"]), "worst": float(fields["Worstcase IR drop"]),
                "rounds": int(tie.group(1)), "spread": float(tie.group(2))}
    except (KeyError, ValueError, AttributeError):
        fail(f"{path}: a report without total power, worst drop or tie")


def read_voltages(path, net, supply):
    if not os.path.isfile(path):
        fail(f"{path}: no voltage file")
    names, points, drops = [], [], []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            fail(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{line}: unparsed line {row}")
            if row[1] != net:
                fail(f"{path}:{line}: terminal {row[1]} on the voltage file of {net}")
            names.append(row[0])
            points.append((x, y))
            drops.append(supply - volts if net == "VDD" else volts)
    if not names:
        fail(f"{path}: no instance pins")
    return names, np.array(points), np.array(drops)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path}: no instance outlines")
    die, blocks = None, {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["name"] == "die":
                die = box
            else:
                blocks[row["name"]] = (row["master"], box, row["orient"])
    if die is None:
        fail(f"{path}: no die")
    return die, blocks


def read_sinks(path):
    if not os.path.isfile(path):
        fail(f"{path}: no sink table")
    sinks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            sinks[row["sink"]] = (row["block"], row["net"], float(row["x"]), float(row["y"]))
    if not sinks:
        fail(f"{path}: no sinks")
    return sinks


LOAD_NAMES = {"spec": "SPEC DRAWS", "signoff": "SIGN-OFF LOAD"}


def level(args):
    run = args.run
    log = os.path.join(run, "ir.log")
    if not os.path.isfile(log):
        fail(f"{log}: no log of the grid analysis")
    with open(log) as handle:
        if "ir_drop: done" not in handle.read():
            fail(f"{log}: the analysis did not finish")
    die, blocks = read_instances(os.path.join(run, "instances.csv"))
    with open(os.path.join(run, "settings.txt")) as handle:
        settings = handle.read()
    found = re.search(r"^activity: (.*)$", settings, re.M)
    if found is None:
        fail(f"{run}/settings.txt: no activity source")
    activity = found.group(1)
    if activity.startswith("SAIF"):
        counts = re.search(r"^annotated: ([0-9]+) of ([0-9]+) pins$", settings, re.M)
        if counts is None:
            fail(f"{run}/settings.txt: no annotation count of the SAIF")
        share = int(counts.group(1)) / max(1, int(counts.group(2))) * 100
        activity += f", {share:.1f}% of the pins annotated"
        if share < args.min_annotated:
            fail(f"{run}: only {share:.1f}% of the pins take their activity from the SAIF "
                 f"(at least {args.min_annotated}% needed)")
    sinks = read_sinks(os.path.join(run, "sinks.csv"))
    origin = np.array(die[:2])

    for load in args.loads:
        folder = os.path.join(run, load)
        result = {"level": args.level, "load": load, "run": run, "activity": activity, "nets": {}}
        for net in NETS:
            errors = os.path.join(folder, f"{net}.connectivity")
            if os.path.isfile(errors) and os.path.getsize(errors) > 0:
                fail(f"{errors}: {net} has unconnected shapes")
            report = read_report(os.path.join(folder, f"{net}.rpt"))
            names, points, drops = read_voltages(os.path.join(folder, f"{net}.csv"), net, args.supply)
            # the report gives three digits, which the voltage file must agree with
            if abs(drops.max() - report["worst"]) > 0.006 * report["worst"] + 1e-5:
                fail(f"{folder}/{net}.csv: worst drop {drops.max():.5f} V, the report {report['worst']} V")
            owners = np.array([sinks[name][0] if name in sinks else "" for name in names])
            cells = (owners == "") & ~np.isin(names, list(blocks))
            if not cells.any():
                fail(f"{folder}/{net}.csv: no cells")
            pick = int(np.argmax(np.where(cells, drops, -np.inf)))
            entry = {"power": report["power"], "reported_worst": report["worst"],
                     "tie_rounds": report["rounds"], "tie_spread": report["spread"],
                     "cells": {"drop": float(drops[pick]), "name": names[pick],
                               "x": float(points[pick, 0]), "y": float(points[pick, 1])},
                     "pins": {}, "macros": {}}
            entry["worst"] = dict(entry["cells"], what="CELLS")

            # each block's pin is its sinks' node, the worst sink where the tie left a spread
            for name, (master, box, orient) in sorted(blocks.items()):
                members = np.flatnonzero(owners == name)
                if not len(members):
                    fail(f"{folder}/{net}.csv: no sink on the pins of {name}")
                pick = members[int(np.argmax(drops[members]))]
                pin = {"drop": float(drops[pick]), "spread": float(np.ptp(drops[members])),
                       "sinks": len(members), "x": float(points[pick, 0]), "y": float(points[pick, 1])}
                entry["pins" if master == args.partition else "macros"][name] = pin
                if pin["drop"] > entry["worst"]["drop"]:
                    label = name if master == args.partition else master
                    entry["worst"] = dict(pin, name=name, what=f"{label} PINS")
            result["nets"][net] = entry

            # map: cells, each block filled with its pin's drop, the worst point marked
            layers = [(points[cells] - origin, drops[cells], (0, 0))]
            for name, (master, box, orient) in blocks.items():
                pin = entry["pins"].get(name) or entry["macros"][name]
                centre = np.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]]) - origin
                layers.append((centre, np.array([pin["drop"]]), (box[2] - box[0], box[3] - box[1])))
            outlines = [(name if master == args.partition else "", box[0] - die[0], box[1] - die[1],
                         box[2] - die[0], box[3] - die[1]) for name, (master, box, orient) in blocks.items()]
            mark = entry["worst"]
            figure = f"{mark['drop'] * 1e3:.2f} MV ({mark['drop'] / args.supply * 100:.2f}%)"
            title = f"{args.level} {net}: WORST {figure}"
            note = (f"{LOAD_NAMES.get(load, load)}, {'SAIF' if activity.startswith('SAIF') else 'VECTORLESS'}, "
                    f"{report['power']:.3f} W, AT {mark['what']} ({mark['x'] - die[0]:.1f}, {mark['y'] - die[1]:.1f})")
            ir_map.draw(os.path.join(folder, f"{net}.png"), (die[2] - die[0], die[3] - die[1]), layers, outlines,
                        [(mark["x"] - die[0], mark["y"] - die[1], f"{mark['drop'] / args.supply * 100:.2f}%")],
                        title, note, args.budget / 100 * args.supply, args.scale)

        with open(os.path.join(folder, "result.json"), "w") as handle:
            json.dump(result, handle, indent=1)
        for net in NETS:
            entry = result["nets"][net]
            print(f"{args.level} {load} {net}: power {entry['power']:.3f} W, worst {entry['worst']['drop'] * 1e3:.2f} mV "
                  f"at {entry['worst']['name']}, cells {entry['cells']['drop'] * 1e3:.2f} mV, tie "
                  f"{entry['tie_rounds']} rounds" + "".join(f", {owner} pins {pin['drop'] * 1e3:.2f} mV"
                                                     for owner, pin in entry["pins"].items()))


def load_result(run, load):
    path = os.path.join(run, load, "result.json")
    if not os.path.isfile(path):
        fail(f"{path}: no result")
    with open(path) as handle:
        return json.load(handle)


def block_power(args):
    lines = []
    for item in args.runs:
        instance, run = item.split("=", 1)
        for load in args.loads:
            result = load_result(run, load)
            powers = {round(result["nets"][net]["power"], 6) for net in NETS}
            if len(powers) != 1:
                fail(f"{run}/{load}: the rails report different power")
            lines.append(f"{load} {instance} {powers.pop():.6g}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def place(points, orient, frame, box):
    """Partition coordinates to the top's, for the instance at box in the given orientation."""
    x = points[:, 0] - frame[0]
    y = points[:, 1] - frame[1]
    width, height = frame[2] - frame[0], frame[3] - frame[1]
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"partition orientation {orient} is not handled")
    return np.column_stack((box[0] + x, box[1] + y))


def total_map(args, load, top, paths, net, path):
    """Top drop at each instance's pins plus the partition's own drop, cell by cell."""
    supply = args.supply
    run = top["run"]
    die, blocks = read_instances(os.path.join(run, "instances.csv"))
    sinks = read_sinks(os.path.join(run, "sinks.csv"))
    names, points, drops = read_voltages(os.path.join(run, load, f"{net}.csv"), net, supply)
    cells = np.array([name not in sinks and name not in blocks for name in names])
    origin = np.array(die[:2])
    layers = [(points[cells] - origin, drops[cells], (0, 0))]
    for name, (master, box, orient) in blocks.items():
        if master != args.partition:
            drop = top["nets"][net]["macros"][name]["drop"]
            layers.append((np.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]]) - origin,
                           np.array([drop]), (box[2] - box[0], box[3] - box[1])))
    marks = []
    worst = (0.0, "")
    for instance in sorted(paths):
        master, box, orient = blocks[instance]
        own = paths[instance]
        frame, own_blocks = read_instances(os.path.join(own["run"], "instances.csv"))
        own_sinks = read_sinks(os.path.join(own["run"], "sinks.csv"))
        own_names, own_points, own_drops = read_voltages(
            os.path.join(own["run"], load, f"{net}.csv"), net, supply)
        keep = np.array([name not in own_sinks and name not in own_blocks for name in own_names])
        pin = top["nets"][net]["pins"][instance]["drop"]
        layers.append((place(own_points[keep], orient, frame, box) - origin, own_drops[keep] + pin, (0, 0)))
        for name, (own_master, own_box, own_orient) in own_blocks.items():
            corners = place(np.array([[own_box[0], own_box[1]], [own_box[2], own_box[3]]]), orient, frame, box)
            low, high = corners.min(axis=0), corners.max(axis=0)
            layers.append((np.array([(low + high) / 2]) - origin,
                           np.array([pin + own["nets"][net]["macros"][name]["drop"]]), tuple(high - low)))
        spot = own["nets"][net]["worst"]
        placed = place(np.array([[spot["x"], spot["y"]]]), orient, frame, box)[0]
        total = pin + spot["drop"]
        marks.append((placed[0] - origin[0], placed[1] - origin[1], f"{total / supply * 100:.2f}%"))
        worst = max(worst, (total, instance))
    outlines = [(name if master == args.partition else "", box[0] - die[0], box[1] - die[1],
                 box[2] - die[0], box[3] - die[1]) for name, (master, box, orient) in blocks.items()]
    title = f"{net} TOTAL: WORST {worst[0] * 1e3:.2f} MV ({worst[0] / supply * 100:.2f}%) IN {worst[1]}"
    note = f"{LOAD_NAMES.get(load, load)}: TOP AT THE PINS + PARTITION'S OWN, WORST OF EACH INSTANCE RINGED"
    ir_map.draw(path, (die[2] - die[0], die[3] - die[1]), layers, outlines, marks, title, note,
                args.limit / 100 * supply, args.scale)


def summary(args):
    loads = args.loads
    top = {load: load_result(args.top, load) for load in loads}
    paths = {}
    for item in args.path:
        instance, run = item.split("=", 1)
        paths[instance] = {load: load_result(run, load) for load in loads}
    supply, scale = args.supply, args.load_scale

    def share(volts):
        return volts / supply * 100

    def figure(volts):
        return f"{volts * 1e3:6.2f} {share(volts):5.2f}%"

    failures = []
    rows = {}
    for load in loads:
        for instance in sorted(paths):
            for net in NETS:
                pins = top[load]["nets"][net]["pins"].get(instance)
                if pins is None:
                    fail(f"{args.top}/{load}: no drop at the pins of {instance}")
                own = paths[instance][load]["nets"][net]["worst"]["drop"]
                total = pins["drop"] + own
                rows[instance, net, load] = (pins["drop"], own, total)
                where = f"{load} load, {instance} {net}"
                if share(pins["drop"]) > args.top_share:
                    failures.append(f"{where}: top drop at the pins {share(pins['drop']):.2f}% "
                                    f"over the top's share of {args.top_share}%")
                if share(own) > args.path_share:
                    failures.append(f"{where}: partition's own drop {share(own):.2f}% "
                                    f"over its share of {args.path_share}%")
                if share(total) > args.limit:
                    failures.append(f"{where}: total {share(total):.2f}% over {args.limit}% "
                                    f"({share(total * scale):.2f}% at {scale}x over {args.limit * scale:.3g}%)")
        for net in NETS:
            worst = top[load]["nets"][net]["worst"]
            if share(worst["drop"]) > args.top_share:
                failures.append(f"{load} load, top {net}: worst {share(worst['drop']):.2f}% at {worst['name']} "
                                f"over the top's share of {args.top_share}%")

    if args.maps:
        for load in loads:
            folder = os.path.join(args.maps, load)
            os.makedirs(folder, exist_ok=True)
            for net in NETS:
                shutil.copy(os.path.join(args.top, load, f"{net}.png"), os.path.join(folder, f"aare_aclr_{net}.png"))
                worst_instance = max((instance for instance in paths),
                                     key=lambda instance: rows[instance, net, load][2])
                shutil.copy(os.path.join(paths[worst_instance][load]["run"], load, f"{net}.png"),
                            os.path.join(folder, f"aclr_path_{net}.png"))
                total_map(args, load, top[load], {instance: paths[instance][load] for instance in paths},
                          net, os.path.join(folder, f"total_{net}.png"))

    names = {"spec": "macros at the specification's draws", "signoff": "sign-off's load (Liberty + draws)"}
    lines = [
        "Static IR drop per partition instance and rail",
        "",
        f"supply {supply} V; limit {args.limit}% at full load ({args.limit * scale:.3g}% at {scale}x);",
        f"shares: top {args.top_share}% from the bumps to the partition pins, "
        f"partition {args.path_share}% from its pins to its cells",
        f"top: {args.top}, activity {top[loads[0]]['activity']}",
    ]
    for instance in sorted(paths):
        lines.append(f"{instance}: {paths[instance][loads[0]]['run']}, activity {paths[instance][loads[0]]['activity']}")
    if args.commit:
        lines.append(f"commit: {args.commit}")
    for path in dict.fromkeys(args.inputs or []):
        if not os.path.isfile(path):
            fail(f"{path}: input of the analysis is gone")
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        lines.append(f"input: {path} {stamp:%Y-%m-%d %H:%M} UTC")
    for load in loads:
        lines.append(f"power, {names.get(load, load)}: " + ", ".join(
            f"{instance} {paths[instance][load]['nets']['VDD']['power']:.3f} W" for instance in sorted(paths))
            + f", whole die {top[load]['nets']['VDD']['power']:.3f} W")

    width = 13 * 3 + 6
    lines += ["", "drops in mV and % of the supply: top at the instance's pins, partition's own worst, total"]
    header = f"{'instance':9} {'rail':4} {'load':5} | " + " | ".join(f"{names.get(load, load):^{width}}" for load in loads)
    lines += [header, "-" * len(header)]
    for instance in sorted(paths):
        for net in NETS:
            for factor_name, factor in (("full", 1.0), (f"{scale}x", scale)):
                cells = []
                for load in loads:
                    pins, own, total = rows[instance, net, load]
                    cells.append(f"{figure(pins * factor)} {figure(own * factor)} {figure(total * factor)}"
                                 .center(width))
                lines.append(f"{instance:9} {net:4} {factor_name:5} | " + " | ".join(cells))

    lines += ["", "worst of the top, from the bumps"]
    for load in loads:
        for net in NETS:
            worst = top[load]["nets"][net]["worst"]
            cells = top[load]["nets"][net]["cells"]
            lines.append(f"  {load} {net}: {figure(worst['drop'])} at {worst['name']} ({worst['x']:.1f}, {worst['y']:.1f}); "
                         f"top cells {figure(cells['drop'])} at {cells['name']}")
    lines += ["", "worst of each partition instance, in its own frame"]
    for load in loads:
        for instance in sorted(paths):
            lines.append(f"  {load} {instance}: " + "; ".join(
                f"{net} {figure(paths[instance][load]['nets'][net]['worst']['drop'])} at "
                f"{paths[instance][load]['nets'][net]['worst']['name']}" for net in NETS))
    spreads = [entry["tie_spread"] for result in [top[load] for load in loads]
               + [paths[instance][load] for instance in paths for load in loads]
               for entry in result["nets"].values()]
    lines += ["", f"block pins tied within {max(spreads) * 100:.2f}% of their drop (or of 1 mV); "
              "each block's figure is its highest sink's drop, at or above the tied drop"]
    lines += ["", "result: " + ("FAIL" if failures else "PASS")]
    lines += [f"  {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)

    print(text, end="")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="static IR drop per level, rail and partition instance")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("level", help="worst drops and maps of one analysis")
    one.add_argument("--run", required=True)
    one.add_argument("--level", required=True)
    one.add_argument("--loads", nargs="+", required=True)
    one.add_argument("--partition", default="aclr_path", help="master of the partition instances")
    one.add_argument("--supply", type=float, required=True)
    one.add_argument("--budget", type=float, required=True, help="share of the level, % of the supply")
    one.add_argument("--scale", type=float, default=2.0, help="map pixels per um")
    one.add_argument("--min-annotated", type=float, default=90.0,
                     help="% of the pins that a SAIF must annotate")
    one.set_defaults(handler=level)

    power = commands.add_parser("block-power", help="partition powers for the top's analysis")
    power.add_argument("--out", required=True)
    power.add_argument("--loads", nargs="+", required=True)
    power.add_argument("runs", nargs="+", help="INSTANCE=RUN")
    power.set_defaults(handler=block_power)

    total = commands.add_parser("summary", help="top and partition drops added per instance")
    total.add_argument("--top", required=True, help="run folder of the top")
    total.add_argument("--path", action="append", required=True, help="INSTANCE=RUN")
    total.add_argument("--loads", nargs="+", required=True)
    total.add_argument("--supply", type=float, required=True)
    total.add_argument("--limit", type=float, required=True, help="% at full load")
    total.add_argument("--top-share", type=float, required=True)
    total.add_argument("--path-share", type=float, required=True)
    total.add_argument("--load-scale", type=float, required=True)
    total.add_argument("--out", required=True)
    total.add_argument("--maps", help="folder for the maps of both levels and of the totals")
    total.add_argument("--commit", help="commit that the results came from")
    total.add_argument("--inputs", nargs="*", help="layout and activity files, listed with their dates")
    total.add_argument("--partition", default="aclr_path", help="master of the partition instances")
    total.add_argument("--scale", type=float, default=1.5, help="map pixels per um")
    total.set_defaults(handler=summary)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
