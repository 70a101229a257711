#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, held to 32%."""
import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters_of(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError("COMPONENTS section has no end")
        masters = []
        for entry in section.group(2).split(";"):
            words = entry.split()
            if not words:
                continue
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"component entry not understood: {' '.join(words[:6])}")
            masters.append(words[2])
        if len(masters) != int(section.group(1)):
            raise ValueError(f"COMPONENTS declares {section.group(1)} entries and holds {len(masters)}")
        return masters
    if re.search(r"^\s*module\s", text, re.M):
        found = re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", text, re.M)
        return [master for master in found if master != "module"]
    raise ValueError("neither a DEF nor a Verilog netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF")
    args = parser.parse_args()
    try:
        masters = masters_of(args.layout)
    except (OSError, ValueError, IndexError) as error:
        print(f"slvt share: cannot read {args.layout}: {error}")
        return 1

    flavours = collections.Counter()
    left_out = collections.Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            flavours[match.group(1)] += 1
        else:
            left_out[master] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt share: no standard cells in {args.layout}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"standard cells by threshold flavour in {args.layout}, taps, fillers, decaps and macros left out")
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"{flavour:5s} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f}%")
    for master, count in sorted(left_out.items()):
        print(f"left out {master} {count}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt share {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
