# ============================================================================
# test_fill_timing.py : fill reader and fill timing table on bad inputs
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run(command):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# ============================================================================
# Fill file
# ============================================================================

def read_fill(path):
    """Runs the reader of flow/timing.tcl in plain Tcl, which needs no layout."""
    script = path.parent / "read_fill.tcl"
    script.write_text(f"source flow/timing.tcl\n"
                      f"lassign [read_fill_shapes {path}] metal count\n"
                      f"puts \"[llength $metal] $count\"\n")
    return run(["tclsh", str(script)])


GOOD_FILL = """# fill of a test
Metal2 1000 2000 3000 4000
  Metal5 0 0 2000 900000
Activ 10 10 2000 2000

TopMetal1 500 500 2500 2500
"""


def test_fill_reader_keeps_metal(tmp_path):
    path = tmp_path / "7_fill.txt"
    path.write_text(GOOD_FILL)
    result = read_fill(path)
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["3", "4"]


def test_fill_reader_fails_on_bad_lines(tmp_path):
    bad_lines = ["Metal2 1000 2000 3000", "Metal2 1000 2000 3000 4000 5000", "Metal9 0 0 10 10",
                 "Metal2 3000 2000 1000 4000", "Metal2 0.5 0 10 10", "metal2 0 0 10 10"]
    for line in bad_lines:
        path = tmp_path / "7_fill.txt"
        path.write_text(GOOD_FILL + line + "\n")
        result = read_fill(path)
        assert result.returncode != 0, line
        assert "does not parse" in result.stderr, line


def test_fill_reader_fails_on_missing_or_empty_file(tmp_path):
    result = read_fill(tmp_path / "none.txt")
    assert result.returncode != 0 and "is missing" in result.stderr
    path = tmp_path / "7_fill.txt"
    path.write_text("# nothing yet\n\n")
    result = read_fill(path)
    assert result.returncode != 0 and "holds no rectangle" in result.stderr


# ============================================================================
# Table
# ============================================================================

def report(fill, setup=0.0706, skew=0.4894, extra=""):
    return f"""level    build/mcr (base)
corner   slow, capacitance x1.12
fill     {fill}
spef     build/mcr/7_fill_slow.spef
limits   slack >= 0.0000 ns, insertion delay <= 2.7 ns, skew <= 0.6 ns

mode   check   WNS (ns)  TNS (ns)  worst path
func   setup  {setup:9.4f}    0.0000  a/Q -> b/D
func   hold      0.2548    0.0000  axi_arready -> c/D
shift  setup     0.4387    0.0000  a/Q -> b/D
shift  hold      0.2548    0.0000  axi_arready -> c/D

mode   clock      sinks  min (ns)  max (ns) skew (ns)
func   clk_core    6642    1.3552    1.8446 {skew:9.4f}
func   clk_mem     1182    1.1414    1.2024    0.0610
shift  clk_core    6642    1.3552    1.8446    0.4894
shift  clk_mem     1182    1.1414    1.2024    0.0610
{extra}"""


def write_reports(folder, before, after):
    reports = folder / "reports"
    reports.mkdir(exist_ok=True)
    (reports / "7_nofill_timing_slow.txt").write_text(before)
    if after is not None:
        (reports / "7_fill_timing_slow.txt").write_text(after)


def summary(folder):
    return run([sys.executable, "scripts/fill_summary.py", "--build", str(folder), "--corners", "slow"])


def test_table_gives_change(tmp_path):
    write_reports(tmp_path, report("none"), report("7_fill.txt, 400 metal rectangles", setup=0.0624))
    result = summary(tmp_path)
    assert result.returncode == 0, result.stdout
    change = [line for line in result.stdout.splitlines() if line.startswith("func   slow     change")]
    assert change and change[0].split()[3] == "-0.0082"


def test_table_fails_on_missed_limit(tmp_path):
    write_reports(tmp_path, report("none"),
                  report("7_fill.txt", skew=0.6100, extra="FAIL func clk_core skew 0.6100 ns is over 0.6 ns\n"))
    result = summary(tmp_path)
    assert result.returncode == 1
    assert "missed" in result.stdout and "FAIL slow with fill: func clk_core skew" in result.stdout


def test_table_fails_on_missing_or_unparsed_report(tmp_path):
    write_reports(tmp_path, report("none"), None)
    result = summary(tmp_path)
    assert result.returncode == 1 and "7_fill_timing_slow.txt is missing" in result.stdout

    write_reports(tmp_path, report("none"), report("7_fill.txt", extra="Error: extraction stopped\n"))
    result = summary(tmp_path)
    assert result.returncode == 1 and "line 18 does not parse" in result.stdout

    write_reports(tmp_path, report("none"), report("7_fill.txt").replace("shift  hold", "shift  held"))
    result = summary(tmp_path)
    assert result.returncode == 1 and "does not parse" in result.stdout


def test_table_fails_when_reference_has_fill(tmp_path):
    write_reports(tmp_path, report("7_fill.txt"), report("7_fill.txt"))
    result = summary(tmp_path)
    assert result.returncode == 1 and "names the fill 7_fill.txt" in result.stdout
