# Timed simulation inputs

import argparse
import json
import os
import re
import sys
from collections import OrderedDict, defaultdict

FLAVOURS = ("R", "L", "SL")
SPECIAL = re.compile(r"[^A-Za-z0-9_$]")


class Replacing:
    """Write a file under a temporary name and put it in place when done.

    A simulation that has a file open keeps reading the old one."""

    def __init__(self, path):
        self.path = path
        self.partial = f"{path}.partial{os.getpid()}"

    def __enter__(self):
        self.handle = open(self.partial, "w")
        return self.handle

    def __exit__(self, kind, value, trace):
        self.handle.close()
        if kind is None:
            os.replace(self.partial, self.path)
        else:
            os.remove(self.partial)
        return False


def fail(message):
    print(f"== switch-sim-timed: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


# Cell models

def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses in " + text[start:start + 80])


def simplify_specify(body):
    """Keep one unconditional copy of every path and drop the timing checks."""
    paths = []
    others = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("$"):
            continue
        if statement.startswith("if"):
            if statement.startswith("ifnone"):
                statement = statement[len("ifnone"):].strip()
            else:
                close = matching_paren(statement, statement.index("("))
                statement = statement[close + 1:].strip()
        if statement.startswith("("):
            if statement not in paths:
                paths.append(statement)
        else:
            others.append(statement)
    return paths, others


def parse_module(text):
    name = re.match(r"\s*module\s+(\w+)", text).group(1)
    header_end = text.index(";")
    ports = [port.strip() for port in re.search(r"\((.*?)\)", text[:header_end + 1], re.S).group(1).split(",")]
    outputs = []
    for match in re.finditer(r"^\s*output\s+([^;]+);", text, re.M):
        outputs += [item.strip() for item in match.group(1).split(",")]
    inputs = []
    for match in re.finditer(r"^\s*input\s+([^;]+);", text, re.M):
        inputs += [item.strip() for item in match.group(1).split(",")]
    return name, ports, inputs, outputs


def rewrite_cell(text):
    """Return the module text with a simple specify block and its paths."""
    match = re.search(r"\bspecify\b(.*?)\bendspecify\b", text, re.S)
    paths = []
    if match:
        paths, others = simplify_specify(match.group(1))
        lines = ["specify"] + [f"\t\t{item};" for item in others + [f"{path}" for path in paths]] + ["\tendspecify"]
        text = text[:match.start()] + "\n\t".join(lines) + text[match.end():]
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", text)))
    if delayed:
        copies = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        text = re.sub(r"\bendmodule\b", copies + "endmodule", text, count=1)
    return text, paths


def path_ends(path):
    """Source and destination names of a path such as (posedge CLK => (QN+:!D)) = 0."""
    match = re.match(r"\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*[+-]?[*=]>\s*\(?\s*(\w+)", path)
    if not match:
        raise ValueError("cannot read the path " + path)
    return match.group(1), match.group(2)


def stuck_twin(name, ports, inputs, outputs, paths, value):
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"\toutput {item};" for item in outputs]
    lines += [f"\tinput {item};" for item in inputs]
    lines += [f"\tassign {item} = 1'b{value};" for item in outputs]
    if paths:
        lines += ["\tspecify"] + [f"\t\t{path};" for path in paths] + ["\tendspecify"]
    lines.append("endmodule")
    return "\n".join(lines)


def memory_wrapper(source, arcs):
    """Rename a memory model to NAME_core and wrap it with buffers and full paths."""
    name = re.search(r"^\s*module\s+(\w+)", source, re.M).group(1)
    core = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}_core", source, count=1, flags=re.M)
    header = source[source.index("(", source.index("module")):source.index(");") + 1]
    ports = []
    for match in re.finditer(r"(input|output)\s+(?:logic\s+)?(\[[^\]]+\]\s+)?(\w+)", header):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        lines.append(f"  {direction} {width} {port};".replace("  ;", ";"))
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"  wire {width} {port}_core;")
    connections = ", ".join(f".{port}({port}_core)" if direction == "output" else f".{port}({port})"
                            for direction, _, port in ports)
    lines.append(f"  {name}_core u_core ({connections});")
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"  buf b_{port} {width} ({port}, {port}_core);")
    if arcs:
        lines.append("  specify")
        for source_pin, target in sorted(arcs):
            lines.append(f"    ({source_pin} *> {target}) = 0;")
        lines.append("  endspecify")
    lines.append("endmodule")
    return core + "\n\n// Timed wrapper\n`timescale 1ns/1ps\n" + "\n".join(lines) + "\n"


