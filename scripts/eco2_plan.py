#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

import netlist

PREFIX = "eco2_"
WIDTH = 1024                # bits a round of simulation
ROUNDS = 4                  # the first draws even leaves, the others lean each leaf to 0 or 1
RARE = 32                   # a word with fewer ones or zeros than this tells too little
EXACT_LEAVES = 20           # cones of up to so many leaves are compared over every input
SOLVER_SECONDS = 120
SOLVER = ["z3", f"-T:{SOLVER_SECONDS}", "-dimacs"]


class PlanError(Exception):
    pass


class Values:
    """Simulated words of a netlist over every round, joined into one signature per net."""

    def __init__(self, graph):
        self.graph = graph
        self.rounds = [netlist.Simulation(graph, WIDTH, seed) for seed in range(ROUNDS)]
        self.total = WIDTH * ROUNDS

    def signature(self, net):
        words = [simulation.value(net) for simulation in self.rounds]
        if any(word is None for word in words):
            return None
        return tuple(words)

    def rare(self, signature):
        ones = sum(bin(word).count("1") for word in signature)
        return ones < RARE or ones > self.total - RARE


def endpoints(graph):
    """Every input of a register, clock gate or macro, and every output port, with its net."""
    found = {}
    cells = graph.cells
    for name, (master, pins) in graph.netlist.instances.items():
        if not cells.is_sequential(master):
            continue
        for pin, direction in cells.directions[master].items():
            if direction == "INPUT":
                found[(name, pin)] = pins.get(pin)
    for name, direction in graph.netlist.ports.items():
        if direction == "output":
            found[("port", name)] = graph.netlist.net_of(name)
    return found


