#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("BUILD", "build/jxl_rf")
THREADS = int(os.environ.get("THREADS", "4"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
ICG_MODEL = "rtl/sim/icg_cells.v"
SRAM_MODEL = "rtl/sim/fakeram_256x128.v"
SRAM_MASTER = "fakeram_256x128"
SCHEDULE_MARGIN = 300
SEED = 7

# The kit's Liberty gives no function for the clock gate, so the project's model serves every ICG master.
ICG_WRAPPER = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  ICGx1_ASAP7_75t_L u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
"""

# Tap, fill and decap cells have no function and no Liberty model.
WRITE_NETLIST = """read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "write_netlist: $removed physical cells left out"
write_verilog $::env(SCAN_NETLIST)
"""

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message, tool="scan_shift"):
    print(f"{tool}: FAIL {message}")
    sys.exit(1)


def require(paths, tool="scan_shift"):
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing", tool)


def run(command, log, tool="scan_shift", environment=None, timeout=3600):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]} did not run ({error})", tool)
    if status != 0:
        fail(f"{command[0]} failed with exit {status}, see {log}", tool)


def net_name(text):
    return text.strip().lstrip("\\")


def read_instances(text):
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(body)})
    return instances


# CELL MODELS
def cell_models(netlist, folder, tool="scan_shift"):
    masters = sorted({master for master, _ in read_instances(netlist.read_text()).values()})
    if not masters:
        fail(f"{netlist} holds no cell", tool)
    liberty = sorted(path for path in glob.glob(str(KIT_LIBERTY / "asap7sc7p5t_*_TT_nldm_2*"))
                     if "_SRAM_" not in path)
    if not liberty:
        fail(f"no ASAP7 Liberty under {KIT_LIBERTY}", tool)
    require([ROOT / ICG_MODEL, ROOT / SRAM_MODEL], tool)

    gates = [master for master in masters if master != SRAM_MASTER and not master.startswith("ICG")]
    script = folder / "cell_models.ys"
    models = folder / "cell_models.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    lines.append("select " + " ".join(gates))
    lines.append(f"write_verilog -noattr -selected {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(folder / "cell_models.log"), str(script)], folder / "cell_models.out", tool)

    written = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    missing = [master for master in gates if master not in written]
    if missing:
        fail(f"no Liberty function for {', '.join(missing[:8])}", tool)

    files = [models, ROOT / ICG_MODEL, ROOT / SRAM_MODEL]
    wrappers = [master for master in masters if master.startswith("ICG") and master != "ICGx1_ASAP7_75t_L"]
    if wrappers:
        wrapper_file = folder / "icg_wrappers.v"
        wrapper_file.write_text("\n".join(ICG_WRAPPER.format(name=name) for name in wrappers))
        files.append(wrapper_file)
    print(f"{tool}: {len(gates)} cell models from {len(liberty)} Liberty files, {len(wrappers) + 1} clock-gate models")
    return files


# CHAIN DESCRIPTION
def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
    for line in Path(path).read_text().splitlines():
        match = header.match(line)
        if match:
            index, clock, length, scan_in, scan_out = match.groups()
            if int(index) != len(chains) or int(scan_in) != int(index) or int(scan_out) != int(index):
                fail(f"chain {index} in {path} is out of order or not on scan_in[{index}] and scan_out[{index}]")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
            continue
        fields = line.split()
        if chains and len(fields) == 4 and fields[0].isdigit():
            chains[-1]["flops"].append((fields[1], int(fields[2]), int(fields[3])))
    if not chains:
        fail(f"no chain in {path}")

    for chain in chains:
        if chain["clock"] not in ("clk", "pclk"):
            fail(f"chain {chain['index']} is on clock {chain['clock']}, not clk or pclk")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops under length {chain['length']}")
        parities = {(into + out) % 2 for _, into, out in chain["flops"]}
        if len(parities) != 1:
            fail(f"chain {chain['index']} gives flop parities that do not add up to one chain parity")
        chain["parity"] = parities.pop()
    return chains


# STRUCTURE
# Each chain is followed from scan_in through SI and QN pins, buffers and inverters to its test_mode gate, whose
# other input is test_mode or a net that test_mode reaches through buffers.
def trace_chains(netlist, chains):
    instances = read_instances(netlist.read_text())
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "B", "SI"):
                loads.setdefault(net, []).append((name, master, pin))

    # test_mode and the nets that its port buffers drive.
    test_mode_nets = {"test_mode"}
    frontier = ["test_mode"]
    while frontier:
        for name, master, pin in loads.get(frontier.pop(), []):
            if pin == "A" and master.startswith("BUF"):
                net = instances[name][1]["Y"]
                if net not in test_mode_nets:
                    test_mode_nets.add(net)
                    frontier.append(net)

    def next_stops(net):
        stops = []
        frontier = [(net, 0)]
        while frontier:
            net, inversions = frontier.pop()
            for name, master, pin in loads.get(net, []):
                if master.startswith("SDFH") and pin == "SI":
                    stops.append((name, inversions))
                elif master.startswith("AND2") and pin == "A" and instances[name][1].get("B") in test_mode_nets:
                    stops.append((name, inversions))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    frontier.append((instances[name][1]["Y"], inversions + master.startswith("INV")))
        return stops

    errors = {}
    for chain in chains:
        index = chain["index"]
        problems = errors.setdefault(index, [])
        net = f"scan_in[{index}]"
        inversions = 0
        order = []
        seen = set()
        gate = None
        while gate is None:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append(f"after {len(order)} flops the chain reaches {len(stops)} scan inputs "
                                f"({', '.join(name for name, _ in stops[:4])})")
                break
            name, added = stops[0]
            if name in seen:
                problems.append(f"the chain closes a loop at {name}")
                break
            seen.add(name)
            inversions += added
            master, pins = instances[name]
            if master.startswith("SDFH"):
                order.append((name, inversions % 2))
                inversions += 1
                net = pins["QN"]
            else:
                gate = pins["Y"]
        if gate is None:
            continue

        # Output buffers
        net = gate
        while net != f"scan_out[{index}]":
            buffers = [name for name, master, pin in loads.get(net, []) if pin == "A" and master.startswith("BUF")]
            if len(buffers) != 1:
                problems.append(f"the test_mode gate does not reach scan_out[{index}]")
                break
            net = instances[buffers[0]][1]["Y"]

        expected = [(name, into) for name, into, _ in chain["flops"]]
        if len(order) != len(expected):
            problems.append(f"the netlist holds {len(order)} flops, the description {len(expected)}")
        for position, (found, wanted) in enumerate(zip(order, expected)):
            if found != wanted:
                problems.append(f"position {position}: the netlist has {found[0]} (parity {found[1]}), "
                                f"the description {wanted[0]} (parity {wanted[1]})")
                break
    return errors


# SIMULATION
# Random scan_in bits, with clk and apb_pclk pulsed together, alone or not at all, so that a flop on the wrong
# clock breaks its chain.
def make_schedule(chains):
    generator = random.Random(SEED)
    longest = {}
    for clock in ("clk", "pclk"):
        longest[clock] = max([chain["length"] for chain in chains if chain["clock"] == clock], default=0)
    pulses = {"clk": 0, "pclk": 0}
    schedule = []
    while min(pulses[clock] - longest[clock] for clock in pulses) < SCHEDULE_MARGIN:
        kind = generator.random()
        clk_pulse = kind < 0.9
        pclk_pulse = kind < 0.7 or kind >= 0.95
        pulses["clk"] += clk_pulse
        pulses["pclk"] += pclk_pulse
        schedule.append((pclk_pulse, clk_pulse, generator.getrandbits(8)))
    return schedule


# scan_out must be scan_in delayed by the chain's length in pulses of its own clock and inverted by its parity.
def check_chain(chain, schedule, record):
    bit = chain["index"]
    length = chain["length"]
    shifted = []
    compared = 0
    for cycle, ((pclk_pulse, clk_pulse, scan_in), output) in enumerate(zip(schedule, record)):
        pulse = clk_pulse if chain["clock"] == "clk" else pclk_pulse
        if pulse:
            shifted.append((scan_in >> bit) & 1)
        if len(shifted) < length:
            continue
        value = output[7 - bit]
        expected = shifted[len(shifted) - length] ^ chain["parity"]
        if value not in "01":
            return f"scan_out[{bit}] is {value} at cycle {cycle}", compared
        if int(value) != expected:
            return f"scan_out[{bit}] is {value} at cycle {cycle}, expected {expected}", compared
        compared += 1
    if compared < SCHEDULE_MARGIN:
        return f"only {compared} bits left the chain", compared
    return None, compared


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the layout netlist.")
    parser.add_argument("--database", default=str(BUILD / "cts/jxl_rf_cts.odb"))
    parser.add_argument("--netlist", help="a netlist with stitched chains, in place of one written from --database")
    parser.add_argument("--chains", default=str(BUILD / "global_place/jxl_rf_scan_chains.txt"))
    parser.add_argument("--folder", default=str(BUILD / "checks/scan_shift"))
    arguments = parser.parse_args()
    started = time.time()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    testbench = ROOT / "tests/scan_shift_tb.sv"
    require([arguments.chains, testbench])
    chains = read_chains(arguments.chains)

    # Netlist
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        require([netlist])
    else:
        require([arguments.database])
        netlist = folder / (Path(arguments.database).stem + ".v")
        script = folder / "write_netlist.tcl"
        script.write_text(WRITE_NETLIST)
        environment = dict(os.environ, SCAN_DATABASE=str(Path(arguments.database).resolve()),
                           SCAN_NETLIST=str(netlist.resolve()))
        run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(script)], folder / "write_netlist.log",
            environment=environment)
    print(f"scan_shift: netlist {netlist}, chains {arguments.chains}")

    # Structure
    errors = trace_chains(netlist, chains)

    # Simulation
    models = cell_models(netlist, folder)
    schedule = make_schedule(chains)
    schedule_file = folder / "schedule.mem"
    record_file = folder / "record.txt"
    schedule_file.write_text("".join(f"{pclk:b}{clk:b}{bits:08b}\n" for pclk, clk, bits in schedule))
    record_file.unlink(missing_ok=True)
    binary = folder / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(testbench), str(netlist)]
        + [str(model) for model in models], folder / "iverilog.log")
    run(["vvp", "-n", str(binary), f"+schedule={schedule_file}", f"+record={record_file}",
         f"+cycles={len(schedule)}"], folder / "vvp.log")
    if "SCAN SHIFT DONE" not in (folder / "vvp.log").read_text() or not record_file.is_file():
        fail(f"the simulation did not finish, see {folder / 'vvp.log'}")
    record = record_file.read_text().split()
    if len(record) != len(schedule):
        fail(f"the simulation recorded {len(record)} of {len(schedule)} cycles")

    failed = False
    for chain in chains:
        error, compared = check_chain(chain, schedule, record)
        structure = errors[chain["index"]]
        status = "FAIL" if error or structure else "PASS"
        failed = failed or status == "FAIL"
        print(f"scan_shift: chain {chain['index']} on {chain['clock']:4s} length {chain['length']:5d} "
              f"parity {chain['parity']}  {status}  {compared} bits compared")
        for message in structure + ([error] if error else []):
            print(f"scan_shift:     {message}")

    elapsed = time.time() - started
    print(f"scan_shift: {len(schedule)} shift cycles, {elapsed:.0f} s")
    if failed:
        fail("see the lines above")
    print(f"scan_shift: PASS, {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
