#!/usr/bin/env python3
"""Power of a tile or top by group, with each group's switching split into wire, pin and port load.

usage: account.py LEVEL TABLE SESSION OUTPUT [--report REPORT.json --tile-report REPORT.json --limits LIMITS.toml]
                  [--sdc PORTS.sdc] [--reference GROUPS.json] [--title TEXT]

LEVEL is tile or top. TABLE is a per-instance power table (sign-off's power/instances.tsv or the
estimate's), SESSION the folder that account.tcl wrote for the same layout and activity.
"""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

# a per-instance table differs from the session's recomputation by at most this, in W
SESSION_TOLERANCE_W = 1e-7
# the group sums must reproduce the table's total to this, in mW
SUM_TOLERANCE_MW = 1e-9
# sign-off's total column is rounded apart from its other three
COLUMN_TOLERANCE_MW = 1e-5
KEY_TREE_SINKS = 8

REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "max_length", "wire", "input", "output")
HOLD_PREFIXES = ("hold",)

TILE_GROUPS = [
    ("clock_root", "clock root: buffers and nets before the gates"),
    ("clock_gates", "clock gates (ICG cells)"),
    ("clock_branches", "gated clock branches: gate outputs, buffers behind"),
    ("clock_pins", "flop clock pins (internal power)"),
    ("registers", "registers: data side, Q nets, leakage"),
    ("compare", "compare logic"),
    ("isolation", "key isolation gates"),
    ("key_distribution", "key distribution: nibble nets and buffers"),
    ("gate_enables", "clock gate enables and write decode"),
    ("encoder", "encoder and read-back logic"),
    ("repair", "repair buffers (rebuffer, split, port, slew)"),
    ("hold", "hold buffers"),
    ("other", "other"),
]

TOP_GROUPS = [
    ("clock_root", "clock root: buffers and nets before the gates"),
    ("clock_gates", "clock gates (ICG cells)"),
    ("clock_branches", "gated clock branches: gate outputs, buffers behind"),
    ("clock_pins", "flop clock pins (internal power)"),
    ("registers", "registers: data side, Q nets, leakage"),
    ("key_update", "key and update distribution logic"),
    ("select", "select logic"),
    ("nexthop", "next-hop path and SEC-DED logic"),
    ("counters", "counter logic"),
    ("regport", "register port logic"),
    ("result", "result logic"),
    ("gate_enables", "clock gate enables"),
    ("repair", "repair buffers (rebuffer, split, port, slew, wire)"),
    ("hold", "hold buffers"),
    ("other", "other"),
    ("srams", "SRAMs, the kit's Liberty view"),
    ("tiles", "tiles (their own runs, below)"),
]


def fail(message):
    print(f"ACCOUNT FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} has no header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number} not understood: {line}")
        rows.append((number, fields))
    return rows


