#!/usr/bin/env python3
"""Utilization of the L-shaped core: cell, tap and macro area over the core polygon."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def platform_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef",
             "fakeram_256x64.lef", "fakeram7_128x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files, in um."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    if not sizes:
        raise ValueError("no macro sizes in the LEF files")
    return sizes


def def_from_odb(odb):
    """Write a DEF of the database through openroad and return its path."""
    handle, path = tempfile.mkstemp(suffix=".def")
    os.close(handle)
    script = f"read_db {{{odb}}}\nwrite_def {{{path}}}\n"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script,
                            capture_output=True, text=True)
    if result.returncode != 0 or os.path.getsize(path) == 0:
        raise ValueError(f"openroad could not write a DEF of {odb}:\n{result.stdout}{result.stderr}")
    return path


def read_def(path):
    """Die polygon, rows, components, pins and net connections of a DEF, in DBU."""
    if path.endswith(".odb"):
        path = def_from_odb(path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "rows": [], "components": [], "pins": [], "nets": {}}
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    row_pattern = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for row in re.finditer(row_pattern, text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 0)))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no complete COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: component entry not understood: {' '.join(words[:6])}")
        component = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None, "orient": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            component["status"] = placed.group(1)
            component["x"], component["y"] = int(placed.group(2)), int(placed.group(3))
            component["orient"] = placed.group(4)
        design["components"].append(component)
    if len(design["components"]) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)} entries and holds "
                         f"{len(design['components'])}")

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1], "layer": None, "box": None, "use": "SIGNAL"}
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if layer and placed:
            x0, y0, x1, y1 = map(int, layer.groups()[1:])
            px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            corners = [orient_point(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
            pin["layer"] = layer.group(1)
            pin["box"] = (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                          px + max(c[0] for c in corners), py + max(c[1] for c in corners))
        design["pins"].append(pin)

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def inset(points, margin):
    """Move every edge of a rectilinear polygon inwards by margin."""
    if polygon_area(points) == 0:
        raise ValueError("die polygon has no area")
    signed = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    turn = 1 if signed > 0 else -1
    result = []
    count = len(points)
    for index, (x, y) in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % count]
        shifted = [x, y]
        for (ax, ay), (bx, by) in ((before, (x, y)), ((x, y), after)):
            dx, dy = (bx > ax) - (bx < ax), (by > ay) - (by < ay)
            shifted[0] += -dy * turn * margin
            shifted[1] += dx * turn * margin
        result.append((shifted[0], shifted[1]))
    return result


def core_polygon(design):
    """The die polygon moved in by the core margin that the rows show."""
    if not design["rows"]:
        raise ValueError("DEF has no rows, so the core is unknown")
    die_x = min(x for x, _ in design["die"])
    die_y = min(y for _, y in design["die"])
    margin = min(min(row[0] for row in design["rows"]) - die_x, min(row[1] for row in design["rows"]) - die_y)
    return inset(design["die"], margin)


def measure(design, sizes):
    dbu = design["dbu"]
    cells = taps = macros = left_out = 0.0
    unknown = set()
    for component in design["components"]:
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height, kind = sizes[component["master"]]
        area = width * height
        if kind == "BLOCK":
            macros += area
        elif component["master"].startswith("TAPCELL"):
            taps += area
        elif not component["master"].startswith(PHYSICAL_ONLY):
            cells += area
        else:
            left_out += area
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(sorted(unknown))}")
    core = polygon_area(core_polygon(design)) / dbu / dbu
    return {"cell_area_um2": cells, "tap_area_um2": taps, "macro_area_um2": macros, "core_area_um2": core,
            "utilization_pct": 100 * (cells + taps + macros) / core, "filler_area_um2": left_out}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF, or an odb read through openroad")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files with the cell sizes")
    args = parser.parse_args()
    try:
        design = read_def(args.layout)
        if len(design["die"]) != 6:
            raise ValueError(f"the die has {len(design['die'])} corners, not the six of the L")
        figures = measure(design, read_lef_sizes(args.lef or platform_lefs()))
        if figures["cell_area_um2"] == 0 or figures["macro_area_um2"] == 0:
            raise ValueError("no standard cells or no macros placed")
    except (OSError, ValueError, KeyError) as error:
        print(f"utilization: cannot measure {args.layout}: {error}")
        return 1

    print(f"utilization of the L core by standard cells, taps and SRAM macros in {args.layout}, fillers and decaps left out")
    for name, value in figures.items():
        print(f"{name:18s} {value:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