def cmd_models(args):
    cells = OrderedDict()
    outside = []
    for path in args.kit:
        with open(path) as handle:
            text = handle.read()
        position = 0
        for match in re.finditer(r"^module\b.*?^endmodule\b", text, re.S | re.M):
            outside.append(text[position:match.start()])
            position = match.end()
            body, paths = rewrite_cell(match.group(0))
            name, ports, inputs, outputs = parse_module(body)
            cells[name] = (body, paths, ports, inputs, outputs)
        outside.append(text[position:])
    arcs = json.load(open(args.arcs)) if args.arcs else {}

    # Check that every arc of the SDF has a path in its model
    missing = []
    for celltype, pairs in arcs.get("cells", {}).items():
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", celltype)
        if base not in cells:
            if celltype not in arcs.get("memories", {}):
                missing.append(f"{celltype} has no model")
            continue
        ends = {path_ends(path) for path in cells[base][1]}
        for source_pin, target in pairs:
            if (source_pin, target) not in ends:
                missing.append(f"{celltype} has no path {source_pin} -> {target}")
    if missing:
        fail(f"{len(missing)} SDF arcs have no model path: {', '.join(missing[:5])}")

    with Replacing(args.out) as out:
        out.write("// Cell models for the timed clock switch simulation, written by scripts/switch_sim/timed_inputs.py\n")
        for piece in outside:
            piece = piece.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
            out.write(piece)
        for flavour in FLAVOURS:
            for name, (body, paths, ports, inputs, outputs) in cells.items():
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
                out.write(f"\n`timescale 1ns/1ps\n`celldefine\n{renamed}\n`endcelldefine\n")
        for request in args.stuck or []:
            celltype, value = request.rsplit(":", 1)
            base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", celltype)
            body, paths, ports, inputs, outputs = cells[base]
            out.write(f"\n`timescale 1ns/1ps\n`celldefine\n"
                      f"{stuck_twin(celltype + '_STUCK' + value, ports, inputs, outputs, paths, value)}\n`endcelldefine\n")
        for path in args.memory or []:
            source = open(path).read()
            name = re.search(r"^\s*module\s+(\w+)", source, re.M).group(1)
            memory_arcs = [tuple(pair) for pair in arcs.get("memories", {}).get(name, [])]
            out.write(f"\n`timescale 1ns/1ps\n{memory_wrapper(source, memory_arcs)}")
    print(f"== switch-sim-timed: {len(cells)} cell models in {len(FLAVOURS)} flavours, "
          f"{len(args.memory or [])} memory wrappers, {len(args.stuck or [])} stuck twins in {args.out}")


# Netlist copies

