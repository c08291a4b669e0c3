# ============================================================================
# test_check_floorplan.py : floorplan check on small built layouts
# ============================================================================

import math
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
SP_SIZE = (784.48, 118.78)
TP_SIZE = (702.83, 136.97)
SITE, ROW = 0.48, 3.78


def settings_values():
    values = {}
    for line in (ROOT / "flow/settings.tcl").read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def planned_floorplan():
    """Die, macro places and band centres of the planned floorplan, in um on the die."""
    values = settings_values()
    width = math.floor(values["core_width_um"] / SITE) * SITE
    height = math.floor(values["core_height_um"] / ROW) * ROW
    margin_x, margin_y = values["core_margin_x_um"], values["core_margin_y_um"]
    above = lambda y: math.ceil(y / ROW - 1e-6) * ROW
    channel_b = above(SP_SIZE[1])
    tier3 = channel_b + values["channel_b_um"]
    middle = above(tier3 + TP_SIZE[1])
    tier2 = middle + values["middle_band_um"]
    channel_a = above(tier2 + SP_SIZE[1])
    north = height - SP_SIZE[1]
    east_sp = math.floor((width - SP_SIZE[0]) / SITE) * SITE
    east_tp = math.floor((width - TP_SIZE[0]) / SITE) * SITE
    place = lambda x, y: (round(margin_x + x, 2), round(margin_y + y, 2))
    macros = [
        ("u_ref_banks.g_bank[0].u_sram.u_macro", CACHE, *place(0.0, north), "N"),
        ("u_ref_banks.g_bank[1].u_sram.u_macro", CACHE, *place(east_sp, north), "N"),
        ("u_ref_banks.g_bank[2].u_sram.u_macro", CACHE, *place(0.0, tier2), "FS"),
        ("u_ref_banks.g_bank[3].u_sram.u_macro", CACHE, *place(east_sp, tier2), "FS"),
        ("u_residual.u_buffer.u_macro", BUFFER, *place(0.0, tier3), "FS"),
        ("u_mb_buf.u_buffer.u_macro", BUFFER, *place(east_tp, tier3), "FS"),
        ("u_deblock.u_line0.u_macro", CACHE, *place(0.0, 0.0), "FS"),
        ("u_deblock.u_line1.u_macro", CACHE, *place(east_sp, 0.0), "FS"),
    ]
    bands = {
        "channel_a": margin_y + (channel_a + north) / 2,
        "middle": margin_y + (middle + tier2) / 2,
        "channel_b": margin_y + (channel_b + tier3) / 2,
    }
    opening = (margin_x + SP_SIZE[0], margin_y + tier2, margin_x + east_sp, margin_y + tier2 + SP_SIZE[1])
    die = (width + 2 * margin_x, height + 2 * margin_y)
    return die, macros, bands, opening


