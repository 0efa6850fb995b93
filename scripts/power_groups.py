#!/usr/bin/env python3
# Power breakdown of the block

import argparse
import csv
import json
import math
import os
import re
import sys
import time

INSTANCE_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_FIELDS = ["source", "fate", "instance", "pin", "polarity", "detail"]
CLOCK_PORTS = ["clk", "pclk"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CLASS_ORDER = ["flip-flops", "clock gates", "clock tree", "combinational", "other"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
STARTED = time.time()


def fail(message):
    print(f"power_groups: {message}: FAIL")
    sys.exit(1)


def say(message):
    print(f"power_groups: [{time.time() - STARTED:5.1f} s] {message}", flush=True)


def open_input(path, what):
    if not path or not os.path.isfile(path):
        fail(f"missing {what} {path}")
    return open(path, newline="")


def mw(watts):
    return "" if watts is None else f"{watts * 1e3:.6f}"


def ratio(value):
    return "" if value is None else f"{value:.6g}"


def shown(text):
    if text == "":
        return "n/a"
    value = float(text)
    return f"{value:.1e}" if 0 < abs(value) < 1e-3 else f"{value:.4f}"


def mean(values):
    known = [value for value in values if value is not None]
    if not known or len(known) < len(values):
        return None
    return sum(known) / len(known)


def cell_kind(cell, macro_prefix):
    if cell.startswith(macro_prefix):
        return "macro"
    match = KIT_CELL.match(cell)
    if not match:
        return None
    base = match.group(1)
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer"
    if base.startswith(("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")):
        return "other"
    return "logic"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def write_csv(path, headers, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(headers)
        writer.writerows(rows)
    say(f"wrote {path} ({len(rows)} rows)")


def read_instances(path):
    rows = {}
    with open_input(path, "instance power table") as handle:
        header = handle.readline()
        if header.rstrip("\n").split("\t") != INSTANCE_FIELDS:
            fail(f"{path} does not start with the header {' '.join(INSTANCE_FIELDS)}")
        for number, line in enumerate(handle, start=2):
            # Refuse a last line without its line end, which marks a cut
            if not line.endswith("\n"):
                fail(f"{path} line {number} has no line end, so the table was cut short")
            fields = line[:-1].split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields instead of 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a figure that is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} has a figure that is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path} line {number} repeats the instance {fields[0]}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    closed = False
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_input(path, "activity file") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                match = pattern.match(line)
                if not match:
                    fail(f"{path} line {number} cannot be read as an activity")
                try:
                    transitions = float(match.group(2))
                    float(match.group(3))
                except ValueError:
                    fail(f"{path} line {number} has an activity that is not a number")
                if closed:
                    fail(f"{path} line {number} sets an activity after the annotation loop")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = transitions
            elif line.startswith("foreach "):
                closed = True
    # Require the annotation loop that closes the file, to catch a cut
    if not closed:
        fail(f"{path} has no annotation loop at its end, so it was cut short")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def net_name(text):
    text = text.strip()
    if not text or text[0].isdigit() or text.startswith("'"):
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open_input(path, "netlist") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\s", text, flags=re.M)) != 1:
        fail(f"{path} must hold exactly one flat module")
    if not re.search(r"^\s*endmodule\b", text, flags=re.M):
        fail(f"{path} has no endmodule, so it was cut short")

    # Read the ports and the plain assignments
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, flags=re.M):
        for name in names.split(","):
            ports[net_name(name)] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+(?: )?)\s*=\s*([^;]+);", text, flags=re.M):
        if net_name(right) is not None and "{" not in right:
            aliases[net_name(left)] = net_name(right)

    # Read the instances and their pin connections
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
    opening = re.compile(r"\.[A-Za-z_]\w*\s*\(")
    for cell, name, body in statement.findall(text):
        if cell in KEYWORDS:
            continue
        name = net_name(name)
        found = connection.findall(body)
        if len(found) != len(opening.findall(body)):
            fail(f"{path}: cannot read the pins of {name}")
        connected = {}
        for pin, expression in found:
            expression = expression.strip()
            if expression.startswith("{"):
                connected[pin] = [net_name(part) for part in expression.strip("{}").split(",")]
            else:
                connected[pin] = net_name(expression)
        cells[name] = cell
        pins[name] = connected
    if not cells:
        fail(f"{path} holds no instance")
    return ports, aliases, cells, pins


