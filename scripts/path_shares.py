"""Shares of setup paths, from the JSON that scripts/path_shares.tcl writes: a report, not a check.

For each path: slack, launch and capture clock arrivals, clock-to-output, logic cell delay and count, buffer delay and
count (BUF and HB cells: repair, placement and hold buffers), wire delay, setup time and clock reconvergence
pessimism removed, all in ps, then startpoint and endpoint.
With --endpoints FILE, only the paths to the endpoints listed there (one a line, as the JSON names them), each of which
must be found. With --summary, one line a class of endpoint instead: the mean of each column, the mean skew (launch less
capture less pessimism removed) and the worst slack. A class is a clock gate's enable, an SRAM address, or the
register's name up to its first index.
Usage: python3 scripts/path_shares.py [--endpoints FILE] [--summary] paths.json > shares.txt
"""
import argparse
import json
import re
import sys


def ps(seconds):
    return seconds * 1e12


def shares(check):
    points = check["source_path"]
    # a path from an input port has no launch clock path: its first point is the port, at its input delay
    if check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"]
    else:
        launch = points[0]["arrival"]
        points = points[1:]
    previous = launch
    clock_to_output = None
    logic = buffers = wire = 0.0
    logic_cells = buffer_cells = 0
    for point in points:
        delay = point["arrival"] - previous
        previous = point["arrival"]
        # a driver pin carries the net's capacitance; an input pin does not
        if "capacitance" in point:
            if clock_to_output is None:
                clock_to_output = delay
            elif point["cell"].startswith(("BUF", "HB")):
                buffers += delay
                buffer_cells += 1
            else:
                logic += delay
                logic_cells += 1
        else:
            wire += delay
    if clock_to_output is None:
        raise ValueError(f"no driver on the path to {check['endpoint']}")
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else None
    return {
        "slack": ps(check["slack"]),
        "launch": ps(launch),
        "capture": ps(capture) if capture is not None else None,
        "clock_to_output": ps(clock_to_output),
        "logic": ps(logic),
        "logic_cells": logic_cells,
        "buffers": ps(buffers),
        "buffer_cells": buffer_cells,
        "wire": ps(wire),
        "setup": ps(check["margin"]),
        "crpr": ps(check["crpr"]),
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
    }


def endpoint_class(endpoint):
    if endpoint.endswith("/ENA"):
        return "clock gate enable"
    if "/addr_in" in endpoint:
        return "SRAM address"
    name = endpoint.rsplit("/", 1)[0]
    return re.sub(r"(\[.*)?_reg$", "", name.split("[", 1)[0])


def summary(rows):
    classes = {}
    for row in rows:
        classes.setdefault(endpoint_class(row["endpoint"]), []).append(row)
    lines = ["class paths worst_slack clock_to_output logic logic_cells buffers buffer_cells wire setup skew"]
    for name, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1])):
        count = len(members)

        def mean(key):
            return sum(row[key] for row in members) / count

        skew = sum(row["launch"] - row["capture"] - row["crpr"] for row in members) / count
        lines.append(f"{name} {count} {min(row['slack'] for row in members):.1f} {mean('clock_to_output'):.1f} "
                     f"{mean('logic'):.1f} {mean('logic_cells'):.1f} {mean('buffers'):.1f} {mean('buffer_cells'):.1f} "
                     f"{mean('wire'):.1f} {mean('setup'):.1f} {skew:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="shares of setup paths")
    parser.add_argument("--endpoints", help="file of endpoints to keep, one a line")
    parser.add_argument("--summary", action="store_true", help="one line a class of endpoint")
    parser.add_argument("paths", help="JSON from scripts/path_shares.tcl")
    args = parser.parse_args()
    with open(args.paths) as file:
        checks = json.load(file)["checks"]
    if not checks:
        sys.exit(f"no path in {args.paths}")
    rows = [shares(check) for check in checks]
    if args.endpoints:
        with open(args.endpoints) as file:
            wanted = [line.strip() for line in file if line.strip()]
        by_endpoint = {row["endpoint"]: row for row in rows}
        missing = [endpoint for endpoint in wanted if endpoint not in by_endpoint]
        if missing:
            sys.exit(f"{len(missing)} endpoints have no path in {args.paths}, the first {missing[0]}")
        rows = [by_endpoint[endpoint] for endpoint in wanted]
    if args.summary:
        print("\n".join(summary(rows)))
        return
    print("slack launch capture clock_to_output logic logic_cells buffers buffer_cells wire setup crpr startpoint endpoint")
    for row in rows:
        capture = "-" if row["capture"] is None else f"{row['capture']:.1f}"
        print(f"{row['slack']:.1f} {row['launch']:.1f} {capture} {row['clock_to_output']:.1f} {row['logic']:.1f} "
              f"{row['logic_cells']} {row['buffers']:.1f} {row['buffer_cells']} {row['wire']:.1f} {row['setup']:.1f} {row['crpr']:.1f} "
              f"{row['startpoint']} {row['endpoint']}")


if __name__ == "__main__":
    main()
