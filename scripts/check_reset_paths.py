#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("BUILD", "build/jxl_rf")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
TOOL = "reset_paths"
TOP = "jxl_rf"

# RESETS AND CLOCKS
# Every reset that asserts asynchronously, with the clock domain that it resets. The raw
# ports are listed too, so that a path around the synchronizers is also caught.
RESETS = {
    "core_reset_sync_n": "clk",
    "core_reset_n": "clk",
    "apb_reset_n": "apb_pclk",
    "rst_n": "clk",
    "apb_presetn": "apb_pclk",
}
CLOCKS = ("clk", "apb_pclk")

# Registers allowed to take a value through a reset, by name prefix, each with its reason
EXEMPT = {}

# CELL MODELS
# Storage cells: walked inputs, asynchronous reset inputs and clock input
STORAGE = {
    "$dff": (("D",), (), "CLK"),
    "$dffe": (("D", "EN"), (), "CLK"),
    "$adff": (("D",), ("ARST",), "CLK"),
    "$adffe": (("D", "EN"), ("ARST",), "CLK"),
    "$aldff": (("D", "AD"), ("ALOAD",), "CLK"),
    "$aldffe": (("D", "AD", "EN"), ("ALOAD",), "CLK"),
    "$dlatch": (("D",), (), "EN"),
    "$adlatch": (("D",), ("ARST",), "EN"),
}
KIT_STORAGE = {
    "ICG": (("ENA", "SE"), (), "CLK"),
    "fakeram": (("ce_in", "we_in", "addr_in", "wd_in"), (), "clk"),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
WHOLE_WORD = {
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$demux",
}
AND_TREE = {"$and", "$logic_and"}
OR_TREE = {"$or", "$logic_or"}


class CheckError(Exception):
    pass


def kit_kind(cell_type):
    if cell_type.startswith("ICG") and "_ASAP7_" in cell_type:
        return "ICG"
    if cell_type.startswith("fakeram"):
        return "fakeram"
    return None


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else default
    return int(value)


def is_constant(bit):
    return isinstance(bit, str)


# NETLIST
def synthesize(files, includes, neighbors, folder):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys is not on PATH")
    liberty = sorted(glob.glob(str(KIT_LIBERTY / "asap7sc7p5t_*_LVT_SS_nldm_*")))
    liberty = [path for path in liberty
               if Path(path).name.split("_")[1] in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")]
    liberty.append(str(KIT_LIBERTY / "fakeram_256x128.lib"))
    for path in liberty + files:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    # Read as synthesis does, then keep every register and reset term as written. opt_dff
    # is left out, because it would fold reset terms into enables. The don't-care branches
    # that proc nests under a reset are removed, as synthesis removes them.
    netlist = folder / f"{TOP}_reset_paths.json"
    script = folder / "reset_paths.ys"
    lines = [f"read_liberty -lib -overwrite {path}" for path in liberty]
    lines.append(" ".join(["read_slang", "--top", TOP, f"-G NEIGHBORS_PER_CYCLE={neighbors}",
                           "-D SYNTHESIS", "--ignore-assertions"]
                          + [f"-I {path}" for path in includes] + files))
    lines += [
        f"hierarchy -check -top {TOP}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_expr -mux_undef",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = folder / "yosys.log"
    if netlist.exists():
        netlist.unlink()
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past 300 s, see {log}")
    if result.returncode != 0 or not netlist.is_file():
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise CheckError(f"yosys failed with status {result.returncode}, see {log}\n{tail}")
    return netlist


class Netlist:
    def __init__(self, path):
        modules = json.loads(path.read_text())["modules"]
        if TOP not in modules:
            raise CheckError(f"no module {TOP} in {path}")
        module = modules[TOP]
        self.cells = module["cells"]
        self.ports = {}
        self.driver = {}
        self.readers = {}
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            for bit in port["bits"]:
                if not is_constant(bit):
                    self.ports[bit] = name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {cell['type']} has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, port, index))

        # Net names, the plain and deepest one first
        self.names = {}
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0) or "$" in name
            for index, bit in enumerate(net["bits"]):
                if is_constant(bit):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                rank = (hidden, -name.count("."), len(name), label)
                if bit not in self.names or rank < self.names[bit]:
                    self.names[bit] = rank
        self.reset_bits = {}
        for name in RESETS:
            net = module["netnames"].get(name)
            if net is None or len(net["bits"]) != 1 or is_constant(net["bits"][0]):
                raise CheckError(f"no one-bit net {name} in {TOP}")
            self.reset_bits[net["bits"][0]] = name

    def name(self, bit):
        if is_constant(bit):
            return f"constant {bit}"
        if bit in self.reset_bits:
            return self.reset_bits[bit]
        return self.names[bit][3] if bit in self.names else f"net {bit}"

    def storage(self, cell_name):
        cell = self.cells[cell_name]
        if cell["type"] in STORAGE:
            return STORAGE[cell["type"]]
        kind = kit_kind(cell["type"])
        return KIT_STORAGE[kind] if kind else None


