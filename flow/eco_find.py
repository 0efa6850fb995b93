#!/usr/bin/env python3
# Functional ECO patch finder

import argparse
import hashlib
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import eco_logic as logic

CONSTANTS = {"scan_en": 0, "scan_mode": 0}
IGNORED_PORTS = ["scan_out*"]
SEED = 12
ROUNDS = 6
TWIN_DEPTH = 6


def say(text):
    print(f"eco_find: {text}", flush=True)


def fail(text):
    print(f"eco_find: {text}: FAIL", flush=True)
    sys.exit(1)


def setup_list(setup_dir, key):
    text = Path(setup_dir, "setup.tcl").read_text()
    found = re.search(r"^set ::setup\(%s\) \{?(.*?)\}?$" % re.escape(key), text, re.M)
    if not found:
        fail(f"{setup_dir}/setup.tcl has no {key}")
    return found.group(1).split()


def check_base(def_file, sha_file):
    if not Path(sha_file).is_file():
        fail(f"no recorded base checksum {sha_file}")
    recorded = Path(sha_file).read_text().split()
    digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    if not recorded or recorded[0] != digest:
        fail(f"{def_file} has checksum {digest}, {sha_file} records {recorded[0] if recorded else 'nothing'}")
    say(f"base {def_file} matches {sha_file}")


def load(args):
    started = time.time()
    library = logic.read_liberty(setup_list(args.setup, "lib_ss") + setup_list(args.setup, "macro_libs"))
    base = logic.Netlist.read(args.base)
    new = logic.Netlist.read(args.new)
    spares = logic.free_spares(base, library, args.spares)
    say(f"read {len(base.instances)} base and {len(new.instances)} new instances, {len(spares)} free spares "
        f"in {time.time() - started:.0f} s")
    return library, base, new, spares


def popcount(word):
    return bin(word).count("1")


# Patterns with the rare values of the changed region
def patterns(base_sim, new_sim, targets, free=()):
    """Random patterns, widened by patterns that give rare target nets their other value.

    The sources in free are drawn at random in those patterns too. Free new
    registers let a justified path show the change, which a pattern that holds
    the new register at its old behaviour would hide."""
    keys = sorted(set(base_sim.sources()) | set(new_sim.sources()))
    values, mask = logic.random_patterns(keys, 16, 1024, SEED)
    generator = random.Random(SEED)
    for _ in range(2):
        nets = new_sim.run(values, mask)
        found, missed = new_sim.rare_patterns(nets, mask, sorted(targets), generator)
        for assigned in found:
            for key in free:
                assigned.pop(key, None)
        if not found:
            break
        values, mask = logic.add_patterns(values, mask, found, generator)
    say(f"{mask.bit_length()} patterns, {len(missed)} region nets never justified to their rare value")
    return values, mask


def compare(points, reference):
    return sorted(key for key in reference if points.get(key) != reference[key])


def mismatch(points, reference, keys):
    return sum(popcount(points.get(key, 0) ^ reference[key]) if isinstance(reference[key], int)
               else int(points.get(key) != reference[key]) for key in keys)