def build_def(path, changes=()):
    """Writes a small placed layout that meets the plan, less the given changes."""
    changes = set(changes)
    um = lambda value: int(round(value * 1000))
    die, macros, bands, opening = planned_floorplan()
    macros = [list(entry) for entry in macros]
    if "rotated" in changes:
        macros[2][4] = "N"
    centre = die[0] / 2
    pins = [("cmd_valid", "left", bands["channel_a"]), ("res_valid", "left", bands["middle"]),
            ("sts_busy", "left", bands["middle"] + 2), ("scan_en", "left", bands["channel_b"]),
            ("test_mode", "left", bands["channel_b"] + 2), ("axi_arvalid", "right", bands["channel_a"]),
            ("axi_awvalid", "right", bands["middle"]), ("clk_mem", "right", bands["middle"] + 2),
            ("rst_mem_n", "right", bands["middle"] + 4), ("clk_core", "top", centre - 2),
            ("rst_core_n", "top", centre + 2)]
    pins += [(f"scan_in[{index}]", "left", bands["channel_b"] + 10 + 2 * index) for index in range(8)]
    pins += [(f"scan_out[{index}]", "left", bands["channel_b"] + 30 + 2 * index) for index in range(8)]
    pins = [list(entry) for entry in pins]
    if "pin_side" in changes:
        pins[0][1] = "right"

    chains = []
    for index in range(8):
        clock = "clk_core" if index < 6 else "clk_mem"
        length = 3 if "unbalanced" in changes and index == 1 else 2
        chains.append([(f"chain{index}_flop{step}", clock) for step in range(length)])
    if "mixed" in changes:
        chains[0][1] = (chains[0][1][0], "clk_mem")

    row_y = lambda y: round(math.floor(y / ROW) * ROW, 2)
    components = [(name, master, um(x), um(y), orient, "FIXED") for name, master, x, y, orient in macros]
    for index, chain in enumerate(chains):
        for step, (name, _clock) in enumerate(chain):
            components.append((name, "sg13g2_sdfrbpq_1", um(100.0 + 40 * index + 20 * step),
                               um(row_y(bands["channel_a"])), "N", "PLACED"))
    if "opening" in changes:
        components.append(("stray_buffer", "sg13g2_buf_1", um((opening[0] + opening[2]) / 2),
                           um(row_y((opening[1] + opening[3]) / 2)), "N", "PLACED"))
    if "crowded" in changes:
        for index in range(600):
            components.append((f"crowd{index}", "sg13g2_buf_1", um(100.0 + 3.0 * (index % 400)),
                               um(row_y(bands["channel_b"]) + ROW * (index // 400)), "N", "PLACED"))

    nets = {"clk_core": [("PIN", "clk_core")], "clk_mem": [("PIN", "clk_mem")]}
    if changes & {"spare", "spare_used", "spare_unnamed"}:
        prefix = "extra" if "spare_unnamed" in changes else "spare_g00"
        spare_y = um(row_y(bands["channel_a"]) + ROW)
        components.append((f"{prefix}_sdfrbpq_1_0", "sg13g2_sdfrbpq_1", um(100.0), spare_y, "N", "PLACED"))
        components.append((f"{prefix}_tie_0", "sg13g2_tielo", um(130.0), spare_y, "N", "PLACED"))
        tied = [pin for pin in ("CLK", "D", "SCD", "SCE", "RESET_B") if not ("spare_used" in changes and pin == "CLK")]
        nets[f"{prefix}_tie_0_lo"] = [(f"{prefix}_tie_0", "L_LO")] + [(f"{prefix}_sdfrbpq_1_0", pin) for pin in tied]
        if "spare_used" in changes:
            nets["clk_core"].append((f"{prefix}_sdfrbpq_1_0", "CLK"))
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
             f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, edge, along in pins:
        x, y, layer = {
            "left": (0.0, along, "Metal3"), "right": (die[0], along, "Metal3"),
            "top": (along, die[1], "Metal4"), "bottom": (along, 0.0, "Metal4"),
        }[edge]
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        net = name if not name.startswith("scan_out") else next(
            net for net, connections in nets.items() if ("PIN", name) in connections)
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    lines += ["END PINS", "BLOCKAGES 1 ;",
              f"    - PLACEMENT RECT ( {um(opening[0])} {um(opening[1])} ) ( {um(opening[2])} {um(opening[3])} ) ;",
              "END BLOCKAGES", f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        pairs = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        lines.append(f"    - {name} {pairs} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def run_check(tmp_path, changes=()):
    settings = (ROOT / "flow/settings.tcl").read_text()
    settings = re.sub(r"set target_util_pct\s+\S+", "set target_util_pct 0", settings)
    settings = re.sub(r"set channel_b_target_pct\s+\S+", "set channel_b_target_pct 0", settings)
    settings = re.sub(r"set channel_b_tolerance_pct\s+\S+", "set channel_b_tolerance_pct 0.5", settings)
    (tmp_path / "settings.tcl").write_text(settings)
    build_def(tmp_path / "placed.def", changes)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(tmp_path / "placed.def"),
         "--settings", str(tmp_path / "settings.tcl"), "--lef", *map(str, LEFS), "--spare-prefix", "spare_g"],
        capture_output=True, text=True)


def test_kit_is_present():
    missing = [str(path) for path in LEFS if not path.is_file()]
    assert not missing, f"LEF files are missing: {missing}"


def test_planned_layout_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout


def test_unused_spare_flop_passes(tmp_path):
    result = run_check(tmp_path, ["spare"])
    assert result.returncode == 0, result.stdout
    assert "spare_flops_unused: 1" in result.stdout


@pytest.mark.parametrize("change, message", [
    ("rotated", "is N, not FS"),
    ("pin_side", "pin cmd_valid is on the right edge"),
    ("mixed", "chain 0 mixes clocks"),
    ("unbalanced", "clk_core chains of 2 to 3 flops"),
    ("opening", "cells lie in the"),
    ("crowded", "channel B is"),
    ("spare_used", "1 scan flops are on no chain, such as spare_g00_sdfrbpq_1_0"),
    ("spare_unnamed", "1 scan flops are on no chain, such as extra_sdfrbpq_1_0"),
])
def test_bad_layout_fails(tmp_path, change, message):
    result = run_check(tmp_path, [change])
    assert result.returncode == 1
    assert message in result.stdout, result.stdout
