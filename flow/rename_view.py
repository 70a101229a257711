"""Copy the final netlist, SPEF or GDS into the hand-off under the view's name."""

import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["verilog", "spef", "gds"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="staurolite_tq", help="the top of the final database")
parser.add_argument("--name", required=True, help="the view's name")
args = parser.parse_args()


# A part-written view is removed, so that make does not take it for a finished one
def fail(message):
    if os.path.exists(args.target):
        os.remove(args.target)
    sys.exit(f"rename view: {args.source}: {message}, {args.target} not written")


def write(text):
    with open(args.target, "w") as handle:
        handle.write(text)


# Netlist: the top's module line. A module below the top would keep its name in both
# blocks' netlists, so a netlist that is not flat stops here.
if args.kind == "verilog":
    with open(args.source) as handle:
        netlist = handle.read()
    modules = re.findall(r"^module\s+(\S+)\s*\(", netlist, re.M)
    if modules != [args.top]:
        fail(f"modules {modules}, where the flat netlist of {args.top} alone was expected")
    if args.name != args.top and re.search(rf"\b{args.name}\b", netlist):
        fail(f"{args.name} is already used in the netlist")
    write(re.sub(rf"^module\s+{args.top}\s*\(", f"module {args.name} (", netlist, flags=re.M))

# Parasitics: the *DESIGN line of the header
elif args.kind == "spef":
    with open(args.source) as source, open(args.target, "w") as target:
        named = False
        for line in source:
            if line.startswith("*DESIGN "):
                if line.strip() != f'*DESIGN "{args.top}"':
                    fail(f"header names {line.strip()}, not {args.top}")
                line = f'*DESIGN "{args.name}"\n'
                named = True
            target.write(line)
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
        if not named:
            fail("the header has no *DESIGN line")
        shutil.copyfileobj(source, target, 1 << 24)

# Layout: the top cell. The kit's cells, the SRAMs and the via cells keep their names.
else:
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, not {args.top} alone")
    if args.name == args.top:
        shutil.copyfile(args.source, args.target)
        sys.exit(0)
    if layout.cell(args.name) is not None:
        fail(f"a cell {args.name} is already there")
    cells = layout.cells()
    layout.top_cell().name = args.name
    layout.write(args.target)

    written = kdb.Layout()
    written.read(args.target)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [args.name] or written.cells() != cells or written.cell(args.top) is not None:
        fail(f"{args.target} reads back with {written.cells()} cells and top cells {tops}")
    print(f"rename view: top cell {args.top} written as {args.name}, {cells} cells in all")