def read_def(path):
    places = {}
    port_places = {}
    scale = None
    declared = None
    section = None
    pending = ""
    component = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin = re.compile(r"^-\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open_input(path, "DEF") as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                match = re.match(r"\s*(COMPONENTS|PINS) (\d+)", line)
                if match:
                    section = match.group(1)
                    if section == "COMPONENTS":
                        declared = int(match.group(2))
                continue
            if line.startswith(f"END {section}"):
                section = None
                if declared is not None and port_places:
                    break
                continue

            # Join a statement up to its semicolon
            pending += " " + line.strip()
            if not pending.endswith(";"):
                continue
            statement = pending.strip()
            pending = ""
            if section == "COMPONENTS":
                match = component.match(statement)
                if not match:
                    fail(f"{path}: unplaced or unreadable component: {statement[:80]}")
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                match = pin.match(statement)
                if match:
                    port_places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if scale is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if declared is None or len(places) != declared:
        fail(f"{path} declares {declared} components and places {len(places)}")
    places = {name: (cell, x / scale, y / scale) for name, (cell, x, y) in places.items()}
    port_places = {name: (x / scale, y / scale) for name, (x, y) in port_places.items()}
    return places, port_places


def read_registers(path):
    rows = []
    with open_input(path, "register record") as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields instead of 6")
            if fields == REGISTER_FIELDS:
                continue
            rows.append(fields)
    if not rows:
        fail(f"{path} lists no register")
    return rows


def group_name(source):
    return re.sub(r"\[\d+\]", "[]", source)


def read_window(path):
    figures = {}
    with open_input(path, "simulation log") as handle:
        for line in handle:
            match = re.match(r"^FIGURE (workload_start_ns|workload_end_ns) (\S+)", line)
            if match:
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(f"{path}: {match.group(1)} is not a number")
    if len(figures) != 2:
        fail(f"{path} has no FIGURE workload_start_ns and workload_end_ns")
    return figures["workload_start_ns"], figures["workload_end_ns"]


def normal_value(value):
    # Extend to the left as VCD does, to compare b0101 with b101
    if len(value) > 1 and value[0] in "0xz":
        stripped = value.lstrip(value[0])
        value = value[0] + stripped if value[0] != "0" else (stripped or "0")
    return value


def read_vcd_header(path, handle, clock, wanted):
    header = []
    for line in handle:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"{path} has no $enddefinitions")
    words = " ".join(header).split()
    ids = {}
    clock_id = None
    unit_ps = None
    scopes = []
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "$timescale":
            text = "".join(words[index + 1:words.index("$end", index)])
            match = re.match(r"^(\d+)(s|ms|us|ns|ps|fs)$", text)
            if not match:
                fail(f"{path} has an unreadable timescale {text}")
            unit_ps = int(match.group(1)) * units[match.group(2)]
        elif word == "$scope":
            scopes.append(words[index + 2])
        elif word == "$upscope":
            scopes.pop()
        elif word == "$var":
            end = words.index("$end", index)
            code, reference = words[index + 3], words[index + 4]
            where = ".".join(scopes)
            base = reference.split("[")[0]
            if f"{where}.{base}" == clock:
                clock_id = code
            if (where, base) in wanted:
                ids.setdefault(code, set()).update(wanted[(where, base)])
            index = end
        index += 1
    return ids, clock_id, unit_ps


