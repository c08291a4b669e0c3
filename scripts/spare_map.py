#!/usr/bin/env python3
# ============================================================================
# spare_map.py : ECO patch gates mapped onto free spare cells
# ============================================================================

"""Takes a patch synthesized to the spare cells' types and gives each of its
gates the nearest free spare cell of that type in the routed layout. Writes
the connections for the metal-only stage: the spare cells' pins leave their
tie nets and join the patch's nets, and the changed registers take their
new next-state nets.

A new register of the patch takes the nearest free spare flop. Its clock
joins the nearest ungated leaf net of clk_core with a free load, and its
reset and scan enable come from a spare BUF8 that takes over one load of a
full net of the matching tree. The new flops are stitched into the scan
chain beside them, in front of the nearest chain flop."""

import argparse
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_def  # noqa: E402
from scan_shift import read_netlist  # noqa: E402


class MapError(Exception):
    pass


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
FANOUT_LIMIT = 8
WEAK_LOADS = 3


def drivers(layout):
    """Driver of each net: a cell output or a port."""
    result = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner == "PIN" or pin in OUTPUT_PINS:
                result[net] = (owner, pin)
                break
    return result


def root_of(net, layout, driver, pins):
    """Port at the top of a buffer tree, and whether a clock gate is on the
    way, from a net up through buffers and inverters."""
    gated = False
    for _step in range(64):
        owner, pin = driver.get(net, (None, None))
        if owner is None:
            return None, gated
        if owner == "PIN":
            return pin, gated
        master = layout["components"][owner]["master"]
        if pin == "GCLK":
            gated = True
            net = pins[owner].get("CLK")
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            net = pins[owner].get("A")
        else:
            return owner, gated
    return None, gated


def tree_nets(top, layout, driver, pins):
    """Every net of the buffer tree below a net."""
    nets = {top}
    stack = [top]
    while stack:
        net = stack.pop()
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN" or pin in OUTPUT_PINS:
                continue
            master = layout["components"][owner]["master"]
            if master.startswith("sg13g2_buf") and pin == "A":
                for out_pin in ("X",):
                    below = pins[owner].get(out_pin)
                    if below and below not in nets:
                        nets.add(below)
                        stack.append(below)
    return nets