def register_name(cell_name):
    for prefix in ("$driver$", "$memory\\"):
        if cell_name.startswith(prefix):
            cell_name = cell_name[len(prefix):]
            if prefix == "$memory\\" and "$" in cell_name:
                cell_name = cell_name.rsplit("$", 1)[0]
    return cell_name


# WALK
class Walk:
    def __init__(self, netlist):
        self.net = netlist
        self.head_memo = {}
        self.data_memo = {}
        self.word_memo = {}
        self.read_memo = {}
        self.domain_memo = {}
        self.busy = set()
        self.undriven = set()
        self.terms_seen = set()

    def cell_type(self, cell_name):
        cell_type = self.net.cells[cell_name]["type"]
        if self.net.storage(cell_name) is None and cell_type not in BITWISE | WHOLE_WORD \
                and cell_type not in ("$mux", "$pmux", "$bmux"):
            raise CheckError(f"unknown cell type {cell_type} ({cell_name})")
        return cell_type

    def operand(self, cell, port, index):
        bits = cell["connections"][port]
        if index < len(bits):
            return bits[index]
        if parameter(cell, f"{port}_SIGNED") and bits:
            return bits[-1]
        return "0"

    # Input bits on which one output bit of a combinational cell depends, or None for all
    def inputs(self, cell_name, port, index):
        cell = self.net.cells[cell_name]
        cell_type = self.cell_type(cell_name)
        connections = cell["connections"]
        if cell_type in BITWISE:
            return [self.operand(cell, name, index) for name in ("A", "B") if name in connections]
        if cell_type == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if cell_type == "$pmux":
            width = len(connections["A"])
            return ([connections["A"][index]] + connections["B"][index::width] + connections["S"])
        if cell_type == "$bmux":
            width = len(connections["Y"])
            return connections["A"][index::width] + connections["S"]
        return None

    def enter(self, key):
        if key in self.busy:
            raise CheckError(f"combinational loop through {self.net.name(key[1])}")
        self.busy.add(key)

    # Resets reached by a bit through logic, stopping at storage outputs and ports
    def data(self, bit):
        if is_constant(bit):
            return frozenset()
        if bit in self.net.reset_bits:
            return frozenset([self.net.reset_bits[bit]])
        if bit in self.data_memo:
            return self.data_memo[bit]
        if bit in self.net.ports:
            name = self.net.ports[bit]
            result = frozenset([name]) if name in RESETS else frozenset()
        elif bit not in self.net.driver:
            self.undriven.add(bit)
            result = frozenset()
        else:
            cell_name, port, index = self.net.driver[bit]
            if self.net.storage(cell_name) is not None:
                result = frozenset()
            else:
                self.enter(("data", bit))
                sources = self.inputs(cell_name, port, index)
                if sources is None:
                    result = self.whole_word(cell_name)
                else:
                    result = frozenset().union(*[self.data(source) for source in sources])
                self.busy.discard(("data", bit))
        self.data_memo[bit] = result
        return result

    def whole_word(self, cell_name):
        if cell_name not in self.word_memo:
            self.enter(("word", cell_name))
            cell = self.net.cells[cell_name]
            directions = cell["port_directions"]
            sources = [bit for port, bits in cell["connections"].items()
                       if directions[port] == "input" for bit in bits]
            self.word_memo[cell_name] = frozenset().union(*[self.data(bit) for bit in sources])
            self.busy.discard(("word", cell_name))
        return self.word_memo[cell_name]

    # Value of a bit while a reset is asserted, when the bit is that reset or its inverse
    def reset_value(self, bit):
        if is_constant(bit):
            return None
        if bit in self.net.reset_bits:
            return self.net.reset_bits[bit], 0
        if bit not in self.net.driver:
            return None
        cell_name, port, index = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        connections = cell["connections"]
        cell_type = cell["type"]
        if index != 0 or len(connections.get("A", [])) != 1:
            return None
        source = self.reset_value(connections["A"][0])
        if source is None:
            return None
        name, value = source
        if cell_type in ("$not", "$logic_not"):
            return name, 1 - value
        if cell_type in ("$pos", "$buf", "$reduce_and", "$reduce_or", "$reduce_bool"):
            return name, value
        if cell_type in ("$eq", "$ne", "$eqx", "$nex") and len(connections["B"]) == 1 \
                and is_constant(connections["B"][0]) and connections["B"][0] in "01":
            equal = int(value == int(connections["B"][0]))
            return name, equal if cell_type in ("$eq", "$eqx") else 1 - equal
        return None

    # Leaves of the AND or OR tree that drives a bit, each a bit or a word
    def tree_leaves(self, bit, kinds):
        if is_constant(bit) or bit in self.net.reset_bits or bit not in self.net.driver:
            return [bit]
        cell_name, port, index = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        if cell["type"] not in kinds:
            return [bit]
        connections = cell["connections"]
        if cell["type"].startswith("$logic_"):
            if index != 0:
                return [bit]
            leaves = []
            for name in ("A", "B"):
                operand = connections[name]
                leaves += self.tree_leaves(operand[0], kinds) if len(operand) == 1 else [tuple(operand)]
            return leaves
        if index >= len(connections["A"]) or index >= len(connections["B"]):
            return [bit]
        return self.tree_leaves(connections["A"][index], kinds) + self.tree_leaves(connections["B"][index], kinds)

    # A bit that a reset forces to a constant, as its value, the resets and the other leaves
    def forcing(self, bit):
        direct = self.reset_value(bit)
        if direct is not None:
            return direct[1], {direct[0]}, []
        for kinds, value in ((AND_TREE, 0), (OR_TREE, 1)):
            leaves = self.tree_leaves(bit, kinds)
            if len(leaves) < 2:
                continue
            hits = set()
            others = []
            for leaf in leaves:
                found = None if isinstance(leaf, tuple) else self.reset_value(leaf)
                if found is not None and found[1] == value:
                    hits.add(found[0])
                else:
                    others.append(leaf)
            if hits:
                return value, hits, others
        return None

    def leaf_data(self, leaf):
        bits = leaf if isinstance(leaf, tuple) else (leaf,)
        return frozenset().union(*[self.data(bit) for bit in bits])

    # Resets reached by the logic at the head of a register input, skipping its own reset
    # terms. Returns the resets reached and the resets of the terms skipped.
    def head(self, bit):
        if is_constant(bit):
            return frozenset(), frozenset()
        if bit in self.head_memo:
            return self.head_memo[bit]
        result = None
        forced = self.forcing(bit)
        if forced is not None:
            value, hits, others = forced
            reached, terms = frozenset(), frozenset(hits)
            for leaf in others:
                if isinstance(leaf, tuple):
                    reached |= self.leaf_data(leaf)
                else:
                    leaf_reached, leaf_terms = self.head(leaf)
                    reached |= leaf_reached
                    terms |= leaf_terms
            result = reached, terms
        elif bit in self.net.driver:
            cell_name, port, index = self.net.driver[bit]
            cell = self.net.cells[cell_name]
            connections = cell["connections"]
            if cell["type"] == "$mux":
                select = self.forcing(connections["S"][0])
                if select is not None:
                    value, hits, others = select
                    active = connections["B" if value else "A"][index]
                    other = connections["A" if value else "B"][index]
                    # An undefined value under reset comes from a branch nested in the
                    # register's own reset term. It is skipped, but it resets nothing.
                    if is_constant(active):
                        reached, terms = self.head(other)
                        for leaf in others:
                            reached |= self.leaf_data(leaf)
                        result = reached, terms | frozenset(hits if active in "01" else ())
            elif cell["type"] in ("$pos", "$buf") and index < len(connections["A"]):
                result = self.head(connections["A"][index])
        if result is None:
            result = self.data(bit), frozenset()
        self.head_memo[bit] = result
        return result

    # Clock domain of a clock pin, through the clock gates
    def domain(self, bit):
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        if self.net.ports.get(bit) in CLOCKS:
            result = self.net.ports[bit]
        elif bit in self.net.driver:
            cell_name, port, index = self.net.driver[bit]
            cell = self.net.cells[cell_name]
            if kit_kind(cell["type"]) != "ICG":
                raise CheckError(f"clock {self.net.name(bit)} comes from {cell['type']} ({cell_name})")
            self.enter(("clock", bit))
            result = self.domain(cell["connections"]["CLK"][0])
            self.busy.discard(("clock", bit))
        else:
            raise CheckError(f"clock {self.net.name(bit)} has no driver")
        self.domain_memo[bit] = result
        return result

    def cell_domain(self, cell_name):
        clock = self.net.storage(cell_name)[2]
        bits = self.net.cells[cell_name]["connections"][clock]
        if len(bits) != 1 or is_constant(bits[0]):
            raise CheckError(f"{cell_name} has no clock")
        return self.domain(bits[0])

    # Clock domains of the storage elements that read a bit through logic
    def read_by(self, bit):
        if bit in self.read_memo:
            return self.read_memo[bit]
        self.enter(("read", bit))
        result = set()
        for cell_name, port, index in self.net.readers.get(bit, []):
            storage = self.net.storage(cell_name)
            if storage is not None:
                if port != storage[2]:
                    result.add(self.cell_domain(cell_name))
                continue
            cell = self.net.cells[cell_name]
            cell_type = self.cell_type(cell_name)
            outputs = cell["connections"]["Y"]
            if cell_type in BITWISE or (cell_type == "$mux" and port != "S"):
                affected = [outputs[index]] if index < len(outputs) else []
                if parameter(cell, f"{port}_SIGNED") and index == len(cell["connections"][port]) - 1:
                    affected += outputs[index + 1:]
            elif cell_type == "$pmux" and port == "B":
                affected = [outputs[index % len(outputs)]]
            elif cell_type == "$bmux" and port == "A":
                affected = [outputs[index % len(outputs)]]
            else:
                affected = outputs
            for output in affected:
                if not is_constant(output):
                    result |= self.read_by(output)
        self.busy.discard(("read", bit))
        self.read_memo[bit] = frozenset(result)
        return self.read_memo[bit]

    # A path from a register input to a reset, as net names
    def path(self, bit, target, head):
        names = []
        while True:
            names.append(self.net.name(bit))
            if bit in self.net.reset_bits or bit in self.net.ports:
                return names
            step = None
            if head:
                step = self.head_step(bit, target)
            if step is None:
                head = False
                cell_name, port, index = self.net.driver[bit]
                sources = self.inputs(cell_name, port, index)
                if sources is None:
                    cell = self.net.cells[cell_name]
                    sources = [source for name, bits in cell["connections"].items()
                               if cell["port_directions"][name] == "input" for source in bits]
                step = next(source for source in sources
                            if not is_constant(source) and target in self.data(source)), False
            bit, head = step

    def head_step(self, bit, target):
        forced = self.forcing(bit)
        candidates = None
        select_leaves = []
        if forced is not None:
            candidates = forced[2]
        elif bit in self.net.driver:
            cell_name, port, index = self.net.driver[bit]
            cell = self.net.cells[cell_name]
            connections = cell["connections"]
            if cell["type"] == "$mux":
                select = self.forcing(connections["S"][0])
                if select is not None:
                    value = select[0]
                    if is_constant(connections["B" if value else "A"][index]):
                        candidates = [connections["A" if value else "B"][index]]
                        select_leaves = select[2]
            elif cell["type"] in ("$pos", "$buf"):
                candidates = [connections["A"][index]]
        if candidates is None:
            return None
        for leaf in candidates:
            if isinstance(leaf, tuple):
                for source in leaf:
                    if target in self.data(source):
                        return source, False
            elif target in self.head(leaf)[0]:
                return leaf, True
        for leaf in select_leaves:
            for source in leaf if isinstance(leaf, tuple) else (leaf,):
                if target in self.data(source):
                    return source, False
        raise CheckError(f"lost the path to {target} at {self.net.name(bit)}")


