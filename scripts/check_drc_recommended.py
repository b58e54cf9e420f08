#!/usr/bin/env python3
"""coastline check of the kit's recommended rule TM2.bR on a GDS, with the case that the kit's deck leaves out.

TM2.bR asks 5 um of TopMetal2 space where one line is wider than 5 um and the run is more than 50 um. The
sign-off DRC runs the kit's deck with its recommended rules, TM2.bR among them, but the kit's rule compares
TopMetal2 with its own wide part in one two-layer separation, and that reports a narrow line beside a wide one
but not two wide lines side by side. This runs the kit's own run_drc.py on its topmetal2 table with the
recommended rules on, and scripts/tm2_wide_space.drc for the case of two wide lines (TM2.bR_wide). It fails on
any marker, on a report that is missing or unreadable, and on a rule that a log does not show as executed.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DRC_DIR = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc"

# each table and the recommended rules that its log must show as run
TABLES = {
    "topmetal2": ["TM2.bR"],
}


class CannotCheck(Exception):
    pass


def read_report(path):
    """The markers of a KLayout report database, as {rule: [(cell, value), ...]}."""
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        raise CannotCheck(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise CannotCheck(f"{path}: not a report database with an items section")
    markers = {}
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            raise CannotCheck(f"{path}: an item without a category")
        cell = (item.findtext("cell") or "").strip()
        value = item.find("values/value")
        markers.setdefault(rule, []).append((cell, value.text if value is not None else ""))
    return markers


def location(value):
    """The centre of a marker's shape (an edge pair or a box), from its text, or the text itself."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value or "")]
    if len(numbers) >= 4 and len(numbers) % 2 == 0:
        xs, ys = numbers[0::2], numbers[1::2]
        return f"({sum(xs) / len(xs):.2f}, {sum(ys) / len(ys):.2f})"
    return value or "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--topcell", default="coastline_chip")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3"))
    args = parser.parse_args()

    gds = Path(args.gds)
    run_dir = Path(args.run_dir)
    try:
        if not gds.is_file():
            raise CannotCheck(f"{gds} is missing")
        if not (DRC_DIR / "run_drc.py").is_file():
            raise CannotCheck(f"the kit's run_drc.py is not in {DRC_DIR}")
        if run_dir.exists():
            shutil.rmtree(run_dir)
        run_dir.mkdir(parents=True)
        command = [args.python, str(DRC_DIR / "run_drc.py"), f"--path={gds.resolve()}", f"--topcell={args.topcell}",
                   f"--run_dir={run_dir.resolve()}", f"--mp={args.threads}", "--no_density"]
        command += [f"--table={table}" for table in TABLES]
        print("coastline: " + " ".join(command), flush=True)
        status = subprocess.run(command, cwd=run_dir).returncode
        # run_drc.py exits non-zero when it finds markers, so its status alone does not decide

        # one report: the merged one of several tables, or the table's own
        reports = list(run_dir.glob(f"*_{args.topcell}_full.lyrdb"))
        if not reports:
            reports = [p for table in TABLES for p in run_dir.glob(f"*_{args.topcell}_{table}.lyrdb")]
        if len(reports) != 1:
            raise CannotCheck(f"{len(reports)} reports of run_drc.py in {run_dir} (run_drc.py exit {status})")
        markers = read_report(reports[0])
        for table, rules in TABLES.items():
            logs = list(run_dir.glob(f"*_{args.topcell}_{table}.log"))
            if len(logs) != 1:
                raise CannotCheck(f"table {table}: {len(logs)} logs in {run_dir} (run_drc.py exit {status})")
            log = logs[0].read_text(errors="replace")
            for rule in rules:
                if f"Executing rule {rule}" not in log:
                    raise CannotCheck(f"table {table}: its log does not show rule {rule} as run")
            if "completed in" not in log:
                raise CannotCheck(f"table {table}: its log does not show the run as completed")
            print(f"  table {table}: run, recommended rules {', '.join(rules)}")

        # the wide-to-wide case of TM2.bR
        wide_report = run_dir / "tm2_wide_space.lyrdb"
        script = Path(__file__).resolve().parent / "tm2_wide_space.drc"
        command = ["klayout", "-b", "-r", str(script), "-rd", f"input={gds.resolve()}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={wide_report}"]
        print("coastline: " + " ".join(command), flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout + result.stderr, end="")
        if result.returncode != 0 or "Executing rule TM2.bR_wide" not in result.stdout + result.stderr:
            raise CannotCheck(f"{script.name} did not run to its end (exit {result.returncode})")
        if not wide_report.is_file():
            raise CannotCheck(f"{wide_report} is missing")
        for rule, found in read_report(wide_report).items():
            markers.setdefault(rule, []).extend(found)

        failed = 0
        for rule, found in sorted(markers.items()):
            where = ", ".join(f"{location(value)} in {cell}" for cell, value in found[:4])
            print(f"  FAIL  {rule}: {len(found)} markers at {where}")
            failed += len(found)
        if failed:
            print(f"coastline: recommended DRC FAILED, {failed} markers")
            return 1
        print("coastline: recommended DRC passed, no markers in the kit's table " + ", ".join(TABLES) + " or in TM2.bR_wide")
        return 0
    except CannotCheck as error:
        print(f"coastline: recommended DRC cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
