#!/usr/bin/env python3
"""Power of one level's sign-off run by group of cells and by unit of the hierarchy,
with the flops behind clock gates and each gate's open share, as reStructuredText.

    power_units.py SIGNOFF_LEVEL_DIR [--depth N] > level.rst
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
GATE = re.compile(r"ICG")
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"(DLL|DHL)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
LOGIC = re.compile(r"(N?AND|N?OR|XN?OR|AOI?\d|OAI?\d|MAJI?|FA|HA|A2O1A1|O2A1O1|TIE)")
STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
UNNAMED = re.compile(r"_\d+_$")


def fail(message):
    sys.exit(f"power_units: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def kind_of(cell, macros, blocks):
    if cell in blocks:
        return "block"
    if cell in macros:
        return "sram"
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base == cell:
        fail(f"cannot classify cell {cell}: neither a library cell nor a macro of the power folder")
    for kind, pattern in (("physical", PHYSICAL), ("gate", GATE), ("flop", FLOP), ("latch", LATCH),
                          ("buffer", BUFFER), ("logic", LOGIC)):
        if pattern.match(base):
            return kind
    fail(f"cannot classify cell {cell}")


def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} line 1: not the expected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell, internal, switching, leakage, total = fields[0], fields[1], *map(float, fields[2:])
        except (ValueError, IndexError, TypeError):
            fail(f"{path} line {number}: cannot parse {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total):
            fail(f"{path} line {number}: cannot parse {line[:80]!r}")
        rows[name] = (cell, internal + switching, leakage)
    return rows


def read_liberty(paths):
    """{cell: {pin: (direction, is clock)}} of the macros' Liberty files."""
    cells = {}
    for path in paths:
        text = path.read_text()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            pins = cells.setdefault(cell, {})
            for pin, block in re.findall(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\(|\Z)", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                pins[pin] = (direction[1] if direction else None, bool(re.search(r"clock\s*:\s*true", block)))
    return cells


def read_netlist(path):
    """[(cell, instance, {pin: [nets]})] of the flat netlist."""
    instances = []
    for statement in need(path).read_text().split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|input|output|inout|wire|endmodule)\b", statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse the statement {statement[:80]!r}")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", match[3], re.S):
            names = [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",")]
            pins[pin] = [net for net in names if net]
        instances.append((match[1], match[2].lstrip("\\"), pins))
    return instances


