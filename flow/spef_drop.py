#!/usr/bin/env python3
"""Copy a SPEF without the *D_NET sections of the named nets.

Used by the ECO (flow/eco_prep.tcl, flow/eco.tcl): nets whose pins the ECO changed keep no stale
parasitics, so the repair session estimates them from placement. Names are compared without SPEF or
database escapes. Usage: spef_drop.py IN.spef NAMES.txt OUT.spef
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        index[fields[0]] = fields[1]
                    out.write(line)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET "):
                fields = line.split()
                key = fields[1]
                if key in index or plain(key) in wanted:
                    skipping = True
                    dropped += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if skipping:
        sys.exit(f"spef_drop: {source} ends inside a dropped net")
    missing = len(wanted) - dropped
    print(f"spef_drop: {dropped} of {len(wanted)} named nets dropped ({missing} not in the SPEF, new or unrouted)")


if __name__ == "__main__":
    main()