class Finder:
    def __init__(self, library, base, new, spares):
        self.library = library
        self.base = base
        self.new = new
        self.spares = spares
        self.base_sim = logic.Simulation(base, library, CONSTANTS, ignore=spares)
        self.new_sim = logic.Simulation(new, library, CONSTANTS)
        self.spare_nets = {net for name in spares for net in base.instances[name][1].values()}
        self.supports = {}
        self.added_keys = frozenset()

    def run(self, counterexamples=()):
        base_sim, new_sim = self.base_sim, self.new_sim
        added = sorted(set(new_sim.registers) - set(base_sim.registers))
        removed = sorted(set(base_sim.registers) - set(new_sim.registers))
        if removed:
            fail(f"registers of the base missing in the new netlist: {' '.join(removed[:10])}")
        self.added = added
        self.added_keys = frozenset(f"S:{name}" for name in added)
        say(f"new registers: {' '.join(added) or 'none'}")
        self.added_outputs = {}
        for name in added:
            pins = self.new.instances[name][1]
            self.added_outputs[name] = {pin: pins[pin] for pin in new_sim.registers[name].outputs if pins.get(pin)}

        # Simulate both netlists
        values, mask = patterns(base_sim, new_sim, self.targets(added), [f"S:{name}" for name in added])
        if counterexamples:
            values, mask = logic.add_patterns(values, mask, list(counterexamples), random.Random(SEED))
        self.values, self.mask = values, mask
        self.base_nets = base_sim.run(values, mask)
        self.new_nets = new_sim.run(values, mask)
        self.base_points = base_sim.points(self.base_nets, values, mask, ignore_ports=IGNORED_PORTS)
        self.new_points = new_sim.points(self.new_nets, values, mask, ignore_ports=IGNORED_PORTS)
        extra = sorted(set(self.base_points) - set(self.new_points))
        if extra:
            fail(f"compare points of the base missing in the new netlist: {' '.join(extra[:10])}")
        self.changed = compare(self.base_points, self.new_points)
        say(f"{len(self.new_points)} compare points, {len(self.changed)} changed")

        # Index the base nets by value
        self.index = defaultdict(list)
        for net, word in self.base_nets.items():
            if net in base_sim.drivers or net.startswith("1'b"):
                self.index[word].append(net)
        self.cofactors = []
        for value in (0, mask):
            forced = dict(values)
            for name in added:
                forced[f"S:{name}"] = value
            self.cofactors.append(new_sim.run(forced, mask))

        self.find_rectification()
        self.decide_loads()
        self.extract_patch()

    def targets(self, registers):
        """Nets of the new netlist that the registers reach, their side inputs and the registers' own cones."""
        new_sim = self.new_sim
        sources = [self.new.instances[name][1][pin] for name in registers
                   for pin in new_sim.registers[name].outputs if self.new.instances[name][1].get(pin)]
        region = new_sim.fanout(sources)
        targets = set(region)
        for net in region:
            driver = new_sim.drivers.get(net)
            if driver and driver[0]:
                targets.update(self.new.instances[driver[0]][1].values())
        for name in registers:
            targets.update(self.cone(new_sim, [self.new.instances[name][1]["D"]], 3000))
        return targets

    def check(self, registers):
        """Compare points of the netlist that differ from the new netlist."""
        values, mask = patterns(self.base_sim, self.new_sim, self.targets(registers), [f"S:{name}" for name in registers])
        nets = self.base_sim.run(values, mask)
        points = self.base_sim.points(nets, values, mask, ignore_ports=IGNORED_PORTS)
        reference = self.new_sim.points(self.new_sim.run(values, mask), values, mask, ignore_ports=IGNORED_PORTS)
        return compare(points, reference), sorted(set(reference) - set(points)), len(reference), mask.bit_length()

    def cone(self, sim, nets, limit):
        found = set()
        pending = list(nets)
        while pending and len(found) < limit:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            driver = sim.drivers.get(net)
            if driver and driver[0]:
                cell_name, pins = sim.netlist.instances[driver[0]]
                if self.library[cell_name].kind == "logic":
                    pending += [pins[pin] for pin in self.library[cell_name].inputs if pins.get(pin)]
        return found

    def base_match(self, word, exclude=(), constants=True, net=None):
        """A base net equal to the word, or its complement, as (net, inverted).

        Given the new net, the base net must also read the same sources. Two nets
        that differ only on a rare pattern otherwise pass for equal, which the
        equivalence checker then finds."""
        if not constants and word in (0, self.mask):
            return None
        wanted = None if net is None else self.support(self.new_sim, net) - self.added_keys
        for inverted, key in ((0, word), (1, self.mask ^ word)):
            nets = [other for other in self.index.get(key, ()) if other not in exclude
                    and (wanted is None or self.support(self.base_sim, other) == wanted)]
            if nets:
                return min(nets, key=self.preference), inverted
        return None

    def support(self, sim, net):
        """Source keys in the cone of a net."""
        cache = self.supports.setdefault(id(sim), {})
        if net not in cache:
            sim._prepare_justify()
            cone = self.cone(sim, [net], 10 ** 7)
            cache[net] = frozenset(sim._source_of[other][0] for other in cone if other in sim._source_of)
        return cache[net]

    def preference(self, net):
        driver = self.base_sim.drivers.get(net, ("", ""))[0]
        cell = self.base.instances[driver][0] if driver else ""
        buffered = bool(re.match(r"(BUF|HB|INV|CKINV)", cell))
        return (net in self.spare_nets, buffered, len(net), net)

    # Rectification points
    def find_rectification(self):
        """Walk forward from the new registers to the first changed nets with a base twin.

        A twin is a base net that equals the changed net with the new registers held
        at 0 or at 1, so that the base logic after it still serves once its loads
        read the new net. A path that meets no twin ends at the compare pin itself."""
        new_sim = self.new_sim
        self.rectified = []
        self.direct = []
        seen = set()
        pending = [(net, 0) for outputs in self.added_outputs.values() for net in outputs.values()]
        seen.update(net for net, past in pending)
        while pending:
            net, past = pending.pop(0)
            for name, pin in new_sim.loads.get(net, ()):
                cell_name, pins = self.new.instances[name]
                cell = self.library[cell_name]
                if cell.kind != "logic":
                    if name not in self.added and not past:
                        self.direct.append((name, pin, net))
                    continue
                for output in cell.outputs:
                    out = pins.get(output)
                    if out is None or out in seen:
                        continue
                    seen.add(out)
                    if self.base_match(self.new_nets[out], net=out):
                        continue
                    twin = None
                    for held, nets in enumerate(self.cofactors):
                        twin = self.base_match(nets[out], constants=False, net=out)
                        if twin:
                            break
                    if twin:
                        self.rectified.append({"net": out, "twin": twin[0], "inverted": twin[1], "held": held})
                    elif out in new_sim.netlist.output_nets.values() and not past:
                        self.direct.append(("", [port for port, port_net in new_sim.netlist.output_nets.items()
                                                 if port_net == out][0], out))
                    # Look past a twin as well, since the base may read the change
                    # there through logic of its own.
                    if twin or past:
                        if past < TWIN_DEPTH:
                            pending.append((out, past + 1))
                    else:
                        pending.append((out, 0))
        say(f"{len(self.rectified)} twins in base, {len(self.direct)} compare pins reached without one")

    # Loads of each twin that move to the new net
    def decide_loads(self):
        base_sim = self.base_sim
        mask = self.mask
        order_index = {name: index for index, name in enumerate(base_sim.order)}
        self.moves = []
        overrides = {}
        keys = list(self.new_points)
        current = mismatch(self.base_points, self.new_points, keys)

        def trial(extra):
            trial_overrides = dict(overrides)
            trial_overrides.update(extra)
            nets = dict(self.base_nets)
            start = {name for name, pin in trial_overrides}
            outputs = set()
            for name in start:
                cell_name, pins = self.base.instances[name]
                if self.library[cell_name].kind == "logic":
                    outputs.update(pins[pin] for pin in self.library[cell_name].outputs if pins.get(pin))
            reached = base_sim.fanout(outputs)
            gates = {base_sim.drivers[net][0] for net in reached if net in base_sim.drivers} | \
                    {name for name in start if name in order_index}
            order = sorted((name for name in gates if name in order_index), key=order_index.get)
            base_sim.evaluate(nets, mask, order, pin_overrides=trial_overrides)
            points = base_sim.points(nets, self.values, mask, overrides=trial_overrides, ignore_ports=IGNORED_PORTS)
            return mismatch(points, self.new_points, keys), points

        candidates = []
        for index, item in enumerate(self.rectified):
            twin_word = self.base_nets[item["twin"]]
            new_word = self.new_nets[item["net"]] ^ (mask if item["inverted"] else 0)
            for copy, copy_inverted in [(net, 0) for net in self.index.get(twin_word, ())] + \
                                       [(net, 1) for net in self.index.get(mask ^ twin_word, ())]:
                copies = set(self.index.get(twin_word, ())) | set(self.index.get(mask ^ twin_word, ()))
                for name, pin in base_sim.loads.get(copy, ()):
                    cell_name, pins = self.base.instances[name]
                    cell = self.library[cell_name]
                    if cell.kind == "logic" and len(cell.inputs) == 1 and any(pins.get(out) in copies for out in cell.outputs):
                        continue
                    candidates.append((name, pin, copy, index, copy_inverted,
                                       new_word ^ (mask if copy_inverted else 0)))
        for name, pin, copy, index, copy_inverted, word in candidates:
            if name in self.spares:
                continue
            score, points = trial({(name, pin): word})
            if score < current:
                overrides[(name, pin)] = word
                current = score
                self.moves.append({"instance": name, "pin": pin, "from": copy, "rectified": index,
                                   "inverted": copy_inverted ^ self.rectified[index]["inverted"]})

        # Rectify what the twins leave at the compare pin itself
        score, points = trial({})
        for key in compare(points, self.new_points):
            kind, name = key.split(":", 1)
            if name in self.added:
                continue
            if kind == "D" and name in self.base.instances and name not in self.added:
                pin = "D"
            elif kind == "MI":
                name, pin = name.rsplit("/", 1)
            else:
                fail(f"no rectification found for {key}")
            net = self.new.instances[name][1].get(pin)
            if net is None or (name, pin) in overrides:
                fail(f"no rectification found for {key}")
            self.direct.append((name, pin, net))
            say(f"rectification at the compare pin {name}/{pin}")
        for name, pin, net in self.direct:
            if not name:
                continue
            index = len(self.rectified)
            self.rectified.append({"net": net, "twin": self.base.instances[name][1].get(pin), "inverted": 0,
                                   "held": None})
            overrides[(name, pin)] = self.new_nets[net]
            self.moves.append({"instance": name, "pin": pin, "from": self.rectified[index]["twin"],
                               "rectified": index, "inverted": 0})
        for index, item in enumerate(self.rectified):
            count = sum(1 for move in self.moves if move["rectified"] == index)
            if count and item["held"] is not None:
                say(f"rectification: {count} loads of base net {item['twin']} move to new net {item['net']}"
                    f"{' inverted' if item['inverted'] else ''} (new registers held at {item['held']})")
        say(f"{len(self.moves)} loads move to new nets, {len(candidates) + len(self.direct) - len(self.moves)} stay")

    # Patch logic from the new netlist
    def extract_patch(self):
        """Gates of the new netlist between the cut and the patch outputs.

        The cut is where a new net equals a base net that no moved load reaches."""
        base_sim, new_sim = self.base_sim, self.new_sim
        moved = {move["instance"] for move in self.moves}
        outputs = set()
        for name in moved:
            cell_name, pins = self.base.instances[name]
            if self.library[cell_name].kind == "logic":
                outputs.update(pins[pin] for pin in self.library[cell_name].outputs if pins.get(pin))
        self.tainted = base_sim.fanout(outputs)
        self.outputs = []
        for index, item in enumerate(self.rectified):
            polarities = sorted({move["inverted"] for move in self.moves if move["rectified"] == index})
            for inverted in polarities:
                self.outputs.append((f"fix{index}_{'n' if inverted else 'p'}", item["net"], inverted))
        for name in self.added:
            self.outputs.append((f"d_{len(self.outputs)}", self.new.instances[name][1]["D"], 0))
        added_nets = {net: (name, pin) for name, outputs in self.added_outputs.items() for pin, net in outputs.items()}
        self.gates = []
        self.inputs = {}
        done = set()

        def visit(net):
            if net in done:
                return
            done.add(net)
            if net in added_nets:
                self.inputs[net] = ("register",) + added_nets[net]
                return
            if net.startswith("1'b"):
                return
            match = self.base_match(self.new_nets[net], exclude=self.tainted, net=net)
            if match:
                self.inputs[net] = ("base",) + match
                return
            driver = new_sim.drivers.get(net)
            if not driver or not driver[0]:
                fail(f"new net {net} has no base equal and no gate to copy")
            cell_name, pins = self.new.instances[driver[0]]
            cell = self.library[cell_name]
            if cell.kind != "logic":
                fail(f"new net {net} is driven by {cell_name}, which the patch cannot copy")
            for pin in cell.inputs:
                visit(pins.get(pin))
            self.gates.append((driver[0], driver[1]))

        for port, net, inverted in self.outputs:
            visit(net)
        say(f"patch of {len(self.gates)} gates from the new netlist, {len(self.inputs)} inputs")

    def patch_verilog(self):
        names = {}
        lines = []
        ports = []
        for index, (net, source) in enumerate(sorted(self.inputs.items())):
            port = f"in_{index}"
            ports.append(("input", port))
            names[net] = f"~{port}" if source[0] == "base" and source[2] else port
        for port, net, inverted in self.outputs:
            ports.append(("output", port))
        wire = 0
        for name, pin in self.gates:
            cell_name, pins = self.new.instances[name]
            text = self.library[cell_name].functions[pin]
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                                lambda found: f"({names.get(pins.get(found.group(0)), '1' + chr(39) + 'b0')})",
                                text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            names[pins[pin]] = f"w_{wire}"
            lines.append(f"  wire w_{wire} = {expression};")
            wire += 1
        for port, net, inverted in self.outputs:
            value = names.get(net, "1'b0" if self.new_nets[net] == 0 else "1'b1")
            lines.append(f"  assign {port} = {'~' if inverted else ''}({value});")
        text = ["module eco_patch (" + ", ".join(port for _, port in ports) + ");"]
        text += [f"  {direction} {port};" for direction, port in ports]
        return "\n".join(text + lines + ["endmodule", ""])

    def input_ports(self):
        ports = {}
        for index, (net, source) in enumerate(sorted(self.inputs.items())):
            ports[f"in_{index}"] = source
        return ports