def read_activity(path):
    rates = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            rates[match[1].replace("\\[", "[").replace("\\]", "]")] = float(match[2])
        except (TypeError, ValueError):
            fail(f"{path} line {number}: cannot parse {line[:80]!r}")
    return rates


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level_dir", type=Path)
    parser.add_argument("--depth", type=int, default=1, help="levels of the hierarchy that name a unit")
    args = parser.parse_args()
    folder, depth = args.level_dir, args.depth
    level = folder.absolute().name

    # inputs
    report = json.loads(need(folder / "report.json").read_text())
    total_mw = report.get("figures", {}).get("power_mw")
    if total_mw is None:
        fail(f"{folder / 'report.json'} gives no power_mw")
    if "SCRIPT FINISHED" not in need(folder / "power" / "power.log").read_text():
        fail(f"{folder / 'power' / 'power.log'} did not finish")
    rows = read_instances(folder / "power" / "instances.tsv")
    liberty = read_liberty(sorted((folder / "power").glob("macro*.lib")))
    netlist = read_netlist(folder / "layout" / "final.v")
    rates = read_activity(folder / "activity" / "activity.tcl")

    # Sign-off counts a hardened block with the power of its own run, which its note names.
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    blocks = {}
    for cell, figure in re.findall(r"^each (\S+) counts with the (\S+) mW of its own run$", "\n".join(notes), re.M):
        own = folder.parent / cell / "report.json"
        blocks[cell] = json.loads(need(own).read_text())["figures"]["power_mw"] / 1e3
        if f"{blocks[cell] * 1e3:.4g}" != figure:
            fail(f"{own} gives {blocks[cell] * 1e3:.4g} mW, and the note of {level} {figure} mW")

    kinds = {name: kind_of(cell, liberty, blocks) for name, (cell, _, _) in rows.items()}
    cells = {name: cell for cell, name, _ in netlist}
    if missing := [name for name in cells if name not in rows]:
        fail(f"{len(missing)} instances of final.v have no power, e.g. {missing[0]}")

    # connectivity
    def direction(name, pin):
        cell = cells[name]
        if cell in liberty:
            if pin not in liberty[cell]:
                fail(f"{cell} has no pin {pin} in the macros' Liberty")
            return liberty[cell][pin][0]
        return "output" if pin in STD_OUTPUTS else "input"

    driver, loads, inputs, outputs = {}, defaultdict(list), defaultdict(list), defaultdict(list)
    for cell, name, pins in netlist:
        for pin, nets in pins.items():
            for net in nets:
                if direction(name, pin) == "output":
                    driver[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append((pin, net))

    def is_clock_pin(name, pin):
        if kinds[name] in ("flop", "latch", "gate"):
            return pin == "CLK"
        return cells[name] in liberty and liberty[cells[name]][pin][1]

    # clock network, traced back from every clock pin
    clock_cells, gate_of_net = set(), {}

    def upstream_gate(net):
        trail = []
        while net not in gate_of_net:
            trail.append(net)
            source = driver.get(net)
            if source is None:
                gate_of_net[net] = None
            elif kinds[source[0]] == "gate":
                gate_of_net[net] = source[0]
            elif kinds[source[0]] == "buffer":
                clock_cells.add(source[0])
                net = next(net for pin, net in inputs[source[0]])
                continue
            else:
                fail(f"{source[0]} ({cells[source[0]]}) drives a clock pin and is neither a buffer nor a clock gate")
            break
        for passed in trail:
            gate_of_net[passed] = gate_of_net[net]
        return gate_of_net[net]

    clock_sinks = [(name, pin, net) for name, pin_nets in inputs.items() for pin, net in pin_nets if is_clock_pin(name, pin)]
    gate_of = {(name, pin): upstream_gate(net) for name, pin, net in clock_sinks}

    # CTS dummy loads hang on clock nets and drive nothing
    clock_nets = set(gate_of_net)
    for name in [name for name in cells if kinds[name] == "buffer" and name not in clock_cells]:
        if not outputs[name] and any(net in clock_nets for pin, net in inputs[name]):
            clock_cells.add(name)

    # units: registers and SRAMs by name, other cells by the registers their output reaches
    own = f"{level} (own)"

    def named_unit(name):
        if kinds[name] == "block":
            return name
        parts = name.split(".")
        if len(parts) <= depth:
            parts[-1] = re.sub(r"(\[\d+\])?(\$.*)?$", "", parts[-1])
        if len(parts) > 1:
            return ".".join(parts[:depth])
        return own if depth == 1 else f"{own} {parts[0]}"

    unit = {}
    for name, kind in kinds.items():
        if kind in ("gate", "sram", "block") or (kind in ("flop", "latch") and not UNNAMED.match(name)):
            unit[name] = named_unit(name)
    anchors = {name for name in unit if kinds[name] != "block"}
    free = {name for name in cells if name not in unit and name not in clock_cells}

    def spread(frontier, neighbours):
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other in free and other not in unit:
                        votes[other][unit[name]] += 1
            for other, counter in votes.items():
                unit[other] = min(counter, key=lambda key: (-counter[key], key))
            frontier = list(votes)

    spread(sorted(anchors), lambda name: [driver[net][0] for pin, net in inputs[name]
                                          if net in driver and not is_clock_pin(name, pin)])
    spread(sorted(unit), lambda name: [load for net in outputs[name] for load, pin in loads[net] if not is_clock_pin(load, pin)])
    for name in free - unit.keys():
        unit[name] = "no register"

    # clock tree cells by the units of their sinks
    sink_units = {}

    def units_below(net):
        if net not in sink_units:
            found = Counter()
            for load, pin in loads[net]:
                if load in clock_cells:
                    for out in outputs[load]:
                        found.update(units_below(out))
                elif is_clock_pin(load, pin):
                    found[unit[load]] += 1
            sink_units[net] = found
        return sink_units[net]

    sys.setrecursionlimit(10000)
    split = {}
    for name in sorted(clock_cells):
        below = sum((units_below(net) for net in outputs[name] or [inputs[name][0][1]]), Counter())
        unit[name] = next(iter(below)) if len(below) == 1 else "clock tree, shared"
        split[name] = {key: count / sum(below.values()) for key, count in below.items()}
    for name in rows.keys() - unit.keys():
        unit[name] = "physical cells" if kinds[name] == "physical" else "no register"

    # groups
    def group_of(name):
        kind = kinds[name]
        if name in clock_cells:
            return "clock tree"
        return {"gate": "clock gates", "flop": "flops and latches", "latch": "flops and latches", "sram": "SRAM macros",
                "block": "hardened blocks", "physical": "physical cells"}.get(kind, "combinational logic")

    dynamic, counts, cell_types = defaultdict(float), Counter(), defaultdict(Counter)
    cell_watts = defaultdict(lambda: defaultdict(float))
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage = 0.0
    for name, (cell, active, leak) in rows.items():
        group = group_of(name)
        if group == "physical cells" and active:
            fail(f"{name} ({cell}) is a physical cell with {active:.3g} W of internal and switching power")
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        watts = blocks[cell] if group == "hardened blocks" else active
        dynamic[group] += watts
        counts[group] += 1
        cell_types[group][base] += 1
        cell_watts[group][base] += watts
        by_unit[unit[name]][group] += watts
        if group != "hardened blocks":
            leakage += leak
            by_unit[unit[name]]["leakage"] += leak
        by_unit[unit[name]]["total"] += watts + (0 if group == "hardened blocks" else leak)
        for key, share in split.get(name, {}).items():
            by_unit[key]["clock by sinks"] += active * share
    total = sum(dynamic.values()) + leakage
    if abs(total * 1e3 - total_mw) > 0.005:
        fail(f"the groups add up to {total * 1e3:.3f} mW, and report.json gives {total_mw:.3f} mW")

    out = [f"Power of {level} by group", "=" * len(f"Power of {level} by group"), ""]
    out.append(f"Sign-off's power_mw is {total_mw:.2f} mW (report.json). Each group holds its cells' internal and "
               "switching power, and the leakage of every cell is its own row" +
               (", while a hardened block counts with the whole power of its own run." if blocks else "."))
    out.append("")
    order = ["clock tree", "clock gates", "flops and latches", "combinational logic", "SRAM macros", "hardened blocks"]
    group_rows = []
    for group in order:
        if not counts[group]:
            continue
        largest = max(cell_watts[group], key=cell_watts[group].get)
        group_rows.append([group, f"{counts[group]:,}", milliwatts(dynamic[group]),
                           f"{cell_types[group][largest]:,} {largest} at {milliwatts(cell_watts[group][largest])}"])
    group_rows.append(["leakage, all cells", f"{len(rows):,}", milliwatts(leakage), ""])
    group_rows.append(["total", "", milliwatts(total), ""])
    out.append(table(["group", "cells", "mW", "largest cell type, mW"], group_rows))
    flops = Counter(kinds[name] for name in rows if kinds[name] in ("flop", "latch"))
    out.append(f"The flops and latches are {flops['flop']:,} flops and {flops['latch']:,} "
               f"{'latch' if flops['latch'] == 1 else 'latches'}.")
    out.append("")

    heading = f"Power of {level} by unit"
    out += [heading, "=" * len(heading), ""]
    out.append("Flops, clock gates and SRAMs count to the unit of their name. Every other cell counts to the unit whose "
               "registers its output reaches first through the netlist (most of them at that depth), else to the unit "
               "of the logic that drives it, and a clock buffer to the unit of the clock pins it feeds, or to "
               "'clock tree, shared' where they lie in several units. The column 'by sinks' instead splits every clock "
               "buffer over the units by the number of clock pins it feeds in each." +
               (" A hardened block is a unit of its own, with the power of its own run." if blocks else ""))
    out.append("")
    flops_in, gated_in = Counter(), Counter()
    for name in rows:
        if kinds[name] == "flop":
            flops_in[unit[name]] += 1
            gated_in[unit[name]] += gate_of.get((name, "CLK")) is not None
    columns = ["clock tree", "clock by sinks", "clock gates", "flops and latches", "combinational logic", "SRAM macros"]
    titles = ["clock tree", "by sinks", "gates", "flops", "comb.", "SRAM"]
    if blocks:
        columns.append("hardened blocks")
        titles.append("own run")
    unit_rows = []
    for name in sorted(by_unit, key=lambda key: (key in ("clock tree, shared", "no register", "physical cells"), key)):
        if not flops_in[name] and by_unit[name]["total"] < 5e-6:
            continue
        share = f"{100 * gated_in[name] / flops_in[name]:.0f}" if flops_in[name] else ""
        unit_rows.append([name, f"{flops_in[name]:,}", f"{gated_in[name]:,}", share]
                         + [milliwatts(by_unit[name][column]) for column in columns + ["leakage", "total"]])
    all_flops, all_gated = sum(flops_in.values()), sum(gated_in.values())
    unit_rows.append(["total", f"{all_flops:,}", f"{all_gated:,}", f"{100 * all_gated / all_flops:.0f}" if all_flops else ""]
                     + [milliwatts(dynamic["clock tree" if column == "clock by sinks" else column]) for column in columns]
                     + [milliwatts(leakage), milliwatts(total)])
    out.append(table(["unit", "flops", "gated", "gated %"] + [f"{title}, mW" for title in titles + ["leakage", "total"]], unit_rows))

    # clock gates
    fed = defaultdict(Counter)
    for (name, pin), gate in gate_of.items():
        if gate is not None:
            fed[gate]["sram" if kinds[name] in ("sram", "block") else kinds[name]] += 1

    connections = {name: pins for cell, name, pins in netlist}

    def rate(name, pin):
        net = connections[name].get(pin, [None])[0]
        for key in (f"{name}.{pin}", net):
            if key in rates:
                return rates[key]
        fail(f"activity.tcl has no entry for {name}.{pin} nor its net {net}")

    gates = sorted(name for name in rows if kinds[name] == "gate")
    for title, chosen in (("Register clock gates", [gate for gate in gates if not fed[gate]["sram"]]),
                          ("SRAM clock gates", [gate for gate in gates if fed[gate]["sram"]])):
        if not chosen:
            continue
        out += [f"{title} of {level}", "=" * len(f"{title} of {level}"), ""]
        gate_rows = []
        for gate in chosen:
            clock = rate(gate, "CLK")
            if clock <= 0:
                fail(f"the clock at {gate}.CLK does not toggle in the activity")
            gate_rows.append([gate, unit[gate], f"{fed[gate]['flop'] + fed[gate]['latch']:,}", fed[gate]["sram"] or "",
                              f"{100 * rate(gate, 'GCLK') / clock:.1f}"])
        out.append(f"The open share is the toggle rate of the gated clock over that of the clock at the gate, "
                   f"in the workload's power window.")
        out.append("")
        out.append(table(["gate", "unit", "flops", "macros", "open %"], gate_rows))
    print("\n".join(out), end="")


if __name__ == "__main__":
    main()
