#!/usr/bin/env python3
# ============================================================================
# hold_routes.py : held wiring for an ECO route, and its splice
# ============================================================================

"""The router moves the wires of neighbouring nets when it routes an ECO's
nets. To keep them, the ECO's nets are routed in a copy of the layout in
which every other routed net is a special net, whose wires the router does
not touch, and only the ECO's nets are then taken back into the layout.

hold:   DEF of the layout -> DEF in which every routed net but the named
        ones is special, and the global routing guides of the named nets
splice: DEF of the layout, DEF routed from the held copy -> DEF whose named
        nets take the routed wiring"""

import argparse
import pathlib
import re
import sys


class RouteError(Exception):
    pass


# ============================================================================
# DEF sections
# ============================================================================

def section(text, name):
    """Start and end offsets of a DEF section, its header line included."""
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise RouteError(f"no {name} section")
    return start.start(), end.end()


def net_entries(body):
    """Net name to entry text (from '-' to ';') of a NETS section body."""
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order


def read_nets(text):
    start, end = section(text, "NETS")
    header_end = text.index("\n", start) + 1
    body_end = text.rindex("END NETS", start, end)
    return start, end, net_entries(text[header_end:body_end])


# ============================================================================
# Wiring
# ============================================================================

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
ELEMENT = re.compile(
    rf"(?:\+ ROUTED|NEW)\s+(\S+)(\s+TAPER)?\s+{POINT}(?:\s+{POINT})?"
    rf"(?:\s+(?!RECT\b|NEW\b)([A-Za-z_][\w$]*))?(?:\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\))?")


def special_wiring(name, entry, widths):
    """Entry of a routed net rewritten as a special net with the same shapes.
    Segment ends are drawn half a width beyond their points, as a regular
    wire's are."""
    head = entry[:entry.index("+ ROUTED")] if "+ ROUTED" in entry else None
    if head is None:
        return None
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
    wiring = entry[entry.index("+ ROUTED"):].rstrip().rstrip(";")
    paths = []
    rects = []
    consumed = 0
    for match in ELEMENT.finditer(wiring):
        if wiring[consumed:match.start()].strip():
            raise RouteError(f"{name}: cannot read '{wiring[consumed:match.start()].strip()[:60]}'")
        consumed = match.end()
        layer, _, x1, y1, x2, y2, via, rx1, ry1, rx2, ry2 = match.groups()
        if layer not in widths:
            raise RouteError(f"{name}: no width for layer {layer}")
        width = widths[layer]
        x1, y1 = int(x1), int(y1)
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            if y1 == y2:
                low, high = sorted((x1, x2))
                paths.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
            elif x1 == x2:
                low, high = sorted((y1, y2))
                paths.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
            else:
                raise RouteError(f"{name}: diagonal segment on {layer}")
            end_x, end_y = x2, y2
        else:
            end_x, end_y = x1, y1
        if via:
            paths.append(f"{layer} 0 ( {end_x} {end_y} ) {via}")
        if rx1 is not None:
            low_x, low_y = end_x + int(rx1), end_y + int(ry1)
            high_x, high_y = end_x + int(rx2), end_y + int(ry2)
            # A special rectangle needs one even side, so an odd one grows
            # by one step of the manufacturing grid, which only widens the
            # obstacle
            if (high_x - low_x) % 2 and (high_y - low_y) % 2:
                high_x += 5
            rects.append(f"+ RECT {layer} ( {low_x} {low_y} ) ( {high_x} {high_y} )")
    if wiring[consumed:].strip():
        raise RouteError(f"{name}: cannot read '{wiring[consumed:].strip()[:60]}'")
    lines = [head]
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines.extend("      NEW " + path for path in paths[1:])
    lines.extend("      " + rect for rect in rects)
    return "\n".join(lines) + " ;"


def layer_widths(lef_path):
    widths = {}
    text = pathlib.Path(lef_path).read_text()
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            widths[match.group(1)] = round(float(width.group(1)) * 1000)
    if not widths:
        raise RouteError(f"{lef_path}: no routing layer widths")
    return widths


# ============================================================================
# Modes
# ============================================================================