ESCAPED = re.compile(r"\\(\S+)\s")
INSTANCE = re.compile(r"^ (\w+) ((?:\\\S+ )|\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+ )|[\w\[\]$]+)\s*\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def rename(raw):
    return raw.replace(".", "$")


def cmd_netlist(args):
    text = open(args.input).read()
    names = set(ESCAPED.findall(text))
    renamed = {name: rename(name) for name in names if "." in name}
    clashes = set(renamed.values()) & names
    plain = set(re.findall(r"[A-Za-z_][\w$]*", text))
    clashes |= {new for new in renamed.values() if new in plain}
    if clashes:
        fail(f"renaming dotted names in {args.input} would clash: {', '.join(sorted(clashes)[:5])}")
    text = ESCAPED.sub(lambda match: "\\" + renamed.get(match.group(1), match.group(1)) + " ", text)

    # Replace the driver of each named net by the stuck twin of its cell
    stuck = []
    for request in args.stick or []:
        net, value = request.rsplit(":", 1)
        net_name = rename(net.lstrip("\\"))
        found = None
        for match in INSTANCE.finditer(text):
            for pin, connected in CONNECTION.findall(match.group(3)):
                if pin in OUTPUT_PINS and connected.strip().lstrip("\\") == net_name:
                    found = match
            if found:
                break
        if not found:
            fail(f"no driver of {net} in {args.input}")
        celltype, instance = found.group(1), found.group(2).strip().lstrip("\\")
        text = text[:found.start(1)] + celltype + "_STUCK" + value + text[found.end(1):]
        stuck.append((instance, celltype, value))
        print(f"== switch-sim-timed: {args.out}: {instance} ({celltype}) driving {net} stuck at {value}")
    with Replacing(args.out) as out:
        out.write(text)
    if args.stuck_list:
        with open(args.stuck_list, "w") as out:
            json.dump(stuck, out)
    print(f"== switch-sim-timed: {args.out}: {len(renamed)} dotted names renamed")


# SDF

def split_path(text):
    """Split an SDF path at its unescaped dots and unescape each part."""
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            current.append(text[index + 1])
            index += 2
            continue
        if char == ".":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


def sdf_name(raw):
    return SPECIAL.sub(lambda match: "\\" + match.group(0), rename(raw))


def sdf_pin(instance_parts, pin):
    return ".".join([sdf_name(part) for part in instance_parts] + [pin])


TRIPLE = re.compile(r"\(([^()]*)\)")


def pick(values_text, use_max):
    """Return the delays of an entry as nanosecond strings, one for each rise, fall, ... value."""
    picked = []
    for triple in TRIPLE.findall(values_text):
        numbers = [item for item in triple.split(":")]
        defined = [float(item) for item in numbers if item.strip()]
        if not defined:
            picked.append("()")
            continue
        value = max(defined) if use_max else min(defined)
        picked.append(f"({value / 1000.0:.6f})")
    return picked


def read_lane_ports(path):
    """Map each pin of the lane's cells that sits on a port net to that port."""
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(2) is None:
            ports.add(match.group(4))
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(4)}[{bit}]")
    pin_port = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            if net in ports:
                pin_port[(name, pin)] = net
    return pin_port


