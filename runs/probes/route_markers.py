#!/usr/bin/env python3
"""Sorts the detailed router's markers (its -output_drc report) by rule,
layer, place and net.

Usage: route_markers.py REPORT [BIN_UM] [TOP]

Prints the count by rule, by layer, by rule and layer, the TOP bins of
BIN_UM x BIN_UM um (default 20 um, 15 bins) with their leading rule and
layer, and the nets and instances named most often.  A line that the script
does not parse stops it with an error, so that a changed report format is
not read as fewer markers.
"""
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs:(.*)$")
BBOX = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                  r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")


def parse(path):
    markers = []
    rule = None
    srcs = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                rule = match.group(1).strip()
                srcs = []
                continue
            match = SRCS.match(line)
            if match and rule is not None:
                srcs = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match and rule is not None:
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                markers.append((rule, match.group(5), (x1 + x2) / 2,
                                (y1 + y2) / 2, srcs))
                rule = None
                continue
            sys.exit(f"{path}:{number}: line not parsed: {line!r}")
    if rule is not None:
        sys.exit(f"{path}: report ends inside a marker")
    return markers


def table(title, counter, total, top=None):
    print(f"\n{title}")
    for key, count in counter.most_common(top):
        print(f"  {count:8,d}  {100.0 * count / total:5.1f}%  {key}")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    binsize = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    top = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    markers = parse(sys.argv[1])
    total = len(markers)
    print(f"{total:,d} markers in {sys.argv[1]}")
    if total == 0:
        return
    table("by rule", collections.Counter(m[0] for m in markers), total)
    table("by layer", collections.Counter(m[1] for m in markers), total)
    table("by rule and layer",
          collections.Counter(f"{m[0]} on {m[1]}" for m in markers), total, top)
    bins = collections.defaultdict(list)
    for m in markers:
        bins[(int(m[2] // binsize), int(m[3] // binsize))].append(m)
    print(f"\nbusiest {binsize:g} um bins (x, y of the lower left corner)")
    ranked = sorted(bins.items(), key=lambda item: -len(item[1]))[:top]
    for (bx, by), members in ranked:
        lead = collections.Counter(f"{m[0]} on {m[1]}" for m in members)
        key, count = lead.most_common(1)[0]
        print(f"  {len(members):8,d}  x {bx * binsize:6.1f} y {by * binsize:6.1f}"
              f"  lead: {key} ({count:,d})")
    nets = collections.Counter()
    insts = collections.Counter()
    for m in markers:
        for src in set(m[4]):
            kind, _, name = src.partition(":")
            if kind == "net":
                nets[name] += 1
            elif kind in ("inst", "iterm", "instance"):
                insts[name.split("/")[0]] += 1
    table("nets named most often", nets, total, top)
    if insts:
        table("instances named most often", insts, total, top)


if __name__ == "__main__":
    main()
