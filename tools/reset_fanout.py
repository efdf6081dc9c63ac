#!/usr/bin/env python3
"""Count the flip-flops on the core reset net of a flattened synthesis netlist, per unit instance."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Generate scopes carry the team's g_ prefix, so a unit instance path keeps the name after them.
GENERATE_SCOPE = re.compile(r"g_\w+\[\d+\]")
GENERATE_INDEX = re.compile(r"^(g_\w+)\[\d+\]")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
GENERATE_LABEL = re.compile(r"\bbegin\s*:\s*(g_\w+)")
GENERATE_OPEN = re.compile(r"\bbegin\s*:\s*g_\w+(?:(?!\bend\b).)*$", re.S)


class NetlistError(Exception):
    pass


def load_module(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    module = design.get("modules", {}).get(top)
    if not isinstance(module, dict) or "cells" not in module or "netnames" not in module:
        raise NetlistError(f"{path}: no module {top} with cells and net names")
    return module


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                names[bit].append(name)
    return names


def synchronizer_outputs(module, synchronizer, chain):
    """Q bits of the synchronizer's last stage.

    Synthesis can leave the register's own name on an undriven copy of its last bit, so the stages
    are found from the flip-flops that write or read a bit of the chain, and the last stage is the
    one whose output feeds no other stage.
    """
    name = f"{synchronizer}.{chain}"
    if name not in module["netnames"]:
        raise NetlistError(f"no register {name}: the core reset synchronizer is not in the netlist")
    chain_bits = {bit for bit in module["netnames"][name]["bits"] if isinstance(bit, int)}
    stages = [cell for cell in module["cells"].values() if cell.get("type") == "TRELLIS_FF"
              and (set(cell["connections"].get("Q", [])) | set(cell["connections"].get("DI", []))) & chain_bits]
    inputs = {bit for cell in stages for bit in cell["connections"].get("DI", []) if isinstance(bit, int)}
    outputs = {cell["connections"]["Q"][0] for cell in stages
               if isinstance(cell["connections"]["Q"][0], int) and cell["connections"]["Q"][0] not in inputs}
    if len(stages) < 2 or not outputs:
        raise NetlistError(f"{name}: no flip-flop chain found behind it, so the core reset net is unknown")
    return outputs


def lut_function(cell, bit):
    """'buffer' or 'inverter' when the LUT output follows the one input on bit alone, else None."""
    init = cell.get("parameters", {}).get("INIT", "")
    if not re.fullmatch(r"[01]{16}", init):
        return None
    table = [int(value) for value in reversed(init)]            # table[index] for index = DCBA
    pins = ["A", "B", "C", "D"]
    connections = [cell["connections"].get(pin, ["0"])[0] for pin in pins]
    free = [i for i, net in enumerate(connections) if isinstance(net, int) and net != bit]
    follows, inverts = True, True
    for level in (0, 1):
        for combination in range(1 << len(free)):
            index = 0
            for i, net in enumerate(connections):
                if net == bit:
                    value = level
                elif i in free:
                    value = (combination >> free.index(i)) & 1
                else:
                    value = 1 if net == "1" else 0
                index |= value << i
            follows &= table[index] == level
            inverts &= table[index] != level
    return "buffer" if follows else "inverter" if inverts else None


def reset_nets(module, sources):
    """Every net that carries the reset through LUT buffers, inverters or a DCCA, with its polarity.

    The polarity is True where the net is low in reset. LUTs that combine the reset with another
    signal are returned apart, as combined nets.
    """
    readers = collections.defaultdict(list)
    for cell in module["cells"].values():
        if cell.get("type") in ("LUT4", "DCCA"):
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    for bit in bits:
                        readers[bit].append(cell)
    nets = {bit: True for bit in sources}
    combined = set()
    queue = list(sources)
    while queue:
        bit = queue.pop()
        for cell in readers[bit]:
            if cell["type"] == "DCCA":
                output, kind = cell["connections"]["CLKO"][0], "buffer"
            else:
                output, kind = cell["connections"]["Z"][0], lut_function(cell, bit)
            if not isinstance(output, int) or output in nets:
                continue
            if kind is None:
                combined.add(output)
                continue
            nets[output] = nets[bit] if kind == "buffer" else not nets[bit]
            queue.append(output)
    return nets, combined - set(nets)


def unit_path(path):
    """Unit instance at the top of a hierarchical path, generate scopes included."""
    if not path:
        return "(top)"
    length = 1
    while length < len(path) and GENERATE_SCOPE.fullmatch(path[length - 1]):
        length += 1
    return ".".join(path[:length])


def source_file(cell):
    return cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]


def output_paths(cell_name, q_bit, names, module):
    """Instance paths named by a flip-flop's output: RTL names deepest first, then generated names and
    the cell's own name, which are built from a neighbouring net and can name the wrong instance."""
    rtl_paths, generated = [], []
    for name in names.get(q_bit, []):
        hdlname = module["netnames"][name].get("attributes", {}).get("hdlname")
        if hdlname:
            rtl_paths.append(tuple(hdlname.split(" ")[:-1]))
        else:
            generated.append(tuple(name.split(".")[:-1]))
    rtl_paths.sort(key=len, reverse=True)
    return rtl_paths, list(dict.fromkeys(rtl_paths + generated + [tuple(cell_name.split(".")[:-1])]))