# Patched base netlist
def patched_netlist(finder, mapped, flop_master, clock_net):
    """The base netlist with the mapped patch, the new registers and the moved loads."""
    base = finder.base
    patched = logic.Netlist()
    patched.inputs, patched.outputs = base.inputs, base.outputs
    patched.input_nets, patched.output_nets = dict(base.input_nets), dict(base.output_nets)
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in base.instances.items()}
    ports = finder.input_ports()
    port_net = {}
    register_nets = {}
    for name in finder.added:
        for pin in finder.added_outputs[name]:
            register_nets[(name, pin)] = f"eco_{len(register_nets)}_{pin.lower()}"
    for port, source in ports.items():
        port_net[port] = source[1] if source[0] == "base" else register_nets[(source[1], source[2])]
    for port, net, inverted in finder.outputs:
        port_net[port] = f"eco_{port}"

    def net_of(net):
        if net in mapped.input_nets.values():
            port = [name for name, value in mapped.input_nets.items() if value == net][0]
            return port_net[port]
        if net in mapped.output_nets.values():
            port = [name for name, value in mapped.output_nets.items() if value == net][0]
            return port_net[port]
        return net if net.startswith("1'b") else f"eco_net_{net}"

    gates = []
    for index, (name, (cell, pins)) in enumerate(sorted(mapped.instances.items())):
        gate_name = f"eco_gate_{index}"
        patched.instances[gate_name] = (cell, {pin: net_of(net) for pin, net in pins.items()})
        gates.append(gate_name)
    aliases = {}
    for port, net, inverted in finder.outputs:
        source = mapped.output_nets[port]
        if source in mapped.input_nets.values():
            aliases[port] = net_of(source)
    for port, target in aliases.items():
        for name in gates:
            cell, pins = patched.instances[name]
            for pin, net in pins.items():
                if net == port_net[port]:
                    pins[pin] = target
        port_net[port] = target
    for move in finder.moves:
        port = [name for name, net, inverted in finder.outputs
                if name == f"fix{move['rectified']}_{'n' if move['inverted'] else 'p'}"][0]
        patched.instances[move["instance"]][1][move["pin"]] = port_net[port]
    flops = []
    for name in finder.added:
        d_port = [port for port, net, inverted in finder.outputs if net == finder.new.instances[name][1]["D"]][0]
        pins = {"CLK": clock_net[name], "D": port_net[d_port], "SE": "1'b0", "SI": "1'b0"}
        for pin in finder.added_outputs[name]:
            pins[pin] = register_nets[(name, pin)]
        patched.instances[name] = (flop_master, pins)
        flops.append(name)
    return patched, gates, flops, port_net, register_nets


