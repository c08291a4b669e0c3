# ============================================================================
# test_fill_timing.py : fill file reader on bad inputs
# ============================================================================

import pathlib
import subprocess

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
