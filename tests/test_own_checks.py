# ============================================================================
# test_own_checks.py : scan, utilization and reset checks on bad inputs
# ============================================================================

import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import cell_models  # noqa: E402

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"


def run(command, **options):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **options)


# ============================================================================
# Cell models
# ============================================================================

def test_functions_follow_liberty_precedence():
    assert cell_models.function_to_verilog("!(A+!B_N)") == "(~(A | (~B_N)))"
    assert cell_models.function_to_verilog("A B + C'") == "((A & B) | (~C))"
    assert cell_models.function_to_verilog("(!S*A0)+(S*A1)") == "(((~S) & A0) | (S & A1))"
    assert cell_models.function_to_verilog("A^B*C") == "((A ^ B) & C)"


def test_models_cover_flop_and_clock_gate():
    library = cell_models.read_library([KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"])
    flop = cell_models.cell_model(library["sg13g2_sdfrbpq_1"])
    assert "always @(posedge clocked or posedge clear)" in flop
    assert "((SCE & SCD) | ((~SCE) & D))" in flop
    gate = cell_models.cell_model(library["sg13g2_slgcp_1"])
    assert "if (!CLK && !GATE && SCE) int_GATE = 1'b1;" in gate
    assert "assign GCLK = (CLK & int_GATE);" in gate


# ============================================================================
# Scan shift
# ============================================================================

def chain_netlist(faults=()):
    """Eight short chains behind clock gates, with the faults named in the set put in."""
    lines = []
    instances = []
    wires = ["gated_core", "gated_mem", "gated_stopped", "low", "reset_core", "reset_stage"]

    def cell(master, name, **pins):
        text = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        instances.append(f" {master} {name} ({text});")

    cell("sg13g2_tielo", "tie_low", L_LO="low")
    cell("sg13g2_slgcp_1", "gate_core", GATE="low", SCE="scan_en", CLK="clk_core", GCLK="gated_core")
    cell("sg13g2_slgcp_1", "gate_mem", GATE="low", SCE="scan_en", CLK="clk_mem", GCLK="gated_mem")
    cell("sg13g2_slgcp_1", "gate_stopped", GATE="low", SCE="low", CLK="clk_mem", GCLK="gated_stopped")
    cell("sg13g2_tiehi", "tie_high", L_HI="reset_stage")
    if "stray flop" in faults:
        wires.append("stray")
        cell("sg13g2_sdfrbpq_1", "stray_flop", Q="stray", CLK="clk_core", RESET_B="rst_core_n",
             SCD="stray", D="cmd_valid", SCE="scan_en")
    cell("sg13g2_mux2_1", "reset_bypass", A0="reset_stage", A1="rst_core_n", S="test_mode", X="reset_core")
    cell("sg13g2_fill_1", "filler")

    for chain in range(8):
        clock = "gated_core" if chain < 6 else "gated_mem"
        if chain == 6 and "stopped clock" in faults:
            clock = "gated_stopped"
        net = f"chain{chain}_in"
        wires.append(net)
        cell("sg13g2_buf_1", f"input{chain}", A=f"scan_in[{chain}]", X=net)
        for position in range(2 + chain):
            name = f"\\chain{chain}.flop[{position}] "
            output = f"chain{chain}_q{position}"
            wires.append(output)
            reset = "reset_core"
            if chain == 3 and position == 1 and "unbypassed reset" in faults:
                reset = "chain4_q2"
            enable = "low" if chain == 2 and position == 1 and "enable tied off" in faults else "scan_en"
            cell("sg13g2_sdfrbpq_1", name, Q=output, CLK=clock, RESET_B=reset, SCD=net, D="cmd_valid", SCE=enable)
            net = output
            if chain == 1 and position == 0 and "inverter" in faults:
                wires.append("chain1_inverted")
                cell("sg13g2_inv_1", "chain1_inverter", A=net, Y="chain1_inverted")
                net = "chain1_inverted"
        wires.append(f"chain{chain}_out")
        cell("sg13g2_buf_1", f"output{chain}", A=net, X=f"chain{chain}_out")
        lines.append(f" assign scan_out[{chain}] = chain{chain}_out;")

    ports = ["clk_core", "clk_mem", "rst_core_n", "rst_mem_n", "scan_en", "test_mode", "cmd_valid",
             "cmd_ready", "scan_in", "scan_out"]
    header = [f"module mcr ({', '.join(ports)});"]
    header += [f" input {port};" for port in ports[:7]]
    header += [" output cmd_ready;", " input [7:0] scan_in;", " output [7:0] scan_out;"]
    header += [f" wire {wire};" for wire in wires]
    body = instances + lines + [" assign cmd_ready = chain0_q0;", "endmodule", ""]
    return "\n".join(header + body)


def scan_shift(netlist_path, work):
    return run([sys.executable, "scripts/scan_shift.py", str(netlist_path), "--chains", "8",
                "--work", str(work), "--timeout", "240"])


def chain_results(output):
    return {int(match.group(1)): match.group(2) for match in
            re.finditer(r"^\s+(\d)\s+\S+\s+\S+\s+(ok|FAIL.*)$", output, re.M)}


def test_scan_shift_passes_good_chains(tmp_path):
    netlist = tmp_path / "good.v"
    netlist.write_text(chain_netlist())
    result = scan_shift(netlist, tmp_path / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS scan shift" in result.stdout
    lengths = {int(match.group(1)): (int(match.group(2)), int(match.group(3))) for match in
               re.finditer(r"^\s+(\d)\s+(\d+)\s+(\d+)\s+ok$", result.stdout, re.M)}
    assert lengths == {chain: (2 + chain, 2 + chain) for chain in range(8)}


def test_scan_shift_finds_each_fault(tmp_path):
    netlist = tmp_path / "bad.v"
    netlist.write_text(chain_netlist({"inverter", "enable tied off", "unbypassed reset", "stopped clock",
                                      "stray flop"}))
    result = scan_shift(netlist, tmp_path / "bad")
    assert result.returncode == 1, result.stdout + result.stderr
    results = chain_results(result.stdout)
    assert sorted(results) == list(range(8))
    for chain in (0, 4, 5, 7):
        assert results[chain] == "ok", result.stdout
    assert "the chain inverts" in results[1]
    for chain in (2, 3, 6):
        assert results[chain].startswith("FAIL"), result.stdout
    assert "FAIL 45 scan flops in the netlist, 44 on the chains" in result.stdout


def test_scan_shift_fails_without_netlist(tmp_path):
    result = scan_shift(tmp_path / "missing.v", tmp_path / "missing")
    assert result.returncode == 1
    assert "FAIL no netlist" in result.stdout


def test_scan_shift_fails_on_chain_count(tmp_path):
    netlist = tmp_path / "good.v"
    netlist.write_text(chain_netlist())
    result = run([sys.executable, "scripts/scan_shift.py", str(netlist), "--chains", "6",
                  "--work", str(tmp_path / "count")])
    assert result.returncode == 1
    assert "8 scan inputs, 6 expected" in result.stdout


# ============================================================================
# Utilization
# ============================================================================

# Forty rows of 2000 sites hold one cache SRAM, 100 four-input AND gates,
# 50 buffers, fill and decaps. The AND gate is 3.84 by 3.78 um, the buffer
# 1.92 by 3.78, and the SRAM 784.48 by 118.78.
def small_def(extra=""):
    rows = "\n".join(f"ROW ROW_{row} CoreSite 10080 {11340 + row * 3780} {'FS' if row % 2 else 'N'} "
                     f"DO 2000 BY 1 STEP 480 0 ;" for row in range(40))
    components = ["- sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) N ;"]
    components += [f"- logic{index} sg13g2_and4_1 + PLACED ( 10080 {200000 + index} ) N ;" for index in range(100)]
    components += [f"- buffer{index} sg13g2_buf_1 + PLACED ( 20080 200000 ) N ;" for index in range(50)]
    components += [f"- fill{index} sg13g2_fill_8 + PLACED ( 30080 200000 ) N ;" for index in range(400)]
    components += [f"- decap{index} sg13g2_decap_8 + PLACED ( 40080 200000 ) N ;" for index in range(40)]
    if extra:
        components.append(extra)
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN mcr ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 980000 180000 ) ;", rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN", ""])


