#!/usr/bin/env python3
"""Probe of *Top grid, compared*: the top's drop at sign-off's workload power,
from two PDNSim runs of runs/probes/top_grid_variants.tcl on one grid (PADS and
KIT_RC set): one with every cell and partition drawing current, one (OWN) with
the partitions at zero. The grid is linear, so at each node the partitions'
share is the difference of the two, and the top's own share is scaled from the
timer's default activity to sign-off's workload (SCALE, the ratio of the top's
own power in sign-off's run 50, 37.3 mW, to the timer's 217 mW on run 81's
placement). Prints the worst node of the top's own cells and each partition's
node. The flow does not use it.

usage: top_grid_drop.py FOLDER SCALE VARIANT...
"""
import csv
import sys

PARTS = ("u_ctx", "u_buf0", "u_buf1", "u_buf2", "u_buf3")


def load(path, net):
    with open(path) as handle:
        rows = list(csv.reader(handle))[1:]
    if not rows:
        sys.exit(f"no nodes in {path}")
    drops = {}
    for row in rows:
        volts = float(row[5])
        drops[(row[0], row[1], row[3], row[4])] = 0.7 - volts if net == "VDD" else volts
    return drops


def main():
    folder, scale, variants = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    if not variants:
        sys.exit(__doc__)
    for variant in variants:
        for net in ("VDD", "VSS"):
            full = load(f"{folder}/{variant}_k_p_{net}.csv", net)
            own = load(f"{folder}/{variant}_k_p_o_{net}.csv", net)
            if full.keys() != own.keys():
                sys.exit(f"{variant} {net}: the two runs have different nodes")
            est = {key: (full[key] - own[key]) + scale * own[key] for key in full}
            cells = [(drop, key) for key, drop in est.items() if key[0] not in PARTS]
            worst, where = max(cells)
            over = sum(1 for drop, _ in cells if drop > 0.014)
            parts = " ".join(f"{key[0]}={est[key] / 0.7 * 100:.1f}%" for key in est if key[0] in PARTS)
            print(f"{variant:8s} {net} own worst {worst * 1000:5.1f} mV ({worst / 0.7 * 100:4.2f}%)"
                  f" at {where[0]} {where[2]},{where[3]}; own nodes over 2%: {over}; {parts}")


if __name__ == "__main__":
    main()