def map_flops(patch, layout, pins, places, spares, used, prefix, net_places, far, chosen=None, refined=False):
    """Spare flops for the patch's new registers, with their clock, reset,
    scan enable and chain connections. Returns the uses and the moved pins."""
    if not patch.get("flops"):
        return {}, []
    driver = drivers(layout)
    components = layout["components"]
    uses = {}
    moved = []

    # Flops, each on the nearest free spare flop to its unit's registers
    flop_master = "sg13g2_sdfrbpq_1"
    placed = []
    for flop in patch["flops"]:
        anchor = places[flop["near"]]
        free = [spare for spare in spares.get(flop_master, []) if spare not in used]
        if chosen and flop["register"] in chosen:
            free = [chosen[flop["register"]]]
        if not free:
            raise MapError(f"no free spare flop is left for {flop['register']}")
        spare = min(free, key=lambda spare: (far(places[spare]) + math.dist(places[spare], anchor), spare))
        used[spare] = flop["register"]
        uses[flop["register"]] = {"spare": spare, "master": flop_master,
                                  "pins": {"D": flop["D"], "Q": flop["Q"]},
                                  "distance_um": round(math.dist(places[spare], anchor), 1)}
        for net in (flop["D"], flop["Q"]):
            net_places.setdefault(net, []).append(places[spare])
        placed.append((flop, spare))

    # Clock: the nearest ungated clk_core leaf net with a free load, by the
    # distance to its leaf buffer
    loads = {net: len(connections) - 1 for net, connections in layout["nets"].items()}
    leaves = []
    for net, connections in layout["nets"].items():
        owner, pin = driver.get(net, (None, None))
        sinks = [(load, load_pin) for load, load_pin in connections if load != owner]
        if not sinks or not all(load_pin == "CLK" and components[load]["master"].startswith("sg13g2_sdf")
                                and not load.startswith("spare_") for load, load_pin in sinks):
            continue
        if owner in (None, "PIN") or not components[owner]["master"].startswith("sg13g2_buf"):
            continue
        root, gated = root_of(net, layout, driver, pins)
        if root == "clk_core" and not gated:
            leaves.append(net)
    for flop, spare in placed:
        free = [net for net in leaves if loads[net] < FANOUT_LIMIT]
        if not free:
            raise MapError("no ungated clk_core leaf net has a free load")
        net = min(free, key=lambda net: (math.dist(places[driver[net][0]], places[spare]), net))
        loads[net] += 1
        uses[flop["register"]]["pins"]["CLK"] = net

    # Reset and scan enable: a spare BUF8 on a full net of the tree that
    # serves the unit's registers takes over the load nearest to it, and
    # drives that load and up to seven new flops
    share = FANOUT_LIMIT - 1
    order = sorted(placed, key=lambda item: (places[item[1]][0], places[item[1]][1], item[1]))
    chunks = [order[index:index + share] for index in range(0, len(order), share)]
    for pin_name, kind in (("RESET_B", "reset"), ("SCE", "scan")):
        anchor_net = pins[placed[0][0]["near"]][pin_name]
        top = root_net(anchor_net, driver, pins, layout)
        tree = tree_nets(top, layout, driver, pins)
        leaf_nets = [net for net in tree
                     if any(pin == pin_name and components[owner]["master"].startswith("sg13g2_sdf")
                            and not owner.startswith("spare_")
                            for owner, pin in layout["nets"][net])]
        if not leaf_nets:
            raise MapError(f"the {kind} tree of {placed[0][0]['near']} has no flop loads")
        taken_loads = set()
        for number, chunk in enumerate(chunks):
            centre = (sum(places[spare][0] for _f, spare in chunk) / len(chunk),
                      sum(places[spare][1] for _f, spare in chunk) / len(chunk))
            free = [spare for spare in spares.get("sg13g2_buf_8", []) if spare not in used]
            if not free:
                raise MapError(f"no free spare BUF8 is left for the {kind} tree")
            buffer = min(free, key=lambda spare: (far(places[spare]) + math.dist(places[spare], centre), spare))

            def nearest_load(net):
                return min(((math.dist(places[owner], places[buffer]), owner)
                            for owner, pin in layout["nets"][net]
                            if pin == pin_name and components[owner]["master"].startswith("sg13g2_sdf")
                            and not owner.startswith("spare_") and owner not in taken_loads),
                           default=(math.inf, None))

            source = min(leaf_nets, key=lambda net: (nearest_load(net), net))
            _distance, taken = nearest_load(source)
            if taken is None:
                raise MapError(f"the {kind} tree has no flop load left to take over")
            taken_loads.add(taken)
            new_net = f"{prefix}_net_{kind}_{number}"
            label = f"{kind}_buffer" if number == 0 else f"{kind}_buffer_{number}"
            used[buffer] = f"{kind} buffer"
            uses[label] = {"spare": buffer, "master": "sg13g2_buf_8",
                           "pins": {"A": source, "X": new_net},
                           "distance_um": round(math.dist(places[buffer], centre), 1)}
            moved.append({"instance": taken, "pin": pin_name, "net": new_net, "old_net": source})
            for flop, _spare in chunk:
                uses[flop["register"]]["pins"][pin_name] = new_net

    # Scan: the new flops in a path from the nearest chain flop's scan
    # input, and that flop's scan input from the last of them
    chain = [owner for owner, component in components.items()
             if component["master"].startswith("sg13g2_sdf") and not owner.startswith("spare_")
             and "SCD" in pins.get(owner, {})
             and driver.get(pins[owner]["SCD"], (None, None))[1] == "Q"
             and root_of(pins[owner]["CLK"], layout, driver, pins)[0] == "clk_core"]
    if not chain:
        raise MapError("no clk_core chain flop found")
    centre = (sum(places[spare][0] for _f, spare in placed) / len(placed),
              sum(places[spare][1] for _f, spare in placed) / len(placed))
    after = min(chain, key=lambda owner: (math.dist(places[owner], centre), owner))
    scan_input = pins[after]["SCD"]
    here = places[driver[scan_input][0]]
    order = []
    left = list(placed)
    last = min(left, key=lambda item: (math.dist(places[item[1]], places[after]), item[1])) if refined else None
    if last is not None:
        left.remove(last)
    while left:
        step = min(left, key=lambda item: (math.dist(places[item[1]], here), item[1]))
        order.append(step)
        left.remove(step)
        here = places[step[1]]
    if last is not None:
        order.append(last)
    previous = scan_input
    for flop, _spare in order:
        uses[flop["register"]]["pins"]["SCD"] = previous
        previous = flop["Q"]
    moved.append({"instance": after, "pin": "SCD", "net": previous, "old_net": scan_input})
    return uses, moved