def cmd_sdf(args):
    use_max = args.pick == "max"
    lane_pin_port = read_lane_ports(args.lane_netlist)
    lanes = sorted(args.lanes.split(","))
    floor = args.resolution / 2.0

    interconnects = defaultdict(list)  # scope ("" or a lane instance) -> (from, to, values)
    cells = defaultdict(list)  # scope -> (celltype, local instance, entries)
    counts = defaultdict(int)
    arcs = defaultdict(set)
    memories = defaultdict(set)
    memory_types = set(args.memory_types.split(",")) if args.memory_types else set()

    # Cells replaced by stuck twins in a negative case's netlist copies
    stuck = {}
    for path, in_lanes in ((args.stuck_lane, True), (args.stuck_top, False)):
        if path:
            for instance, celltype, value in json.load(open(path)):
                for scope in (lanes if in_lanes else [""]):
                    stuck[(scope, rename(instance))] = f"{celltype}_STUCK{value}"

    def scope_of(parts):
        if len(parts) > 2 and parts[0] in lanes:
            return parts[0], parts[1:]
        return "", parts

    def interconnect(first, second, values):
        counts["wires of the SDF"] += 1
        if max(float(value[1:-1]) if value != "()" else 0.0 for value in values) < floor:
            counts["wires under half the resolution, left at 0"] += 1
            return
        scope1, local1 = scope_of(split_path(first))
        scope2, local2 = scope_of(split_path(second))
        if scope1 == scope2:
            interconnects[scope2].append((sdf_pin(local1[:-1], local1[-1]), sdf_pin(local2[:-1], local2[-1]), values))
            return
        # The wire crosses a lane boundary. Its delay goes on the piece from the port that the load
        # sees in its own module; the pieces before it have no delay of their own.
        counts["wires across a lane boundary"] += 1
        if scope2:
            port = lane_pin_port.get((local2[0], local2[-1])) if len(local2) == 2 else None
            if port is None:
                fail(f"no lane port on the net of {second}")
            interconnects[scope2].append((port, sdf_pin(local2[:-1], local2[-1]), values))
        else:
            port = lane_pin_port.get((local1[0], local1[-1])) if len(local1) == 2 else None
            if port is None:
                fail(f"no lane port on the net of {first}")
            interconnects[""].append((f"{sdf_name(scope1)}.{port}", sdf_pin(local2[:-1], local2[-1]), values))

    def finish_cell(cell):
        if cell is None or cell["type"] in ("hcmp", "hcmp_lane") or not cell["instance"]:
            return
        entries = OrderedDict(cell["uncond"])
        for pair, options in cell["cond"].items():
            if pair not in entries:
                # No unconditional arc: take the worst (or best) of the conditions
                merged = []
                for position in range(max(len(values) for values in options)):
                    numbers = [float(values[position][1:-1]) for values in options
                               if position < len(values) and values[position] != "()"]
                    merged.append(f"({(max(numbers) if use_max else min(numbers)):.6f})" if numbers else "()")
                entries[pair] = merged
                counts["arcs merged from their conditions"] += 1
        if not entries:
            counts["cells without arcs"] += 1
            return
        scope, local = scope_of(split_path(cell["instance"]) + ["-"])
        local = local[:-1]
        celltype = stuck.get((scope, "$".join(rename(part) for part in local)), cell["type"])
        if celltype != cell["type"]:
            counts["stuck twins"] += 1
        if cell["type"] in memory_types:
            buses = OrderedDict()
            for (source_pin, target), values in entries.items():
                key = (source_pin, re.sub(r"\[\d+\]$", "", target))
                if key in buses and buses[key] != values:
                    values = [f"({max(float(a[1:-1]), float(b[1:-1])) if use_max else min(float(a[1:-1]), float(b[1:-1])):.6f})"
                              for a, b in zip(values, buses[key])]
                    counts["memory bits with a delay of their own"] += 1
                buses[key] = values
                memories[cell["type"]].add(key)
            entries = buses
        for (source_pin, target) in entries:
            arcs[cell["type"]].add((re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", source_pin), target))
        cells[scope].append((celltype, ".".join(sdf_name(part) for part in local), entries))

    cell = None
    skip_depth = 0
    pending_cond = False
    with open(args.input) as handle:
        for line in handle:
            stripped = line.strip()
            if skip_depth:
                skip_depth += stripped.count("(") - stripped.count(")")
                continue
            if stripped.startswith("(TIMINGCHECK"):
                skip_depth = stripped.count("(") - stripped.count(")")
                counts["timing check blocks dropped"] += 1
                continue
            if stripped == "(CELL":
                finish_cell(cell)
                cell = {"type": None, "instance": None, "uncond": OrderedDict(), "cond": defaultdict(list)}
                continue
            if stripped.startswith("(CELLTYPE"):
                cell["type"] = stripped.split('"')[1]
                continue
            if stripped.startswith("(INSTANCE"):
                cell["instance"] = stripped[len("(INSTANCE"):-1].strip()
                continue
            if stripped.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)$", stripped)
                interconnect(match.group(1), match.group(2), pick(match.group(3), use_max))
                continue
            if stripped.startswith("(COND"):
                pending_cond = True
                continue
            if stripped.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(.*?)\)+$", stripped)
                source_pin, target, values = match.group(1), match.group(2), pick(match.group(3) + ")", use_max)
                if pending_cond:
                    cell["cond"][(source_pin, target)].append(values)
                    counts["COND arcs dropped"] += 1
                else:
                    cell["uncond"][(source_pin, target)] = values
                pending_cond = False
                continue
        finish_cell(cell)

    # One file for the top and one for each lane, each annotated from its own scope
    files = {}
    for scope in [""] + lanes:
        name = scope or "top"
        path = f"{args.out}.{name}.sdf"
        with Replacing(path) as out:
            out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "hcmp")\n (PROGRAM "timed_inputs.py")\n'
                      ' (DIVIDER .)\n (TIMESCALE 1ns)\n')
            out.write(f' (CELL\n  (CELLTYPE "{"hcmp_lane" if scope else "hcmp"}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for first, second, values in interconnects[scope]:
                out.write(f"    (INTERCONNECT {first} {second} {' '.join(values)})\n")
            out.write("   )\n  )\n )\n")
            for celltype, instance, entries in cells[scope]:
                out.write(f' (CELL\n  (CELLTYPE "{celltype}")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n')
                for (source_pin, target), values in entries.items():
                    out.write(f"    (IOPATH {source_pin} {target} {' '.join(values)})\n")
                out.write("   )\n  )\n )\n")
            out.write(")\n")
        files[name] = {"cells": len(cells[scope]), "arcs": sum(len(entries) for _, _, entries in cells[scope]),
                       "interconnects": len(interconnects[scope])}

    summary = {
        "corner": args.corner,
        "pick": args.pick,
        "resolution_ns": args.resolution,
        "cells": sum(item["cells"] for item in files.values()),
        "arcs": sum(item["arcs"] for item in files.values()),
        "interconnects": sum(item["interconnects"] for item in files.values()),
        "files": files,
        "counts": dict(counts),
    }
    with Replacing(args.arcs) as out:
        json.dump({"cells": {name: sorted(pairs) for name, pairs in arcs.items() if name not in memory_types},
                   "memories": {name: sorted(pairs) for name, pairs in memories.items()}}, out, indent=1)
    with Replacing(args.summary) as out:
        json.dump(summary, out, indent=1)
    print(f"== switch-sim-timed: {args.out}.*.sdf: {summary['cells']} cells with {summary['arcs']} arcs and "
          f"{summary['interconnects']} of {counts['wires of the SDF']} wires "
          f"({counts['wires under half the resolution, left at 0']} under half of {args.resolution * 1000:.0f} ps left at 0, "
          f"{counts['wires across a lane boundary']} across a lane boundary), {counts['COND arcs dropped']} COND arcs "
          f"dropped, {counts['arcs merged from their conditions']} arcs merged from their conditions, "
          f"{args.pick} of each triple")


# Coverage of the SDF

def cmd_cover(args):
    """Check that every cell whose model has a timing path has an SDF entry, in every scope."""
    models = open(args.models).read()
    timed_types = set()
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", models, re.S | re.M):
        body = match.group(0)
        if re.search(r"\bspecify\b(.*?\(.*?[*=]>.*?)\bendspecify\b", body, re.S):
            timed_types.add(match.group(1))

    def instances(path):
        text = open(path).read()
        return [(match.group(1), match.group(2).strip().lstrip("\\")) for match in INSTANCE.finditer(text)]

    def sdf_instances(path):
        names = set()
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("(INSTANCE ") and line != "(INSTANCE)":
                    names.add(line[len("(INSTANCE "):-1])
        return names

    lanes = sorted(args.lanes.split(","))
    lane_cells = instances(args.lane_netlist)
    top_cells = [(celltype, name) for celltype, name in instances(args.top_netlist) if name not in lanes]
    lines = []
    total = 0
    missing_total = 0
    for scope, cells in [("top", top_cells)] + [(lane, lane_cells) for lane in lanes]:
        present = sdf_instances(f"{args.sdf_prefix}.{scope}.sdf")
        expected = [name for celltype, name in cells if celltype in timed_types]
        missing = [name for name in expected if SPECIAL.sub(lambda match: "\\" + match.group(0), name) not in present]
        untimed = len(cells) - len(expected)
        total += len(expected)
        missing_total += len(missing)
        lines.append(f"{scope}: {len(expected) - len(missing)} of {len(expected)} cells with timing paths in the SDF"
                     f" ({untimed} cells without paths, such as ties and taps)"
                     + (f", missing: {', '.join(missing[:3])}" if missing else ""))
    ok = missing_total == 0 and total > 0
    with open(args.log, "w") as out:
        for line in lines:
            out.write(f"== switch-sim-timed: {args.sdf_prefix}: {line}\n")
        verdict = "PASS" if ok else "FAIL"
        out.write(f"{verdict} every one of {total} cells with timing paths has its SDF entry"
                  f"{'' if ok else f', {missing_total} have none'}\n")
        out.write(f"{1 if ok else 0} passed, {0 if ok else 1} failed\n")
    print(f"== switch-sim-timed: {args.sdf_prefix}: {total - missing_total} of {total} cells with timing paths in the SDF")
    if not ok:
        sys.exit(1)


# Annotation check

def cmd_annotation(args):
    summary = json.load(open(args.summary))
    created = 0
    problems = []
    shown = False

    def verdict():
        ok = (not problems and created == summary["interconnects"] and summary["cells"] > 0
              and summary["arcs"] > 0)
        if problems:
            text = f"{len(problems)} SDF errors or warnings, the first: {problems[0]}"
        else:
            text = (f"{summary['cells']} cells with {summary['arcs']} arcs sent and none refused, "
                    f"{created} of {summary['interconnects']} interconnects annotated")
        return ok, f"== switch-sim-timed: annotation of {args.sdf} {'passed' if ok else 'FAILED'}: {text}"

    for line in sys.stdin:
        if line.startswith(("SDF INFO", "SDF WARNING", "SDF ERROR", "VPI error", "\tport1 =")):
            if "Created a vpiInterModPath" in line:
                created += 1
            elif not line.startswith("SDF INFO"):
                problems.append(line.strip())
                if len(problems) <= 10:
                    print(line, end="", flush=True)
            continue
        if not shown and created + len(problems) > 0:
            print(verdict()[1], flush=True)
            shown = True
        print(line, end="", flush=True)
    ok, text = verdict()
    if not shown or not ok:
        print(text, flush=True)
    with open(args.log, "w") as out:
        out.write(text + "\n")
        out.write(f"{1 if ok else 0} passed, {0 if ok else 1} failed\n")


def main():
    parser = argparse.ArgumentParser(description="Inputs of the timed clock switch simulation")
    sub = parser.add_subparsers(dest="command", required=True)

    models = sub.add_parser("models")
    models.add_argument("--kit", nargs="+", required=True)
    models.add_argument("--memory", nargs="*")
    models.add_argument("--arcs")
    models.add_argument("--stuck", nargs="*", help="CELLTYPE:VALUE twins to add")
    models.add_argument("--out", required=True)

    netlist = sub.add_parser("netlist")
    netlist.add_argument("input")
    netlist.add_argument("out")
    netlist.add_argument("--stick", nargs="*", help="NET:VALUE, the net's driver becomes a stuck twin")
    netlist.add_argument("--stuck-list")

    sdf = sub.add_parser("sdf")
    sdf.add_argument("input")
    sdf.add_argument("out")
    sdf.add_argument("--corner", required=True)
    sdf.add_argument("--pick", choices=("max", "min"), required=True)
    sdf.add_argument("--lane-netlist", required=True)
    sdf.add_argument("--lanes", required=True)
    sdf.add_argument("--memory-types", default="")
    sdf.add_argument("--summary", required=True)
    sdf.add_argument("--arcs", required=True)
    sdf.add_argument("--resolution", type=float, default=0.001, help="simulation precision in ns")
    sdf.add_argument("--stuck-lane")
    sdf.add_argument("--stuck-top")

    cover = sub.add_parser("cover")
    cover.add_argument("--models", required=True)
    cover.add_argument("--lane-netlist", required=True)
    cover.add_argument("--top-netlist", required=True)
    cover.add_argument("--lanes", required=True)
    cover.add_argument("--sdf-prefix", required=True)
    cover.add_argument("--log", required=True)

    annotation = sub.add_parser("annotation")
    annotation.add_argument("--summary", required=True)
    annotation.add_argument("--sdf", required=True)
    annotation.add_argument("--log", required=True)

    args = parser.parse_args()
    {"models": cmd_models, "netlist": cmd_netlist, "sdf": cmd_sdf, "cover": cmd_cover,
     "annotation": cmd_annotation}[args.command](args)


if __name__ == "__main__":
    main()