def verify(finder, patched, values, mask, label):
    sim = logic.Simulation(patched, finder.library, CONSTANTS, ignore=finder.spares)
    nets = sim.run(values, mask)
    points = sim.points(nets, values, mask, ignore_ports=IGNORED_PORTS)
    new_nets = finder.new_sim.run(values, mask)
    reference = finder.new_sim.points(new_nets, values, mask, ignore_ports=IGNORED_PORTS)
    missing = sorted(set(reference) - set(points))
    differ = compare(points, reference)
    say(f"{label}: {len(reference)} compare points on {mask.bit_length()} patterns, {len(differ)} differ, "
        f"{len(missing)} missing")
    return differ, missing


# Proof of the changed region
def prove(finder, netlist, out, touched):
    """Prove the netlist equal to the new one at the compare points near the change.

    The points are those that read the reach of the new registers in the new
    netlist or the reach of the touched nets in this one. Returns the
    counterexamples as source assignments, and whether every point was proved."""
    library, new_sim = finder.library, finder.new_sim
    sim = logic.Simulation(netlist, library, CONSTANTS, ignore=finder.spares)
    aig = logic.Aig()
    keys = sorted(set(sim.sources()) | set(new_sim.sources()))
    values = {key: aig.input(key) for key in keys}
    points = sim.points(sim.run(values, aig.true), values, aig.true, ignore_ports=IGNORED_PORTS)
    reference = new_sim.points(new_sim.run(values, aig.true), values, aig.true, ignore_ports=IGNORED_PORTS)
    new_region = new_sim.fanout([net for outputs in finder.added_outputs.values() for net in outputs.values()])
    region = sim.fanout([net for net in touched if net in sim.drivers or net in sim.loads])
    reads, new_reads = sim.point_nets(), new_sim.point_nets()
    selected = sorted(key for key in reference
                      if reads.get(key, set()) & region or new_reads.get(key, set()) & new_region)
    missing = [key for key in selected if key not in points]
    clocks = [key for key in selected if isinstance(reference[key], tuple) and points.get(key) != reference[key]]
    if missing or clocks:
        fail(f"points missing or clocked otherwise: {' '.join((missing + clocks)[:10])}")
    selected = [key for key in selected if not isinstance(reference[key], tuple)]
    outputs = []
    for key in selected:
        left, right = logic.literal_of(points[key]), logic.literal_of(reference[key])
        outputs.append((logic.Literal(aig, left) ^ logic.Literal(aig, right)).literal)
    aig.write(out / "proof.aig", outputs)
    command = "&r proof.aig; &st; &fraig -x -C 1000; &sat -a -z -C 10000; &w proof_rest.aig; &put; write_cex proof.cases"
    for name in ("proof.cases", "proof_rest.aig"):
        (out / name).unlink(missing_ok=True)
    with open(out / "proof.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", command], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "proof.cases").read_text() if (out / "proof.cases").is_file() else ""
    found = []
    failing = []
    for output, bits in re.findall(r"# CEX for output (\d+)\s*#\s*([01]+)", text):
        failing.append(selected[int(output)])
        found.append({key: int(bit) for key, bit in zip(aig.inputs, bits)})
    if not (out / "proof_rest.aig").is_file():
        fail(f"the proof ended without its result, see {out}/proof.log")
    header = (out / "proof_rest.aig").read_bytes().split(b"\n")
    count = int(header[0].split()[4])
    open_outputs = sum(1 for line in header[1:1 + count] if line.strip() != b"0")
    say(f"proof of {len(selected)} points near the change: {len(found)} differ, {open_outputs - len(found)} open"
        + (f" ({' '.join(failing[:4])})" if failing else ""))
    return found, open_outputs == 0 and not found


