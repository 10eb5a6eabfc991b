#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slack.py  Port slack of an ECO against its release
# ----------------------------------------------------------------------------

import argparse
import os
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


# Worst slack of each port group, setup and hold, from a sign-off path table
def worst_slacks(path, groups):
    if not os.path.exists(path):
        raise SystemExit(f"port_slack: {path} does not exist")
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise SystemExit(f"port_slack: {path}: unparsed line: {line.strip()}")
            limit, kind, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
            if not kind.startswith("output"):
                continue
            group = endpoint.split("[")[0]
            if group not in groups:
                continue
            key = (group, "setup" if limit == "max" else "hold")
            worst[key] = min(worst.get(key, slack), slack)
    for group in groups:
        for check in ("setup", "hold"):
            if (group, check) not in worst:
                raise SystemExit(f"port_slack: {path} holds no {check} slack of {group}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="sign-off timing folder of the release")
    parser.add_argument("--eco", required=True, help="sign-off timing folder of the ECO")
    parser.add_argument("--ports", nargs="+", default=["mod_dither", "mod_level"])
    parser.add_argument("--allowed-ns", type=float, default=0.008)
    parser.add_argument("--report-only", action="store_true",
                        help="give the change without a bar, for a new layout of the same function")
    args = parser.parse_args()

    failed = False
    print(f"{'corner':18s} {'ports':12s} {'check':6s} {'before':>9s} {'after':>9s} {'change':>8s}")
    for corner in CORNERS:
        release = worst_slacks(f"{args.release}/func/{corner}/sta.tsv", args.ports)
        eco = worst_slacks(f"{args.eco}/func/{corner}/sta.tsv", args.ports)
        for key in sorted(release):
            change = eco[key] - release[key]
            if args.report_only:
                verdict = ""
            else:
                verdict = "FAIL" if change < -args.allowed_ns else "ok"
            failed |= verdict == "FAIL"
            print(f"{corner:18s} {key[0]:12s} {key[1]:6s} {release[key]:+9.3f} {eco[key]:+9.3f} "
                  f"{change:+8.3f} {verdict}")
    if args.report_only:
        print("port-slack: change reported, without a bar")
        return
    if failed:
        print(f"port-slack: FAILED, a port group lost more than {args.allowed_ns} ns")
        sys.exit(1)
    print(f"port-slack: PASSED, no port group lost more than {args.allowed_ns} ns")


if __name__ == "__main__":
    main()