# Macro heights in um, from their LEF
MACRO_HEIGHTS = {}


def read_macro_heights(paths):
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                MACRO_HEIGHTS[name] = float(words[3])


def root_net(net, driver, pins, layout):
    """Top net of the buffer tree that a net belongs to."""
    for _step in range(64):
        owner, pin = driver.get(net, (None, None))
        if owner in (None, "PIN"):
            return net
        master = layout["components"][owner]["master"]
        if not master.startswith("sg13g2_buf"):
            return net
        net = pins[owner]["A"]
    return net


def free_spares(layout, prefix, tie_pattern):
    """Spare cells whose inputs are all on tie nets and whose outputs drive
    nothing, by master."""
    pins = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pins.setdefault(owner, {})[pin] = net
    spares = {}
    for name, component in layout["components"].items():
        if not name.startswith(prefix) or "_tie_" in name or "_fill_" in name:
            continue
        connected = pins.get(name, {})
        if all(tie_pattern.fullmatch(net) for net in connected.values()):
            spares.setdefault(component["master"], []).append(name)
    return spares, pins


# ============================================================================
# Refinement by estimated delay
# ============================================================================

# Slow-corner delay model of the refinement: intrinsic delay in ns and drive
# resistance in ns per pF. Layout cells take their drive from the name.
DRIVE = {"sg13g2_inv_2": (0.12, 4.0), "sg13g2_nand2_1": (0.20, 8.0), "sg13g2_nor2_1": (0.25, 10.0),
         "sg13g2_a21oi_1": (0.25, 10.0), "sg13g2_o21ai_1": (0.25, 10.0), "sg13g2_mux2_1": (0.35, 6.0),
         "sg13g2_xor2_1": (0.40, 8.0), "sg13g2_xnor2_1": (0.40, 8.0), "sg13g2_buf_8": (0.20, 1.0),
         "sg13g2_sdfrbpq_1": (0.45, 3.5)}
WIRE_PF_PER_UM = 0.00015
PIN_PF = 0.003
CLOCK_NS = 1.8
UNKNOWN_NS = 3.0
TARGET_NS = 7.0
SLEW_FACTOR = 1.5
SLEW_AIM_NS = 2.0
CAPACITY = {"sg13g2_inv_2": 0.6, "sg13g2_buf_8": 2.4}
CAP_AIM = 0.8


def drive_of(master):
    if master in DRIVE:
        return DRIVE[master]
    size = re.search(r"_(\d+)$", master)
    return 0.25, 8.0 / max(1, int(size.group(1)) if size else 1)


def capacity_of(master):
    """Liberty's max_capacitance of an output, in pF, from the drive in the name."""
    if master in CAPACITY:
        return CAPACITY[master]
    size = re.search(r"_(\d+)$", master)
    return 0.3 * (int(size.group(1)) if size else 1)


