#!/usr/bin/env python3
"""Digest of a database's layout content, independent of the order of OpenDB's tables.

Reads the DEF and the guides file that eco/content.tcl writes. In the DEF, the statements of each section that is a
set (components, pins, vias, nets, special nets, blockages, non-default rules, regions, groups) are sorted; every
other line stays where it is. Guide lines are sorted by net. The digest is SHA-256 over that text. With --expect, the
digest is compared with the line for the given name in a file of 'digest name' lines ('#' starts a comment line),
and a difference, a missing line or a DEF that does not parse fails."""
import argparse
import hashlib
import re
import sys

SET_SECTIONS = {"COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS",
                "GROUPS"}
HEADER = re.compile(r"^([A-Z]+) (\d+) ;$")


def normalise(def_path):
    lines = []
    section = None
    count = 0
    statements = []
    current = []
    with open(def_path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                match = HEADER.match(line)
                if match and match.group(1) in SET_SECTIONS:
                    section, count = match.group(1), int(match.group(2))
                    statements, current = [], []
                lines.append(line)
                continue
            if line == "END " + section:
                if current:
                    raise SystemExit(f"{def_path}:{number}: statement not ended before END {section}")
                if len(statements) != count:
                    raise SystemExit(f"{def_path}: {section} declares {count} statements and holds {len(statements)}")
                lines.extend(sorted(statements))
                lines.append(line)
                section = None
                continue
            if not line:
                continue
            if not current and not line.startswith("- "):
                raise SystemExit(f"{def_path}:{number}: statement in {section} does not start with '- ': {line!r}")
            current.append(line)
            if line.endswith(";"):
                statements.append(" ".join(current))
                current = []
    if section is not None:
        raise SystemExit(f"{def_path}: section {section} has no END")
    if not lines or lines[-1] != "END DESIGN":
        raise SystemExit(f"{def_path}: no END DESIGN at the end")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--name", required=True, help="name of the database in the digest line")
    parser.add_argument("--expect", help="file of 'digest name' lines to compare with")
    args = parser.parse_args()
    lines = normalise(args.def_file)
    with open(args.def_file + ".guides") as handle:
        guides = sorted(line.rstrip("\n") for line in handle if line.strip())
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    digest.update(b"GUIDES\n")
    for line in guides:
        digest.update(line.encode() + b"\n")
    value = digest.hexdigest()
    print(f"{value}  {args.name}")
    if args.expect:
        expected = {}
        with open(args.expect) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f"{args.expect}:{number}: not 'digest name': {line!r}")
                expected[fields[1]] = fields[0]
        if args.name not in expected:
            raise SystemExit(f"{args.expect} has no digest for {args.name}")
        if expected[args.name] != value:
            print(f"{args.name}: content differs from {args.expect} ({expected[args.name][:8]})", file=sys.stderr)
            sys.exit(1)
        print(f"{args.name}: content equal")


if __name__ == "__main__":
    main()
