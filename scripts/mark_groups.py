#!/usr/bin/env python3
# ============================================================================
# mark_groups.py : spare groups marked on a layout picture
# ============================================================================

"""Draws a circle at the middle of each spare group on a picture that
flow/picture.tcl saved of the whole die, at its resolution, and a dot on
each spare cell that an ECO's spare map used."""

import argparse
import json
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.5)
    parser.add_argument("--used", action="append", default=[],
                        help="MAP:COLOUR, a spare map's report whose used spares get dots of that colour")
    args = parser.parse_args()

    with open(args.def_path) as stream:
        head = stream.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    size = subprocess.run(["identify", "-format", "%w %h", args.png], capture_output=True, text=True)
    if not units or not die or size.returncode != 0:
        print("FAIL mark_groups: no units or die in the DEF, or the picture cannot be read")
        return 1
    dbu = float(units.group(1))
    width_um = (int(die.group(3)) - int(die.group(1))) / dbu
    height_um = (int(die.group(4)) - int(die.group(2))) / dbu
    width, height = (int(value) for value in size.stdout.split())

    # The die stands in the middle of the picture
    margin_x = (width - width_um / args.um_per_pixel) / 2
    margin_y = (height - height_um / args.um_per_pixel) / 2
    circles = []
    for group in json.loads(pathlib.Path(args.plan).read_text())["groups"]:
        x, y = group["middle_um"]
        px = margin_x + x / args.um_per_pixel
        py = height - (margin_y + y / args.um_per_pixel)
        circles.append(f"circle {px:.1f},{py:.1f} {px + 4:.1f},{py:.1f}")
    subprocess.run(["convert", args.png, "-fill", "none", "-stroke", "red", "-strokewidth", "2",
                    "-draw", " ".join(circles), args.png], check=True)
    print(f"mark_groups: {len(circles)} groups marked on {args.png}")

    # Used spares
    if args.used:
        with open(args.def_path) as stream:
            text = stream.read()
        places = {match.group(1): (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
                  for match in re.finditer(r"^\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                           text, re.M)}
        for entry in args.used:
            path, colour = entry.rsplit(":", 1)
            spares = sorted({use["spare"] for use in json.loads(pathlib.Path(path).read_text())["assigned"].values()})
            missing = [spare for spare in spares if spare not in places]
            if missing:
                print(f"FAIL mark_groups: used spares not in the DEF: {missing[:5]}")
                return 1
            dots = []
            for spare in spares:
                x, y = places[spare]
                px = margin_x + x / args.um_per_pixel
                py = height - (margin_y + y / args.um_per_pixel)
                dots.append(f"circle {px:.1f},{py:.1f} {px + 1.5:.1f},{py:.1f}")
            subprocess.run(["convert", args.png, "-fill", colour, "-stroke", colour, "-strokewidth", "1",
                            "-draw", " ".join(dots), args.png], check=True)
            print(f"mark_groups: {len(spares)} used spares of {path} marked in {colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