def pins_of(entry):
    head = entry[:entry.index("+ ROUTED")] if "+ ROUTED" in entry else entry
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def hold(def_text, routed_again, widths, start_text=None):
    start, end, (entries, order) = read_nets(def_text)
    old_entries = read_nets(start_text)[2][0] if start_text else {}
    kept = []
    special = []
    branched = 0
    for name in order:
        if name in routed_again:
            entry = entries[name]
            # A tapped net that only gained pins carries its old wiring into
            # the copy, for the router to branch from
            old = old_entries.get(name)
            if old and "+ ROUTED" in old and "+ ROUTED" not in entry and pins_of(old) <= pins_of(entry):
                wiring = old[old.index("+ ROUTED"):].rstrip().rstrip(";").rstrip()
                entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + wiring + " ;"
                branched += 1
            kept.append(entry)
            continue
        rewritten = special_wiring(name, entries[name], widths)
        if rewritten is None:
            kept.append(entries[name])
        else:
            special.append(rewritten)
    missing = sorted(set(routed_again) - set(order))
    if missing:
        raise RouteError(f"nets to route not in the layout: {', '.join(missing)}")

    nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS"
    text = def_text[:start] + nets + def_text[end:]
    special_start, special_end = section(text, "SPECIALNETS")
    block = text[special_start:special_end]
    count = int(re.match(r"SPECIALNETS (\d+)", block).group(1))
    body = block[block.index("\n") + 1:block.rindex("END SPECIALNETS")]
    block = f"SPECIALNETS {count + len(special)} ;\n" + body + "\n".join(special) + "\nEND SPECIALNETS"
    return text[:special_start] + block + text[special_end:], len(special), branched


def splice(def_text, routed_text, nets):
    start, end, (entries, order) = read_nets(def_text)
    _, _, (routed, _) = read_nets(routed_text)
    for name in nets:
        if name not in routed or "+ ROUTED" not in routed[name]:
            raise RouteError(f"net {name} is not routed in the held copy")
        old_head = entries[name][:entries[name].index("+ ROUTED")] if "+ ROUTED" in entries[name] \
            else entries[name].rstrip().rstrip(";")
        new_head = routed[name][:routed[name].index("+ ROUTED")]
        if old_head.split() != new_head.split():
            raise RouteError(f"net {name} has other pins in the held copy")
        entries[name] = routed[name]
    nets_text = f"NETS {len(order)} ;\n" + "\n".join(entries[name] for name in order) + "\nEND NETS"
    return def_text[:start] + nets_text + def_text[end:]


def guides_of(text, nets):
    """The guide file's entries of the given nets."""
    lines = text.splitlines()
    kept = []
    found = set()
    index = 0
    while index < len(lines):
        if index + 1 < len(lines) and lines[index + 1] == "(" and lines[index] not in ("(", ")"):
            end = lines.index(")", index)
            if lines[index].strip() in nets:
                kept.extend(lines[index:end + 1])
                found.add(lines[index].strip())
            index = end + 1
        else:
            index += 1
    missing = sorted(set(nets) - found)
    if missing:
        raise RouteError(f"no guides for {', '.join(missing)}")
    return "\n".join(kept) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route")
    parser.add_argument("--lef", help="technology LEF, for hold")
    parser.add_argument("--guides", help="global routing guides of the layout, for hold")
    parser.add_argument("--guides-out", help="guides of the nets to route, for hold")
    parser.add_argument("--routed", help="DEF routed from the held copy, for splice")
    parser.add_argument("--keep-from", help="DEF before the patch, whose wiring tapped nets keep, for hold")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The database writes bus brackets unescaped; the DEF and guides escape them
    nets = [re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in pathlib.Path(arguments.nets).read_text().split()]
    text = pathlib.Path(arguments.def_path).read_text()
    try:
        if arguments.mode == "hold":
            start_text = pathlib.Path(arguments.keep_from).read_text() if arguments.keep_from else None
            result, count, branched = hold(text, set(nets), layer_widths(arguments.lef), start_text)
            pathlib.Path(arguments.guides_out).write_text(
                guides_of(pathlib.Path(arguments.guides).read_text(), set(nets)))
            print(f"hold_routes: {count} nets held as special, {len(nets)} left to route")
            if start_text:
                print(f"hold_routes: {branched} of them keep their wiring from {arguments.keep_from}")
        else:
            result = splice(text, pathlib.Path(arguments.routed).read_text(), nets)
            print(f"hold_routes: {len(nets)} nets taken from {arguments.routed}")
    except RouteError as error:
        print(f"hold_routes: {error}", file=sys.stderr)
        return 1
    pathlib.Path(arguments.out).write_text(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