def utilization(def_text, tmp_path, target, tolerance):
    path = tmp_path / "small.def"
    path.write_text(def_text)
    return run([sys.executable, "scripts/utilization.py", "--def", str(path), "--lef", str(CELL_LEF), str(SRAM_LEF),
                "--target", str(target), "--tolerance", str(tolerance)])


def expected_utilization():
    core = (2000 * 0.48) * (40 * 3.78)
    free = core - 784.48 * 118.78
    return 100.0 * (100 * 3.84 * 3.78 + 50 * 1.92 * 3.78) / free


def test_utilization_counts_logic_only(tmp_path):
    expected = expected_utilization()
    result = utilization(small_def(), tmp_path, round(expected, 1), 0.2)
    assert result.returncode == 0, result.stdout
    found = float(re.search(r"^utilization\s+([\d.]+)", result.stdout, re.M).group(1))
    assert abs(found - expected) < 0.05
    assert "440 cells, not counted" in result.stdout


def test_utilization_fails_off_target(tmp_path):
    expected = expected_utilization()
    result = utilization(small_def(), tmp_path, expected + 2.0, 1.0)
    assert result.returncode == 1
    assert "off the target" in result.stdout


def test_utilization_fails_on_unknown_or_unplaced_cells(tmp_path):
    unknown = utilization(small_def("- odd no_such_cell + PLACED ( 0 0 ) N ;"), tmp_path, 5, 100)
    assert unknown.returncode == 1 and "no LEF macro" in unknown.stdout
    unplaced = utilization(small_def("- loose sg13g2_buf_1 ;"), tmp_path, 5, 100)
    assert unplaced.returncode == 1 and "unplaced" in unplaced.stdout
    missing = run([sys.executable, "scripts/utilization.py", "--def", str(tmp_path / "none.def"),
                   "--target", "50", "--tolerance", "5"])
    assert missing.returncode == 1 and missing.stdout.startswith("FAIL")


