#!/usr/bin/env python3
"""Changed fan-in cones of the patched netlist as an ECO patch for the frozen layout"""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, compile_function, liberty_cells  # noqa: E402

# Endpoints whose next state the RTL patch touches, as instance and pin patterns (* is the only
# wildcard). Each is compared between the netlists; one whose logic is unchanged keeps its cone.
ENDPOINTS = [
    ("u_core.u_accumulation_unit.acc_write_data[*]$*", "D",
     "written from exact_i and exact_q, the 33-bit sums, in place of new_i and new_q"),
    ("u_core.u_accumulation_unit.write_clamp_*", "*", "new register, set when a sum leaves 32 bits"),
    ("u_core.u_accumulation_unit.write_low_*", "*", "new register, sign of the exact sum"),
    ("u_core.u_accumulation_unit.overflow_flags[*]$*", "*", "new register, sticky flag of each slot"),
    ("u_core.u_accumulation_unit.accu_read_data[*]$*", "D",
     "register read mux: ACC_OVERFLOW gives the flags, ACC_STATUS bit 1 reads 1"),
    ("u_core.u_acc.u_ram", "A_DIN[*]", "acc_write_word is clamped after the acc_write_data register"),
]

# Scan outputs are gated and stitched only in the layout.
LAYOUT_ONLY = [("u_pad_scan_out*", "c2p")]

BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
HOLD_CELLS = re.compile(r"^sg13g2_dlygate")
WORDS = 64
WIDTH = 64 * WORDS
FANOUT_LIMIT = 8
MACRO_HALO = 22.0


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def db_name(name):
    """Name as the layout database spells it: brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Design:
    """A netlist with its leaves, combinational order and random-pattern signatures."""

    def __init__(self, netlist, tag):
        self.netlist = netlist
        self.tag = tag
        self.cells = netlist.cells
        self.leaf_of = {}
        self.order = []
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            if self.is_leaf_master(master):
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output":
                        self.leaf_of[net] = f"{name}/{pin}"
        self._order()

    def is_leaf_master(self, master):
        cell = self.cells[master]
        if cell["sequential"] or master.startswith("sg13g2_IOPad") or master.startswith("RM_"):
            return True
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        return any(pin not in cell["functions"] for pin in outputs)

    def is_gate(self, name):
        master = self.netlist.instances[name][0]
        return not self.is_leaf_master(master) and any(
            direction == "output" for direction in self.cells[master]["pins"].values())

    def _order(self):
        netlist = self.netlist
        pending = {}
        ready = []
        for name, (master, pins) in netlist.instances.items():
            if not self.is_gate(name):
                continue
            count = 0
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and net in netlist.driver:
                    driver = netlist.driver[net][0]
                    if self.is_gate(driver):
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "output":
                    continue
                for load, _ in netlist.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(self.order) != len(pending):
            raise SystemExit(f"eco_cones: {self.tag} netlist has a combinational loop")

    def simulate(self, leaf_values):
        netlist = self.netlist
        mask = (1 << WIDTH) - 1
        values = {net: leaf_values(key) for net, key in self.leaf_of.items()}
        for name in self.order:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            inputs = {}
            for pin, direction in cell["pins"].items():
                if direction == "input":
                    inputs[pin] = values.get(pins.get(pin), 0)
            for pin, function in cell["functions"].items():
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function, cell["pins"])
                if pin in pins:
                    values[pins[pin]] = eval(self.functions[key], {"v": inputs, "mask": mask})
        self.values = values


def leaf_pattern(key, seed):
    """Random patterns of a leaf, alike in both netlists; each word of 64 takes its own bias."""
    generator = random.Random(f"{seed}:{key}")
    words = [generator.getrandbits(WIDTH) for _ in range(4)]
    choices = [words[0], words[0], words[0] & words[1], words[0] | words[1],
               words[0] & words[1] & words[2] & words[3], words[0] | words[1] | words[2] | words[3]]
    value = 0
    for word in range(WORDS):
        pick = choices[generator.randrange(len(choices))]
        value |= pick & (((1 << 64) - 1) << (64 * word))
    return value


class Prover:
    """Equivalence of net pairs across the netlists on shared leaves: a miter of both cones,
    swept by SAT in ABC. An output that the sweep leaves standing is refuted where the random
    patterns differ, else undecided."""

    def __init__(self, designs, work_dir, conflicts):
        self.designs = designs
        self.work_dir = Path(work_dir)
        self.conflicts = conflicts
        self.covers = {}
        self.seconds = 0.0

    def cover(self, design, master, pin):
        """On-set rows of a cell output as a BLIF cover over its inputs in Liberty order."""
        key = (master, pin)
        if key not in self.covers:
            cell = design.cells[master]
            inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
            size = 1 << len(inputs)
            mask = (1 << size) - 1
            values = {}
            for index, name in enumerate(inputs):
                values[name] = sum(1 << row for row in range(size) if row >> index & 1)
            table = eval(compile_function(cell["functions"][pin], cell["pins"]), {"v": values, "mask": mask})
            rows = []
            for row in range(size):
                if table >> row & 1:
                    rows.append("".join(str(row >> index & 1) for index in range(len(inputs))))
            self.covers[key] = (inputs, rows)
        return self.covers[key]

    def prove(self, pairs, record=False):
        """Checks of (new net, old net[, equal or inverted]); returns those proved, or with record
        each check's answer: unsat (equal), sat (differ on the patterns) or unknown."""
        if not pairs:
            return {} if record else set()
        names = {}
        leaves = {}
        lines = []

        def node(design, net):
            if net in design.leaf_of:
                key = design.leaf_of[net]
                if key not in leaves:
                    leaves[key] = f"l{len(leaves)}"
                return leaves[key]
            if net not in design.netlist.driver:
                return "c0"
            return names.setdefault((design.tag, net), f"{design.tag}{len(names)}")

        def cone(design, net):
            stack = [net]
            while stack:
                current = stack.pop()
                if current in design.leaf_of or current not in design.netlist.driver:
                    continue
                key = (design.tag, current)
                if key in done:
                    continue
                done.add(key)
                name, pin = design.netlist.driver[current]
                master, pins = design.netlist.instances[name]
                inputs, rows = self.cover(design, master, pin)
                lines.append(".names " + " ".join(node(design, pins.get(input_pin)) for input_pin in inputs)
                             + " " + node(design, current))
                lines.extend(f"{row} 1" if inputs else "1" for row in rows)
                stack.extend(pins[input_pin] for input_pin in inputs if input_pin in pins)

        done = set()
        new, old = self.designs
        outputs = []
        for index, (new_net, old_net, *kind) in enumerate(pairs):
            cone(new, new_net)
            cone(old, old_net)
            rows = ["11 1", "00 1"] if kind == ["inverted"] else ["10 1", "01 1"]
            lines.append(f".names {node(new, new_net)} {node(old, old_net)} m{index}")
            lines.extend(rows)
            outputs.append(f"m{index}")
        self.work_dir.mkdir(parents=True, exist_ok=True)
        miter = self.work_dir / "miter.blif"
        swept = self.work_dir / "swept.blif"
        text = [".model miter", ".inputs " + " ".join(leaves.values()), ".outputs " + " ".join(outputs),
                ".names c0"] + lines + [".end"]
        miter.write_text("\n".join(text) + "\n")
        start = time.time()
        script = f"read_blif {miter}; strash; fraig -C {self.conflicts}; write_blif {swept}"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        self.seconds += time.time() - start
        if result.returncode != 0 or not swept.exists():
            raise SystemExit(f"eco_cones: the prover failed: {result.stdout[-300:]} {result.stderr[-300:]}")
        constant = self.constant_outputs(swept)
        mask = (1 << WIDTH) - 1
        answers = {}
        for index, pair in enumerate(pairs):
            new_net, old_net, *kind = pair
            if f"m{index}" in constant:
                answers[pair] = "unsat"
                continue
            value = new.values.get(new_net, 0) ^ old.values.get(old_net, 0)
            answers[pair] = "sat" if value != (mask if kind == ["inverted"] else 0) else "unknown"
        if record:
            return answers
        return {pair for pair, answer in answers.items() if answer == "unsat"}

    @staticmethod
    def constant_outputs(path):
        """Outputs of a swept BLIF that are the constant 0."""
        text = open(path).read().replace("\\\n", " ")
        outputs = set()
        for line in text.splitlines():
            if line.startswith(".outputs"):
                outputs.update(line.split()[1:])
        blocks = re.split(r"\n(?=\.)", text)
        constant = set()
        for block in blocks:
            rows = block.split("\n")
            words = rows[0].split()
            if words and words[0] == ".names" and len(words) == 2 and words[1] in outputs:
                cubes = [row.strip() for row in rows[1:] if row.strip() and not row.startswith("#")]
                if not cubes or cubes == ["0"]:
                    constant.add(words[1])
        return constant


