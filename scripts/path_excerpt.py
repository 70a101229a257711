#!/usr/bin/env python3
"""Worst path of each mode, corner and check from sign-off's timing reports, as a run-record excerpt."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing", help="sign-off's timing folder, holding MODE/CORNER/{setup,hold}.rpt")
parser.add_argument("--title", required=True, help="first line of the excerpt, naming the run")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="SS,FF")
parser.add_argument("--full", default="func,SS,setup", help="MODE,CORNER,CHECK whose worst path is given whole")
parser.add_argument("--out", required=True)
args = parser.parse_args()

KEEP = re.compile(r"data arrival time|clock uncertainty|reconvergence|library (setup|hold) time"
                  r"|data required time|max_delay|min_delay|slack \(")


def fail(message):
    sys.exit(f"path excerpt: {message}")


def worst_path(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if not blocks:
        fail(f"{path} holds no path")
    worst = None
    for block in blocks:
        found = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            fail(f"{path}: a path without a slack line, starting {block.splitlines()[0]!r}")
        slack = float(found.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block)
    return worst


def excerpt(block):
    lines = block.splitlines()
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    kept = []
    for line in lines:
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            kept.append(line)
        elif f" {start}/" in line or f" {end}/" in line or KEEP.search(line):
            if line not in kept[-1:]:
                kept.append(line)
    return kept


full = tuple(args.full.split(","))
out = [args.title, ""]
whole = None
for mode in args.modes.split(","):
    for corner in args.corners.split(","):
        for check in ("setup", "hold"):
            path = os.path.join(args.timing, mode, corner, f"{check}.rpt")
            slack, block = worst_path(path)
            out.append(f"== {mode} {corner} {check}: {slack * 1000:+.1f} ps")
            out.extend(excerpt(block))
            out.append("")
            if (mode, corner, check) == full:
                whole = (f"== full path, {mode} {corner} {check}", block.rstrip())
if whole is None:
    fail(f"{args.full} is not among the modes and corners read")
out.extend(whole)

with open(args.out, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"path excerpt: {args.out} from {args.timing}")
