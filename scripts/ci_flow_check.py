#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


class Unread(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unread(f"missing report {path}")
    return path.read_text(errors="replace")


def read_figures(path, names):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and not line.startswith(" "):
            figures[words[0]] = words[1]
    missing = [name for name in names if name not in figures]
    if missing:
        raise Unread(f"{path} has no {', '.join(missing)}")
    return figures


def read_pending(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def router_violations(flow, level):
    base = flow / "logs" / "asap7" / level / "base"
    log = read_text(base / "5_2_route.log")
    counts = re.findall(r"Number of violations = (\d+)", log)
    if not counts:
        raise Unread(f"{base / '5_2_route.log'} gives no count of violations")
    report = read_text(flow / "reports" / "asap7" / level / "base" / "5_route_drc.rpt")
    listed = report.count("violation type:")
    return max(int(counts[-1]), listed), f"{counts[-1]} at the router's last pass, {listed} in its report"


def unmatched_names(logs):
    names = set()
    for log in logs:
        for line in read_text(log).splitlines():
            if re.search(r"\[WARNING STA-\d+\] .*(not found|does nothing)", line):
                names.add(line.strip())
    return sorted(names)


def last_chain_clocks(logs):
    chains = {}
    for log in logs:
        for match in re.finditer(r"Chain (\d+): (\S+), \d+ flip-flops", read_text(log)):
            chains[int(match.group(1))] = match.group(2)
    if not chains:
        raise Unread("no scan chains in the logs of the flow")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="the level's layout folder")
    parser.add_argument("--reports", required=True, help="the level's own timing and layout reports")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--last-chain-clock", help="the clock whose flops alone the last chain holds")
    args = parser.parse_args()

    level = args.level
    flow = pathlib.Path(args.flow)
    reports = pathlib.Path(args.reports)
    results = []

    def item(key, bad, text):
        results.append((f"{level}_flow_{key}", bad, text))

    try:
        count, text = router_violations(flow, level)
        item("drc", count > 0, text)

        layout = read_figures(reports / "layout.rpt", ["illegal_macros", "unconnected_supply_pins", "unrouted_nets"])
        item("macros", int(layout["illegal_macros"]) > 0, f"{layout['illegal_macros']} illegal macros")
        item("supply", int(layout["unconnected_supply_pins"]) > 0,
             f"{layout['unconnected_supply_pins']} supply pins off their nets")
        item("unrouted", int(layout["unrouted_nets"]) > 0, f"{layout['unrouted_nets']} signal nets without wires")

        flow_logs = sorted((flow / "logs" / "asap7" / level / "base").glob("*.log"))
        timing_logs = [reports / f"{mode}_{corner}.log" for mode in args.modes for corner in args.corners]
        if not flow_logs:
            raise Unread(f"no logs of the flow under {flow}")
        unmatched = unmatched_names(flow_logs + timing_logs)
        item("unmatched", bool(unmatched), f"{len(unmatched)} constraints that match nothing"
             + "".join(f"\n      {line}" for line in unmatched[:10]))

        if args.last_chain_clock:
            chains = last_chain_clocks(flow_logs)
            last = max(chains)
            held = sorted(index for index, clock in chains.items() if clock == args.last_chain_clock)
            item("last_chain", held != [last], f"{args.last_chain_clock} on chains {held}, last chain {last}")

        for mode in args.modes:
            for corner in args.corners:
                figures = read_figures(reports / f"{mode}_{corner}.summary",
                                       ["setup_worst_ps", "setup_tns_ps", "hold_worst_ps", "hold_tns_ps",
                                        "unconstrained_endpoints"])
                for check in ("setup", "hold"):
                    worst = figures[f"{check}_worst_ps"]
                    if worst == "none":
                        item(f"{check}_{mode}_{corner}", True, "no path was timed")
                        continue
                    item(f"{check}_{mode}_{corner}", float(worst) < 0,
                         f"WNS {float(worst):.0f} ps, TNS {float(figures[f'{check}_tns_ps']):.0f} ps")
                unconstrained = int(figures["unconstrained_endpoints"])
                item(f"unconstrained_{mode}_{corner}", unconstrained > 0, f"{unconstrained} unconstrained endpoints")
    except (Unread, ValueError) as error:
        print(f"ERROR {level}: {error}")
        return 2

    pending = read_pending(args.pending)
    failed = 0
    for key, bad, text in results:
        if bad and key in pending:
            state = "pending"
        elif bad:
            state = "FAIL"
            failed += 1
        else:
            state = "pass"
        print(f"{state:8} {key}: {text}")
    keys = {key for key, _, _ in results}
    for key in sorted(pending):
        if key.startswith(f"{level}_flow_") and key not in keys:
            print(f"FAIL     {key}: listed as pending, but no such check")
            failed += 1
        elif key in keys and not next(bad for name, bad, _ in results if name == key):
            print(f"FAIL     {key}: listed as pending, but it passes; take the row out")
            failed += 1
    print(f"{level}: {len(results)} flow checks, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