# ============================================================================
# Control outputs from reset
# ============================================================================

def make_command():
    """make with the check fragments, read on the command line where the Makefile lacks them."""
    command = ["make", "--no-print-directory"]
    makefile = (ROOT / "Makefile").read_text()
    fragments = [fragment for fragment in ("tools/xprop.mk", "scripts/checks.mk") if fragment not in makefile]
    if fragments:
        command += ["-f", "Makefile"] + [option for fragment in fragments for option in ("-f", fragment)]
    return command


def test_unknown_control_output_fails(tmp_path):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    source = (ROOT / "rtl/mcr_residual.sv").read_text()
    mutant, count = re.subn(r"\n\s*res_credit\s*<=\s*1'b0;", "", source)
    assert count == 1
    (tmp_path / "mcr_residual.sv").write_text(mutant)
    files = [str(tmp_path / "mcr_residual.sv") if name.endswith("mcr_residual.sv") else name for name in files]
    result = run(make_command() + ["xprop", f"XPROP_RTL={' '.join(files)}", f"XPROP_DIR={tmp_path}"])
    assert result.returncode != 0, result.stdout
    assert re.search(r"core controls unknown: .*res_credit=x", result.stdout)
    assert not re.search(r"^XPROP PASS", result.stdout, re.M)


def test_known_control_outputs_pass(tmp_path):
    result = run(make_command() + ["xprop", f"XPROP_DIR={tmp_path}"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XPROP PASS" in result.stdout
