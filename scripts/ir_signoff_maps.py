#!/usr/bin/env python3
import argparse
import datetime
import json
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (.+) \((\S+), (\S+)\)$")
LOAD = "SIGN-OFF LOAD (LIBERTY + MACRO DRAWS)"


def fail(message):
    print(f"ir-signoff: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path, net, supply):
    if not os.path.isfile(path):
        fail(f"{path}: missing voltage file")
    names, points, drops = [], [], []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[2] or fields[1] != net:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            drop = supply - volts if net == "VDD" else volts
            # a network fed at the supply by ideal sources can neither gain nor lose more than it
            if not -1e-6 <= drop <= supply:
                fail(f"{path}:{number}: voltage {volts} V out of the rail's range")
            names.append(fields[0].replace("\\", ""))
            points.append((x, y))
            drops.append(drop)
    if not names:
        fail(f"{path}: no terminals")
    return {"path": path, "names": np.array(names), "points": np.array(points), "drops": np.array(drops)}


def read_report(path, level):
    if not os.path.isfile(path):
        fail(f"{path}: missing sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        notes = list(check["notes"])
        verdict = report["verdict"]
        name = report["name"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no IR check in the report ({error})")
    if name != level:
        fail(f"{path}: report of {name}, expected {level}")
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"{path}: no drop/{net} item")
        found = DROP_ITEM.match(item.get("text", ""))
        if found is None:
            fail(f"{path}: drop/{net} reads {item.get('text')!r}")
        percent, share, millivolts, where, x, y = found.groups()
        try:
            drops[net] = {"percent": float(percent), "share": float(share), "mv": float(millivolts),
                          "mv_text": millivolts, "name": where, "x": float(x), "y": float(y),
                          "status": item.get("status")}
        except ValueError:
            fail(f"{path}: drop/{net} reads {item['text']!r}")
    return {"path": path, "verdict": verdict, "status": check.get("status"), "notes": notes, "drops": drops}


def cross_check(level, net, rows, report, supply):
    """The worst row must be sign-off's own reported worst, in mV to 0.01 and by name."""
    reported = report["drops"][net]
    worst = float(rows["drops"].max()) * 1e3
    from_percent = reported["percent"] / 100 * supply * 1e3
    digits = len(reported["mv_text"].partition(".")[2])
    rounding = 0.5 * 10 ** -digits + 1e-9
    if abs(worst - from_percent) > 0.01 or abs(worst - reported["mv"]) > rounding:
        fail(f"{rows['path']}: worst {worst:.4f} mV, {report['path']} reports {reported['mv_text']} mV "
             f"({reported['percent']}%)")
    # rows are written to 1 uV, so ties at the worst are allowed
    tied = rows["names"][rows["drops"] * 1e3 >= worst - 0.0015]
    if reported["name"] not in tied:
        fail(f"{rows['path']}: {report['path']} reports its worst at {reported['name']}, "
             f"not among the worst rows {', '.join(str(name) for name in tied[:4])}")
    return f"{level} {net}: read {worst:.3f} mV, sign-off reports {reported['mv_text']} mV at {reported['name']}"


def worst_of(rows, keep=None):
    drops = rows["drops"] if keep is None else np.where(keep, rows["drops"], -np.inf)
    pick = int(np.argmax(drops))
    return {"drop": float(rows["drops"][pick]), "name": str(rows["names"][pick]),
            "x": float(rows["points"][pick, 0]), "y": float(rows["points"][pick, 1])}


def frame_of(*row_sets):
    high = np.max([rows["points"].max(axis=0) for rows in row_sets], axis=0)
    return float(np.ceil(high[0]) + 1), float(np.ceil(high[1]) + 1)


def figure(volts, supply):
    return f"{volts * 1e3:.2f} MV ({volts / supply * 100:.2f}%)"


def draw_level(path, frame, rows, keep, boxes, worst, title, note, budget, scale, supply, tags=()):
    layers = [(rows["points"][keep], rows["drops"][keep], (0, 0))]
    layers += [(np.array([point]), np.array([drop]), tile) for point, drop, tile in tags]
    label = f"{worst['drop'] * 1e3:.2f} MV, {worst['drop'] / supply * 100:.2f}%"
    ir_map.draw(path, frame, layers, boxes, [(worst["x"], worst["y"], label)], title, note, budget, scale)


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"{path} {moment:%Y-%m-%d %H:%M} UTC"


def main():
    parser = argparse.ArgumentParser(description="static IR per partition instance from sign-off's voltage files")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top-name", default="aare_aclr")
    parser.add_argument("--partition-name", default="aclr_path")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="% of the supply at full load")
    parser.add_argument("--load-scale", type=float, required=True)
    parser.add_argument("--top-share", type=float, required=True)
    parser.add_argument("--path-share", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--top-scale", type=float, default=1.25, help="map pixels per um")
    parser.add_argument("--partition-scale", type=float, default=3.0, help="map pixels per um")
    args = parser.parse_args()
    supply, scale = args.supply, args.load_scale

    def percent(volts):
        return volts / supply * 100

    # inputs
    reports = {args.top_name: read_report(os.path.join(args.top, "report.json"), args.top_name),
               args.partition_name: read_report(os.path.join(args.partition, "report.json"), args.partition_name)}
    files = {}
    for level, folder in ((args.top_name, args.top), (args.partition_name, args.partition)):
        for net in NETS:
            files[level, net] = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), net, supply)
    checks = [cross_check(level, net, files[level, net], reports[level], supply)
              for level in reports for net in NETS]

    # top drop at each instance
    at_instance = {}
    for net in NETS:
        names = files[args.top_name, net]["names"]
        for instance in args.instances:
            members = np.flatnonzero(names == instance)
            if len(members) != 1:
                fail(f"{files[args.top_name, net]['path']}: {len(members)} rows of {instance}, expected one")
            at_instance[instance, net] = (float(files[args.top_name, net]["drops"][members[0]]),
                                          files[args.top_name, net]["points"][members[0]])

    failures = []
    if args.top_share + args.path_share > args.limit + 1e-9:
        failures.append(f"shares {args.top_share}% + {args.path_share}% exceed the limit of {args.limit}%")
    level_worst = {}
    for net in NETS:
        for level, share in ((args.top_name, args.top_share), (args.partition_name, args.path_share)):
            worst = worst_of(files[level, net])
            level_worst[level, net] = worst
            if percent(worst["drop"]) > share:
                failures.append(f"{level} {net}: worst {percent(worst['drop']):.3f}% at {worst['name']} "
                                f"over its share of {share}%")
    rows = []
    for instance in args.instances:
        for net in NETS:
            top = at_instance[instance, net][0]
            own = level_worst[args.partition_name, net]
            total = top + own["drop"]
            passed = percent(total * scale) <= args.limit * scale
            rows.append((instance, net, top, own, total, passed))
            if not passed:
                failures.append(f"{instance} {net}: total {percent(total * scale):.3f}% at {scale}x load "
                                f"over the limit of {args.limit * scale:.3g}%")

    # maps
    maps = os.path.join(args.out, "maps")
    os.makedirs(maps, exist_ok=True)
    top_frame = frame_of(files[args.top_name, "VDD"], files[args.top_name, "VSS"])
    path_frame = frame_of(files[args.partition_name, "VDD"], files[args.partition_name, "VSS"])
    for net in NETS:
        top_rows = files[args.top_name, net]
        own_cells = ~np.isin(top_rows["names"], args.instances)
        worst = level_worst[args.top_name, net]
        # each instance as a tag filled with its drop, centred on its row, wide enough for the label
        tags, boxes = [], []
        for instance in args.instances:
            drop, (x, y) = at_instance[instance, net]
            label = f"{instance} {drop * 1e3:.2f} MV"
            width, height = (6 * len(label) + 6) / args.top_scale, 15 / args.top_scale
            tags.append(((x, y), drop, (width, height)))
            boxes.append((label, x - width / 2, y - height / 2, x + width / 2, y + height / 2))
        draw_level(os.path.join(maps, f"{args.top_name}_{net}.png"), top_frame, top_rows, own_cells, boxes, worst,
                   f"{args.top_name} {net}: WORST {figure(worst['drop'], supply)}",
                   f"{LOAD}, TOP'S OWN CELLS, EACH INSTANCE AT ITS TIED PINS",
                   args.top_share / 100 * supply, args.top_scale, supply, tags)

        path_rows = files[args.partition_name, net]
        everything = np.ones(len(path_rows["names"]), dtype=bool)
        worst = level_worst[args.partition_name, net]
        draw_level(os.path.join(maps, f"{args.partition_name}_{net}.png"), path_frame, path_rows, everything, [],
                   worst, f"{args.partition_name} {net}: WORST {figure(worst['drop'], supply)}",
                   f"{LOAD}, FED AT ITS OWN PINS, AT ({worst['x']:.1f}, {worst['y']:.1f})",
                   args.path_share / 100 * supply, args.partition_scale, supply)

        for instance in args.instances:
            offset = at_instance[instance, net][0]
            shifted = dict(path_rows, drops=path_rows["drops"] + offset)
            total = dict(worst, drop=worst["drop"] + offset)
            draw_level(os.path.join(maps, f"total_{instance}_{net}.png"), path_frame, shifted, everything, [], total,
                       f"{instance} {net} TOTAL: WORST {figure(total['drop'], supply)}",
                       f"{LOAD}, TOP {offset * 1e3:.2f} MV AT THE PINS + PARTITION'S OWN, "
                       f"AT {scale:g}X {figure(total['drop'] * scale, supply)}",
                       args.limit / 100 * supply, args.partition_scale, supply)

    # summary
    lines = [
        "Static IR drop per partition instance and rail, from sign-off's own voltage files",
        "",
        "The load is sign-off's own: the workload's activity with each macro at its Liberty power plus the",
        "specification's macro draw, which is higher than the specification's full load. The networks are",
        f"linear with ideal sources, so the drops at {scale:g} times that load are {scale:g} times those read.",
        "The top's drop at an instance is its one row in the top's voltage file, the node that ties all the",
        "instance's supply pins together. The partition's own worst comes from its run fed at its pins.",
        "",
        f"supply {supply} V; limit {args.limit * scale:.3g}% per rail at {scale:g}x load ({args.limit}% at full load)",
        f"shares at full load: top {args.top_share}%, partition {args.path_share}%, together at most {args.limit}%",
        f"commit: {args.commit}",
    ]
    lines += [f"report: {stamp(report['path'])}, verdict {report['verdict']}, IR check {report['status']}"
              for report in reports.values()]
    lines += [f"voltages: {stamp(rows_read['path'])}" for rows_read in files.values()]
    lines += [f"sign-off's note ({level}): {note}" for level, report in reports.items() for note in report["notes"]]

    def cell(volts):
        return f"{volts * 1e3:6.2f} {percent(volts):5.2f}%"

    header = (f"{'instance':9} {'rail':4} | {'top':>6} | {'partition':>9} | {'total':^13} | "
              f"{'total ' + format(scale, 'g') + 'x':^13} | {'limit':>5} | {'result':6} | partition's worst at")
    lines += ["", "drops in mV and % of the supply", header, "-" * len(header)]
    for instance, net, top, own, total, passed in rows:
        lines.append(f"{instance:9} {net:4} | {top * 1e3:6.2f} | {own['drop'] * 1e3:9.2f} | {cell(total)} | "
                     f"{cell(total * scale)} | {args.limit * scale:4.3g}% | {'pass' if passed else 'FAIL':6} | "
                     f"{own['name']} ({own['x']:.2f}, {own['y']:.2f})")

    lines += ["", "each level's worst at full load against its share"]
    for level, share in ((args.top_name, args.top_share), (args.partition_name, args.path_share)):
        for net in NETS:
            worst = level_worst[level, net]
            verdict = "pass" if percent(worst["drop"]) <= share else "FAIL"
            lines.append(f"  {level:9} {net}: {cell(worst['drop'])} of {share}% ({share / 100 * supply * 1e3:.2f} mV), "
                         f"{verdict}, at {worst['name']} ({worst['x']:.2f}, {worst['y']:.2f})")
    lines += ["", "cross-check with sign-off's reports"] + [f"  {check}" for check in checks]
    lines += ["", "result: " + ("FAIL" if failures else "PASS")] + [f"  {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
