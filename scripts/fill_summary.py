#!/usr/bin/env python3
# ============================================================================
# fill_summary.py : timing before and after the metal fill
# ============================================================================

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
CLOCKS = ("clk_core", "clk_mem")
NUMBER = r"(-?\d+\.\d+)"

CHECK_ROW = re.compile(rf"^(func|shift)\s+(setup|hold)\s+{NUMBER}\s+{NUMBER}\s+(\S.*)$")
CLOCK_ROW = re.compile(rf"^(func|shift)\s+(clk_core|clk_mem)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
HEADER = re.compile(r"^(level|corner|fill|spef|limits)\s+(\S.*)$")
TITLE = re.compile(r"^mode\s+(check|clock)\s")


class ReportError(Exception):
    pass


def read_report(path):
    """Figures, header fields and failures of one report of flow/fill_timing.tcl."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    report = {"header": {}, "figures": {}, "failures": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or TITLE.match(line):
            continue
        if match := CHECK_ROW.match(line):
            mode, check, worst, total, _ = match.groups()
            report["figures"][(mode, check, "wns")] = float(worst)
            report["figures"][(mode, check, "tns")] = float(total)
        elif match := CLOCK_ROW.match(line):
            mode, clock, _, earliest, latest, skew = match.groups()
            report["figures"][(mode, clock, "min")] = float(earliest)
            report["figures"][(mode, clock, "max")] = float(latest)
            report["figures"][(mode, clock, "skew")] = float(skew)
        elif line.startswith("FAIL "):
            report["failures"].append(line[5:])
        elif match := HEADER.match(line):
            report["header"][match.group(1)] = match.group(2)
        else:
            raise ReportError(f"{path}, line {number} does not parse: {line}")
    missing = [key for key in expected_keys() if key not in report["figures"]]
    if missing:
        raise ReportError(f"{path} lacks {' '.join('/'.join(key) for key in missing)}")
    if "fill" not in report["header"]:
        raise ReportError(f"{path} does not name its fill")
    return report


def expected_keys():
    keys = []
    for mode in MODES:
        keys += [(mode, check, kind) for check in CHECKS for kind in ("wns", "tns")]
        keys += [(mode, clock, kind) for clock in CLOCKS for kind in ("min", "max", "skew")]
    return keys


def row(mode, corner, label, values, limits):
    cells = "".join(f"{value:>9}" for value in values)
    return f"{mode:<6} {corner:<8} {label:<7}{cells}   {limits}".rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder of the level")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    args = parser.parse_args()

    reports = {}
    problems = []
    for corner in args.corners:
        for state in ("nofill", "fill"):
            path = args.build / "reports" / f"7_{state}_timing_{corner}.txt"
            try:
                reports[(corner, state)] = read_report(path)
            except ReportError as error:
                problems.append(str(error))
                continue
            named = reports[(corner, state)]["header"]["fill"]
            if (named == "none") != (state == "nofill"):
                problems.append(f"{path} names the fill {named}")

    keys = [(check, kind) for check in CHECKS for kind in ("wns", "tns")] + \
           [(clock, kind) for clock in CLOCKS for kind in ("min", "max", "skew")]
    print(f"Timing of {args.build} without and with fill, in ns")
    groups = [("setup", 2), ("hold", 2), ("clk_core", 3), ("clk_mem", 3)]
    print((" " * 23 + "".join(f"{name:^{9 * count}}" for name, count in groups)).rstrip())
    print(row("mode", "corner", "fill", ["WNS", "TNS", "WNS", "TNS", "min", "max", "skew", "min", "max", "skew"],
              "limits"))
    for mode in MODES:
        for corner in args.corners:
            found = [reports.get((corner, state)) for state in ("nofill", "fill")]
            for label, report in zip(("none", "with"), found):
                if report is None:
                    print(row(mode, corner, label, ["-"] * len(keys), "not run"))
                    continue
                values = [f"{report['figures'][(mode, *key)]:.4f}" for key in keys]
                failed = [text for text in report["failures"] if text.startswith(f"{mode} ")]
                print(row(mode, corner, label, values, "missed" if failed else "met"))
            if None not in found:
                before, after = (report["figures"] for report in found)
                values = [f"{after[(mode, *key)] - before[(mode, *key)]:+.4f}" for key in keys]
                print(row(mode, corner, "change", values, ""))

    for (corner, state), report in reports.items():
        for failure in report["failures"]:
            problems.append(f"{corner} {'with' if state == 'fill' else 'without'} fill: {failure}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
