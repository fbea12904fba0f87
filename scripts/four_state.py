#!/usr/bin/env python3
import argparse
import time
from pathlib import Path

from scan_shift import BUILD, ROOT, cell_models, fail, require, run

TOOL = "four_state"


def main():
    parser = argparse.ArgumentParser(description="Four-state power-up simulation of a jxl_rf netlist in Icarus.")
    parser.add_argument("--netlist", default=str(BUILD / "synth/jxl_rf_synth.v"))
    parser.add_argument("--folder", default=str(BUILD / "checks/four_state"))
    arguments = parser.parse_args()
    started = time.time()

    netlist = Path(arguments.netlist)
    testbench = ROOT / "tests/four_state_tb.sv"
    require([netlist, testbench], TOOL)
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models(netlist, folder, TOOL)

    # Icarus starts every reg, so every flop and SRAM word, at X.
    binary = folder / "four_state.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(testbench), str(netlist)]
        + [str(model) for model in models], folder / "iverilog.log", TOOL)
    log = folder / "vvp.log"
    run(["vvp", "-n", str(binary)], log, TOOL)

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("FOUR STATE ERROR"):
            print(f"{TOOL}: {line}")
    verdict = [line for line in lines if line.startswith(("FOUR STATE PASS", "FOUR STATE FAIL"))]
    print(f"{TOOL}: netlist {netlist}, {time.time() - started:.0f} s")
    if len(verdict) != 1:
        fail(f"the simulation gave no verdict, see {log}", TOOL)
    if not verdict[0].startswith("FOUR STATE PASS"):
        fail(verdict[0][len("FOUR STATE FAIL "):], TOOL)
    print(f"{TOOL}: PASS, {verdict[0][len('FOUR STATE PASS '):]}")


if __name__ == "__main__":
    main()