# CHECK
# Each bit of a register with the input, reset and output bits that belong to it
def slices(netlist, cell_name):
    walked, asynchronous, clock = netlist.storage(cell_name)
    cell = netlist.cells[cell_name]
    connections = cell["connections"]
    outputs = [port for port in connections if cell["port_directions"][port] == "output"]
    if cell["type"] not in STORAGE:
        yield ([(port, bit) for port in walked for bit in connections[port]],
               [(port, bit) for port in asynchronous for bit in connections[port]],
               [bit for port in outputs for bit in connections[port]])
        return
    width = parameter(cell, "WIDTH")

    def column(ports, index):
        return [(port, connections[port][index if len(connections[port]) == width else 0])
                for port in ports]

    for index in range(width):
        yield column(walked, index), column(asynchronous, index), [connections["Q"][index]]


def check(netlist):
    walk = Walk(netlist)
    violations = []
    exempted = []
    registers = 0
    allowed_paths = 0
    cdc_registers = 0
    for cell_name in sorted(netlist.cells):
        if netlist.storage(cell_name) is None:
            walk.cell_type(cell_name)
            continue
        registers += 1
        name = register_name(cell_name)
        if name.startswith("u_cfg_cdc."):
            cdc_registers += 1
        domain = walk.cell_domain(cell_name)
        found = {}

        for inputs, resets, outputs in slices(netlist, cell_name):
            # Own reset: the reset terms at the head of the inputs and the asynchronous reset pins
            own = set()
            reached = {}
            for port, bit in resets:
                value = walk.reset_value(bit)
                if value is not None:
                    own.add(value[0])
                elif netlist.ports.get(bit) in RESETS:
                    own.add(netlist.ports[bit])
                else:
                    for reset in walk.data(bit):
                        reached.setdefault(reset, (port, bit, False))
            for port, bit in inputs:
                bit_reached, terms = walk.head(bit)
                own |= terms
                for reset in bit_reached:
                    reached.setdefault(reset, (port, bit, True))
            walk.terms_seen |= own
            if not reached:
                continue

            own_domains = {RESETS[reset] for reset in own}
            readers = frozenset().union(*[walk.read_by(bit) for bit in outputs if not is_constant(bit)])
            for reset, start in sorted(reached.items()):
                rules = []
                if RESETS[reset] not in own_domains:
                    rules.append("a")
                if readers - {domain}:
                    rules.append("b")
                if not rules:
                    allowed_paths += 1
                    continue
                entry = found.setdefault((reset, ",".join(rules)), [start, set(), 0])
                entry[1] |= readers
                entry[2] += 1

        for (reset, rules), (start, readers, bits) in sorted(found.items()):
            port, bit, head = start
            path = [port] + [step for step in walk.path(bit, reset, head) if "$" not in step]
            record = (name, reset, rules, domain, sorted(readers), path, bits)
            reason = next((text for prefix, text in EXEMPT.items() if name.startswith(prefix)), None)
            if reason is None:
                violations.append(record)
            else:
                exempted.append(record + (reason,))

    # A walk that found nothing has not run
    if cdc_registers == 0:
        raise CheckError("no register found in u_cfg_cdc")
    missing = {"core_reset_n", "apb_reset_n"} - walk.terms_seen
    if missing:
        raise CheckError(f"no reset term found for {', '.join(sorted(missing))}")
    if allowed_paths + len(violations) + len(exempted) == 0:
        raise CheckError("no path from a reset to a register input found")
    return violations, exempted, registers, allowed_paths, walk


