#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare-cell groups placed from the register map
# ============================================================================

"""Chooses the centres of the spare groups on a routed layout, so that every
functional register lies within reach of a group, and writes the groups'
cells and tie nets for the layout stage."""

import argparse
import bisect
import json
import math
import os
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import FILL_PREFIXES, box_of, read_def, read_lef, read_settings  # noqa: E402


# DEF orientations by the database's names
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class PlanError(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

def read_mix(path, name):
    """Master and count pairs of a Tcl list that spans several lines."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^set\s+{name}\s+\{{(.*?)\}}", text, re.S | re.M)
    if not match:
        raise PlanError(f"{path} sets no {name}")
    words = match.group(1).split()
    if len(words) % 2:
        raise PlanError(f"{name} is not a list of master and count pairs")
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def input_pins(lef_paths, masters):
    """Input pins of each master, in LEF order."""
    pins = {master: [] for master in masters}
    seen = set()
    for path in lef_paths:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in pins else None
                if master:
                    seen.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                pins[master].append(pin)
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = sorted(set(masters) - seen)
    if missing:
        raise PlanError(f"no LEF macro for {missing[0]}")
    return pins


def read_rows(text):
    """Origin, end and orientation of every placement row, by its y."""
    rows = {}
    pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)
    for match in pattern.finditer(text):
        x, y, orient, count, step = match.groups()
        rows[int(y)] = (int(x), int(x) + int(count) * int(step), DEF_ORIENTS[orient])
    if not rows:
        raise PlanError("the layout has no rows")
    return rows


def signal_pins(lef_path, masters):
    """X span, in microns from the cell's origin, of every signal pin."""
    pins = {master: {} for master in masters}
    master = pin = None
    signal = False
    for line in pathlib.Path(lef_path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1] if words[1] in pins else None
        elif master and words[0] == "PIN":
            pin, signal = words[1], True
        elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            signal = False
        elif master and pin and signal and words[0] == "RECT":
            low, high = float(words[1]), float(words[3])
            old = pins[master].get(pin, (low, high))
            pins[master][pin] = (min(old[0], low), max(old[1], high))
        elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


class Sites:
    """Free sites of every row, and the sites that Metal1 or Metal2 wiring
    of signal nets crosses. A spare must not stand under Metal1 wiring,
    which it would short, and its pins must not lie under Metal2 wiring,
    since the routes beside the spares are held in place and a pin there
    would have no access."""

    def __init__(self, layout, text, cells, rows, margin):
        dbu = round(layout["dbu"])
        self.dbu = dbu
        self.rows = rows
        self.site = round(cells["sg13g2_fill_1"]["size"][0] * dbu)
        self.height = round(cells["sg13g2_fill_1"]["size"][1] * dbu)
        self.free = {}
        self.metal1 = {}
        self.metal2 = {}
        for y, (low, high, _orient) in rows.items():
            count = (high - low) // self.site
            self.free[y] = numpy.zeros(count, dtype=bool)
            self.metal1[y] = numpy.zeros(count, dtype=bool)
            self.metal2[y] = numpy.zeros(count, dtype=bool)
        for component in layout["components"].values():
            if component["master"].startswith(FILL_PREFIXES):
                box = box_of(component, cells, dbu)
                if box[1] not in rows:
                    raise PlanError(f"fill at y {box[1]} lies on no row")
                first = (box[0] - rows[box[1]][0]) // self.site
                self.free[box[1]][first:first + (box[2] - box[0]) // self.site] = True

        start = text.find("\nNETS ")
        end = text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            raise PlanError("the layout has no NETS section")
        origins = sorted(rows)
        element = re.compile(r"(?:ROUTED|NEW) (Metal1|Metal2) \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?")
        for match in element.finditer(text, start, end):
            layer, x, y, x_end, y_end, via = match.groups()
            x, y = int(x), int(y)
            if x_end is not None:
                x_end = x if x_end == "*" else int(x_end)
                y_end = y if y_end == "*" else int(y_end)
                masks = [self.metal1 if layer == "Metal1" else self.metal2]
                low_x, high_x, low_y, high_y = min(x, x_end), max(x, x_end), min(y, y_end), max(y, y_end)
            elif via and via.lower().startswith("via1"):
                masks = [self.metal1, self.metal2]
                low_x, high_x, low_y, high_y = x, x, y, y
            elif via and via.lower().startswith("via2"):
                masks = [self.metal2]
                low_x, high_x, low_y, high_y = x, x, y, y
            else:
                continue
            low_x, high_x, low_y, high_y = low_x - margin, high_x + margin, low_y - margin, high_y + margin
            index = max(bisect.bisect_right(origins, low_y - self.height), 0)
            while index < len(origins) and origins[index] < high_y:
                row = origins[index]
                if row + self.height > low_y:
                    origin = rows[row][0]
                    first = max((low_x - origin) // self.site, 0)
                    last = (high_x - origin) // self.site + 1
                    if last > first:
                        for mask in masks:
                            mask[row][first:last] = True
                index += 1

    def valid(self, y, width, pin_sites):
        """Start sites in row y where a cell of the given width in sites
        stands on free sites clear of Metal1, with its pins clear of Metal2."""
        free = self.free[y] & ~self.metal1[y]
        count = free.size - width + 1
        if count <= 0:
            return numpy.zeros(0, dtype=int)
        sums = numpy.concatenate(([0], numpy.cumsum(free)))
        good = (sums[width:] - sums[:-width]) == width
        for offset in pin_sites:
            good &= ~self.metal2[y][offset:offset + count]
        return numpy.flatnonzero(good)

    def place(self, width, pin_sites, centre_x, centre_y, span):
        """Nearest free place to the centre, in dbu, for a cell of the given
        width in sites, within span of the centre; None if there is none."""
        best = None
        for y, (origin, _high, orient) in self.rows.items():
            dy = abs(y + self.height / 2 - centre_y)
            if dy > span:
                continue
            candidates = self.valid(y, width, pin_sites)
            if not candidates.size:
                continue
            xs = origin + candidates * self.site + width * self.site / 2
            distances = numpy.hypot(xs - centre_x, dy)
            index = int(numpy.argmin(distances))
            if distances[index] <= span and (best is None or distances[index] < best[0]):
                best = (float(distances[index]), origin + int(candidates[index]) * self.site, y, orient)
        if best is None:
            return None
        _distance, x, y, orient = best
        first = (x - self.rows[y][0]) // self.site
        self.free[y][first:first + width] = False
        return x, y, orient


# ============================================================================
# Plan
# ============================================================================

def unit_of(name):
    return name.split(".", 1)[0]


def plan(layout, text, cells, lef_path, settings, spare_settings, mixes, pins):
    dbu = layout["dbu"]
    prefix = spare_settings["spare_prefix"]
    dense_units = str(spare_settings["spare_dense_units"]).split()
    reach = spare_settings["spare_reach_um"]
    dense_reach = spare_settings["spare_dense_reach_um"]
    grid = spare_settings["spare_grid_um"]
    window = spare_settings["spare_window_um"]
    halo = settings["macro_halo_um"]

    # Functional registers, macros and free sites
    registers = []
    macros = []
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in cells:
            raise PlanError(f"{name}: no LEF for {master}")
        box = [value / dbu for value in box_of(component, cells, dbu)]
        if cells[master]["class"].startswith("BLOCK"):
            macros.append(box)
        elif master.startswith("sg13g2_sdf") and not name.startswith(prefix):
            registers.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not registers:
        raise PlanError("the layout has no registers")
    if any(name.startswith(prefix) for name in layout["components"]):
        raise PlanError(f"the layout already holds cells named {prefix}*")

    area = {kind: sum(cells[master]["size"][0] * cells[master]["size"][1] * count for master, count in mix)
            for kind, mix in mixes.items()}

    # Free sites that a spare's pins can reach, on the candidate grid
    rows = read_rows(text)
    core = [min(row[0] for row in rows.values()) / dbu, min(rows) / dbu,
            max(row[1] for row in rows.values()) / dbu, (max(rows) + cells["sg13g2_fill_1"]["size"][1] * dbu) / dbu]
    sites = Sites(layout, text, cells, rows, round(spare_settings["spare_wire_margin_um"] * dbu))
    grid_columns = int(math.ceil((core[2] - core[0]) / grid))
    grid_rows = int(math.ceil((core[3] - core[1]) / grid))
    free = numpy.zeros((grid_columns, grid_rows))
    site_area = sites.site * sites.height / dbu / dbu
    for y, (origin, _high, _orient) in rows.items():
        open_sites = numpy.flatnonzero(sites.free[y] & ~sites.metal1[y] & ~sites.metal2[y])
        xs = (origin + open_sites * sites.site) / dbu
        columns = numpy.minimum(((xs - core[0]) / grid).astype(int), grid_columns - 1)
        row = min(int((y / dbu + sites.height / dbu / 2 - core[1]) / grid), grid_rows - 1)
        numpy.add.at(free[:, row], columns, site_area)
    # A centre needs a place for the flop, the widest cell, close by
    pin_spans = signal_pins(lef_path, {master for mix in mixes.values() for master, _ in mix}
                            | {spare_settings["spare_tie_cell"]})

    def pin_sites(master):
        found = set()
        for low, high in pin_spans[master].values():
            found.update(range(int(low * dbu) // sites.site, int(high * dbu) // sites.site + 1))
        return sorted(found)

    flop = max((master for mix in mixes.values() for master, _ in mix), key=lambda master: cells[master]["size"][0])
    flop_width = round(cells[flop]["size"][0] * dbu) // sites.site
    flop_places = numpy.zeros((grid_columns, grid_rows), dtype=bool)
    for y, (origin, _high, _orient) in rows.items():
        xs = (origin + (sites.valid(y, flop_width, pin_sites(flop)) + flop_width / 2) * sites.site) / dbu
        columns = numpy.minimum(((xs - core[0]) / grid).astype(int), grid_columns - 1)
        row = min(int((y / dbu + sites.height / dbu / 2 - core[1]) / grid), grid_rows - 1)
        flop_places[columns, row] = True
    reach_cells = int(round(spare_settings["spare_flop_near_um"] / grid))
    padded = numpy.pad(flop_places, reach_cells)
    flop_near = numpy.zeros_like(flop_places)
    for dx in range(-reach_cells, reach_cells + 1):
        for dy in range(-reach_cells, reach_cells + 1):
            flop_near |= padded[reach_cells + dx:reach_cells + dx + grid_columns,
                                reach_cells + dy:reach_cells + dy + grid_rows]

    span = max(1, int(round(window / grid / 2)))
    padded = numpy.pad(free, span)
    window_free = numpy.zeros_like(free)
    for dx in range(-span, span + 1):
        for dy in range(-span, span + 1):
            window_free += padded[span + dx:span + dx + grid_columns, span + dy:span + dy + grid_rows]

    candidates = []
    for column in range(grid_columns):
        for row in range(grid_rows):
            x = core[0] + (column + 0.5) * grid
            y = core[1] + (row + 0.5) * grid
            if any(box[0] - halo <= x <= box[2] + halo and box[1] - halo <= y <= box[3] + halo for box in macros):
                continue
            if window_free[column, row] < spare_settings["spare_free_factor"] * area["dense"]:
                continue
            if not flop_near[column, row]:
                continue
            candidates.append((x, y))
    if not candidates:
        raise PlanError("no candidate centre has room for a group")
    points = numpy.array(candidates)

    places = numpy.array([(x, y) for _, x, y in registers])
    places_um = places
    # The cover aims inside the reach, since a group's cells spread round its
    # centre as they are placed
    aim = spare_settings["spare_reach_margin_um"]
    limits = numpy.array([(dense_reach if unit_of(name) in dense_units else reach) - aim for name, _, _ in registers])
    distance = numpy.hypot(places[:, None, 0] - points[None, :, 0], places[:, None, 1] - points[None, :, 1])
    covers = distance <= limits[:, None]
    unreachable = ~covers.any(axis=1)
    if unreachable.any():
        index = int(numpy.argmax(unreachable))
        raise PlanError(f"{int(unreachable.sum())} registers have no candidate centre within reach, "
                        f"such as {registers[index][0]}")

    # Greedy cover: the centre that reaches the most registers not yet
    # reached, and among equals the one nearest to their middle
    uncovered = numpy.ones(len(registers), dtype=bool)
    chosen = []
    while uncovered.any():
        gains = covers[uncovered].sum(axis=0)
        best = gains.max()
        ties = numpy.flatnonzero(gains == best)
        middle = places[uncovered].mean(axis=0)
        pick = ties[numpy.argmin(numpy.hypot(points[ties, 0] - middle[0], points[ties, 1] - middle[1]))]
        chosen.append(int(pick))
        uncovered &= ~covers[:, pick]

    # Local search: a group that reaches no register alone is dropped, and
    # two groups whose registers one centre reaches are merged into it
    def alone(groups):
        count = covers[:, groups].sum(axis=1)
        return count
    changed = True
    while changed:
        changed = False
        count = alone(chosen)
        for pick in sorted(chosen, key=lambda pick: int((covers[:, pick] & (count == 1)).sum())):
            if not (covers[:, pick] & (count == 1)).any():
                chosen.remove(pick)
                count = alone(chosen)
                changed = True
        for first in list(chosen):
            if first not in chosen:
                continue
            for second in list(chosen):
                if second == first or second not in chosen:
                    continue
                if numpy.hypot(*(points[first] - points[second])) > 2 * reach:
                    continue
                rest = [pick for pick in chosen if pick not in (first, second)]
                orphans = ~covers[:, rest].any(axis=1)
                merged = numpy.flatnonzero(covers[orphans].all(axis=0))
                if merged.size:
                    chosen = rest + [int(merged[0])]
                    changed = True
                    break

    # Each register belongs to its nearest group; a group whose registers
    # are mostly of the late-change units takes the dense mix
    nearest = numpy.argmin(distance[:, chosen], axis=1)
    groups = []
    order = sorted(range(len(chosen)), key=lambda index: (-points[chosen[index], 1], points[chosen[index], 0]))
    for number, index in enumerate(order):
        members = numpy.flatnonzero(nearest == index)
        units = {}
        for member in members:
            unit = unit_of(registers[member][0])
            units[unit] = units.get(unit, 0) + 1
        dense = sum(units.get(unit, 0) for unit in dense_units)
        kind = "standard"
        if members.size and (dense / members.size >= spare_settings["spare_dense_share"]
                             or dense >= spare_settings["spare_dense_registers"]):
            kind = "dense"
        x, y = points[chosen[index]]
        groups.append({"name": f"{prefix}_g{number:02d}", "x_um": round(float(x), 2), "y_um": round(float(y), 2),
                       "kind": kind, "registers": int(members.size),
                       "units": dict(sorted(units.items(), key=lambda item: -item[1])[:4])})

    # Cells and tie nets of each group
    tie = spare_settings["spare_tie_cell"]
    loads = int(settings["tie_max_loads"])
    for group in groups:
        group["cells"] = []
        inputs = []
        for master, count in mixes[group["kind"]]:
            short = master.replace("sg13g2_", "")
            for copy in range(count):
                name = f"{group['name']}_{short}_{copy}"
                group["cells"].append({"name": name, "master": master})
                inputs.extend((name, pin) for pin in pins[master])
        group["ties"] = []
        for number in range(0, len(inputs), loads):
            tie_name = f"{group['name']}_tie_{number // loads}"
            group["cells"].append({"name": tie_name, "master": tie})
            group["ties"].append({"cell": tie_name, "net": f"{tie_name}_lo", "loads": inputs[number:number + loads]})

    # Sites for the cells: the largest first, nearest to the centre, then
    # each tie cell nearest to the pins that it ties, so its net stays short
    span = spare_settings["spare_group_span_um"] * dbu
    for group in groups:
        ties = {tie["cell"]: tie for tie in group["ties"]}
        order = sorted((cell for cell in group["cells"] if cell["name"] not in ties),
                       key=lambda cell: -cells[cell["master"]]["size"][0])
        order += [cell for cell in group["cells"] if cell["name"] in ties]
        placed = {}
        for cell in order:
            master = cell["master"]
            width = round(cells[master]["size"][0] * dbu) // sites.site
            centre = (group["x_um"] * dbu, group["y_um"] * dbu)
            if cell["name"] in ties:
                loads = [placed[name] for name, _pin in ties[cell["name"]]["loads"]]
                centre = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
            where = sites.place(width, pin_sites(master), centre[0], centre[1], span)
            if where is None:
                where = sites.place(width, pin_sites(master), centre[0], centre[1], 2 * span)
            if where is None:
                raise PlanError(f"{cell['name']}: no free site within {span / dbu:g} um of its place")
            cell["x"], cell["y"], cell["orient"] = where
            placed[cell["name"]] = (where[0] + width * sites.site / 2, where[1] + sites.height / 2)
    height = sites.height

    # Reach as placed: each register to the nearest group's middle
    middles = []
    for group in groups:
        xs = [(cell["x"] + cells[cell["master"]]["size"][0] * dbu / 2) / dbu for cell in group["cells"]]
        ys = [(cell["y"] + height / 2) / dbu for cell in group["cells"]]
        group["middle_um"] = [round(sum(xs) / len(xs), 2), round(sum(ys) / len(ys), 2)]
        group["spread_um"] = round(max(math.hypot(x - group["middle_um"][0], y - group["middle_um"][1])
                                       for x, y in zip(xs, ys)), 1)
        middles.append(group["middle_um"])
    middles = numpy.array(middles)
    reached = numpy.hypot(places_um[:, None, 0] - middles[None, :, 0], places_um[:, None, 1] - middles[None, :, 1]).min(axis=1)
    worst = int(numpy.argmax(reached))
    reach_figures = {"worst_um": round(float(reached[worst]), 1), "worst_register": registers[worst][0],
                     "mean_um": round(float(reached.mean()), 1)}
    if reached[worst] > reach:
        raise PlanError(f"{registers[worst][0]} lies {reached[worst]:.1f} um from the nearest group as placed")

    return {"groups": groups, "registers": len(registers), "reach": reach_figures,
            "placed_cells": sum(1 for component in layout["components"].values()
                                if not component["master"].startswith(FILL_PREFIXES)
                                and not cells[component["master"]]["class"].startswith("BLOCK")),
            "area_um2": {kind: round(value, 2) for kind, value in area.items()}}


# ============================================================================
# Output
# ============================================================================

def write_tcl(result, path):
    lines = ["# Generated by scripts/spare_plan.py from the routed layout; do not edit", "",
             "set spare_groups {"]
    for group in result["groups"]:
        cells = " ".join(f"{{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}}}"
                         for cell in group["cells"])
        ties = " ".join(f"{{{tie['cell']} {tie['net']} {{{' '.join(f'{{{name} {pin}}}' for name, pin in tie['loads'])}}}}}"
                        for tie in group["ties"])
        lines.append(f"    {{{group['name']} {group['x_um']} {group['y_um']} {group['kind']} {{{cells}}} {{{ties}}}}}")
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Plan the spare groups of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spare-settings", default="flow/spare_settings.tcl")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
    try:
        for lef in lefs:
            if not lef.is_file():
                raise PlanError(f"LEF {lef} is missing")
        settings = read_settings(args.settings)
        spare_settings = read_settings(args.spare_settings)
        mixes = {"standard": read_mix(args.spare_settings, "spare_mix_standard"),
                 "dense": read_mix(args.spare_settings, "spare_mix_dense")}
        masters = {master for mix in mixes.values() for master, _ in mix}
        pins = input_pins(lefs[:1], masters)
        cells = read_lef(lefs)
        layout = read_def(args.def_file)
        text = pathlib.Path(args.def_file).read_text()
        result = plan(layout, text, cells, lefs[0], settings, spare_settings, mixes, pins)
    except PlanError as error:
        print(f"FAIL {error}")
        return 1

    spares = sum(len(group["cells"]) for group in result["groups"])
    share = 100.0 * spares / result["placed_cells"]
    result["spare_cells"] = spares
    result["share_pct"] = round(share, 2)
    result["tie_nets"] = sum(len(group["ties"]) for group in result["groups"])
    write_tcl(result, args.tcl)
    pathlib.Path(args.report).write_text(json.dumps(result, indent=1) + "\n")

    kinds = [group["kind"] for group in result["groups"]]
    print(f"reach as placed: worst {result['reach']['worst_um']} um ({result['reach']['worst_register']}), "
          f"mean {result['reach']['mean_um']} um; widest group spread "
          f"{max(group['spread_um'] for group in result['groups'])} um")
    print(f"{len(kinds)} groups ({kinds.count('dense')} dense, {kinds.count('standard')} standard), "
          f"{spares} cells, {share:.2f}% of {result['placed_cells']} placed cells, {result['tie_nets']} tie nets")
    low, high = spare_settings["spare_share_min_pct"], spare_settings["spare_share_max_pct"]
    if not low <= share <= high:
        print(f"FAIL spare cells are {share:.2f}% of the placed cells, not within {low:g} to {high:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
