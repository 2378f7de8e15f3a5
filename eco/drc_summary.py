#!/usr/bin/env python3
"""Summarise a detailed-route violation report (detailed_route -output_drc): counts by type and layer, the nets
named most often, and the count in each cell of a coarse grid over the die, so that a route that does not end clean
shows where and on what it stopped. A line that the parser does not know stops it with an error."""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s*srcs: ?(.*)$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")
OTHER = re.compile(r"^\s*(congestion information|comment|sym|note):?.*$")


def parse(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1).strip(), "srcs": [], "box": None, "layer": None}
                violations.append(current)
                continue
            if current is None:
                raise SystemExit(f"{path}:{number}: text before the first violation: {line!r}")
            match = SRCS.match(line)
            if match:
                current["srcs"] = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match:
                current["box"] = tuple(float(value) for value in match.groups()[:4])
                current["layer"] = match.group(5)
                continue
            if OTHER.match(line):
                continue
            raise SystemExit(f"{path}:{number}: line not understood: {line!r}")
    for violation in violations:
        if violation["box"] is None:
            raise SystemExit(f"{path}: a {violation['type']} violation has no bbox")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--grid", type=float, default=20.0, help="grid pitch in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    violations = parse(args.report)
    print(f"{len(violations)} violations in {args.report}")
    kinds = collections.Counter((v["type"], v["layer"]) for v in violations)
    print("by type and layer:")
    for (kind, layer), count in kinds.most_common():
        print(f"  {count:6d}  {kind} on {layer}")
    nets = collections.Counter(src for v in violations for src in v["srcs"])
    print(f"objects named most often (of {len(nets)}):")
    for name, count in nets.most_common(args.top):
        print(f"  {count:6d}  {name}")
    cells = collections.Counter()
    for v in violations:
        x = (v["box"][0] + v["box"][2]) / 2
        y = (v["box"][1] + v["box"][3]) / 2
        cells[(int(x // args.grid), int(y // args.grid))] += 1
    print(f"grid cells of {args.grid:g} um with violations (x0, y0 in um):")
    for (gx, gy), count in cells.most_common(args.top):
        print(f"  {count:6d}  ({gx * args.grid:g}, {gy * args.grid:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