def report_line(record):
    name, reset, rules, domain, readers, path, bits = record[:7]
    return (f"{name} rule {rules} reset {reset} ({domain}, {bits} bit{'s' if bits != 1 else ''}, read by "
            f"{'/'.join(readers) or 'no register'}) path {' <- '.join(dict.fromkeys(path))}")


def main():
    parser = argparse.ArgumentParser(
        description="Paths from the asynchronously asserted resets to register inputs of jxl_rf.")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "design.json"))
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--out", default=str(BUILD / "reset_paths"))
    parser.add_argument("--neighbors", default=os.environ.get("NEIGHBORS_PER_CYCLE", "3"))
    arguments = parser.parse_args()
    started = time.time()

    design = json.loads((ROOT / arguments.design).read_text())
    files = []
    for path in design["files"]:
        if arguments.rtl and path.startswith("rtl/"):
            files.append(str(Path(arguments.rtl).resolve() / path[len("rtl/"):]))
        else:
            files.append(str(ROOT / path))
    includes = [str(ROOT / path) for path in design["inc"]]
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(synthesize(files, includes, arguments.neighbors, folder))
    violations, exempted, registers, allowed_paths, walk = check(netlist)

    for record in exempted:
        print(f"{TOOL}: EXEMPT {report_line(record)}")
        print(f"{TOOL}:   reason: {record[7]}")
    for record in violations:
        print(f"{TOOL}: VIOLATION {report_line(record)}")
    if walk.undriven:
        print(f"{TOOL}: note {len(walk.undriven)} undriven bits read, for example "
              f"{netlist.name(sorted(walk.undriven)[0])}")
    names = sorted({record[0] for record in violations})
    summary = (f"{registers} storage cells, {allowed_paths} bit paths from a reset of their own domain allowed, "
               f"{len(exempted)} exempted, {len(violations)} violations in {len(names)} storage cells, "
               f"{time.time() - started:.0f} s")
    if violations:
        print(f"{TOOL}: FAIL {summary}")
        return 1
    print(f"{TOOL}: PASS {summary}")
    return 0


def guarded():
    try:
        return main()
    except CheckError as error:
        print(f"{TOOL}: ERROR {error}")
    except Exception:
        traceback.print_exc()
        print(f"{TOOL}: ERROR the check crashed")
    return 2


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    runner = threading.Thread(target=lambda: status.append(guarded()))
    runner.start()
    runner.join()
    sys.exit(status[0] if status else 2)
