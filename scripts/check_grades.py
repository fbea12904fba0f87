"""Checks that the two speed grades describe the same design at two clk periods.

design_fast.json must equal design.json except for the clk entry's period_ns and target_ns,
and each grade's clk period must be the same in its design description, its locked limits
and the CLK_PERIOD_PS that make gives the flow. It fails on any difference, and on a file
that is missing or cannot be read.

    python3 scripts/check_grades.py [--slow design.json] [--fast design_fast.json]
"""

import argparse
import copy
import json
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
GRADES = {"": ("design.json", "signoff/jxl_rf.limits.toml"),
          "fast": ("design_fast.json", "signoff/jxl_rf_fast.limits.toml")}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def clk_entry(design, name):
    entries = [c for c in design.get("clocks", []) if c.get("port") == "clk"]
    if len(entries) != 1:
        fail(f"{name} has {len(entries)} clk entries, 1 expected")
    return entries[0]


def make_period(grade):
    # The period that make exports to the flow for the grade.
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), f"GRADE={grade}",
                             "print-clk-period"], capture_output=True, text=True)
    match = re.fullmatch(r"CLK_PERIOD_PS=(\d+)\s*", result.stdout)
    if result.returncode != 0 or not match:
        fail(f"make GRADE={grade} print-clk-period gave {result.stdout!r} {result.stderr!r}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", default=str(ROOT / GRADES[""][0]))
    parser.add_argument("--fast", default=str(ROOT / GRADES["fast"][0]))
    arguments = parser.parse_args()
    designs = {}
    for grade, path in (("", arguments.slow), ("fast", arguments.fast)):
        try:
            designs[grade] = json.loads(pathlib.Path(path).read_text())
        except (OSError, json.JSONDecodeError) as error:
            fail(f"{path}: {error}")

    # The same design but for the clk period and target.
    stripped = {}
    for grade, design in designs.items():
        stripped[grade] = copy.deepcopy(design)
        entry = clk_entry(stripped[grade], GRADES[grade][0])
        entry.pop("period_ns", None)
        entry.pop("target_ns", None)
    if stripped[""] != stripped["fast"]:
        keys = sorted(k for k in set(stripped[""]) | set(stripped["fast"])
                      if stripped[""].get(k) != stripped["fast"].get(k))
        fail(f"the design descriptions differ beyond the clk period, in: {', '.join(keys)}")

    # One period for each grade in the design description, the limits and make.
    for grade, (design_name, limits_name) in GRADES.items():
        entry = clk_entry(designs[grade], design_name)
        try:
            limits = tomllib.loads((ROOT / limits_name).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{limits_name}: {error}")
        locked = [c for c in limits.get("timing", {}).get("clock", [])
                  if "clk" in c.get("name", []) and "func" in c.get("modes", [])]
        if len(locked) != 1 or "period_ns" not in locked[0]:
            fail(f"{limits_name} has no single functional clk entry with period_ns")
        periods = {"period_ns": entry.get("period_ns"), "target_ns": entry.get("target_ns"),
                   "limits": locked[0]["period_ns"], "make": make_period(grade) / 1000.0}
        if any(not isinstance(v, (int, float)) for v in periods.values()):
            fail(f"grade '{grade or 'default'}': a clk period is missing: {periods}")
        if max(periods.values()) - min(periods.values()) > 1e-9:
            fail(f"grade '{grade or 'default'}': clk periods differ: {periods}")
        print(f"pass grade {grade or 'default'}: clk {periods['limits']:.3f} ns in {design_name}, "
              f"{limits_name} and make")
    print("pass the design descriptions differ only in the clk period and target")


if __name__ == "__main__":
    main()
