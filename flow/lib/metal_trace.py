#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_trace import MASK, Design, Stimulus, read_liberty, read_verilog  # noqa: E402

FORWARD_DEPTH = 3                       # gates past the load registers searched for the pulse


def fail(message):
    print(f"metal trace: {message}", file=sys.stderr)
    sys.exit(1)


class Overridden(Stimulus):
    """The same stimulus with some registers' states replaced."""

    def __init__(self, seed, states):
        super().__init__(seed)
        self.states = states

    def register(self, name):
        if name in self.states:
            return self.states[name]
        return super().register(name)


def find_register(design, pattern):
    names = [name for name in design.cells if fnmatch.fnmatchcase(name, pattern)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {pattern}")
    name = names[0]
    if design.kind(name) != "ff":
        fail(f"{name} is not a flip-flop")
    return name


def output_nets(design, name):
    cell = design.library[design.cells[name]]
    return {pin: net for pin, net in design.pins[name].items() if pin in cell.outputs}


def fan_in_cone(design, net):
    """Combinational gates behind a net, up to registers, ports and macros."""
    cone = set()
    waiting = deque([net])
    while waiting:
        source = design.resolve_driver(design.follow(waiting.popleft()))
        if not source or source[0] not in design.cells or design.kind(source[0]) != "comb":
            continue
        gate = source[0]
        if gate in cone:
            continue
        cone.add(gate)
        cell = design.library[design.cells[gate]]
        for pin, input_net in design.pins[gate].items():
            if pin not in cell.outputs:
                waiting.append(input_net)
    return cone


def fan_out(design, nets, depth):
    found = set(nets)
    frontier = set(nets)
    for _ in range(depth):
        following = set()
        for net in frontier:
            for gate, pin in design.loads.get(net, []):
                if gate in design.cells and design.kind(gate) == "comb":
                    following.update(output_nets(design, gate).values())
        following -= found
        found |= following
        frontier = following
    return found


def cone_value(design, cone, order, values, target, replaced):
    """The target net with some gate pins fed other values, the rest as simulated."""
    local = {}
    for gate in order:
        if gate not in cone:
            continue
        cell = design.library[design.cells[gate]]
        inputs = {}
        for pin, net in design.pins[gate].items():
            if pin in cell.outputs:
                continue
            if (gate, pin) in replaced:
                inputs[pin] = replaced[gate, pin]
            else:
                net = design.follow(net)
                inputs[pin] = local.get(net, values.get(net, 0))
        for pin in cell.outputs:
            if pin in design.pins[gate]:
                local[design.pins[gate][pin]] = cell.programs[pin](MASK, inputs)
    return local.get(design.follow(target), values.get(design.follow(target)))


# GATES THE SPARES CAN BE
FUNCTIONS = {
    "nor2": lambda a, b: MASK ^ (a | b),
    "nand2": lambda a, b: MASK ^ (a & b),
}


def candidates(feedback, pulse):
    """Chains of one or two spare gates from the feedback net and a pulse net.

    Each is (gates, value) with gates as (function, first input, second
    input), where an input is a net or the output of an earlier gate ('@0')."""
    one = []
    for function in FUNCTIONS:
        one.append([(function, feedback, pulse)])
    two = []
    for function in FUNCTIONS:
        for inverter in FUNCTIONS:
            two.append([(function, feedback, pulse), (inverter, "@0", "@0")])
            two.append([(inverter, pulse, pulse), (function, feedback, "@0")])
    return one + two


def chain_value(gates, values):
    outputs = []
    for function, first, second in gates:
        operands = [outputs[int(item[1:])] if item.startswith("@") else values[item] for item in (first, second)]
        outputs.append(FUNCTIONS[function](*operands))
    return outputs[-1]


def main():
    parser = argparse.ArgumentParser(description="Finds spare gates that mask a register's feedback with a load pulse.")
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held")
    parser.add_argument("--register", required=True, help="the register whose feedback is masked")
    parser.add_argument("--pulse-high", required=True, help="register that is 1 in the load cycle")
    parser.add_argument("--pulse-low", required=True, help="register that is 0 in the load cycle")
    parser.add_argument("--functions", nargs="+", default=list(FUNCTIONS), help="gates that free spares offer")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = read_verilog(arguments.netlist, arguments.top)
    library = read_liberty(arguments.liberty, {master for master, _ in netlist.instances.values()})
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    design = Design(netlist, library, held)

    # REGISTERS
    register = find_register(design, arguments.register)
    pulse_high = find_register(design, arguments.pulse_high)
    pulse_low = find_register(design, arguments.pulse_low)
    data_net = design.pins[register].get("D")
    if data_net is None:
        fail(f"{register} has no D connection")

    # REFERENCE
    # The new next state is the old one with the register's own value masked
    # in the load cycle, so the old logic fed a masked state gives it.
    stimulus = Stimulus(arguments.seed)
    values = design.simulate(stimulus)
    state = stimulus.register(register)
    pulse = stimulus.register(pulse_high) & (MASK ^ stimulus.register(pulse_low))
    reference = design.simulate(Overridden(arguments.seed, {register: state & (MASK ^ pulse)}))
    wanted = reference[design.follow(data_net)]
    if wanted == values[design.follow(data_net)]:
        fail("masking the state does not change the next state")

    # FEEDBACK
    # The register's outputs and the pins of its own next-state cone that
    # read them.
    cone = fan_in_cone(design, data_net)
    order = [gate for gate in design.order() if gate in cone]
    state_nets = set(output_nets(design, register).values())
    feedback = []
    for net in sorted(state_nets):
        for gate, pin in design.loads.get(net, []):
            if gate in cone:
                feedback.append((gate, pin, net))
    if not feedback:
        fail(f"no pin of the next-state cone of {register} reads it")
    feedback_nets = sorted({net for _, _, net in feedback})
    if len(feedback_nets) != 1:
        fail(f"the feedback reads {len(feedback_nets)} nets")
    feedback_net = feedback_nets[0]

    # PULSE NETS
    # Nets a few gates past the two registers whose value gives the right
    # next state when it masks the feedback.
    start = set(output_nets(design, pulse_high).values()) | set(output_nets(design, pulse_low).values())
    pulse_nets = sorted(net for net in fan_out(design, start, FORWARD_DEPTH) if net in values)

    # CHAINS
    found = []
    for net in pulse_nets:
        for gates in candidates(feedback_net, net):
            if any(function not in arguments.functions for function, _, _ in gates):
                continue
            new_value = chain_value(gates, values)
            replaced = {(gate, pin): new_value for gate, pin, _ in feedback}
            if cone_value(design, cone, order, values, data_net, replaced) == wanted:
                found.append((len(gates), net, gates))
    if not found:
        fail(f"no chain of at most two spares over {len(pulse_nets)} pulse nets gives the new next state")
    found.sort(key=lambda item: (item[0], len(design.loads.get(item[1], [])), item[1]))
    size, pulse_net, gates = found[0]

    # WHOLE-DESIGN CHECK
    # The chain joined into the netlist, simulated again: the register's next
    # state must be the new one and every other end point as before.
    names = [f"metal_gate_{index}" for index in range(len(gates))]
    nets = [f"metal_net_{index}" for index in range(len(gates))]                  # the spare chain's outputs
    masters = {"nor2": "NOR2x1_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R"}
    for index, (function, first, second) in enumerate(gates):
        inputs = [nets[int(item[1:])] if item.startswith("@") else item for item in (first, second)]
        design.cells[names[index]] = masters[function]
        design.pins[names[index]] = {"A": inputs[0], "B": inputs[1], "Y": nets[index]}
    for gate, pin, _ in feedback:
        design.pins[gate][pin] = nets[-1]
    design.index()
    changed = design.simulate(stimulus)
    points = design.end_points([])
    if changed[design.follow(data_net)] != wanted:
        fail("the joined chain does not give the new next state")
    moved = [point for point, net in points.items()
             if point != f"{register}/D" and net is not None and changed.get(design.follow(net)) != values.get(design.follow(net))]
    if moved:
        fail(f"{len(moved)} other end points change, first {moved[0]}")

    # PATCH
    with open(arguments.patch, "w") as handle:
        handle.write(f"# generated by flow/lib/metal_trace.py for {register}\n")
        for index, (function, first, second) in enumerate(gates):
            inputs = [nets[int(item[1:])] if item.startswith("@") else item for item in (first, second)]
            label = "inverter" if first == second else function
            handle.write(f"gate {names[index]} {label} {inputs[0]} {inputs[1]} {nets[index]}\n")
        for gate, pin, _ in feedback:
            handle.write(f"move {gate} {pin} {nets[-1]}\n")
    report = {
        "register": register,
        "data_net": data_net,
        "feedback_net": feedback_net,
        "feedback_pins": [f"{gate}/{pin}" for gate, pin, _ in feedback],
        "pulse_net": pulse_net,
        "pulse_nets_searched": len(pulse_nets),
        "chains_found": len(found),
        "gates": [list(gate) for gate in gates],
        "end_points_checked": len(points),
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=2)
    print(f"metal trace: {register} feedback {feedback_net} at {len(feedback)} pins, pulse {pulse_net}, "
          f"{size} spares ({', '.join('inverter' if first == second else function for function, first, second in gates)}), "
          f"{len(points)} end points checked")


if __name__ == "__main__":
    main()