def unit_kind(unit):
    return GENERATE_INDEX.sub(r"\1[*]", unit)


def module_units(rtl, top):
    """Unit kinds of the top level that hold each RTL file, from the instances in the sources."""
    modules, bodies = {}, {}
    for path in sorted(Path(rtl).glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = f"{Path(rtl).name}/{path.name}"
            bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        raise NetlistError(f"no module {top} in {rtl}")

    def children(name):
        return [(found.group(1), found.start()) for found in INSTANCE.finditer(bodies[name])
                if found.group(1) in modules]

    units = collections.defaultdict(set)
    for child, start in children(top):
        scopes = GENERATE_LABEL.findall(bodies[top][:start])
        instance = INSTANCE.match(bodies[top], start).group(2)
        label = f"{scopes[-1]}[*].{instance}" if scopes and GENERATE_OPEN.search(bodies[top][:start]) else instance
        stack, seen = [child], set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            units[modules[name]].add(label)
            stack.extend(grandchild for grandchild, _ in children(name))
    units[modules[top]].add("(top)")
    return units


def attribute(flops, names, module, units_of_file):
    """Unit of every flip-flop.

    The source file of a flip-flop names its module, and the sources tell which units hold that
    module. Where several units do, or several instances of one kind, the names on the flip-flop's
    output choose, the deepest first. Names are built from nets, and a register's output also
    carries the port names of every unit that reads it, so a name alone can point at the wrong
    unit. A flip-flop whose names do not settle it is counted with its unit kind, or with its module
    where the kinds differ.
    """
    owners = {}
    for cell_name, cell in flops.items():
        rtl_paths, candidates = output_paths(cell_name, cell["connections"]["Q"][0], names, module)
        source = source_file(cell)
        kinds = units_of_file.get(source) if units_of_file is not None else None
        if kinds is None:
            owners[cell_name] = unit_path(candidates[0])
            continue
        matching = [unit_path(path) for path in candidates if unit_kind(unit_path(path)) in kinds]
        if matching:
            owners[cell_name] = matching[0]
        elif len(kinds) == 1:
            owners[cell_name] = next(iter(kinds))
        else:
            owners[cell_name] = f"({source})"
    return owners


def count(module, synchronizer, chain, units_of_file=None):
    sources = synchronizer_outputs(module, synchronizer, chain)
    nets, combined = reset_nets(module, sources)
    flops = {name: cell for name, cell in module["cells"].items() if cell.get("type") == "TRELLIS_FF"
             and cell["connections"].get("LSR", ["0"])[0] in set(nets) | combined}
    owners = attribute(flops, bit_names(module), module, units_of_file)
    direct = collections.Counter()
    through_logic = collections.Counter()
    for cell_name, cell in flops.items():
        if cell["connections"]["LSR"][0] in nets:
            direct[owners[cell_name]] += 1
        else:
            through_logic[owners[cell_name]] += 1
    return direct, through_logic, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened synthesis result (write_json)")
    parser.add_argument("--top", default="tp_top")
    parser.add_argument("--synchronizer", default="resets.core_sync", help="instance path of the reset synchronizer")
    parser.add_argument("--chain", default="chain", help="its register")
    parser.add_argument("--rtl", help="source folder, which tells the units that hold each module")
    arguments = parser.parse_args()
    try:
        module = load_module(arguments.netlist, arguments.top)
        units_of_file = module_units(arguments.rtl, arguments.top) if arguments.rtl else None
        direct, through_logic, nets = count(module, arguments.synchronizer, arguments.chain, units_of_file)
    except NetlistError as error:
        sys.exit(f"reset_fanout: {error}")
    if not direct:
        sys.exit("reset_fanout: no flip-flop has its LSR on the core reset net")

    print(f"reset_fanout: core reset of {arguments.synchronizer}, {len(nets)} nets through buffers and inverters")
    print("| Unit | Flip-flops on the reset | Through other logic |")
    print("|---|---:|---:|")
    for unit in sorted(set(direct) | set(through_logic)):
        print(f"| {unit} | {direct[unit]:,} | {through_logic[unit]:,} |")
    print(f"| total | {sum(direct.values()):,} | {sum(through_logic.values()):,} |")

    # Flip-flops of a replicated unit that carry no instance name are counted with their kind.
    kinds = collections.Counter()
    for unit, flops in direct.items():
        kinds[unit_kind(unit)] += flops
    print()
    print("| Unit kind | Flip-flops on the reset |")
    print("|---|---:|")
    for kind in sorted(kinds):
        print(f"| {kind} | {kinds[kind]:,} |")


if __name__ == "__main__":
    main()
