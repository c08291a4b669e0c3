# ============================================================================
# test_check_spares.py : spare-group check on small layouts
# ============================================================================

import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

SETTINGS = """set tie_max_loads 8
set clock_max_fanout 8
set scan_tree_fanout 8
"""
SPARE_SETTINGS = """set spare_prefix spare
set spare_reach_um 120.0
set spare_share_min_pct 1.0
set spare_share_max_pct 60.0
"""


def write_case(folder, faults=()):
    """One group of an inverter, a NAND2 and their tie cell, two registers
    and a few other cells, with the faults named in the set put in."""
    cells = [("spare_g00_inv_2_0", "sg13g2_inv_2", 100000, 100000),
             ("spare_g00_nand2_1_0", "sg13g2_nand2_1", 101920, 100000),
             ("spare_g00_tie_0", "sg13g2_tielo", 103840, 100000)]
    plan = {"groups": [{"name": "spare_g00", "cells": [
        {"name": name, "master": master, "x": x, "y": y, "orient": "R0"} for name, master, x, y in cells]}]}
    if "moved" in faults:
        cells[1] = (cells[1][0], cells[1][1], 120000, 100000)
    if "missing" in faults:
        cells = cells[:1] + cells[2:]
    register_x = 300000 if "far" in faults else 150000
    others = [("r0", "sg13g2_sdfrbpq_1", register_x, 103780), ("r1", "sg13g2_sdfrbpq_1", 60000, 100000)]
    others += [(f"g{index}", "sg13g2_nand2_1", 20000 + 1920 * index, 120000) for index in range(10)]
    components = [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in cells + others]
    tie_loads = [("spare_g00_inv_2_0", "A"), ("spare_g00_nand2_1_0", "A"), ("spare_g00_nand2_1_0", "B")]
    if "crowded" in faults:
        tie_loads += [(f"g{index}", "A") for index in range(6)]
    if "missing" in faults:
        tie_loads = [load for load in tie_loads if not load[0].startswith("spare_g00_nand2")]
    if "half" in faults:
        tie_loads = tie_loads[:2]
    if "floating" in faults:
        tie_loads = tie_loads[:2]
    nets = ["    - spare_g00_tie_0_lo ( spare_g00_tie_0 L_LO ) "
            + " ".join(f"( {owner} {pin} )" for owner, pin in tie_loads) + " + USE SIGNAL ;"]
    if "half" in faults:
        nets.append("    - n1 ( g0 Y ) ( spare_g00_nand2_1_0 B ) + USE SIGNAL ;")
    text = "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mcr ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    (folder / "layout.def").write_text(text)
    (folder / "plan.json").write_text(json.dumps(plan))
    (folder / "settings.tcl").write_text(SETTINGS)
    (folder / "spare_settings.tcl").write_text(SPARE_SETTINGS)


def check(folder, plan):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_spares.py"), "--def", str(folder / "layout.def"),
         "--plan", str(plan), "--settings", str(folder / "settings.tcl"),
         "--spare-settings", str(folder / "spare_settings.tcl"), "--list", str(folder / "spares.csv")],
        capture_output=True, text=True, env={**os.environ, "PDK_ROOT": str(KIT.parents[1])})


def run_check(folder, faults=()):
    write_case(folder, faults)
    return check(folder, folder / "plan.json")


