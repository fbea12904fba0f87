"""Scan hop lengths and the cells on each hop, from a database and its chain description.

A hop runs from one flop's QN to the next flop's SI pin. Its length is the Manhattan
distance between the two flops' centres, and its cells are the buffers and delay cells that
the flow put between them (hold repair). Prints the totals, the cells per hop, the cell
masters and the longest hops and those with the most cells. Fails on a missing file, a
flop of the description that the database lacks, and a hop that does not lead back to the
flop before it.

    openroad -python -exit scripts/scan_hops.py DATABASE CHAINS
"""

import collections
import sys

import odb


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_hops.py DATABASE CHAINS")
    database, description = sys.argv[1:]
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
        lines = open(description).read().splitlines()
    except (OSError, RuntimeError) as error:
        fail(f"{error}")
    if db.getChip() is None:
        fail(f"{database} holds no design")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    chains = {}
    chain = None
    for line in lines:
        words = line.split()
        if line.startswith("chain "):
            chain = int(words[1])
            chains[chain] = []
        elif chain is not None and len(words) == 4 and words[0].isdigit():
            chains[chain].append(words[1])
    if not chains:
        fail(f"{description} names no chain")

    def find(name):
        inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            fail(f"{name} of {description} is not in {database}")
        return inst

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit

    hops = []
    masters = collections.Counter()
    for number, names in sorted(chains.items()):
        insts = [find(name) for name in names]
        for first, second in zip(insts, insts[1:]):
            (x1, y1), (x2, y2) = centre(first), centre(second)
            cells = 0
            net = second.findITerm("SI").getNet()
            while True:
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                if len(drivers) != 1:
                    fail(f"the hop into {second.getName()} has {len(drivers)} drivers on {net.getName()}")
                inst = drivers[0].getInst()
                if inst.getName() == first.getName():
                    break
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                if len(inputs) != 1 or cells > 100:
                    fail(f"the hop into {second.getName()} passes {inst.getName()} ({inst.getMaster().getName()}), "
                         f"not a buffer back to {first.getName()}")
                masters[inst.getMaster().getName()] += 1
                cells += 1
                net = inputs[0].getNet()
            hops.append((abs(x1 - x2) + abs(y1 - y2), cells, number, first.getName(), second.getName()))

    total = sum(hop[1] for hop in hops)
    print(f"scan hops: {len(hops)} in {len(chains)} chains, {total} cells on them, "
          f"{sum(1 for hop in hops if hop[1])} hops with cells")
    for low, high in ((0, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)):
        part = [hop for hop in hops if low < hop[0] <= high or (low == 0 and hop[0] == 0)]
        print(f"  hops over {low} to {high if high < 1e9 else 'any'} um: {len(part)}, {sum(h[1] for h in part)} cells")
    print("  cells per hop: " + ", ".join(f"{k}: {v}" for k, v in sorted(collections.Counter(h[1] for h in hops).items())))
    print("  cell masters: " + ", ".join(f"{k} {v}" for k, v in masters.most_common()))
    print("  longest hops:")
    for hop in sorted(hops, reverse=True)[:5]:
        print("    %.1f um, %d cells, chain %d: %s -> %s" % hop)
    print("  hops with the most cells:")
    for hop in sorted(hops, key=lambda h: (h[1], h[0]), reverse=True)[:5]:
        print("    %.1f um, %d cells, chain %d: %s -> %s" % hop)


main()