def read_locations(def_path):
    """Placed locations (um) of the frozen layout's instances, by clean name."""
    locations = {}
    units = 1000.0
    inside = False
    line_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = line_pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def read_macros(lef_paths):
    """Macro sizes, and the centre of each pin's first shape in um from the origin (orientation R0)."""
    offsets = {}
    sizes = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and pin and (macro, pin) not in offsets:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                offsets[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return offsets, sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="frozen routed netlist")
    parser.add_argument("--frozen-def", required=True, help="frozen routed DEF, for locations")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEFs, for pin locations")
    parser.add_argument("--output", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--omit", action="append", default=[],
                        help="instance pattern of the endpoint list to leave out (for the check's bad run)")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--work", required=True, help="folder for the prover's files")
    parser.add_argument("--conflicts", type=int, default=1000, help="SAT conflicts for each node of the sweep")
    args = parser.parse_args()
    started = time.time()
    report = []

    def say(text):
        print(f"eco_cones: {text}")
        report.append(text)

    cells = liberty_cells(args.liberty)
    old = Design(Netlist(args.frozen, cells), "o")
    new = Design(Netlist(args.patched, cells), "n")
    say(f"frozen netlist {len(old.netlist.instances)} cells, patched netlist {len(new.netlist.instances)} cells")

    # Random patterns on shared leaves
    values = {}

    def leaf_value(key):
        if key not in values:
            values[key] = leaf_pattern(key, args.seed)
        return values[key]

    old.simulate(leaf_value)
    new.simulate(leaf_value)
    mask = (1 << WIDTH) - 1

    def signature(design, net):
        return design.values.get(net, 0)

    # Old nets by signature, one per buffer tree (its root)
    def root(net):
        while net in old.netlist.driver:
            name, _ = old.netlist.driver[net]
            master, pins = old.netlist.instances[name]
            if not (BUFFERS.match(master) or HOLD_CELLS.match(master)):
                break
            net = pins["A"]
        return net

    by_signature = {}
    for net in old.values:
        if net == root(net):
            by_signature.setdefault(old.values[net], []).append(net)

    # Registers and macros on both sides
    def sequential(design):
        found = {}
        for name, (master, pins) in design.netlist.instances.items():
            if design.cells[master]["sequential"] or master.startswith("RM_"):
                found[name] = (master, pins)
        return found

    old_sequential = sequential(old)
    new_sequential = sequential(new)
    added_registers = sorted(set(new_sequential) - set(old_sequential))
    lost_registers = sorted(set(old_sequential) - set(new_sequential))
    if lost_registers:
        raise SystemExit(f"eco_cones: registers of the frozen chip missing in the patched netlist: {lost_registers[:10]}")

    endpoints = [entry for entry in ENDPOINTS if entry[0] not in args.omit]
    if len(endpoints) + len(args.omit) != len(ENDPOINTS):
        raise SystemExit(f"eco_cones: --omit names no entry of the endpoint list: {args.omit}")

    def listed(name, pin):
        for inst_text, pin_text, reason in endpoints:
            if pattern(inst_text).match(name) and pattern(pin_text).match(pin):
                return reason
        return None

    # Endpoints: every data input of the registers and macros, compared across the netlists
    changed = []
    unchanged_listed = []
    unlisted = []
    alike = []
    for name, (master, pins) in sorted(new_sequential.items()):
        for pin, net in sorted(pins.items()):
            if new.netlist.direction(master, pin) != "input" or pin in ("CLK", "A_CLK", "GATE"):
                continue
            reason = listed(name, pin)
            if name in added_registers:
                if not reason:
                    raise SystemExit(f"eco_cones: new register {name} is not in the endpoint list")
                changed.append((name, pin, net, reason))
                continue
            old_net = old_sequential[name][1].get(pin)
            same = old_net is not None and signature(new, net) == signature(old, old_net)
            if same and reason:
                unchanged_listed.append((name, pin, net, old_net, reason))
            elif not same and reason:
                changed.append((name, pin, net, reason))
            elif not same:
                unlisted.append((name, pin))
            else:
                alike.append((name, pin, net, old_net))
    for name, (master, pins) in new.netlist.instances.items():
        if master.startswith("sg13g2_IOPad"):
            for pin, net in pins.items():
                if new.netlist.direction(master, pin) != "input" or pin == "pad":
                    continue
                if any(pattern(inst).match(name) and pattern(p).match(pin) for inst, p in LAYOUT_ONLY):
                    continue
                old_net = old.netlist.instances[name][1].get(pin)
                if old_net is None or signature(new, net) != signature(old, old_net):
                    unlisted.append((name, pin))
                else:
                    alike.append((name, pin, net, old_net))

    # The rest that look alike on patterns must be proved alike too; one left undecided fails.
    prover = Prover((new, old), args.work, args.conflicts)
    verdicts = prover.prove([(net, old_net) for _, _, net, old_net in alike], record=True)
    proved_alike = 0
    for name, pin, net, old_net in alike:
        if verdicts[(net, old_net)] == "unsat":
            proved_alike += 1
        else:
            unlisted.append((name, pin))
    say(f"unlisted endpoints: {len(alike)} alike on patterns, {proved_alike} proved unchanged")
    if unlisted:
        for name, pin in unlisted[:20]:
            say(f"changed or not proved unchanged, but not listed: {name}/{pin}")
        raise SystemExit(f"eco_cones: {len(unlisted)} endpoints change, or are not proved unchanged, "
                         f"without an entry in the endpoint list")
    say(f"{len(added_registers)} new registers, {len(changed)} endpoints changed, "
        f"{len(unchanged_listed)} listed endpoints unchanged")

    # A listed endpoint keeps its cone only where the prover shows its logic unchanged; patterns
    # alone miss rare conditions such as a register address.
    proved = prover.prove([(net, old_net) for _, _, net, old_net, _ in unchanged_listed])
    same_on_patterns = len(unchanged_listed)
    for name, pin, net, old_net, reason in unchanged_listed:
        if (net, old_net) not in proved:
            changed.append((name, pin, net, reason))
    unchanged_listed = [entry for entry in unchanged_listed if (entry[2], entry[3]) in proved]
    say(f"listed endpoints alike on patterns: {same_on_patterns}, proved unchanged: {len(unchanged_listed)}")
    def group_name(name, pin):
        return re.sub(r"\[\d+\]", "[*]", f"{name}/{pin}")

    groups = {}
    for name, pin, net, old_net, reason in unchanged_listed:
        groups[group_name(name, pin)] = groups.get(group_name(name, pin), 0) + 1
    for group, count in sorted(groups.items()):
        say(f"  unchanged: {group} ({count})")
    groups = {}
    for name, pin, net, reason in changed:
        groups.setdefault(group_name(name, pin), [0, reason])[0] += 1
    for group, (count, reason) in sorted(groups.items()):
        say(f"  changed: {group} ({count}): {reason}")

    # Cones of the changed endpoints, cut at old nets proved equal
    refused = set()
    accepted = set()
    for attempt in range(6):
        plan = plan_patch(new, old, changed, added_registers, by_signature, refused, mask)
        pending = sorted(set(plan["matches"]) - accepted - refused)
        if not pending:
            break
        good = prover.prove(pending)
        accepted |= good
        refused |= set(pending) - good
        say(f"round {attempt + 1}: {len(pending)} cut points tried, {len(good)} proved")
    else:
        raise SystemExit("eco_cones: cut points still unproved after six rounds")

    dead_cells, dead_nets = dead_logic(old, changed, plan)
    place_and_tap(old, plan, set(dead_nets), read_locations(args.frozen_def), *read_macros(args.lef))
    write_patch(args.output, plan, dead_cells, dead_nets, old)

    masters = {}
    for _, master in plan["cells"].values():
        masters[master] = masters.get(master, 0) + 1
    say(f"cells to add: {len(plan['cells'])} ({len(added_registers)} registers), "
        f"cut at {len(plan['matches'])} old nets, ties {plan['ties']}")
    say("  " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    say(f"cells to remove: {len(dead_cells)}, nets to remove: {len(dead_nets)}")
    removed = {}
    for name in dead_cells:
        master = old.netlist.instances[name][0]
        removed[master] = removed.get(master, 0) + 1
    say("  " + ", ".join(f"{master} {count}" for master, count in sorted(removed.items())))
    say(f"prover time {prover.seconds:.1f} s, total {time.time() - started:.1f} s")
    Path(args.report).write_text("\n".join(report) + "\n")


def plan_patch(new, old, changed, added_registers, by_signature, refused, mask):
    """New cells and connections for the changed endpoints, cut at matching old nets."""
    plan = {"cells": {}, "connections": [], "matches": {}, "ties": 0, "endpoints": [], "flops": [],
            "new_nets": {}}
    counter = [0]
    memo = {}

    for name in added_registers:
        master, pins = new.netlist.instances[name]
        plan["cells"][name] = (name, master)
        plan["flops"].append(name)
        q_net = pins.get("Q")
        if q_net is not None:
            memo[q_net] = ("new", q_net)
            plan["new_nets"][q_net] = (name, "Q")

    def build(net):
        if net in memo:
            return memo[net]
        result = None
        if net in new.leaf_of:
            key = new.leaf_of[net]
            name, pin = key.rsplit("/", 1)
            if name in old.netlist.instances:
                old_net = old.netlist.instances[name][1].get(pin)
                if old_net is None:
                    raise SystemExit(f"eco_cones: leaf {key} has no net in the frozen netlist")
                result = ("old", old_net)
            else:
                raise SystemExit(f"eco_cones: leaf {key} is missing in the frozen netlist")
        elif net not in new.netlist.driver:
            result = ("tie", 0)
        else:
            value = new.values.get(net, 0)
            name, pin = new.netlist.driver[net]
            master, pins = new.netlist.instances[name]
            function = new.cells[master]["functions"].get(pin)
            if function in ("0", "1"):
                result = ("tie", int(function))
            elif BUFFERS.match(master):
                result = build(pins["A"])
            elif value not in (0, mask):
                for candidate in by_signature.get(value, [])[:3]:
                    if (net, candidate, "equal") not in refused:
                        plan["matches"][(net, candidate, "equal")] = True
                        result = ("old", candidate)
                        break
            if result is None and value not in (0, mask):
                # The complement of an old net costs one inverter.
                for candidate in by_signature.get(mask ^ value, [])[:3]:
                    if (net, candidate, "inverted") not in refused:
                        plan["matches"][(net, candidate, "inverted")] = True
                        counter[0] += 1
                        cell_name = f"eco_cell_{counter[0]}"
                        net_name = f"eco_net_{counter[0]}"
                        plan["cells"][cell_name] = (cell_name, "sg13g2_inv_1")
                        plan["new_nets"][net_name] = (cell_name, "Y")
                        plan["connections"].append((cell_name, "A", ("old", candidate)))
                        result = ("new", net_name)
                        break
            if result is None:
                counter[0] += 1
                cell_name = f"eco_cell_{counter[0]}"
                net_name = f"eco_net_{counter[0]}"
                plan["cells"][cell_name] = (cell_name, master)
                plan["new_nets"][net_name] = (cell_name, pin)
                for input_pin, direction in new.cells[master]["pins"].items():
                    if direction == "input" and input_pin in pins:
                        plan["connections"].append((cell_name, input_pin, build(pins[input_pin])))
                result = ("new", net_name)
        memo[net] = result
        return result

    # Clock roots of the new registers; the layout hangs them on the tree's leaves.
    plan["clocks"] = []
    for name in added_registers:
        master, pins = new.netlist.instances[name]
        reference = build(pins["CLK"])
        if reference[0] != "old":
            raise SystemExit(f"eco_cones: the clock of {name} is not a net of the frozen chip")
        plan["clocks"].append((name, reference[1]))

    for name, pin, net, reason in changed:
        reference = build(net)
        plan["endpoints"].append((name, pin, reference))
        if name in added_registers:
            plan["connections"].append((name, pin, reference))
    plan["ties"] = sum(1 for *_, ref in plan["connections"] + plan["endpoints"] if ref[0] == "tie")
    return plan


def dead_logic(old, changed, plan):
    """Old cells that only the replaced endpoints read, and their nets."""
    netlist = old.netlist
    replaced = {(name, pin) for name, pin, _, _ in changed if name in netlist.instances}
    tapped = {ref[1] for *_, ref in plan["connections"] if ref[0] == "old"}
    tapped |= {ref[1] for *_, ref in plan["endpoints"] if ref[0] == "old"}

    def live_cells(skip, extra):
        live = set()
        stack = []
        for name, (master, pins) in netlist.instances.items():
            if old.is_gate(name) or master.startswith("sg13g2_antenna"):
                continue
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and (name, pin) not in skip:
                    stack.append(net)
        stack.extend(extra)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in netlist.driver:
                continue
            name, _ = netlist.driver[net]
            if not old.is_gate(name) or name in live:
                continue
            live.add(name)
            master, pins = netlist.instances[name]
            for pin, input_net in pins.items():
                if netlist.direction(master, pin) == "input":
                    stack.append(input_net)
        return live

    before = live_cells(set(), [])
    after = live_cells(replaced, tapped)
    dead = sorted(before - after)
    dead_nets = set()
    for name in dead:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "output":
                dead_nets.add(net)
    # Antenna diodes on dead nets go with them
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("sg13g2_antenna") and pins and all(net in dead_nets for net in pins.values()):
            dead.append(name)
    return dead, sorted(dead_nets)


def place_and_tap(old, plan, dead_nets, locations, pin_offsets, sizes):
    """Starting places of the new cells, and the copy of each old net that a new pin taps."""
    netlist = old.netlist

    # Macros with the halo that keeps rows off them; a cell lands on the nearest edge outside.
    blocks = []
    for name, (master, _) in netlist.instances.items():
        if master in sizes and name in locations:
            x, y = locations[name]
            width, height = sizes[master]
            blocks.append((x - MACRO_HALO, y - MACRO_HALO, x + width + MACRO_HALO, y + height + MACRO_HALO))

    def outside(point):
        x, y = point
        for x1, y1, x2, y2 in blocks:
            if x1 < x < x2 and y1 < y < y2:
                x, y = min(((x1, y), (x2, y), (x, y1), (x, y2)), key=lambda p: abs(p[0] - x) + abs(p[1] - y))
        return (x, y)

    def where(name, pin=None):
        master = netlist.instances[name][0]
        x, y = locations.get(name, (0.0, 0.0))
        if pin and (master, pin) in pin_offsets:
            dx, dy = pin_offsets[(master, pin)]
            return (x + dx, y + dy)
        return (x, y)

    # Buffer-tree copies of each tapped old net, with their free fanout
    copies_of = {}

    def copies(net):
        if net not in copies_of:
            copies_of[net] = [(copy, net_points(copy)) for copy in tree(net)]
        return copies_of[net]

    def tree(net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            loads = netlist.loads.get(current, [])
            found.append(current)
            for name, pin in loads:
                output = netlist.instances[name][1].get("X")
                if BUFFERS.match(netlist.instances[name][0]) and output not in dead_nets:
                    stack.append(output)
        return found

    def net_points(net):
        points = []
        if net in netlist.driver:
            points.append(where(*netlist.driver[net]))
        points += [where(name, pin) for name, pin in netlist.loads.get(net, [])]
        return points or [(0.0, 0.0)]

    use = {}
    for net in netlist.loads:
        use[net] = len(netlist.loads[net])

    anchors = {}
    for name, pin, ref in plan["endpoints"]:
        if ref[0] == "new" and name in netlist.instances:
            anchors.setdefault(ref[1], []).append(where(name, pin))

    # Connections by net: drivers and loads among the new cells
    driver_of = {net: cell for net, (cell, _) in plan["new_nets"].items()}
    neighbours = {name: [] for name in plan["cells"]}
    # A new register follows its own input cone, where its setup path runs, and not its loads.
    flops = set(plan["flops"])
    for cell, pin, ref in plan["connections"]:
        if ref[0] == "new":
            neighbours[cell].append(("cell", driver_of[ref[1]]))
            if driver_of[ref[1]] not in flops:
                neighbours[driver_of[ref[1]]].append(("cell", cell))
    for net, points in anchors.items():
        for point in points:
            neighbours[driver_of[net]].append(("point", point))

    # Old inputs pull towards the root of their net until a copy is tapped.
    inputs = {name: [] for name in plan["cells"]}
    for cell, pin, ref in plan["connections"]:
        if ref[0] == "old":
            inputs[cell].append((pin, net_points(ref[1])[0]))

    position = {name: None for name in plan["cells"]}
    taps = {}
    for _ in range(20):
        for name in plan["cells"]:
            points = [point for _, point in inputs[name]]
            for kind, item in neighbours[name]:
                if kind == "point":
                    points.append(item)
                elif position[item] is not None:
                    points.append(position[item])
            if points:
                position[name] = outside((sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points)))

        # Tap the nearest copy with room, or the nearest copy
        for key in list(taps):
            use[taps[key][0]] -= 1
        taps = {}
        for cell, pin, ref in plan["connections"]:
            if ref[0] != "old":
                continue
            x, y = position[cell]
            best = None
            for net, points in copies(ref[1]):
                point = min(points, key=lambda p: abs(p[0] - x) + abs(p[1] - y))
                distance = abs(point[0] - x) + abs(point[1] - y)
                full = use.get(net, 0) >= FANOUT_LIMIT
                score = (full, distance)
                if best is None or score < best[0]:
                    best = (score, net, point)
            taps[(cell, pin)] = (best[1], best[2])
            use[best[1]] = use.get(best[1], 0) + 1
        for name in plan["cells"]:
            inputs[name] = [(pin, taps[(name, pin)][1]) for pin, _ in inputs[name]]
    plan["positions"] = position
    plan["taps"] = {key: value[0] for key, value in taps.items()}


def write_patch(path, plan, dead_cells, dead_nets, old):
    netlist = old.netlist
    lines = ["# ECO patch written by scripts/eco_cones.py; do not edit", ""]

    def old_pin(net):
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            return f"{tcl_word(db_name(name))} {pin}"
        raise SystemExit(f"eco_cones: old net {net} has no driver")

    lines.append("# Cells to add: name, master, x and y in um")
    lines.append("set eco_cells {")
    for name, (cell_name, master) in plan["cells"].items():
        x, y = plan["positions"][name] or (0.0, 0.0)
        lines.append(f"  {{{tcl_word(db_name(cell_name))} {master} {x:.2f} {y:.2f}}}")
    lines.append("}")
    lines.append("")
    lines.append("# New nets: name, driving cell and pin")
    lines.append("set eco_nets {")
    for net, (cell, pin) in plan["new_nets"].items():
        lines.append(f"  {{{tcl_word(db_name(net))} {tcl_word(db_name(cell))} {pin}}}")
    lines.append("}")
    lines.append("")

    def reference(cell, pin, ref):
        if ref[0] == "new":
            return f"new {tcl_word(db_name(ref[1]))}"
        if ref[0] == "tie":
            return f"tie {ref[1]}"
        net = plan["taps"].get((cell, pin), ref[1])
        return f"old {old_pin(net)}"

    lines.append("# Pins of new cells: cell, pin, source (new net, old net by its driver, or a tie)")
    lines.append("set eco_connections {")
    for cell, pin, ref in plan["connections"]:
        lines.append(f"  {{{tcl_word(db_name(cell))} {pin} {reference(cell, pin, ref)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Pins of frozen cells that take new logic")
    lines.append("set eco_endpoints {")
    for name, pin, ref in plan["endpoints"]:
        if name in netlist.instances:
            lines.append(f"  {{{tcl_word(db_name(name))} {tcl_word(pin)} {reference(name, pin, ref)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Frozen cells and nets left without loads")
    lines.append("set eco_dead_cells {")
    for name in dead_cells:
        lines.append(f"  {tcl_word(db_name(name))}")
    lines.append("}")
    lines.append("set eco_dead_nets {")
    for net in dead_nets:
        lines.append(f"  {old_pin(net)}")
    lines.append("}")
    lines.append("")
    lines.append("# New registers and their clock roots")
    lines.append("set eco_clocks {")
    for name, net in plan["clocks"]:
        lines.append(f"  {{{tcl_word(db_name(name))} {old_pin(net)}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
