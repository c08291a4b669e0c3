#!/usr/bin/env python3
# ============================================================================
# utilization.py : standard-cell utilization of a placed layout
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]

# Physical cells that hold no logic
LEFT_OUT_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
LEFT_OUT_NAMES = re.compile(r"fill|decap|tap", re.I)


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lefs(paths):
    """Class, subclass and size of every macro, and the size of every site."""
    macros, sites = {}, {}
    for path in paths:
        kind, name = None, None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"class": "", "subclass": "", "size": None}
            elif name and words[0] == "CLASS" and kind == "MACRO" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
                macros[name]["subclass"] = words[2] if len(words) > 2 else ""
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                kind, name = None, None
    return macros, sites


def read_def(path):
    """Units, rows and components of a DEF, without its nets."""
    layout = {"dbu": None, "rows": [], "components": []}
    section = None
    statement = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    step = words[11:13] if len(words) > 12 and words[10] == "STEP" else ["0", "0"]
                    layout["rows"].append((words[2], int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[9]), int(step[0]), int(step[1])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                section = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
                if match:
                    placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", match.group(3))
                    layout["components"].append((match.group(1), match.group(2), bool(placed)))
                statement = ""
    if layout["dbu"] is None:
        raise CheckError(f"{path} has no UNITS line")
    return layout


# ============================================================================
# Areas
# ============================================================================

def core_box(layout, sites):
    """Bounding box of every row, in um."""
    if not layout["rows"]:
        raise CheckError("the layout has no rows")
    boxes = []
    for site, x, y, orient, columns, rows, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sites[site]
        dbu = layout["dbu"]
        span_x = (columns - 1) * step_x / dbu + width
        span_y = (rows - 1) * step_y / dbu + height
        boxes.append((x / dbu, y / dbu, x / dbu + span_x, y / dbu + span_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def utilization(layout, macros, sites):
    missing = sorted({master for _, master, _ in layout["components"] if master not in macros})
    if missing:
        raise CheckError(f"no LEF macro for {', '.join(missing[:5])}")
    unplaced = [name for name, _, placed in layout["components"] if not placed]
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")

    figures = {"cells": 0, "cell_area": 0.0, "left_out": 0, "left_out_area": 0.0, "macros": 0, "macro_area": 0.0}
    for _, master, _ in layout["components"]:
        cell = macros[master]
        area = cell["size"][0] * cell["size"][1]
        if cell["class"] == "BLOCK":
            figures["macros"] += 1
            figures["macro_area"] += area
        elif cell["subclass"] in LEFT_OUT_CLASSES or LEFT_OUT_NAMES.search(master):
            figures["left_out"] += 1
            figures["left_out_area"] += area
        elif cell["class"] == "CORE":
            figures["cells"] += 1
            figures["cell_area"] += area
        else:
            raise CheckError(f"cannot count cell {master} of class {cell['class']}")
    box = core_box(layout, sites)
    figures["core_area"] = (box[2] - box[0]) * (box[3] - box[1])
    figures["core"] = box
    figures["free_area"] = figures["core_area"] - figures["macro_area"]
    if figures["free_area"] <= 0:
        raise CheckError("the macros fill the core")
    figures["utilization"] = 100.0 * figures["cell_area"] / figures["free_area"]
    return figures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of a placed or routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", default=LEFS)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    arguments = parser.parse_args()
    try:
        macros, sites = read_lefs(arguments.lef)
        figures = utilization(read_def(arguments.def_path), macros, sites)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    box = figures["core"]
    print(f"layout            {arguments.def_path}")
    print(f"core              {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um at ({box[0]:.2f}, {box[1]:.2f})")
    print(f"core area         {figures['core_area']:12.0f} um2")
    print(f"macro area        {figures['macro_area']:12.0f} um2  {figures['macros']} macros")
    print(f"free area         {figures['free_area']:12.0f} um2")
    print(f"cell area         {figures['cell_area']:12.0f} um2  {figures['cells']} cells")
    print(f"fill, tap, decap  {figures['left_out_area']:12.0f} um2  {figures['left_out']} cells, not counted")
    print(f"utilization       {figures['utilization']:12.1f} %   target {arguments.target:g} +- {arguments.tolerance:g}")
    if abs(figures["utilization"] - arguments.target) > arguments.tolerance:
        print(f"FAIL utilization {figures['utilization']:.1f}% is off the target by more than {arguments.tolerance:g} points")
        return 1
    print("PASS utilization")
    return 0


if __name__ == "__main__":
    sys.exit(main())