def same_function(first, second, first_net, second_net, scratch):
    """Exact comparison of two cones of two netlists: over every input where they have few leaves,
    else by a satisfiability solver on their miter."""
    _, first_leaves = netlist.cone(first.graph, first_net)
    _, second_leaves = netlist.cone(second.graph, second_net)
    keys = sorted({netlist.leaf_key(first.graph, net) for net in first_leaves}
                  | {netlist.leaf_key(second.graph, net) for net in second_leaves})
    keys = [key for key in keys if key[0] != "constant"]
    if len(keys) <= EXACT_LEAVES:
        return netlist.truth_table(first.rounds[0], first_net, keys) == \
            netlist.truth_table(second.rounds[0], second_net, keys)
    count, clauses = netlist.miter_clauses((first.rounds[0], second.rounds[0]), (first_net, second_net))
    with open(scratch, "w") as channel:
        channel.write(f"p cnf {count} {len(clauses)}\n")
        channel.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
    try:
        result = subprocess.run(SOLVER + [scratch], capture_output=True, text=True, timeout=SOLVER_SECONDS + 30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PlanError(f"the solver did not answer on {first_net}: {error}")
    answer = result.stdout.split()[:2]
    if answer in (["unsat"], ["s", "UNSATISFIABLE"]):
        return True
    if answer in (["sat"], ["s", "SATISFIABLE"]):
        return False
    raise PlanError(f"the solver gave no verdict on {first_net}: {result.stdout.strip()[:200]} {result.stderr.strip()[:200]}")


def clock_source(graph, net):
    """The port or clock gate behind a clock pin, through buffers."""
    for _ in range(64):
        driver = graph.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master, pins = graph.netlist.instances[name]
        if master.startswith("ICG"):
            return ("gate", name)
        if re.match(r"(BUF|HB)", master) and "A" in pins:
            net = pins["A"]
            continue
        return None
    return None


def flat_name(*parts):
    return PREFIX + "_".join(re.sub(r"[^A-Za-z0-9_]", "_", part) for part in parts)


class Base:
    """The routed base database's netlist, edited as the plan is made."""

    def __init__(self, graph, banned):
        self.graph = graph
        self.cells = graph.cells
        self.instances = {name: [master, dict(pins)] for name, (master, pins) in graph.netlist.instances.items()}
        self.driver = dict(graph.driver)
        self.loads = {net: set(loads) for net, loads in graph.loads.items()}
        self.banned = banned
        self.new_cells = {}       # name -> master
        self.new_flops = {}       # name -> master
        self.new_nets = []
        self.edits = []           # (instance, pin, net), net None to disconnect
        self.clocks = {}          # new flop -> clock source
        self.removed = []
        self.lost_loads = set()

    def create_net(self, name):
        if name in self.driver or name in self.loads:
            raise PlanError(f"net {name} exists in the base")
        self.new_nets.append(name)
        self.loads[name] = set()
        return name

    def create_cell(self, name, master, flop=False):
        if name in self.instances:
            raise PlanError(f"instance {name} exists in the base")
        if master in self.banned:
            raise PlanError(f"{name} would be a {master}, which the kit update bans")
        self.instances[name] = [master, {}]
        (self.new_flops if flop else self.new_cells)[name] = master

    def connect(self, instance, pin, net):
        master, pins = self.instances[instance]
        old = pins.get(pin)
        output = self.cells.directions[master][pin] == "OUTPUT"
        if old is not None:
            if output:
                raise PlanError(f"{instance}/{pin} drives {old} already")
            self.loads[old].discard((instance, pin))
            self.lost_loads.add(old)
        if net is None:
            pins.pop(pin, None)
        else:
            pins[pin] = net
            if output:
                if net in self.driver:
                    raise PlanError(f"net {net} has a driver already")
                self.driver[net] = (instance, pin)
            else:
                self.loads.setdefault(net, set()).add((instance, pin))
        self.edits.append((instance, pin, net))

    def unloaded(self, net):
        return not self.loads.get(net)

    # Gates left without loads go, and then those that only fed them.
    def sweep(self):
        waiting = sorted(self.lost_loads)
        while waiting:
            net = waiting.pop()
            if not self.unloaded(net) or net not in self.driver:
                continue
            name, pin = self.driver[net]
            if name == "port" or name in self.new_cells or name in self.new_flops:
                continue
            master, pins = self.instances[name]
            if self.cells.is_sequential(master) or self.cells.is_physical(master):
                continue
            outputs = [pins[output] for output in self.cells.outputs(master) if output in pins]
            if any(not self.unloaded(output) for output in outputs):
                continue
            for output in outputs:
                del self.driver[output]
            for input_pin, input_net in sorted(pins.items()):
                if self.cells.directions[master][input_pin] != "OUTPUT":
                    self.loads[input_net].discard((name, input_pin))
                    waiting.append(input_net)
            del self.instances[name]
            self.removed.append((name, master))


class Planner:
    def __init__(self, patched, base, base_values, patched_values, scratch):
        self.patched = patched
        self.base = base
        self.cells = base.cells
        self.patched_values = patched_values
        self.base_values = base_values
        self.scratch = scratch
        self.memo = {}
        self.reused = set()
        self.refused = 0
        self.ties = {}
        self.inverted = {}
        # base nets by signature, those from logic ahead of those from buffers
        self.by_signature = {}
        for net, (name, pin) in sorted(base.driver.items()):
            if name == "port":
                continue
            master = base.instances[name][0]
            if self.cells.is_sequential(master):
                continue
            signature = base_values.signature(net)
            if signature is None or base_values.rare(signature):
                continue
            buffer = bool(re.match(r"(BUF|HB)", master))
            self.by_signature.setdefault(signature, []).append((buffer, net))
        for candidates in self.by_signature.values():
            candidates.sort()

    def proven_match(self, net, signature):
        """A base net that the simulation pairs with the patched net and a proof confirms."""
        for _, candidate in self.by_signature.get(signature, [])[:3]:
            if same_function(self.patched_values, self.base_values, net, candidate, self.scratch):
                return candidate
            self.refused += 1
        return None

    def base_pin_net(self, instance, pin):
        master, pins = self.base.instances[instance]
        if pin not in self.cells.directions[master]:
            return None
        net = pins.get(pin)
        if net is None:
            net = self.base.create_net(flat_name(instance, pin))
            self.base.connect(instance, pin, net)
        return net

    def register_output(self, instance, pin):
        """The base net of a register output; an output of the other polarity goes through an inverter."""
        base = self.base
        if instance not in base.instances:
            raise PlanError(f"no register {instance} in the base database")
        net = self.base_pin_net(instance, pin)
        if net is not None:
            return net
        other = {"QN": "Q", "Q": "QN"}.get(pin)
        if other is None or self.base_pin_net(instance, other) is None:
            raise PlanError(f"{instance} in the base has neither {pin} nor its complement")
        return self.inverter(self.base_pin_net(instance, other), flat_name(instance, pin, "inv"))

    def inverter(self, net, name):
        if net not in self.inverted:
            self.base.create_cell(name, "INVx1_ASAP7_75t_R")
            output = self.base.create_net(name)
            self.base.connect(name, "A", net)
            self.base.connect(name, "Y", output)
            self.inverted[net] = output
        return self.inverted[net]

    def port_input(self, port):
        """An input port's net in the base, behind its port buffer if it has one."""
        base = self.base
        net = base.graph.netlist.net_of(port)
        loads = base.loads.get(net, set())
        if len(loads) == 1:
            name, pin = next(iter(loads))
            if name != "port":
                master, pins = base.instances[name]
                if master.startswith("BUF") and pin == "A" and "Y" in pins:
                    return pins["Y"]
        return net

    def constant(self, value):
        if value not in self.ties:
            master, pin = {"1'b0": ("TIELOx1_ASAP7_75t_R", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_R", "H")}[value]
            name = flat_name("tie", value[-1])
            self.base.create_cell(name, master)
            self.ties[value] = self.base.create_net(name)
            self.base.connect(name, pin, self.ties[value])
        return self.ties[value]

    def materialize(self, net):
        """The base net that carries what the patched netlist's net carries, built from the patched
        cone where the base has no net of that function."""
        if net not in self.memo:
            self.memo[net] = self.build(net)
        return self.memo[net]

    def build(self, net):
        patched = self.patched
        base = self.base
        if net.startswith("1'b"):
            if net not in ("1'b0", "1'b1"):
                raise PlanError(f"unknown constant {net} in the patched cone")
            return self.constant(net)
        driver = patched.driver.get(net)
        if driver is None:
            raise PlanError(f"net {net} of the patched netlist has no driver")
        name, pin = driver
        if name == "port":
            return self.port_input(pin)
        master, pins = patched.netlist.instances[name]
        if self.cells.is_sequential(master):
            if name not in base.instances:
                raise PlanError(f"no {name} in the base database")
            if master in self.cells.block or name in base.new_flops:
                result = self.base_pin_net(name, pin)
                if result is None:
                    raise PlanError(f"{name} has no pin {pin} in the base")
                return result
            return self.register_output(name, pin)

        # a base net of the same function
        signature = self.patched_values.signature(net)
        if signature is not None and not self.patched_values.rare(signature):
            found = self.proven_match(net, signature)
            if found is not None:
                self.reused.add(found)
                return found

        # else a copy of the patched gate
        instance = PREFIX + name
        if instance not in base.instances:
            base.create_cell(instance, master)
            for output in self.cells.outputs(master):
                if output in pins:
                    base.connect(instance, output, base.create_net(PREFIX + pins[output]))
            for input_pin, input_net in sorted(pins.items()):
                if self.cells.directions[master][input_pin] != "OUTPUT":
                    base.connect(instance, input_pin, self.materialize(input_net))
        return base.instances[instance][1][pin]


def write_plan(path, base, sources):
    lines = [f"# generated by scripts/eco2_plan.py from {sources}"]
    lines += [f"net {net}" for net in base.new_nets]
    lines += [f"cell {name} {master}" for name, master in base.new_cells.items()]
    lines += [f"flop {name} {master}" for name, master in base.new_flops.items()]
    for instance, pin, net in base.edits:
        lines.append(f"connect {instance} {pin} {net}" if net is not None else f"disconnect {instance} {pin}")
    lines += [f"clock {name} {kind} {source}" for name, (kind, source) in base.clocks.items()]
    lines += [f"remove {name}" for name, _ in base.removed]
    with open(path, "w") as plan:
        plan.write("\n".join(lines) + "\n")


def plan(args, report):
    cells = netlist.platform_cells(args.platform)
    released = netlist.Graph(netlist.read_netlist(args.released, cells), cells)
    patched = netlist.Graph(netlist.read_netlist(args.patched, cells), cells)
    base_graph = netlist.Graph(netlist.read_netlist(args.base, cells), cells)
    with open(args.banned) as channel:
        banned = {line.strip() for line in channel if line.strip()}
    if not banned:
        raise PlanError(f"empty list of banned cells {args.banned}")
    if set(released.netlist.ports) != set(patched.netlist.ports) or set(released.netlist.ports) != set(base_graph.netlist.ports):
        raise PlanError("the three netlists have different ports")
    released_values = Values(released)
    patched_values = Values(patched)
    base_values = Values(base_graph)

    # REGISTERS
    def sequential(graph):
        return {name for name, (master, _) in graph.netlist.instances.items() if cells.is_sequential(master)}
    old_registers = sequential(released)
    new_registers = sorted(sequential(patched) - old_registers)
    missing = sorted(old_registers - sequential(patched))
    if missing:
        raise PlanError(f"{len(missing)} registers of the released netlist are gone, such as {missing[0]}")
    absent = sorted(old_registers - sequential(base_graph))
    if absent:
        raise PlanError(f"{len(absent)} registers of the released netlist are not in the base, such as {absent[0]}")
    for name in new_registers:
        master = patched.netlist.instances[name][0]
        if master in cells.block or not master.startswith("DFF"):
            raise PlanError(f"new {master} {name}: only new flops can be added")

    # ENDPOINTS
    # The base must compute what the released netlist computes; scan pins and ports are the base's own.
    before = endpoints(released)
    after = endpoints(patched)
    in_base = endpoints(base_graph)
    changed = []
    exact = 0
    scratch = os.path.join(os.path.dirname(os.path.abspath(args.report)), "miter.cnf")
    for key, patched_net in sorted(after.items()):
        if key[0] in new_registers:
            continue
        released_net = before.get(key)
        if (released_net is None) != (patched_net is None):
            changed.append(key)
            continue
        if released_net is None:
            continue
        if key[0] != "port" and key[1] != "CLK" and key in in_base and in_base[key] is not None:
            if base_values.signature(in_base[key]) != released_values.signature(released_net):
                raise PlanError(f"the base differs from the released netlist at {key[0]}/{key[1]}")
        old = released_values.signature(released_net)
        new = patched_values.signature(patched_net)
        if old != new:
            changed.append(key)
        elif released_values.rare(old):
            # drawn values tell too little here: compare over every input, or count it as changed
            exact += 1
            if not same_function(released_values, patched_values, released_net, patched_net, scratch):
                changed.append(key)
    for instance, pin in changed:
        if instance == "port":
            raise PlanError(f"output port {pin} computes something else, which the ECO does not handle")
        if pin == "CLK":
            raise PlanError(f"the clock of {instance} changed, which the ECO cannot follow")
    report.append(f"endpoints: released {len(before)}, patched {len(after)}, compared exactly {exact},"
                  f" changed {len(changed)}, new registers {len(new_registers)}")

    base = Base(base_graph, banned)
    planner = Planner(patched, base, base_values, patched_values, scratch)

    # NEW FLOPS
    for name in new_registers:
        master, pins = patched.netlist.instances[name]
        base.create_cell(name, master, flop=True)
        source = clock_source(patched, pins.get("CLK", ""))
        if source is None:
            raise PlanError(f"new flop {name} has no clock that the ECO can follow")
        if source[0] == "gate" and source[1] not in base.instances:
            raise PlanError(f"new flop {name} is clocked by {source[1]}, which the base has not")
        base.clocks[name] = source
        for pin in cells.outputs(master):
            if pin in pins:
                base.connect(name, pin, base.create_net(PREFIX + pins[pin]))
    for name in new_registers:
        master, pins = patched.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if cells.directions[master][pin] == "INPUT" and pin != "CLK":
                base.connect(name, pin, planner.materialize(net))

    # CHANGED ENDPOINTS
    for instance, pin in changed:
        net = after[(instance, pin)]
        target = None if net is None else planner.materialize(net)
        if base.instances[instance][1].get(pin) != target:
            base.connect(instance, pin, target)
        report.append(f"changed {instance}/{pin}")
    for name in new_registers:
        report.append(f"new {name} {patched.netlist.instances[name][0]} clock {' '.join(base.clocks[name])}")

    base.sweep()
    write_plan(args.plan, base, f"{args.released}, {args.patched} and {args.base}")

    report.append(f"cells added {len(base.new_cells)}, flops added {len(base.new_flops)}, cells removed {len(base.removed)},"
                  f" nets added {len(base.new_nets)}, base nets reused {len(planner.reused)} (simulated matches refused by the"
                  f" proof {planner.refused}), connections {len(base.edits)}")
    for master, count in sorted(Counter(base.new_cells.values()).items()):
        report.append(f"added {count} {master}")
    for master, count in sorted(Counter(master for _, master in base.removed).items()):
        report.append(f"removed {count} {master}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--banned", required=True, help="the kit update's banned cells")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    report = []
    try:
        plan(args, report)
        report.append("plan: pass")
        status = 0
    except (netlist.NetlistError, PlanError, OSError) as error:
        report.append(f"FAIL {error}")
        report.append("plan: FAIL")
        status = 1
    with open(args.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report))
    return status


if __name__ == "__main__":
    sys.exit(main())