# Clock nets of the new registers
def clock_candidates(finder):
    """Base clock nets of the registers that share the new register's clock net in the new netlist."""
    candidates = {}
    for name in finder.added:
        clock = finder.new.instances[name][1]["CLK"]
        nets = Counter()
        for other, (cell, pins) in finder.new.instances.items():
            if other != name and pins.get("CLK") == clock and other in finder.base_sim.registers:
                nets[finder.base.instances[other][1]["CLK"]] += 1
        if not nets:
            fail(f"no base register shares the clock of {name}")
        candidates[name] = [net for net, count in nets.most_common()]
    return candidates


def topological(gates, netlist, library):
    """Patch gates with each driver ahead of its loads."""
    driven = {}
    for name in gates:
        cell, pins = netlist.instances[name]
        for pin in library[cell].outputs:
            driven[pins.get(pin)] = name
    ordered = []
    done = set()

    def place(name):
        if name in done:
            return
        done.add(name)
        cell, pins = netlist.instances[name]
        for pin in library[cell].inputs:
            if pins.get(pin) in driven:
                place(driven[pins[pin]])
        ordered.append(name)

    for name in gates:
        place(name)
    return ordered


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and not re.search(r"[\s{}\[\]$\\\"]", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find and map the functional patch of a metal-only ECO.")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the base, or of the ECO with --check")
    parser.add_argument("--base-def")
    parser.add_argument("--base-sha")
    parser.add_argument("--check", action="store_true", help="only compare the netlist with the new one")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--map-command")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Compare a patched netlist with the new one
    if args.check:
        library, netlist, new, spares = load(args)
        registers = (out / "registers.txt").read_text().split()
        finder = Finder(library, netlist, new, spares)
        finder.added = registers
        finder.added_outputs = {name: {pin: new.instances[name][1][pin] for pin in finder.new_sim.registers[name].outputs
                                       if new.instances[name][1].get(pin)} for name in registers}
        differ, missing, count, width = finder.check(registers)
        if differ or missing:
            (out / "check_differ.txt").write_text("\n".join(differ + missing) + "\n")
            fail(f"{args.base} differs from {args.new} at {len(differ)} of {count} points and lacks {len(missing)}, "
                 f"see {out}/check_differ.txt")
        touched = {net for cell, pins in netlist.instances.values() for net in pins.values() if net.startswith("eco_")}
        proof_dir = out / "check"
        proof_dir.mkdir(exist_ok=True)
        found, proved = prove(finder, netlist, proof_dir, touched)
        if not proved:
            fail(f"{args.base} is not proved equal to {args.new} near the change, see {proof_dir}/proof.log")
        say(f"{args.base} equals {args.new} at all {count} compare points on {width} patterns "
            f"and is proved equal near the change: PASS")
        return

    check_base(args.base_def, args.base_sha)
    library, base, new, spares = load(args)
    masters = sorted({base.instances[name][0] for name in spares})
    flop_masters = [master for master in masters if library[master].kind == "flop"]
    gate_masters = [master for master in masters if library[master].kind == "logic"]
    free = Counter(base.instances[name][0] for name in spares)

    # Find, map and prove, with each counterexample among the patterns of the next round
    counterexamples = []
    for attempt in range(1, ROUNDS + 1):
        say(f"round {attempt}")
        finder = Finder(library, base, new, spares)
        finder.run(counterexamples)
        if finder.added and not flop_masters:
            fail("no free spare flip-flop")

        # Map the patch onto the free spare masters
        (out / "patch.v").write_text(finder.patch_verilog())
        (out / "registers.txt").write_text("".join(name + "\n" for name in finder.added))
        (out / "patch_cells.txt").write_text("\n".join(gate_masters) + "\n")
        result = subprocess.run(shlex.split(args.map_command),
                                env={**os.environ, "PATCH_DIR": str(out), "SETUP_DIR": args.setup},
                                stdout=open(out / "patch_synth.log", "w"), stderr=subprocess.STDOUT)
        if result.returncode != 0 or not (out / "patch_mapped.v").is_file():
            fail(f"patch synthesis ended with exit {result.returncode}, see {out}/patch_synth.log")
        mapped = logic.Netlist.read(out / "patch_mapped.v", top="eco_patch")
        used = Counter(cell for cell, pins in mapped.instances.values())
        strange = sorted(set(used) - set(gate_masters))
        if strange:
            fail(f"patch synthesis used cells that are no free spares: {' '.join(strange)}")
        for master, count in used.items():
            if count > free[master]:
                fail(f"the patch needs {count} {master}, {free[master]} are free")
        say("patch mapped: " + ", ".join(f"{count} {master}" for master, count in sorted(used.items())))

        # Verify the patched base on every point
        clocks = clock_candidates(finder)
        flop_master = flop_masters[0] if flop_masters else None
        patched, gates, flops, port_net, register_nets = patched_netlist(
            finder, mapped, flop_master, {name: nets[0] for name, nets in clocks.items()})
        differ, missing = verify(finder, patched, finder.values, finder.mask, "patched base")
        fresh, fresh_mask = logic.random_patterns(sorted(finder.values), 8, 1024, SEED + 1)
        differ_fresh, _ = verify(finder, patched, fresh, fresh_mask, "patched base, fresh patterns")
        if differ or missing or differ_fresh:
            (out / "differ.txt").write_text("\n".join(differ + missing + differ_fresh) + "\n")
            fail(f"the patched base differs from the new netlist at {len(set(differ + differ_fresh))} points "
                 f"and lacks {len(missing)}, see {out}/differ.txt")

        # Prove the region of the change
        touched = set(port_net.values()) | set(register_nets.values())
        for name in gates:
            touched.update(patched.instances[name][1].values())
        found, proved = prove(finder, patched, out, touched)
        if proved:
            break
        if not found:
            fail(f"the proof left points open, see {out}/proof.log")
        counterexamples += found
    else:
        fail(f"the patch still differs after {ROUNDS} rounds")

    # Write the plan for the layout
    with open(out / "patch.tcl", "w") as handle:
        handle.write("# Metal ECO plan\n")
        flop_items = []
        for name in flops:
            cell, pins = patched.instances[name]
            flop_items.append([name, flop_master, pins["D"], [pins[pin] for pin in finder.added_outputs[name]][0],
                               clocks[name]])
        handle.write(f"set eco_flops {tcl_list(flop_items)}\n")
        gate_items = []
        for name in topological(gates, patched, library):
            cell, pins = patched.instances[name]
            gate_items.append([name, cell, [[pin, net] for pin, net in sorted(pins.items())]])
        handle.write(f"set eco_gates {tcl_list(gate_items)}\n")
        move_items = [[move["instance"], move["pin"], move["from"], patched.instances[move["instance"]][1][move["pin"]]]
                      for move in finder.moves]
        handle.write(f"set eco_moves {tcl_list(move_items)}\n")
        handle.write(f"set eco_spare_pattern {tcl_word(args.spares)}\n")

    # Write the report
    lines = ["Metal ECO patch", ""]
    lines.append(f"{'base netlist':<26}{args.base}")
    lines.append(f"{'new netlist':<26}{args.new}")
    lines.append(f"{'patterns':<26}{finder.mask.bit_length()}")
    lines.append(f"{'compare points':<26}{len(finder.new_points)}")
    lines.append(f"{'changed points':<26}{len(finder.changed)}")
    lines.append(f"{'new registers':<26}{' '.join(finder.added)}")
    lines.append("")
    lines.append("Changed points")
    groups = Counter(re.sub(r"\[\d+\]", "[*]", key) for key in finder.changed)
    lines += [f"  {count:5d}  {key}" for key, count in sorted(groups.items())]
    lines.append("")
    lines.append("Rectification")
    for index, item in enumerate(finder.rectified):
        moves = [move for move in finder.moves if move["rectified"] == index]
        if not moves:
            continue
        lines.append(f"  base net {item['twin']}: {len(moves)} loads move")
        for move in moves:
            lines.append(f"    {move['instance']}/{move['pin']} from {move['from']}{' (inverted)' if move['inverted'] else ''}")
    lines.append("")
    lines.append("Patch cells")
    lines += [f"  {count:3d}  {master}" for master, count in sorted(used.items())]
    lines += [f"  {1:3d}  {flop_master} for {name}" for name in flops]
    lines.append("")
    lines.append("Verification")
    lines.append(f"  every compare point equal on {finder.mask.bit_length()} and {fresh_mask.bit_length()} patterns")
    lines.append(f"  points near the change proved equal in round {attempt}, after {len(counterexamples)} counterexamples")
    (out / "patch.rpt").write_text("\n".join(lines) + "\n")
    say(f"written to {out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