def test_planned_spares_pass(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "spare_g00_inv_2_0,sg13g2_inv_2,100.00,100.00,g00,free" in (tmp_path / "spares.csv").read_text()


@pytest.mark.parametrize("fault, message", [
    ("far", "register r0 lies 205.6 um from the nearest group"),
    ("moved", "stands at (120000, 100000), planned at (101920, 100000)"),
    ("missing", "planned spare spare_g00_nand2_1_0 is not in the layout"),
    ("crowded", "drives 9 pins, over 8"),
    ("half", "is neither free nor in use"),
    ("floating", "spare spare_g00_nand2_1_0 has inputs on no net: B"),
])
def test_bad_spares_fail(tmp_path, fault, message):
    result = run_check(tmp_path, [fault])
    assert result.returncode == 1
    assert message in result.stdout, result.stdout


# ============================================================================
# Spare flop in use
# ============================================================================

FLOP_CASE = ROOT / "tests/cases/spare_flop"
FLOP = "spare_g00_sdfrbpq_1_0"
BUFFER = "spare_g00_buf_8_0"
TIE = "spare_g00_tie_0_lo"

# Pins moved from the good case to another net, or off every net
FLOP_CHANGES = {
    "direct_reset": [(FLOP, "RESET_B", "core_reset_1"), (BUFFER, "A", TIE), (BUFFER, "X", None)],
    "gated_clock": [(FLOP, "CLK", "clknet_leaf_gclk_0")],
    "tied_clock": [(FLOP, "CLK", TIE)],
    "memory_clock": [(FLOP, "CLK", "clknet_leaf_0_clk_mem")],
    "memory_reset": [(BUFFER, "A", "mem_reset_0")],
    "memory_reset_direct": [(FLOP, "RESET_B", "mem_reset_0"), (BUFFER, "A", TIE), (BUFFER, "X", None)],
    "full_reset": [(BUFFER, "A", "core_reset_0")],
    "tied_scan": [(FLOP, "SCE", TIE)],
    "full_scan": [(FLOP, "SCE", "scan_en_0")],
    "tied_data": [(FLOP, "D", TIE)],
}


def move(text, owner, pin, net):
    connection = f" ( {owner} {pin} )"
    assert text.count(connection) == 1, connection
    text = text.replace(connection, "")
    if net:
        start = text.index(f"\n    - {net} ")
        end = text.index(" + USE", start)
        text = text[:end] + connection + text[end:]
    return text


def run_flop_check(folder, change=None):
    text = (FLOP_CASE / "layout.def").read_text()
    for owner, pin, net in FLOP_CHANGES.get(change, []):
        text = move(text, owner, pin, net)
    (folder / "layout.def").write_text(text)
    (folder / "settings.tcl").write_text(SETTINGS)
    (folder / "spare_settings.tcl").write_text(SPARE_SETTINGS)
    return check(folder, FLOP_CASE / "plan.json")


@pytest.mark.parametrize("change, line", [
    (None, f"used {FLOP}: clock clknet_leaf_1_clk_core, reset core_reset_1 via {BUFFER}, scan_en scan_en_1"),
    ("direct_reset", f"used {FLOP}: clock clknet_leaf_1_clk_core, reset core_reset_1, scan_en scan_en_1"),
])
def test_used_spare_flop_passes(tmp_path, change, line):
    result = run_flop_check(tmp_path, change)
    assert result.returncode == 0, result.stdout
    assert line in result.stdout.splitlines(), result.stdout
    assert "spare_flops_used: 1" in result.stdout


@pytest.mark.parametrize("change, message", [
    ("gated_clock", "CLK net clknet_leaf_gclk_0 is gated by clockgate_0"),
    ("tied_clock", f"CLK net {TIE} is a tie net"),
    ("memory_clock", "CLK net clknet_leaf_0_clk_mem does not come from the clk_core port"),
    ("memory_reset", "RESET_B net mem_reset_0 is not on the core reset tree (from mem_sync)"),
    ("memory_reset_direct", "RESET_B net mem_reset_0 is not on the core reset tree (from mem_sync)"),
    ("full_reset", "RESET_B net core_reset_0 has 9 loads, over 8"),
    ("tied_scan", f"SCE net {TIE} is a tie net"),
    ("full_scan", "SCE net scan_en_0 has 9 loads, over 8"),
    ("tied_data", f"D net {TIE} is a tie net"),
])
def test_bad_spare_flop_fails(tmp_path, change, message):
    result = run_flop_check(tmp_path, change)
    assert result.returncode == 1
    assert f"FAIL used spare flop {FLOP}: {message}" in result.stdout, result.stdout