def load_shares(path, scope, clock, wanted, start_ns, end_ns):
    with open_input(path, "VCD") as handle:
        # Map the variables to groups
        try:
            ids, clock_id, unit_ps = read_vcd_header(path, handle, clock, wanted)
        except (ValueError, IndexError):
            fail(f"{path} has an unreadable header")
        if unit_ps is None:
            fail(f"{path} has no $timescale")
        if clock_id is None:
            fail(f"{path} has no clock {clock}")
        if not ids:
            fail(f"{path} holds none of the register groups under {scope}")

        # Sample at each rising edge in the window
        start = start_ns * 1000.0 / unit_ps
        end = end_ns * 1000.0 / unit_ps
        current = {}
        sampled = {}
        dirty = set()
        changed_cycles = {}
        cycles = 0
        started = False
        clock_value = "x"
        block = []
        now = 0

        def close_block():
            nonlocal clock_value, cycles, started
            rose = False
            for code, value in block:
                if code == clock_id:
                    rose = rose or (clock_value == "0" and value == "1")
                    clock_value = value
            if rose and start <= now <= end:
                if started:
                    cycles += 1
                    hit = set()
                    for code in dirty:
                        if current.get(code) != sampled.get(code):
                            hit.update(ids[code])
                        sampled[code] = current.get(code)
                    for group in hit:
                        changed_cycles[group] = changed_cycles.get(group, 0) + 1
                else:
                    sampled.update(current)
                    started = True
                dirty.clear()
            for code, value in block:
                if code in ids:
                    current[code] = value
                    dirty.add(code)
            block.clear()

        for line in handle:
            first = line[:1]
            if first == "#":
                close_block()
                try:
                    now = int(line[1:])
                except ValueError:
                    fail(f"{path}: unreadable time {line.strip()}")
                continue
            if first in "01xzXZ":
                code, value = line[1:].strip(), first.lower()
            elif first in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"{path}: unreadable change {line.strip()}")
                value, code = normal_value(parts[0].lower()), parts[1]
            elif first in "rRsS":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"{path}: unreadable change {line.strip()}")
                value, code = parts[0], parts[1]
            else:
                continue
            if code == clock_id or code in ids:
                block.append((code, value))
        close_block()
    if now < end:
        fail(f"{path} ends at {now * unit_ps / 1000.0} ns, before the window ends at {end_ns} ns")
    if cycles == 0:
        fail(f"{path} has no two rising edges of {clock} between {start_ns} and {end_ns} ns")
    return {group: changed_cycles.get(group, 0) / cycles for group in set().union(*ids.values())}, cycles


