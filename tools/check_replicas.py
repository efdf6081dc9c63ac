#!/usr/bin/env python3
"""Fail when synthesis has merged the copies of a register that the design replicates on purpose."""

import json
import sys

GROUPS = range(4)
BANKS = range(4)


def replicas():
    sets = {"node_payload": [f"maps.g_group[{g}].group.node_payload" for g in GROUPS]}
    for field in ("p_data", "p_hart", "p_timestamp"):
        sets[field] = [f"maps.g_group[{g}].group.g_bank[{b}].lastvalue_bank.{field}" for g in GROUPS for b in BANKS]
    sets["port_b_address"] = [f"maps.g_group[{g}].group.g_bank[{b}].coverage_bank.port_b_address"
                              for g in GROUPS for b in BANKS]
    sets["counter_address"] = ([f"registers.g_port_pick[{p}].group.local_address" for p in range(2)]
                               + [f"registers.g_hart_pick[{h}].group.local_address" for h in range(8)]
                               + ["registers.read_address"])
    sets["grant"] = ["maps.lane_ready", "maps.granted"]
    return sets


def flop_outputs(module):
    outputs = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return outputs


def check(module):
    problems = []
    flops = flop_outputs(module)
    for field, names in replicas().items():
        owner = {}
        for name in names:
            if name not in module["netnames"]:
                problems.append(f"{name}: not in the netlist")
                continue
            # A constant bit carries nothing, so only driven bits need their own flip-flop.
            for bit in module["netnames"][name]["bits"]:
                if not isinstance(bit, int):
                    continue
                if bit not in flops:
                    problems.append(f"{name}: bit {bit} is not a flip-flop output")
                    break
                if bit in owner:
                    problems.append(f"{name}: shares its flip-flops with {owner[bit]}")
                    break
                owner[bit] = name
    return problems


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_replicas.py tp_top.json")
    try:
        module = json.load(open(sys.argv[1]))["modules"]["tp_top"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"check_replicas: cannot read the netlist: {error}")
    problems = check(module)
    for problem in problems:
        print("check_replicas:", problem)
    if problems:
        sys.exit(1)
    print(f"check_replicas: {sum(len(names) for names in replicas().values())} register copies, none merged")


if __name__ == "__main__":
    main()
