"""Shares of setup paths, from the JSON that scripts/path_shares.tcl writes: a report, not a check.

For each path: slack, launch and capture clock arrivals, clock-to-output, logic cell delay and count, buffer delay and
count (BUF and HB cells: repair, placement and hold buffers), wire delay, setup time and clock reconvergence
pessimism removed, all in ps, then startpoint and endpoint.
Usage: python3 scripts/path_shares.py paths.json > shares.txt
"""
import json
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


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_shares.py paths.json")
    with open(sys.argv[1]) as file:
        checks = json.load(file)["checks"]
    if not checks:
        sys.exit(f"no path in {sys.argv[1]}")
    print("slack launch capture clock_to_output logic logic_cells buffers buffer_cells wire setup crpr startpoint endpoint")
    for check in checks:
        row = shares(check)
        capture = "-" if row["capture"] is None else f"{row['capture']:.1f}"
        print(f"{row['slack']:.1f} {row['launch']:.1f} {capture} {row['clock_to_output']:.1f} {row['logic']:.1f} "
              f"{row['logic_cells']} {row['buffers']:.1f} {row['buffer_cells']} {row['wire']:.1f} {row['setup']:.1f} {row['crpr']:.1f} "
              f"{row['startpoint']} {row['endpoint']}")


if __name__ == "__main__":
    main()
