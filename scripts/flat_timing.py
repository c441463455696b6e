#!/usr/bin/env python3
"""Flat timing of bfw_pair in one mode: setup at SS and hold at FF, with the chain link against the views."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CHECKS = {"SS": "setup", "FF": "hold"}


def fail(message):
    print(f"flat-timing: FAIL: {message}")
    sys.exit(1)


def run_session(role, corner, args):
    prefix = args.work / f"{role}_{corner}"
    environment = dict(os.environ, FLAT_ROLE=role, FLAT_CORNER=corner, FLAT_TOP_NETLIST=str(args.top_netlist),
                       FLAT_TOP_SPEF=str(args.top_spef), FLAT_SDC=str(args.sdc), FLAT_REPORTS=str(prefix),
                       PLATFORM_DIR=str(args.platform), FLAT_BLOCK_NETLIST=str(args.block_netlist),
                       FLAT_BLOCK_SPEF=str(args.block_spef),
                       FLAT_LIBERTY=str(args.views / f"bfw_{corner.lower()}.lib"))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(SCRIPTS / "flat_timing.tcl")]
    log = prefix.with_suffix(".log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{role} run at {corner} ran past {args.timeout} s (log {log})")
    figures = {}
    for line in log.read_text().splitlines():
        if line.startswith("flat-timing: FAIL") or " parasitics: " in line:
            print(line)
        match = re.match(rf"flat-timing: {role} {corner} unconstrained (\d+)$", line)
        if match:
            figures["unconstrained"] = int(match.group(1))
        match = re.match(rf"flat-timing: {role} {corner} (\w+) (worst|link) (\S+)(?: total (\S+))?$", line)
        if match:
            figures[match.group(2)] = float(match.group(3))
            if match.group(4):
                figures["total"] = float(match.group(4))
    if status != 0:
        fail(f"{role} run at {corner} stopped with status {status} (log {log})")
    if set(figures) != {"unconstrained", "worst", "total", "link"}:
        fail(f"no slack figures in {log}")
    print(f"flat-timing: {role} {corner} took {time.monotonic() - start:.0f} s")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--block-netlist", type=Path, required=True)
    parser.add_argument("--block-spef", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True, help="folder with bfw_ss.lib and bfw_ff.lib")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--mode", default="func", help="name of the SDC's mode, for the report")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("PLATFORM_DIR", "")))
    parser.add_argument("--corners", nargs="+", default=list(CHECKS), choices=list(CHECKS))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="s per run")
    args = parser.parse_args()

    inputs = [args.top_netlist, args.top_spef, args.block_netlist, args.block_spef, args.sdc]
    inputs += [args.views / f"bfw_{corner.lower()}.lib" for corner in args.corners]
    for path in inputs:
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    results = {}
    for corner in args.corners:
        results[corner] = (run_session("views", corner, args), run_session("flat", corner, args))

    print(f"flat-timing: {args.mode}, slack in ps, flat against the top's run through the views")
    print(f"  {'corner':<6} {'check':<6} {'flat worst':>10} {'flat total':>11} {'link flat':>10} "
          f"{'link views':>11} {'views - flat':>13} {'unconstrained':>13}")
    misses = []
    for corner, (views, flat) in results.items():
        check = CHECKS[corner]
        print(f"  {corner:<6} {check:<6} {flat['worst']:>10.1f} {flat['total']:>11.1f} {flat['link']:>10.1f} "
              f"{views['link']:>11.1f} {views['link'] - flat['link']:>13.1f} {flat['unconstrained']:>13}")
        if flat["worst"] < 0:
            misses.append(f"{check} at {corner}, worst {flat['worst']:.1f} ps")
        for role, figures in (("flat", flat), ("views", views)):
            if figures["unconstrained"]:
                misses.append(f"{figures['unconstrained']} unconstrained endpoints at {corner} ({role})")
    for corner in results:
        print(f"flat-timing: worst {CHECKS[corner]} paths across the link at {corner} (flat)")
        print((args.work / f"flat_{corner}_link.rpt").read_text().rstrip())
    print(f"flat-timing: full paths in {args.work}/flat_*_link_path.rpt and flat_*_worst.rpt")

    if misses:
        fail(f"flat timing in {args.mode} misses " + "; ".join(misses))
    print(f"flat-timing: {args.mode} PASS")


if __name__ == "__main__":
    main()