def read_power(path):
    table = {}
    for number, fields in read_rows(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            table[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{path} line {number} not understood: {fields}")
    if not table:
        fail(f"{path} lists no instance")
    return table


def read_session(folder):
    pins = defaultdict(list)
    for number, fields in read_rows(os.path.join(folder, "pins.tsv"),
                                    ["instance", "pin", "direction", "clock", "net", "density"]):
        try:
            pins[fields[0]].append((fields[1], fields[2], fields[3] == "1", fields[4], float(fields[5])))
        except ValueError:
            fail(f"pins.tsv line {number} not understood: {fields}")
    nets = {}
    for number, fields in read_rows(os.path.join(folder, "nets.tsv"), ["net", "total_f", "pin_f", "wire_f"]):
        try:
            nets[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            fail(f"nets.tsv line {number} not understood: {fields}")
    return pins, nets, read_power(os.path.join(folder, "instances.tsv")), \
        read_power(os.path.join(folder, "clock_pins.tsv"))


def port_loads(path):
    """Output loads of the constraints, pF by port."""
    loads = {}
    if not path:
        return loads
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    for match in re.finditer(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        loads[match.group(2).strip()] = float(match.group(1))
    return loads


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB", "CKINV"))


def named(instance, prefixes):
    return instance.startswith(prefixes) and re.match(r"^[a-z_]+\d", instance) is not None


# units: which part of the design a register belongs to
def tile_unit(name):
    if name.startswith("u_entries.store["):
        return "store"
    match = re.match(r"compare\[(\d)\]\.u_stage\.", name)
    if match:
        return f"compare{match.group(1)}"
    if name.startswith("u_key_pipe."):
        return "key_pipe"
    if name.startswith("u_prio_enc."):
        return "encoder"
    if name.startswith("u_entries.rbk_data") or name.startswith("u_entries.readback"):
        return "readback"
    if name.startswith(("update_", "reset")):
        return "update"
    return "other"


TOP_UNITS = [("u_key_dist.", "key_update"), ("u_update_dist.", "key_update"), ("u_select.", "select"),
             ("u_nexthop.", "nexthop"), ("u_nh_ram", "nexthop"), ("u_counters.", "counters"),
             ("u_cnt_ram", "counters"), ("eco1_", "counters"), ("u_regport.", "regport"),
             ("u_result.", "result"), ("u_tile", "key_update")]


def top_unit(name):
    for prefix, unit in TOP_UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


class Design:
    def __init__(self, pins, cells):
        self.pins = pins
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        for instance, rows in pins.items():
            for pin, direction, clock, net, density in rows:
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.sinks[net].append((instance, pin, clock))
        self.macros = {instance for instance in pins if cells[instance].startswith(("fake", "lpm_tile"))}
        self.clocked = {instance for instance, rows in pins.items() if any(row[2] for row in rows)} - self.macros
        self.gates = {instance for instance in self.clocked if cells[instance].startswith("ICG")}

    def outputs(self, instance):
        return [(pin, net, density) for pin, direction, clock, net, density in self.pins[instance]
                if direction == "output"]

    def inputs(self, instance):
        return [(pin, net) for pin, direction, clock, net, density in self.pins[instance] if direction == "input"]

    def clock_nets(self):
        """Nets of the clock network: 'root' before any gate, 'branch' behind one."""
        kinds = {}
        for instance in sorted(self.clocked | self.macros):
            for pin, direction, clock, net, density in self.pins[instance]:
                if not clock or direction != "input":
                    continue
                chain = []
                while True:
                    chain.append(net)
                    source = self.driver.get(net)
                    if source is None or source[0] in self.gates or not is_buffer(self.cells[source[0]]):
                        break
                    net = next(row[1] for row in self.inputs(source[0]))
                kind = "branch" if source is not None and source[0] in self.gates else "root"
                for net in chain:
                    kinds[net] = kind
        return kinds

    def cones(self, endpoints):
        """Combinational cells behind each endpoint pin, the first class to reach a cell keeping it."""
        owner = {}
        for label, pins in endpoints:
            queue = [net for net in pins]
            while queue:
                net = queue.pop()
                source = self.driver.get(net)
                if source is None:
                    continue
                instance = source[0]
                if instance in owner or instance in self.clocked or instance in self.macros:
                    continue
                owner[instance] = label
                queue.extend(net for pin, net in self.inputs(instance))
        return owner

    def source(self, instance):
        """The first cell before a buffer chain, or None for a port."""
        seen = set()
        while instance not in seen and is_buffer(self.cells[instance]) and instance not in self.clocked:
            seen.add(instance)
            inputs = self.inputs(instance)
            driver = self.driver.get(inputs[0][1]) if inputs else None
            if driver is None:
                return None
            instance = driver[0]
        return instance

    def key_trees(self, roots, minimum):
        """Nets and buffers fed from each root register through buffers, kept where they reach many sinks."""
        nets, buffers = set(), set()
        for root in roots:
            tree_nets, tree_buffers, sinks = [], [], 0
            queue = [net for pin, net, density in self.outputs(root)]
            while queue:
                net = queue.pop()
                tree_nets.append(net)
                for instance, pin, clock in self.sinks.get(net, []):
                    cell = self.cells[instance]
                    if is_buffer(cell) and not named(instance, HOLD_PREFIXES) and instance not in self.clocked:
                        tree_buffers.append(instance)
                        queue.extend(net for pin, net, density in self.outputs(instance))
                    else:
                        sinks += 1
            if sinks > minimum:
                nets.update(tree_nets)
                buffers.update(tree_buffers)
        return nets, buffers


def classify(level, design):
    """Group of each instance's internal and leakage power, and group of each net's switching."""
    cells = design.cells
    unit_of = tile_unit if level == "tile" else top_unit
    clock_nets = design.clock_nets()
    instance_group, net_group, unit = {}, {}, {}

    # clock network
    for net, kind in clock_nets.items():
        net_group[net] = "clock_root" if kind == "root" else "clock_branches"
    for net, kind in clock_nets.items():
        source = design.driver.get(net)
        if source and source[0] not in design.gates and source[0] not in design.clocked:
            instance_group[source[0]] = net_group[net]
    for instance in sorted(design.gates):
        instance_group[instance] = "clock_gates"
        unit[instance] = unit_of(instance)
    for instance in sorted(design.clocked - design.gates):
        instance_group[instance] = "registers"
        unit[instance] = unit_of(instance)

    for instance in sorted(design.macros):
        instance_group[instance] = "srams" if cells[instance].startswith("fake") else "tiles"
        unit[instance] = unit_of(instance)

    # Key nibbles from the key pipe to the compare stages, and at the top the
    # key and update words to the tiles: the buffers on them count here
    # whatever step of the flow added them.
    if level == "tile":
        roots = [instance for instance in sorted(design.clocked) if instance.startswith("u_key_pipe.shift[")
                 and ".key[" in instance]
        key_nets, key_buffers = design.key_trees(roots, KEY_TREE_SINKS)
        label = "key_distribution"
    else:
        roots = [instance for instance in sorted(design.clocked - design.gates) if top_unit(instance) == "key_update"]
        key_nets, key_buffers = design.key_trees(roots, 0)
        label = "key_update"
    key_nets -= set(clock_nets)
    for net in key_nets:
        net_group[net] = label
    for instance in key_buffers:
        instance_group.setdefault(instance, label)
        unit[instance] = "distribution"

    # buffers named by the flow's repair steps
    for instance in cells:
        if instance in instance_group:
            continue
        if named(instance, HOLD_PREFIXES):
            instance_group[instance] = "hold"
        elif named(instance, REPAIR_PREFIXES):
            instance_group[instance] = "repair"

    # logic cones, by the register or macro pin that they feed
    def data_pins(instance):
        return [net for pin, net in design.inputs(instance)
                if pin not in ("SE", "SI") and not any(row[0] == pin and row[2] for row in design.pins[instance])]

    endpoints = defaultdict(list)
    for instance in sorted(design.clocked | design.macros):
        if instance in design.gates:
            endpoints["gate_enables"].extend(data_pins(instance))
            continue
        target = unit_of(instance)
        if level == "tile":
            label = {"store": "gate_enables", "key_pipe": "other", "update": "other", "other": "other",
                     "encoder": "encoder", "readback": "encoder"}.get(target, "compare")
        else:
            label = target if target != "other" else "other"
        endpoints[label].extend(data_pins(instance))
    order = [name for name, text in (TILE_GROUPS if level == "tile" else TOP_GROUPS)]
    labelled = [(label, endpoints[label]) for label in order if label in endpoints]
    cone = design.cones(labelled)
    for instance, label in cone.items():
        instance_group.setdefault(instance, label)
    for instance in cells:
        instance_group.setdefault(instance, "other")
        if instance not in unit:
            unit[instance] = unit_of(instance)

    # repair and hold buffers by the unit that drives them
    for instance, group in instance_group.items():
        if group in ("repair", "hold"):
            source = design.source(instance)
            if source is None:
                unit[instance] = "from ports"
            elif source in design.clocked or source in design.macros:
                unit[instance] = f"from {unit_of(source)}"
            else:
                unit[instance] = f"from {instance_group.get(source, 'other')}"

    # the stage of a compare cell, for the stage table
    if level == "tile":
        stage_of = {}
        for instance in sorted(design.clocked):
            target = unit_of(instance)
            if target.startswith("compare"):
                for instance_behind, label in design.cones([(target, data_pins(instance))]).items():
                    stage_of.setdefault(instance_behind, target)
        for instance, stage in stage_of.items():
            if instance_group.get(instance) == "compare":
                unit[instance] = stage
                if any("key_isolated" in net for pin, net, density in design.outputs(instance)):
                    instance_group[instance] = "isolation"
    return instance_group, net_group, unit, key_buffers


def account(level, table, design, nets, clock_pins, loads):
    instance_group, net_group, unit, key_buffers = classify(level, design)
    groups = defaultdict(lambda: defaultdict(float))
    units = defaultdict(lambda: defaultdict(float))

    def add(group, unit_name, field, value):
        groups[group][field] += value
        if unit_name is not None:
            units[(group, unit_name)][field] += value

    for instance, (cell, internal, switching, leakage, total) in table.items():
        group = instance_group.get(instance, "other")
        unit_name = unit.get(instance)
        clock_internal = 0.0
        if instance in design.clocked and instance not in design.gates:
            if instance not in clock_pins:
                fail(f"the session gives no clock-pin power of {instance}")
            clock_internal = min(clock_pins[instance][1], internal)
            add("clock_pins", unit_name, "internal", clock_internal)
        add(group, unit_name, "internal", internal - clock_internal)
        add(group, unit_name, "leakage", leakage)
        add(group, unit_name, "cells", 1)

        # switching goes with the net that toggles, split by each net's load
        outputs = design.outputs(instance) if instance in design.pins else []
        weights = []
        for pin, net, density in outputs:
            total_f, pin_f, wire_f = nets.get(net, (0.0, 0.0, 0.0))
            weights.append((net, density * total_f, total_f, pin_f, wire_f))
        weight_sum = sum(weight[1] for weight in weights)
        if switching and not weight_sum:
            add(group, unit_name, "switching_pin", switching)
            add(group, unit_name, "switching", switching)
            continue
        for net, weight, total_f, pin_f, wire_f in weights:
            if not weight:
                continue
            share = switching * weight / weight_sum
            net_owner = net_group.get(net, group)
            net_unit = unit_name if net_owner == group else None
            port_f = min(loads.get(net, 0.0) * 1e-12, pin_f)
            add(net_owner, net_unit, "switching", share)
            add(net_owner, net_unit, "switching_wire", share * wire_f / total_f)
            add(net_owner, net_unit, "switching_pin", share * (pin_f - port_f) / total_f)
            add(net_owner, net_unit, "switching_port", share * port_f / total_f)
            if share > 0:
                add(net_owner, net_unit, "wire_ff", wire_f * 1e15)
                add(net_owner, net_unit, "pin_ff", (pin_f - port_f) * 1e15)
                add(net_owner, net_unit, "port_ff", port_f * 1e15)
    return groups, units, instance_group, unit, key_buffers


def milliwatts(values):
    return {name: values.get(name, 0.0) * 1e3 for name in
            ("internal", "switching", "leakage", "switching_wire", "switching_pin", "switching_port")}


def group_table(rows, total_mw, title):
    lines = [title,
             f"{'group':<52} {'mW':>7} {'share':>6} {'internal':>8} {'switch':>7} {'leak':>7} "
             f"{'sw wire':>7} {'sw pin':>7} {'sw port':>7} {'wire fF':>8} {'pin fF':>8} {'cells':>6}"]
    for text, values in rows:
        power = milliwatts(values)
        row_mw = power["internal"] + power["switching"] + power["leakage"]
        lines.append(f"{text:<52} {row_mw:>7.3f} {100 * row_mw / total_mw:>5.1f}% {power['internal']:>8.3f} "
                     f"{power['switching']:>7.3f} {power['leakage']:>7.4f} {power['switching_wire']:>7.3f} "
                     f"{power['switching_pin']:>7.3f} {power['switching_port']:>7.3f} "
                     f"{values.get('wire_ff', 0.0):>8.1f} {values.get('pin_ff', 0.0):>8.1f} "
                     f"{int(values.get('cells', 0)):>6}")
    return lines


def total_of(values):
    return sum(values.get(name, 0.0) for name in ("internal", "switching", "leakage")) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("table")
    parser.add_argument("session")
    parser.add_argument("output")
    parser.add_argument("--sdc", default="")
    parser.add_argument("--report", default="")
    parser.add_argument("--tile-report", default="")
    parser.add_argument("--limits", default="")
    parser.add_argument("--reference", default="", help="another account's groups.json")
    parser.add_argument("--title", default="")
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)

    table = read_power(options.table)
    pins, nets, session, clock_pins = read_session(options.session)
    faults = []

    # the session must have computed the table's own power
    if set(session) != set(table):
        faults.append(f"the session has {len(set(session) - set(table))} instances that the table lacks and "
                      f"lacks {len(set(table) - set(session))} of the table's")
    differences = [(max(abs(session[name][column] - table[name][column]) for column in (1, 2, 3, 4)), name)
                   for name in table if name in session]
    worst, worst_name = max(differences, default=(0.0, ""))
    session_mw = sum(row[4] for row in session.values()) * 1e3
    table_mw = sum(row[4] for row in table.values()) * 1e3
    parts_mw = sum(row[1] + row[2] + row[3] for row in table.values()) * 1e3
    if worst > SESSION_TOLERANCE_W:
        faults.append(f"the session's power of {worst_name} differs from the table's by {worst * 1e3:.6f} mW")

    cells = {name: row[0] for name, row in table.items()}
    for name in pins:
        cells.setdefault(name, session.get(name, ("?",))[0])
    design = Design(pins, cells)
    groups, units, instance_group, unit_of, key_buffers = account(options.level, table, design, nets, clock_pins,
                                                         port_loads(options.sdc))
    names = TILE_GROUPS if options.level == "tile" else TOP_GROUPS
    rows = [(text, groups.get(name, {})) for name, text in names]
    unknown = set(groups) - {name for name, text in names}
    if unknown:
        faults.append(f"groups without a row: {' '.join(sorted(unknown))}")
    cells_mw = sum(total_of(values) for text, values in rows)
    difference = cells_mw - parts_mw

    lines = [f"# generated by scripts/power_account/account.py", f"# {options.title}" if options.title else "#",
             f"# table {options.table}, {len(table)} instances, {table_mw:.6f} mW; session {options.session} "
             f"{session_mw:.6f} mW, worst instance {worst * 1e3:.6f} mW apart ({worst_name or 'none'})", ""]
    lines += group_table(rows, cells_mw, f"{options.level} standard cells by group, typical corner, virus window")
    lines.append(f"{'sum of groups':<52} {cells_mw:>7.3f}")
    lines.append(f"{'table, internal + switching + leakage':<52} {parts_mw:>7.3f}   difference {difference:+.9f} mW")
    lines.append(f"{'table, total column':<52} {table_mw:>7.3f}   difference {cells_mw - table_mw:+.9f} mW, "
                 "the table's own rounding of its columns")
    if abs(difference) > SUM_TOLERANCE_MW:
        faults.append(f"the groups sum to {cells_mw:.9f} mW and the table's columns to {parts_mw:.9f} mW")
    if abs(parts_mw - table_mw) > COLUMN_TOLERANCE_MW:
        faults.append(f"the table's columns sum to {parts_mw:.9f} mW and its total column to {table_mw:.9f} mW")

    # detail: registers and logic by unit
    detail = sorted(units.items(), key=lambda item: (item[0][0], item[0][1]))
    detail_rows = [(f"{group} / {unit_name}", values) for (group, unit_name), values in detail
                   if group in ("registers", "clock_pins", "compare", "isolation", "clock_gates", "repair", "hold")
                   or options.level == "top"]
    lines += [""] + group_table(detail_rows, cells_mw, "by unit, and repair and hold buffers by what drives them")
    lines.append(f"key distribution buffers: {len(key_buffers)}, of them named by repair "
                 f"{sum(1 for name in key_buffers if named(name, REPAIR_PREFIXES))}")

    summary = {"level": options.level, "table": options.table, "table_mw": table_mw, "parts_mw": parts_mw,
               "groups_mw": cells_mw,
               "difference_mw": difference, "session_mw": session_mw, "worst_instance_mw": worst * 1e3,
               "groups": {name: milliwatts(groups.get(name, {})) | {"total": total_of(groups.get(name, {}))}
                          for name, text in names}}

    # the top as sign-off counts it: its table, each tile's own run and the SRAMs' figures
    if options.level == "top":
        if not (options.report and options.tile_report and options.limits):
            fail("the top needs --report, --tile-report and --limits")
        report = json.load(open(options.report))["figures"]
        tile_mw = json.load(open(options.tile_report))["figures"]["power_mw"]
        with open(options.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        tiles = sorted(name for name, row in table.items() if row[0].startswith("lpm_tile"))
        srams = sorted(name for name, row in table.items() if row[0] in macro_mw)
        lines += ["", "top as sign-off counts power_mw", f"{'item':<40} {'mW':>8}  source"]
        top_cells = sum(total_of(groups.get(name, {})) for name, text in names if name not in ("srams", "tiles"))
        lines.append(f"{'top standard cells':<40} {top_cells:>8.3f}  the groups above but SRAMs and tiles")
        for name in tiles:
            lines.append(f"{name:<40} {tile_mw:>8.3f}  the tile's own sign-off run")
        for name in srams:
            lines.append(f"{name + ' Liberty':<40} {table[name][4] * 1e3:>8.3f}  the table, the kit's view")
            lines.append(f"{name + ' figure':<40} {macro_mw[table[name][0]]:>8.3f}  the specification's "
                         f"macro_mw for {table[name][0]}")
        counted = table_mw + tile_mw * len(tiles) + sum(macro_mw[table[name][0]] for name in srams)
        lines.append(f"{'total':<40} {counted:>8.3f}")
        lines.append(f"{'sign-off power_mw':<40} {report['power_mw']:>8.3f}   difference "
                     f"{counted - report['power_mw']:+.9f} mW")
        if abs(counted - report["power_mw"]) > 1e-6:
            faults.append(f"the top's items sum to {counted:.6f} mW, sign-off's power_mw is {report['power_mw']:.6f}")
        summary.update(top_cells_mw=top_cells, tiles=len(tiles), tile_mw=tile_mw, counted_mw=counted,
                       signoff_mw=report["power_mw"])

    # against another account of the same level, group by group
    if options.reference:
        try:
            reference = json.load(open(options.reference))
        except (OSError, ValueError) as error:
            fail(f"the reference account {options.reference} can't be read: {error}")
        if reference.get("level") != options.level:
            fail(f"the reference account {options.reference} is not of a {options.level}")
        lines += ["", f"against the account {options.reference} ({reference['table']})",
                  f"{'group':<52} {'this mW':>8} {'ref mW':>8} {'error':>7} {'sw wire':>8} {'ref':>8}"]
        for name, text in names:
            here = summary["groups"][name]
            there = reference["groups"].get(name)
            if there is None:
                faults.append(f"the reference account has no group {name}")
                continue
            error = f"{100 * (here['total'] - there['total']) / there['total']:+6.1f}%" if there["total"] else "     -"
            lines.append(f"{text:<52} {here['total']:>8.3f} {there['total']:>8.3f} {error:>7} "
                         f"{here['switching_wire']:>8.3f} {there['switching_wire']:>8.3f}")
        lines.append(f"{'total':<52} {parts_mw:>8.3f} {reference['parts_mw']:>8.3f} "
                     f"{100 * (parts_mw - reference['parts_mw']) / reference['parts_mw']:+6.1f}%")
        summary["reference_mw"] = reference["parts_mw"]

    with open(os.path.join(options.output, "groups.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.output, "groups.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(options.output, "instance_groups.tsv"), "w") as handle:
        handle.write("instance\tcell\tgroup\tunit\n")
        for name in sorted(table):
            handle.write(f"{name}\t{table[name][0]}\t{instance_group.get(name, 'other')}\t"
                         f"{unit_of.get(name, '')}\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"ACCOUNT FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"ACCOUNT PASS {options.level}: the groups sum to the table's {table_mw:.3f} mW")


if __name__ == "__main__":
    main()
