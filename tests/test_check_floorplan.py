# ============================================================================
# test_check_floorplan.py : floorplan check on small built layouts
# ============================================================================

import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]

CACHE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BUFFER = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Macro places of the planned floorplan, in um on the die
MACROS = [
    ("u_ref_banks.g_bank[0].u_bank.u_macro", CACHE, 10.08, 1075.70, "N"),
    ("u_ref_banks.g_bank[1].u_bank.u_macro", CACHE, 885.12, 1075.70, "N"),
    ("u_ref_banks.g_bank[2].u_bank.u_macro", CACHE, 10.08, 623.70, "FS"),
    ("u_ref_banks.g_bank[3].u_bank.u_macro", CACHE, 885.12, 623.70, "FS"),
    ("u_residual.u_ram.u_macro", BUFFER, 10.08, 313.74, "FS"),
    ("u_mb_buf.u_ram.u_macro", BUFFER, 966.72, 313.74, "FS"),
    ("u_deblock.u_lb0.u_macro", CACHE, 10.08, 11.34, "FS"),
    ("u_deblock.u_lb1.u_macro", CACHE, 885.12, 11.34, "FS"),
]

# Port, edge and position along it, in um
PINS = [("cmd_valid", "left", 900.0), ("res_valid", "left", 500.0), ("sts_busy", "left", 520.0),
        ("scan_en", "left", 200.0), ("test_mode", "left", 202.0),
        ("axi_arvalid", "right", 900.0), ("axi_awvalid", "right", 500.0), ("clk_mem", "right", 520.0),
        ("rst_mem_n", "right", 522.0), ("clk_core", "top", 838.0), ("rst_core_n", "top", 842.0)]
PINS += [(f"scan_in[{index}]", "left", 210.0 + 2 * index) for index in range(8)]
PINS += [(f"scan_out[{index}]", "left", 240.0 + 2 * index) for index in range(8)]

DIE = (1680.0, 1205.82)


def build_def(path, changes=()):
    """Writes a small placed layout that meets the plan, less the given changes."""
    changes = set(changes)
    um = lambda value: int(round(value * 1000))
    macros = [list(entry) for entry in MACROS]
    if "rotated" in changes:
        macros[2][4] = "N"
    pins = [list(entry) for entry in PINS]
    if "pin_side" in changes:
        pins[0][1] = "right"

    chains = []
    for index in range(8):
        clock = "clk_core" if index < 6 else "clk_mem"
        length = 3 if "unbalanced" in changes and index == 1 else 2
        chains.append([(f"chain{index}_flop{step}", clock) for step in range(length)])
    if "mixed" in changes:
        chains[0][1] = (chains[0][1][0], "clk_mem")

    components = [(name, master, um(x), um(y), orient, "FIXED") for name, master, x, y, orient in macros]
    for index, chain in enumerate(chains):
        for step, (name, _clock) in enumerate(chain):
            components.append((name, "sg13g2_sdfrbpq_1", um(100.0 + 40 * index + 20 * step), um(850.92), "N", "PLACED"))
    if "opening" in changes:
        components.append(("stray_buffer", "sg13g2_buf_1", um(830.0), um(680.4), "N", "PLACED"))

    nets = {"clk_core": [("PIN", "clk_core")], "clk_mem": [("PIN", "clk_mem")]}
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        nets[previous] = [("PIN", previous)]
        for name, clock in chain:
            nets[clock].append((name, "CLK"))
            nets[previous].append((name, "SCD"))
            previous = f"{name}_q"
            nets[previous] = [(name, "Q")]
        nets[previous].append(("PIN", f"scan_out[{index}]"))

    lines = ["VERSION 5.8 ;", "DESIGN mcr ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {um(DIE[0])} {um(DIE[1])} ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, edge, along in pins:
        x, y, layer = {
            "left": (0.0, along, "Metal3"), "right": (DIE[0], along, "Metal3"),
            "top": (along, DIE[1], "Metal4"), "bottom": (along, 0.0, "Metal4"),
        }[edge]
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        net = name if not name.startswith("scan_out") else next(
            net for net, connections in nets.items() if ("PIN", name) in connections)
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    lines += ["END PINS", "BLOCKAGES 1 ;",
              f"    - PLACEMENT RECT ( {um(794.56)} {um(623.70)} ) ( {um(885.12)} {um(742.48)} ) ;",
              "END BLOCKAGES", f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        pairs = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        lines.append(f"    - {name} {pairs} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def run_check(tmp_path, changes=()):
    settings = (ROOT / "flow/settings.tcl").read_text()
    settings = re.sub(r"set target_util_pct\s+\S+", "set target_util_pct 0", settings)
    (tmp_path / "settings.tcl").write_text(settings)
    build_def(tmp_path / "placed.def", changes)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(tmp_path / "placed.def"),
         "--settings", str(tmp_path / "settings.tcl"), "--lef", *map(str, LEFS)],
        capture_output=True, text=True)


needs_kit = pytest.mark.skipif(not LEFS[0].is_file(), reason="PDK is not installed")


@needs_kit
def test_planned_layout_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout


@needs_kit
@pytest.mark.parametrize("change, message", [
    ("rotated", "is N, not FS"),
    ("pin_side", "pin cmd_valid is on the right edge"),
    ("mixed", "chain 0 mixes clocks"),
    ("unbalanced", "clk_core chains of 2 to 3 flops"),
    ("opening", "cells lie in the"),
])
def test_bad_layout_fails(tmp_path, change, message):
    result = run_check(tmp_path, [change])
    assert result.returncode == 1
    assert message in result.stdout, result.stdout
