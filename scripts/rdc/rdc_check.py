#!/usr/bin/env python3
"""Reset-domain crossing check of a generic netlist.

A flop that a reset clears, at once or on an edge, may change in the cycle in which that reset is
asserted. Every flop that some reset clears and that takes such a change into its data or enable
must be cleared by the same reset, or be the first flop of a synchronizer. Flops that no reset
clears hold data that control flops qualify, and are counted but not judged.
"""

import argparse
import fnmatch
import json
import re
import sys
import threading
from collections import defaultdict

# Single-bit flop types of Yosys and the pins that clear them
# A synchronous reset counts as a clear: a flop that it holds is in reset while it is asserted.
FLOP_TYPES = [
    (re.compile(r"^\$_DFF_[NP]_$"), ()),
    (re.compile(r"^\$_DFF_[NP][NP][01]_$"), ("R",)),
    (re.compile(r"^\$_DFFE_[NP][NP]_$"), ()),
    (re.compile(r"^\$_DFFE_[NP][NP][01][NP]_$"), ("R",)),
    (re.compile(r"^\$_SDFF(C?E)?_"), ("R",)),
    (re.compile(r"^\$_DFFSRE?_"), ("S", "R")),
    (re.compile(r"^\$_ALDFFE?_"), ("L", "AD")),
    (re.compile(r"^\$_DLATCH"), ("R", "S")),
]
DATA_PINS = ("D", "E")


def flop_kind(cell_type):
    """Return (is_flop, clearing pins) for a cell type."""
    for pattern, pins in FLOP_TYPES:
        if pattern.match(cell_type):
            return True, pins
    return False, ()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--synchronizers", nargs="*", default=[],
                        help="name patterns of flops that may sample a foreign reset's change")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="cell types of hardened blocks and memories, judged at their pins")
    parser.add_argument("--block-reset", nargs="*", default=[],
                        help="name patterns of a block's input pins that carry its reset")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        print("== rdc: module %s not in %s" % (args.top, args.netlist))
        return 2
    modules = design["modules"]

    # Name every bit
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or name.startswith("$") is False and names[bit].startswith("$")):
                names[bit] = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name

    # Sources of each bit
    raw = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input" and port in args.resets:
            for bit in info["bits"]:
                raw[bit] = port
    missing = [reset for reset in args.resets if reset not in module["ports"]]
    if missing:
        print("== rdc: reset ports %s not found" % " ".join(missing))
        return 2

    driver = {}
    flops = []
    blackboxes = []
    unknown = set()
    for cell_name, cell in module["cells"].items():
        cell_type = cell["type"]
        directions = cell.get("port_directions")
        if directions is None and cell_type in modules:
            directions = {port: info["direction"] for port, info in modules[cell_type]["ports"].items()}
        if directions is None:
            unknown.add(cell_type)
            continue
        is_flop, async_pins = flop_kind(cell_type)
        if is_flop:
            flops.append((cell_name, cell, async_pins))
        elif cell_type in args.blocks:
            blackboxes.append((cell_name, cell, directions))
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, cell, is_flop, async_pins)
    if unknown:
        print("== rdc: cells without port directions: %s" % " ".join(sorted(unknown)))
        return 2

    # Raw resets that can change a bit between clock edges
    memo = {}

    def block_resets(cell):
        found = set()
        for port, bits in cell["connections"].items():
            if any(fnmatch.fnmatch(port, pattern) for pattern in args.block_reset):
                for bit in bits:
                    found |= async_set(bit)
        return found

    def sources_of(current):
        """Bits whose asynchronous changes reach this bit."""
        if current in raw:
            return []
        if current not in driver:
            return []
        cell_name, cell, is_flop, async_pins = driver[current]
        if is_flop:
            inputs = [b for pin in async_pins for b in cell["connections"].get(pin, [])]
        elif cell["type"] not in args.blocks:
            inputs = [b for port, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(port) == "input" for b in bits]
        else:
            inputs = [b for port, bits in cell["connections"].items()
                      if any(fnmatch.fnmatch(port, pattern) for pattern in args.block_reset)
                      for b in bits]
        return [b for b in inputs if isinstance(b, int)]

    def async_set(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        if bit in raw:
            memo[bit] = frozenset([raw[bit]])
            return memo[bit]
        memo[bit] = frozenset()
        result = set()
        for source in sources_of(bit):
            result |= async_set(source)
        memo[bit] = frozenset(result)
        return memo[bit]

    # Judge every flop and every black-box input
    crossings = defaultdict(list)
    judged = 0
    unreset = 0
    for cell_name, cell, async_pins in flops:
        judged += 1
        clears = set()
        for pin in async_pins:
            for bit in cell["connections"].get(pin, []):
                clears |= async_set(bit)
        if any(fnmatch.fnmatch(cell_name, pattern) for pattern in args.synchronizers):
            continue
        if not clears:
            unreset += 1
            continue
        sources = set()
        for pin in DATA_PINS:
            for bit in cell["connections"].get(pin, []):
                sources |= async_set(bit)
        foreign = sources - clears
        if foreign:
            crossings[(tuple(sorted(foreign)), tuple(sorted(clears)))].append(cell_name)
    for cell_name, cell, directions in blackboxes:
        clears = block_resets(cell)
        if not clears:
            continue
        judged += 1
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or any(fnmatch.fnmatch(port, p) for p in args.block_reset):
                continue
            sources = set()
            for bit in bits:
                sources |= async_set(bit)
            foreign = sources - clears
            if foreign:
                crossings[(tuple(sorted(foreign)), tuple(sorted(clears)))].append("%s/%s" % (cell_name, port))

    # Report
    judged -= unreset
    print("== rdc: %d flops and blocks judged, resets %s" % (judged, " ".join(args.resets)))
    print("== rdc: %d flops that no reset clears are data and not judged" % unreset)
    failed = 0
    for (foreign, clears), sinks in sorted(crossings.items()):
        failed += len(sinks)
        print("CROSSING %s reaches %d flops cleared by %s, for example:" %
              (" ".join(foreign), len(sinks), " ".join(clears) or "nothing"))
        for sink in sorted(sinks)[:8]:
            print("    %s" % sink)
    print("%d passed, %d failed" % (judged - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    # Deep cones are walked recursively, on a thread with a large stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 2)