def refine(cells, fixed, sources, source_limits, endpoints, start, candidates, places, rounds, seed=1):
    """Moves patch cells between free spares of their type, by simulated
    annealing on the estimated worst arrival at the patch's endpoints, the
    arrivals over a target and the wire length. Returns the new choice and
    the estimates before and after."""
    import random
    rng = random.Random(seed)
    net_cells = {}
    for name, cell in cells.items():
        for net in cell["pins"].values():
            net_cells.setdefault(net, []).append(name)
    nets = sorted(set(net_cells) | set(fixed))

    # Gates in an order where each input's driver comes first
    out_of = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                out_of[net] = name
    order, state = [], {}

    def visit(name):
        if state.get(name) == 2:
            return
        if state.get(name) == 1:
            raise MapError(f"the patch has a loop through {name}")
        state[name] = 1
        if cells[name]["kind"] == "gate":
            for pin, net in cells[name]["pins"].items():
                if pin not in OUTPUT_PINS and net in out_of:
                    visit(out_of[net])
        state[name] = 2
        order.append(name)

    for name in sorted(cells):
        visit(name)

    strength = {net: resistance for net, (_base, resistance) in sources.items()}
    capacity = {net: limit for net, limit in source_limits.items()}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                strength[net] = drive_of(cell["master"])[1]
                capacity[net] = capacity_of(cell["master"])

    def cost(choice):
        where = {name: places[spare] for name, spare in choice.items()}
        load, wire = {}, 0.0
        for net in nets:
            points = fixed.get(net, []) + [where[name] for name in net_cells.get(net, [])]
            if len(points) < 2:
                load[net] = PIN_PF
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            length = (max(xs) - min(xs) + max(ys) - min(ys)) * (1 + 0.3 * max(0, len(points) - 2))
            wire += length
            load[net] = WIRE_PF_PER_UM * length + PIN_PF * (len(points) - 1)
        arrival = {net: base + resistance * load.get(net, 0.0) for net, (base, resistance) in sources.items()}
        for name in order:
            cell = cells[name]
            intrinsic, resistance = drive_of(cell["master"])
            if cell["kind"] == "flop":
                arrival[cell["pins"]["Q"]] = CLOCK_NS + intrinsic + resistance * load[cell["pins"]["Q"]]
                continue
            inputs = [arrival.get(net, 0.0) for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]
            for pin, net in cell["pins"].items():
                if pin in OUTPUT_PINS:
                    arrival[net] = max(inputs, default=0.0) + intrinsic + resistance * load[net]
        ends = [arrival.get(net, 0.0) for net in endpoints]
        worst = max(ends)
        over = sum(max(0.0, value - TARGET_NS) for value in ends)
        slow = sum(max(0.0, SLEW_FACTOR * resistance * load.get(net, 0.0) - SLEW_AIM_NS)
                   for net, resistance in strength.items())
        heavy = sum(max(0.0, load.get(net, 0.0) - CAP_AIM * limit) for net, limit in capacity.items())
        return worst + 0.2 * over + 2.0 * slow + 20.0 * heavy + 0.0003 * wire, worst

    # Neighbours of each candidate among the free spares of its type
    neighbours = {}
    for master, names in candidates.items():
        for spare in names:
            neighbours[spare] = sorted((name for name in names if name != spare),
                                       key=lambda name: (math.dist(places[name], places[spare]), name))[:12]
    choice = dict(start)
    holder = {spare: name for name, spare in choice.items()}
    current, worst_before = cost(choice)
    best, best_choice = current, dict(choice)
    movable = sorted(name for name in cells if neighbours.get(choice[name]))
    temperature = 0.5
    cooling = (0.002 / temperature) ** (1.0 / max(1, rounds))
    for _round in range(rounds):
        name = rng.choice(movable)
        spare = choice[name]
        target = rng.choice(neighbours[spare])
        other = holder.get(target)
        choice[name] = target
        if other is not None:
            choice[other] = spare
        value, _worst = cost(choice)
        if value <= current or rng.random() < math.exp((current - value) / temperature):
            current = value
            holder.pop(spare, None)
            holder[target] = name
            if other is not None:
                holder[spare] = other
            if value < best:
                best, best_choice = value, dict(choice)
        else:
            choice[name] = spare
            if other is not None:
                choice[other] = target
        temperature *= cooling
    _value, worst_after = cost(best_choice)
    return best_choice, round(worst_before, 3), round(worst_after, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mapped", required=True, help="the patch synthesized to spare types")
    parser.add_argument("--patch", required=True, help="report of the patch script, with its ports")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout with spares")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--tie-loads", type=int, default=8, help="load limit of a tie cell")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the macros, for --same-band")
    parser.add_argument("--same-band", action="store_true",
                        help="take spares between the same macro rows as most of the changed registers first")
    parser.add_argument("--fanout-buffers", action="store_true",
                        help="feed the patch's loads of a layout net that they would take over its fanout limit through a spare BUF8")
    parser.add_argument("--refine", type=int, default=0,
                        help="rounds of refinement by estimated delay after the nearest-spare choice")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        patch = json.loads(pathlib.Path(arguments.patch).read_text())
        read_macro_heights(arguments.macro_lef)
        if "ports" not in patch:
            raise MapError(f"{arguments.patch} gives no ports of the patch module")
        netlist = read_netlist(arguments.mapped)
        layout = read_def(arguments.def_path)
        dbu = layout["dbu"]
        tie_pattern = re.compile(re.escape(arguments.spare_prefix) + r"\d+_tie_\d+_lo")
        spares, pins = free_spares(layout, arguments.spare_prefix, tie_pattern)

        # Nets of the patch by the layout's names
        ports = dict(patch["ports"]["inputs"])
        ports.update(patch["ports"]["outputs"])
        internal = {}
        taken = set(ports.values())

        def layout_net(net):
            net = netlist["aliases"].get(net, net)
            if net in ports:
                return ports[net]
            if re.fullmatch(r"1'b[01]", net):
                return net
            if net not in internal:
                # The patch's own nets share the prefix, so a number that one
                # of them holds is skipped (run 35 gave two drivers one name)
                index = len(ports) + len(internal)
                while f"{arguments.prefix}_net_{index}" in taken:
                    index += 1
                internal[net] = f"{arguments.prefix}_net_{index}"
                taken.add(internal[net])
            return internal[net]

        for alias, source in netlist["aliases"].items():
            if alias in patch["ports"]["outputs"] and source in patch["ports"]["inputs"]:
                raise MapError(f"patch output {alias} is input {source} itself; it needs a buffer")

        gates = [(master, name, {pin: layout_net(net) for pin, net in connections.items()})
                 for master, name, connections in netlist["instances"]]

        # A layout net that the patch would take over its fanout limit, or a
        # single-drive cell's net that the patch loads three times or more,
        # feeds the patch's loads through a spare BUF8. The held net then
        # gains one load beside its old pins (run 41: cmd_err_valid at 11,
        # and write_any's net, which runs round CB2, at 0.43 pF).
        if arguments.fanout_buffers:
            layout_drivers = drivers(layout)
            leaving = {}
            for entry in patch["reconnect"]:
                leaving[entry["old_net"]] = leaving.get(entry["old_net"], 0) + 1
            for net in sorted(set(patch["ports"]["inputs"].values())):
                loads = [(index, pin) for index, (_master, _name, connections) in enumerate(gates)
                         for pin, value in connections.items() if value == net and pin not in OUTPUT_PINS]
                held = len(layout["nets"].get(net, [])) - 1 - leaving.get(net, 0)
                owner, _pin = layout_drivers.get(net, (None, None))
                weak = owner in layout["components"] and layout["components"][owner]["master"].endswith("_1")
                if len(loads) < 2 or (held + len(loads) <= FANOUT_LIMIT and not (weak and len(loads) >= WEAK_LOADS)):
                    continue
                number = len([gate for gate in gates if gate[1].startswith("fanout_buffer_")])
                output = f"{arguments.prefix}_net_fanout_{number}"
                if output in taken or output in layout["nets"]:
                    raise MapError(f"net name {output} is taken")
                taken.add(output)
                for index, pin in loads:
                    gates[index][2][pin] = output
                if held + 1 > FANOUT_LIMIT:
                    # The buffer also takes over one held load, a flop's
                    # data pin first, so the net stays at its limit
                    moved_here = {entry["instance"] for entry in patch["reconnect"]}
                    candidates_held = sorted((not pin.startswith("D"), owner, pin)
                                             for owner, pin in layout["nets"][net]
                                             if owner in layout["components"] and pin not in OUTPUT_PINS
                                             and not owner.startswith(arguments.spare_prefix)
                                             and owner not in moved_here)
                    if not candidates_held:
                        raise MapError(f"no load of {net} can move to its fanout buffer")
                    _kind, owner, pin = candidates_held[0]
                    patch["reconnect"].append({"instance": owner, "pin": pin, "net": output, "old_net": net})
                    held -= 1
                gates.append(("sg13g2_buf_8", f"fanout_buffer_{number}", {"A": net, "X": output}))
                print(f"fanout buffer {number}: {net} keeps {held} loads and gives {len(loads)} to the buffer")

        # A layout net counts by its pin nearest to the changed registers, so
        # that a net which runs far does not draw its gates away from them
        places = {name: ((component["x"]) / dbu, (component["y"]) / dbu)
                  for name, component in layout["components"].items()}
        anchors = [places[entry["instance"]] for entry in patch["reconnect"]] \
            + [places[flop["near"]] for flop in patch.get("flops", [])]
        anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        net_places = {}
        for net, connections in layout["nets"].items():
            pins_here = [places[owner] for owner, _pin in connections if owner in places]
            if pins_here:
                net_places[net] = [min(pins_here, key=lambda place: math.dist(place, anchor))]
        for entry in patch["reconnect"]:
            net_places.setdefault(entry["net"], []).append(places[entry["instance"]])

        # Below Metal5 no wire crosses a macro, so a spare across a macro row
        # from the changed registers costs a long way round
        rows = sorted({(component["y"] / dbu, component["y"] / dbu + MACRO_HEIGHTS[component["master"]])
                       for component in layout["components"].values()
                       if component["master"].startswith("RM_IHPSG13")}) if arguments.same_band else []

        def band(place):
            return sum(1 for low, _high in rows if place[1] >= low)

        home = max(set(band(place) for place in anchors), key=[band(place) for place in anchors].count) \
            if arguments.same_band else None

        def far(place):
            return 0.0 if home is None or band(place) == home else 10000.0

        base_places = {net: list(here) for net, here in net_places.items()}
        registers = {flop["register"] for flop in patch.get("flops", [])}
        gate_names = {name for _master, name, _connections in gates}

        def place_all(chosen):
            net_places = {net: list(here) for net, here in base_places.items()}
            used = {spare: name for name, spare in chosen.items()}

            # New registers first, so that their gates gather round them
            assigned, moved = map_flops(patch, layout, pins, places, spares, used, arguments.prefix,
                                        net_places, far, chosen, bool(chosen))

            # Gates are given spares in the order that places are known: first
            # those beside the layout's nets, then those beside given spares
            remaining = list(gates)
            while remaining:
                ranked = []
                for gate in remaining:
                    known = [place for net in gate[2].values() for place in net_places.get(net, [])]
                    ranked.append((-len(known), gate[1], gate, known))
                ranked.sort(key=lambda item: (item[0], item[1]))
                _count, _name, gate, known = ranked[0]
                master, name, connections = gate
                if not known:
                    raise MapError(f"gate {name} touches no placed net")
                centre = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
                free = [spare for spare in spares.get(master, []) if spare not in used]
                if name in chosen:
                    free = [chosen[name]]
                if not free:
                    raise MapError(f"no free spare {master} is left for gate {name}")
                spare = min(free, key=lambda spare: (far(places[spare]) + math.hypot(places[spare][0] - centre[0],
                                                                                     places[spare][1] - centre[1]), spare))
                used[spare] = name
                assigned[name] = {"spare": spare, "master": master, "pins": connections,
                                  "distance_um": round(math.hypot(places[spare][0] - centre[0],
                                                                  places[spare][1] - centre[1]), 1)}
                for net in connections.values():
                    net_places.setdefault(net, []).append(places[spare])
                remaining.remove(gate)
            return assigned, moved, used

        assigned, moved, used = place_all({})
        estimate = None
        if arguments.refine:
            cells = {name: {"master": entry["master"], "kind": "flop" if name in registers else "gate",
                            "pins": {pin: net for pin, net in entry["pins"].items()
                                     if name not in registers or pin in ("D", "Q")}}
                     for name, entry in assigned.items() if name in registers or name in gate_names}
            patch_nets = {net for cell in cells.values() for net in cell["pins"].values()}
            fixed, sources, source_limits = {}, {}, {}
            layout_driver = drivers(layout)
            for net in patch_nets:
                here = [places[owner] for owner, _pin in layout["nets"].get(net, []) if owner in places]
                here += [places[entry["instance"]] for entry in patch["reconnect"] if entry["net"] == net]
                if here:
                    fixed[net] = here
                owner, pin = layout_driver.get(net, (None, None))
                if owner in places:
                    master = layout["components"][owner]["master"]
                    flop = "sdf" in master or "dfr" in master
                    intrinsic, resistance = drive_of(master)
                    sources[net] = ((CLOCK_NS + intrinsic) if flop else UNKNOWN_NS, resistance)
                    source_limits[net] = capacity_of(master)
            endpoints = sorted({entry["net"] for entry in patch["reconnect"]}
                               | {cell["pins"]["D"] for cell in cells.values() if cell["kind"] == "flop"})
            candidates = {}
            for cell in cells.values():
                pool = [spare for spare in spares.get(cell["master"], []) if far(places[spare]) == 0.0]
                candidates[cell["master"]] = pool or list(spares.get(cell["master"], []))
            start = {name: assigned[name]["spare"] for name in cells}
            for name in cells:
                if start[name] not in candidates[cells[name]["master"]]:
                    candidates[cells[name]["master"]].append(start[name])
            chosen, before, after = refine(cells, fixed, sources, source_limits, endpoints, start, candidates, places,
                                           arguments.refine)
            assigned, moved, used = place_all(chosen)
            estimate = {"worst_before_ns": before, "worst_after_ns": after}
            print(f"refinement: estimated worst arrival {before} ns before, {after} ns after")

        # Constant pins: a 0 from the nearest tie-low net with a free load,
        # counted after the used spares' pins have left their tie nets; a 1
        # from the nearest spare tie-high cell with a free load
        tie_loads = {net: len(connections) - 1 for net, connections in layout["nets"].items()
                     if tie_pattern.fullmatch(net)}
        for entry in assigned.values():
            for net in pins.get(entry["spare"], {}).values():
                if net in tie_loads:
                    tie_loads[net] -= 1
        highs = {name: {"net": None, "loads": 0} for name, component in layout["components"].items()
                 if name.startswith(arguments.spare_prefix) and component["master"] == "sg13g2_tiehi"
                 and not pins.get(name)}
        tie_driver = {net: owner for net, connections in layout["nets"].items() if net in tie_loads
                      for owner, pin in connections if pin == "L_LO"}
        for name in sorted(assigned):
            entry = assigned[name]
            here = places[entry["spare"]]
            for pin, net in sorted(entry["pins"].items()):
                if net == "1'b0":
                    free = [tie for tie, loads in tie_loads.items() if loads < arguments.tie_loads]
                    if not free:
                        raise MapError(f"no tie-low net has a free load for {name}/{pin}")
                    tie = min(free, key=lambda tie: (math.dist(places[tie_driver[tie]], here), tie))
                    tie_loads[tie] += 1
                    entry["pins"][pin] = tie
                elif net == "1'b1":
                    free = [high for high, state in highs.items() if state["loads"] < arguments.tie_loads]
                    if not free:
                        raise MapError(f"no spare tie-high cell has a free load for {name}/{pin}")
                    high = min(free, key=lambda high: (math.dist(places[high], here), high))
                    if highs[high]["net"] is None:
                        highs[high]["net"] = f"{arguments.prefix}_net_one_{len([h for h in highs.values() if h['net']])}"
                        assigned[f"tie_high_{high}"] = {"spare": high, "master": "sg13g2_tiehi",
                                                        "pins": {"L_HI": highs[high]["net"]}, "distance_um": 0.0}
                    highs[high]["loads"] += 1
                    entry["pins"][pin] = highs[high]["net"]

        # Every net has one driver
        driven = {}
        for name, entry in assigned.items():
            for pin, net in entry["pins"].items():
                if pin in {"X", "Y", "Q"}:
                    if net in driven:
                        raise MapError(f"net {net} is driven by {driven[net]} and {entry['spare']}")
                    driven[net] = entry["spare"]

        # Every pin of a used spare must be named by the patch
        for name, entry in assigned.items():
            missing = sorted(set(pins.get(entry["spare"], {})) - set(entry["pins"]))
            if missing:
                raise MapError(f"spare {entry['spare']} for {name} has pins the patch leaves on ties: {missing}")

        reconnect = [{"instance": entry["instance"], "pin": entry["pin"],
                      "net": entry["net"], "old_net": entry["old_net"]} for entry in patch["reconnect"]] + moved
    except (MapError, KeyError, OSError) as error:
        print(f"FAIL spare_map: {error}")
        return 1

    lines = [f"# Spare-cell patch written by scripts/spare_map.py from {arguments.mapped}",
             "# Generated file: do not edit",
             "",
             f"set eco_prefix {arguments.prefix}",
             "set eco_changed_registers {" + " ".join("{" + name + "}" for name in patch["changed_registers"]) + "}",
             "set eco_spare_uses {"]
    for name in sorted(assigned, key=lambda name: assigned[name]["spare"]):
        entry = assigned[name]
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(entry["pins"].items()))
        lines.append(f"    {{{entry['spare']} {entry['master']} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for entry in reconnect:
        lines.append(f"    {{{{{entry['instance']}}} {entry['pin']} {{{entry['net']}}} {{{entry['old_net']}}}}}")
    lines.append("}")
    pathlib.Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    counts = {}
    for entry in assigned.values():
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
    report = {"gates": len(assigned), "by_type": counts, "assigned": assigned,
              "free_before": {master: len(names) for master, names in sorted(spares.items())},
              "farthest_um": max(entry["distance_um"] for entry in assigned.values()),
              "reconnect": reconnect, "changed_registers": patch["changed_registers"]}
    if estimate:
        report["estimate"] = estimate
    pathlib.Path(arguments.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"{len(assigned)} spare cells used: "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    print(f"farthest spare from its gate's nets: {report['farthest_um']} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
