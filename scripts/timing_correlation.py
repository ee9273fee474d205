#!/usr/bin/env python3
"""Slack of the layout steps against sign-off's at sign-off's worst endpoints."""
import argparse
import pathlib
import re
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"max": "setup", "min": "hold"}


def signoff_slacks(tsv, delay):
    slacks = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] != "slack" or fields[1] != delay:
            continue
        kind = fields[2]
        if delay == "max" and kind != "setup":
            continue
        if delay == "min" and kind != "hold":
            continue
        endpoint = fields[5]
        value = float(fields[4])
        slacks[endpoint] = min(value, slacks.get(endpoint, value))
    return slacks


ROW = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$")


def flow_slacks(report):
    slacks = {}
    for line in report.read_text().splitlines():
        match = ROW.match(line.strip())
        if match:
            endpoint = match.group(1)
            value = float(match.group(5))
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of scripts/timing_endpoints.tcl")
    parser.add_argument("--signoff", required=True, help="out folder of a sign-off run with timing")
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()
    flow = pathlib.Path(args.flow)
    signoff = pathlib.Path(args.signoff)

    print(f"{'mode':6} {'corner':5} {'check':6} {'ends':>5} {'found':>5} {'worst so':>9} {'worst flow':>10} "
          f"{'mean d':>7} {'min d':>7} {'max d':>7}")
    status = 0
    for mode in ("func", "bist", "shift"):
        for corner, corner_name in CORNERS.items():
            for delay, check in CHECKS.items():
                tsv = signoff / "timing" / mode / corner_name / "sta.tsv"
                report = flow / f"{mode}_{corner}_{delay}.rpt"
                if not tsv.is_file() or not report.is_file():
                    print(f"missing {tsv if not tsv.is_file() else report}")
                    status = 1
                    continue
                reference = signoff_slacks(tsv, delay)
                measured = flow_slacks(report)
                if not reference or not measured:
                    print(f"no slacks read for {mode} {corner} {check}")
                    status = 1
                    continue
                worst = sorted(reference, key=reference.get)[:args.count]
                differences = [measured[end] - reference[end] for end in worst if end in measured]
                if not differences:
                    print(f"{mode} {corner} {check}: none of the worst endpoints in the flow's report")
                    status = 1
                    continue
                print(f"{mode:6} {corner:5} {check:6} {len(worst):5d} {len(differences):5d} "
                      f"{reference[worst[0]]:9.3f} {min(measured.values()):10.3f} "
                      f"{statistics.mean(differences):7.3f} {min(differences):7.3f} {max(differences):7.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