def main():
    parser = argparse.ArgumentParser(description="Power by class, register group, clock tree level and clock gate")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off activity step")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for placement")
    parser.add_argument("--registers", required=True, help="registers.tsv of synthesis")
    parser.add_argument("--out", required=True, help="folder for the CSV tables")
    parser.add_argument("--report", help="report.json of the sign-off run, to compare the totals")
    parser.add_argument("--vcd", help="RTL VCD of the same workload, for the load share")
    parser.add_argument("--sim-log", help="simulation log holding FIGURE workload_start_ns and workload_end_ns")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--vcd-scope", default="stlb_tb.dut", help="the block's scope in the VCD")
    parser.add_argument("--vcd-clock", default="stlb_tb.dut.clk")
    parser.add_argument("--root-gate", default="u_cg_root", help="instance of the root clock gate")
    parser.add_argument("--macro-prefix", default="fakeram")
    parser.add_argument("--top", type=int, default=30, help="groups printed")
    parser.add_argument("--top-gates", type=int, default=20, help="gates printed")
    args = parser.parse_args()

    if args.vcd:
        if args.sim_log:
            window = read_window(args.sim_log)
        elif args.from_ns is not None and args.to_ns is not None:
            window = (args.from_ns, args.to_ns)
        else:
            fail("--vcd needs --sim-log or both --from-ns and --to-ns")
        if window[1] <= window[0]:
            fail(f"the window {window[0]} to {window[1]} ns is empty")

    # Read the inputs
    power = read_instances(args.instances)
    say(f"read {len(power)} instances from {args.instances}")
    places, port_places = read_def(args.def_file)
    say(f"read {len(places)} placed components from {args.def_file}")
    activity = read_activity(args.activity)
    say(f"read {len(activity)} activities from {args.activity}")
    ports, aliases, cells, pins = read_netlist(args.netlist)
    say(f"read {len(cells)} instances and {len(ports)} ports from {args.netlist}")
    registers = read_registers(args.registers)
    say(f"read {len(registers)} register bits from {args.registers}")

    # Match the layout, the netlist and the power table
    missing = [name for name in places if name not in power]
    if missing:
        fail(f"{len(missing)} placed instances have no power row (first {missing[0]})")
    extra = [name for name in power if name not in places]
    if extra:
        fail(f"{len(extra)} power rows name no placed instance (first {extra[0]})")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row (first {missing[0]})")
    wrong = [name for name in cells if power[name][0] != cells[name]]
    if wrong:
        fail(f"{len(wrong)} instances have another cell in the netlist than in the power table (first {wrong[0]})")
    kinds = {}
    for name, row in power.items():
        kind = cell_kind(row[0], args.macro_prefix)
        if kind is None:
            fail(f"cannot classify the cell {row[0]} of {name}")
        kinds[name] = kind
    for port in CLOCK_PORTS:
        if ports.get(port) != "input":
            fail(f"{args.netlist} has no input port {port}")
    clock_transitions = activity.get("clk")
    if not clock_transitions:
        fail(f"{args.activity} has no activity for the port clk")
    cycle_rate = clock_transitions / 2.0
    say(f"clk makes {clock_transitions:.4g} transitions per second ({cycle_rate / 1e6:.1f} MHz)")

    # Connect the nets
    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net, seen = aliases[net], seen + 1
        return net

    loads = {}
    drivers = {}
    for name, connected in pins.items():
        for pin, nets in connected.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if net is None:
                    continue
                net = resolve(net)
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    def pin_activity(name, pin):
        key = f"{name.replace('/', '.')}.{pin}"
        if key in activity:
            return activity[key]
        net = pins.get(name, {}).get(pin)
        if isinstance(net, str):
            net = resolve(net)
            if net in activity:
                return activity[net]
            if net in drivers:
                driver = f"{drivers[net][0].replace('/', '.')}.{drivers[net][1]}"
                return activity.get(driver)
        return None

    def in_root_gate(name):
        return name == args.root_gate or name.startswith(args.root_gate + "/")

    # Trace the clock trees from the ports
    node_level = {}
    node_owner = {}
    node_clock = {}
    sinks = []
    twice = set()
    for port in CLOCK_PORTS:
        frontier = [(resolve(port), 0, port)]
        while frontier:
            net, level, owner = frontier.pop()
            for name, pin in loads.get(net, []):
                kind = kinds[name]
                through = kind == "buffer" or (in_root_gate(name) and kind in ("logic", "buffer"))
                if through or (kind == "gate" and pin == "CLK"):
                    if name in node_level:
                        twice.add(name)
                        continue
                    node_level[name], node_owner[name], node_clock[name] = level, owner, port
                    for out_pin in (["GCLK"] if kind == "gate" else [p for p in pins[name] if p in OUTPUT_PINS]):
                        out_net = pins[name].get(out_pin)
                        if isinstance(out_net, str):
                            frontier.append((resolve(out_net), level + 1, name if kind == "gate" else owner))
                else:
                    sinks.append((name, pin, level, owner, port))
    if twice:
        fail(f"{len(twice)} clock tree cells are reached from more than one place (first {sorted(twice)[0]})")
    tree_cells = {name for name in node_level if kinds[name] != "gate"}
    gates = [name for name in node_level if kinds[name] == "gate"]
    unreached = [name for name in power if kinds[name] == "gate" and name not in node_level]
    say(f"traced {len(tree_cells)} tree cells, {len(gates)} clock gates and {len(sinks)} sinks from {' and '.join(CLOCK_PORTS)}")
    if unreached:
        print(f"power_groups: note: {len(unreached)} clock gates are not reached from a clock port (first {unreached[0]})")

    # Sum the power by class
    def class_of(name):
        kind = kinds[name]
        if kind == "macro":
            return "macros"
        if kind == "flop":
            return "flip-flops"
        if kind == "gate":
            return "clock gates"
        if name in tree_cells:
            return "clock tree"
        if kind in ("buffer", "logic"):
            return "combinational"
        return "other"

    classes = {}
    instance_sum = [0.0, 0.0, 0.0, 0.0]
    for name, row in power.items():
        entry = classes.setdefault(class_of(name), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[index + 1]
            instance_sum[index] += row[index + 1]
    standard = [sum(classes.get(name, [0] * 5)[index] for name in CLASS_ORDER) for index in range(5)]
    macros = classes.get("macros", [0, 0.0, 0.0, 0.0, 0.0])
    class_rows = []
    for name in CLASS_ORDER:
        entry = classes.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        class_rows.append([name, entry[0], *[mw(value) for value in entry[1:]]])
    class_rows.append(["standard cells", standard[0], *[mw(value) for value in standard[1:]]])
    class_rows.append(["macros", macros[0], *[mw(value) for value in macros[1:]]])
    class_rows.append(["all", standard[0] + macros[0], *[mw(a + b) for a, b in zip(standard[1:], macros[1:])]])
    os.makedirs(args.out, exist_ok=True)
    class_headers = ["class", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    write_csv(os.path.join(args.out, "classes.csv"), class_headers, class_rows)
    print(table(class_headers, class_rows))

    # Sum the flop power by register group
    flop_owner = {}
    flop_clock = {}
    for name, pin, level, owner, port in sinks:
        if kinds[name] == "flop" and pin == "CLK":
            flop_owner[name] = owner
            flop_clock[name] = port
    groups = {}
    grouped = set()
    skipped = 0
    for source, fate, instance, _, _, _ in registers:
        if fate not in ("kept", "copied"):
            skipped += 1
            continue
        for name in re.split(r"[,\s]+", instance.strip()):
            if not name or name == "-":
                continue
            if name not in power:
                fail(f"{args.registers}: {fate} register {source} names the instance {name}, which the layout lacks")
            if kinds[name] != "flop":
                fail(f"{args.registers}: register {source} names {name}, a {power[name][0]}")
            entry = groups.setdefault(group_name(source), {"bits": set(), "flops": set()})
            entry["bits"].add(source)
            entry["flops"].add(name)
            grouped.add(name)
    unlisted = [name for name in power if kinds[name] == "flop" and name not in grouped]
    for name in unlisted:
        source = name.split("$")[0]
        entry = groups.setdefault(group_name(source), {"bits": set(), "flops": set()})
        entry["bits"].add(source)
        entry["flops"].add(name)
    say(f"{len(groups)} register groups from {len(grouped)} listed flops, {len(unlisted)} unlisted flops, {skipped} bits removed in synthesis")

    group_rows = []
    for group, entry in groups.items():
        flops = sorted(entry["flops"])
        flop_power = sum(power[name][4] for name in flops)
        owners = sorted({flop_owner.get(name, "untraced") for name in flops})
        clocks = sorted({flop_clock.get(name, "untraced") for name in flops})
        clocked = []
        data = []
        for name in flops:
            clock_pin = pin_activity(name, "CLK")
            clocked.append(None if clock_pin is None else clock_pin / clock_transitions)
            output = next((pin_activity(name, pin) for pin in ("QN", "Q") if pin_activity(name, pin) is not None), None)
            data.append(None if output is None else output / cycle_rate)
        module, _, _ = group.rpartition("/")
        group_rows.append({
            "group": group, "module": module, "bits": len(entry["bits"]), "flops": len(flops),
            "clock": " ".join(clocks), "power": flop_power, "gates": owners,
            "clocked": mean(clocked), "data": mean(data), "load": None,
        })
    group_rows.sort(key=lambda row: -row["power"])

    # Count the cycles that load each group in the RTL simulation
    cycles = None
    if args.vcd:
        wanted = {}
        for row in group_rows:
            module, _, base = row["group"].rpartition("/")
            where = args.vcd_scope + ("." + module.replace("/", ".") if module else "")
            wanted.setdefault((where, base.split("[")[0]), set()).add(row["group"])
        say(f"reading {args.vcd} for {len(wanted)} register groups, window {window[0]} to {window[1]} ns")
        shares, cycles = load_shares(args.vcd, args.vcd_scope, args.vcd_clock, wanted, *window)
        unmapped = [row["group"] for row in group_rows if row["group"] not in shares]
        for row in group_rows:
            row["load"] = shares.get(row["group"])
        say(f"load share over {cycles} cycles, {len(shares)} groups found in the VCD, {len(unmapped)} not found")
        if unmapped:
            print(f"power_groups: note: no RTL variable for {', '.join(unmapped[:8])}{' and more' if len(unmapped) > 8 else ''}")

    group_headers = ["group", "module", "bits", "flops", "clock", "flop_power_mw", "mean_flop_uw",
                     "clock_gates", "clocked_share", "data_share", "load_share"]
    group_table = []
    for row in group_rows:
        group_table.append([row["group"], row["module"], row["bits"], row["flops"], row["clock"], mw(row["power"]),
                            f"{row['power'] / row['flops'] * 1e6:.3f}", " ".join(row["gates"]),
                            ratio(row["clocked"]), ratio(row["data"]), ratio(row["load"])])
    write_csv(os.path.join(args.out, "groups.csv"), group_headers, group_table)
    printed = []
    for row in group_table[:args.top]:
        gates_text = row[7] if len(row[7]) <= 40 else f"{len(row[7].split())} gates"
        printed.append([row[0], row[3], f"{float(row[5]):.4f}", row[6], gates_text,
                        shown(row[8]), shown(row[9]), shown(row[10])])
    print(f"Top {len(printed)} of {len(group_table)} register groups by flip-flop power "
          "(the logic of each module is left out)")
    print(table(["group", "flops", "mW", "uW/flop", "clock gates", "clocked", "data", "load"], printed))

    # Sum the clock power by tree level
    levels = {}
    for name, level in node_level.items():
        entry = levels.setdefault((node_clock[name], level), [0, 0.0, 0, 0.0, 0])
        if kinds[name] == "gate":
            entry[2] += 1
            entry[3] += power[name][4]
        else:
            entry[0] += 1
            entry[1] += power[name][4]
    for name, pin, level, owner, port in sinks:
        levels.setdefault((port, level), [0, 0.0, 0, 0.0, 0])[4] += 1
    level_headers = ["clock", "level", "buffers_inverters", "buffer_power_mw", "gates", "gate_power_mw",
                     "tree_cells", "tree_power_mw", "sinks"]
    level_rows = []
    for (port, level), entry in sorted(levels.items(), key=lambda item: (CLOCK_PORTS.index(item[0][0]), item[0][1])):
        level_rows.append([port, level, entry[0], mw(entry[1]), entry[2], mw(entry[3]),
                           entry[0] + entry[2], mw(entry[1] + entry[3]), entry[4]])
    write_csv(os.path.join(args.out, "levels.csv"), level_headers, level_rows)
    print("Clock tree by level (level 0 is driven by the port)")
    print(table(["clock", "level", "buf/inv", "mW", "gates", "mW", "cells", "mW", "sinks"],
                [[row[0], row[1], row[2], f"{float(row[3]):.4f}", row[4], f"{float(row[5]):.4f}", row[6],
                  f"{float(row[7]):.4f}", row[8]] for row in level_rows]))

    # Sum the clock power by gate
    domains = {name: {"tree": [], "sinks": [], "flops": [], "children": []} for name in list(CLOCK_PORTS) + gates}
    for name in node_level:
        domains[node_owner[name]]["children" if kinds[name] == "gate" else "tree"].append(name)
    for name, pin, level, owner, port in sinks:
        domains[owner]["sinks"].append(name)
        if kinds[name] == "flop" and pin == "CLK":
            domains[owner]["flops"].append(name)
    gate_headers = ["gate", "kind", "clock", "level", "parent", "enable_share", "local_share", "gate_mw",
                    "tree_cells", "tree_mw", "flops", "flop_mw", "total_mw", "sinks", "child_gates",
                    "x_um", "y_um", "sink_x_um", "sink_y_um", "sink_xmin_um", "sink_ymin_um",
                    "sink_xmax_um", "sink_ymax_um", "manhattan_um"]
    gate_rows = []
    domain_totals = []
    for name, domain in domains.items():
        if name in CLOCK_PORTS:
            kind, clock, level, parent = "port", name, "", ""
            gate_power = 0.0
            enable = 1.0
            local = 1.0
            where = port_places.get(name)
        else:
            kind, clock, level, parent = "icg", node_clock[name], node_level[name], node_owner[name]
            gate_power = power[name][4]
            gated = pin_activity(name, "GCLK")
            incoming = pin_activity(name, "CLK")
            enable = None if gated is None else gated / clock_transitions
            local = None if gated is None or not incoming else gated / incoming
            where = places[name][1:]
        tree_power = sum(power[cell][4] for cell in domain["tree"])
        flop_power = sum(power[flop][4] for flop in domain["flops"])
        positions = [places[sink][1:] for sink in domain["sinks"]]
        row = [name, kind, clock, level, parent, ratio(enable), ratio(local), mw(gate_power),
               len(domain["tree"]), mw(tree_power), len(domain["flops"]), mw(flop_power),
               mw(gate_power + tree_power + flop_power), len(domain["sinks"]), len(domain["children"])]
        row += ["", ""] if where is None else [f"{where[0]:.2f}", f"{where[1]:.2f}"]
        if positions:
            xs = [x for x, _ in positions]
            ys = [y for _, y in positions]
            centre = (sum(xs) / len(xs), sum(ys) / len(ys))
            row += [f"{centre[0]:.2f}", f"{centre[1]:.2f}", f"{min(xs):.2f}", f"{min(ys):.2f}",
                    f"{max(xs):.2f}", f"{max(ys):.2f}"]
            row.append("" if where is None else f"{abs(where[0] - centre[0]) + abs(where[1] - centre[1]):.2f}")
        else:
            row += [""] * 7
        gate_rows.append(row)
        domain_totals.append(gate_power + tree_power + flop_power)
    gate_rows.sort(key=lambda row: -float(row[12]))
    write_csv(os.path.join(args.out, "gates.csv"), gate_headers, gate_rows)
    printed = [[row[0], row[3], shown(row[5]), f"{float(row[7]):.4f}", row[8], f"{float(row[9]):.4f}", row[10],
                f"{float(row[11]):.4f}", f"{float(row[12]):.4f}", row[13],
                f"{row[17] or 'n/a'},{row[18] or 'n/a'}", row[23] or "n/a"]
               for row in gate_rows[:args.top_gates]]
    print(f"Top {len(printed)} of {len(gate_rows)} clock domains by power (gate, the tree below it and its flops); "
          "positions are cell origins in um")
    print(table(["gate", "level", "enable", "gate mW", "tree", "tree mW", "flops", "flop mW", "total mW",
                 "sinks", "sink centre", "distance"], printed))

    # Check that the figures add up
    checks = []

    def check(name, passed, text):
        checks.append(passed)
        print(f"power_groups: check {name}: {text}: {'PASS' if passed else 'FAIL'}")

    def close(a, b, tolerance=1e-9):
        return abs(a - b) <= tolerance * max(abs(a), abs(b), 1e-12)

    counted = standard[0] + macros[0]
    check("class count", counted == len(power), f"{counted} classified of {len(power)} instances")
    total = standard[4] + macros[4]
    check("class total", close(total, instance_sum[3]),
          f"classes {total * 1e3:.6f} mW, instance sum {instance_sum[3] * 1e3:.6f} mW")
    parts = [standard[index] + macros[index] for index in (1, 2, 3)]
    check("class parts", all(close(a, b) for a, b in zip(parts, instance_sum[:3])),
          "internal {:.6f}, switching {:.6f}, leakage {:.6f} mW".format(*[value * 1e3 for value in parts]))
    group_sum = sum(row["power"] for row in group_rows)
    flop_class = classes.get("flip-flops", [0, 0.0, 0.0, 0.0, 0.0])
    check("groups", close(group_sum, flop_class[4]) and sum(row["flops"] for row in group_rows) == flop_class[0],
          f"groups {group_sum * 1e3:.6f} mW, flip-flops {flop_class[4] * 1e3:.6f} mW")
    clock_class = sum(classes.get(name, [0, 0.0, 0.0, 0.0, 0.0])[4] for name in ("clock gates", "clock tree"))
    level_sum = sum(entry[1] + entry[3] for entry in levels.values())
    reached_gates = sum(power[name][4] for name in gates)
    unreached_power = sum(power[name][4] for name in unreached)
    check("levels", close(level_sum + unreached_power, clock_class),
          f"levels {level_sum * 1e3:.6f} mW, clock gates and tree {clock_class * 1e3:.6f} mW")
    domain_sum = sum(domain_totals)
    untraced = [name for name in power if kinds[name] == "flop" and name not in flop_owner]
    expected = reached_gates + sum(power[name][4] for name in tree_cells) + flop_class[4] \
        - sum(power[name][4] for name in untraced)
    check("gates", close(domain_sum, expected),
          f"domains {domain_sum * 1e3:.6f} mW, traced gates, tree and flops {expected * 1e3:.6f} mW")
    check("flop clocks", not untraced, f"{len(untraced)} flops with no traced clock"
          + (f" (first {untraced[0]})" if untraced else ""))
    if args.report:
        with open_input(args.report, "sign-off report") as handle:
            try:
                figures = json.load(handle)["figures"]
                reported_all = float(figures["power_mw"]) / 1e3
                reported_macros = float(figures["macro_power_mw"]) / 1e3
            except (ValueError, KeyError, TypeError) as error:
                fail(f"{args.report} has no power_mw and macro_power_mw ({error})")
        check("report", close(standard[4], reported_all - reported_macros, 1e-4),
              f"standard cells {standard[4] * 1e3:.4f} mW, power_mw - macro_power_mw {(reported_all - reported_macros) * 1e3:.4f} mW")
        print(f"power_groups: note: macros {macros[4] * 1e3:.4f} mW in {args.instances}, "
              f"macro_power_mw {reported_macros * 1e3:.4f} mW in {args.report}, not compared")
    if not all(checks):
        fail(f"{checks.count(False)} checks do not add up")
    print(f"power_groups: tables in {args.out}: PASS")


if __name__ == "__main__":
    main()
