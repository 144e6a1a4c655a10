#!/usr/bin/env python3
# A flop that is cleared asynchronously changes at any time, so its output may reach only
# the first of two plain flops in a row, and the reset ports only asynchronous clears, by
# one synchronizer of each pin in each clock.

import json
import os
import subprocess
import sys
import tempfile

ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
PLAIN_FLOPS = {"$dff"}
FLOPS = ASYNC_FLOPS | PLAIN_FLOPS | {"$dffe", "$sdff", "$sdffe", "$sdffce"}

# state that the search stops at, and reports if the reset reaches it
STORES = FLOPS | {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}


def elaborate(root, design):
    files = [os.path.join(root, name) for name in design["files"]]
    models = sorted(os.path.join(root, "tb", "models", name) for name in os.listdir(os.path.join(root, "tb", "models")))
    boxes = " ".join("--blackboxed-module " + os.path.basename(name)[:-3] for name in models)
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "netlist.json")
        script = "; ".join([
            "read_slang %s %s %s" % (boxes, " ".join(models), " ".join(files)),
            "hierarchy -top " + design["top"],
            "proc",
            "flatten",
            "opt_clean",
            "write_json " + netlist,
        ])
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist):
            sys.exit("yosys failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        with open(netlist) as handle:
            return json.load(handle)["modules"][design["top"]]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    module = elaborate(root, design)
    cells = module["cells"]

    # readable names of the nets
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
            names.setdefault(bit, label)

    # every reader of each net bit
    readers = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((cell_name, port))
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                readers.setdefault(bit, []).append((None, port_name))

    def outputs(cell):
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell["connections"].items()
                if directions.get(port) == "output" for bit in bits]

    # everything that a net bit reaches through combinational cells, with the
    # pin it ends on and whether it got there without passing any logic
    def endpoints(start):
        seen = {start}
        found = []
        stack = [(start, True)]
        while stack:
            bit, direct = stack.pop()
            for cell_name, port in readers.get(bit, []):
                if cell_name is None:
                    found.append((None, port, direct))
                    continue
                cell = cells[cell_name]
                if cell["type"] in STORES or not cell["type"].startswith("$") or "port_directions" not in cell:
                    found.append((cell_name, port, direct))
                    continue
                for out in outputs(cell):
                    if out not in seen:
                        seen.add(out)
                        stack.append((out, False))
        return found

    faults = []
    checked = 0

    # the reset ports reach asynchronous clears alone
    resets = [design["reset"]] + design.get("more_resets", [])
    for reset in resets:
        for bit in module["ports"][reset["port"]]["bits"]:
            for cell_name, port, direct in endpoints(bit):
                cell = cells.get(cell_name)
                if cell is None or cell["type"] not in ASYNC_FLOPS or port not in ("ARST", "ALOAD", "CLR", "SET") or not direct:
                    faults.append("%s reaches %s.%s" % (reset["port"], cell_name or "port", port))

    # each reset pin is caught by one synchronizer in each clock: the flops that a pin clears,
    # grouped by clock, form one chain, each flop's output feeding the next one's D directly.
    # two synchronizers of one pin and clock can resolve a short pulse in different cycles
    for reset in resets:
        for bit in module["ports"][reset["port"]]["bits"]:
            cleared = sorted(set(cell_name for cell_name, port, direct in endpoints(bit)
                                 if cell_name in cells and cells[cell_name]["type"] in ASYNC_FLOPS))
            by_clock = {}
            for cell_name in cleared:
                clock = tuple(cells[cell_name]["connections"].get("CLK", []))
                by_clock.setdefault(clock, []).append(cell_name)
            for clock, members in sorted(by_clock.items()):
                group = {name: name for name in members}

                def find(name):
                    while group[name] != name:
                        name = group[name]
                    return name

                for name in members:
                    for q_bit in cells[name]["connections"]["Q"]:
                        for reader, port, direct in endpoints(q_bit):
                            if reader in group and port == "D" and direct:
                                group[find(reader)] = find(name)
                chains = sorted(set(find(name) for name in members))
                if len(chains) > 1:
                    faults.append("%s is caught by %d synchronizers of clock %s: %s" % (
                        reset["port"], len(chains), ", ".join(names.get(clock_bit, str(clock_bit)) for clock_bit in clock),
                        ", ".join(sorted(chains))))

    # the output of every asynchronously cleared flop reaches two plain flops in a row
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] not in ASYNC_FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            checked += 1
            source = names.get(bit, cell_name)
            for first_name, port, direct in endpoints(bit):
                first = cells.get(first_name)
                if first is not None and first["type"] in ASYNC_FLOPS and port == "D" and direct:
                    continue
                if first is None or first["type"] not in PLAIN_FLOPS or port != "D" or not direct:
                    faults.append("%s (cleared asynchronously) reaches %s.%s%s" % (
                        source, first_name or "port", port, "" if direct else " through logic"))
                    continue
                for first_bit in first["connections"]["Q"]:
                    if first["connections"]["D"][first["connections"]["Q"].index(first_bit)] != bit:
                        continue
                    following = endpoints(first_bit)
                    second = cells.get(following[0][0]) if len(following) == 1 else None
                    if second is None or second["type"] not in PLAIN_FLOPS or following[0][1] != "D" or not following[0][2]:
                        faults.append("%s, the first stage behind %s, reaches %s" % (
                            names.get(first_bit, first_name), source,
                            ", ".join("%s.%s" % (name or "port", port) for name, port, _ in following) or "nothing"))

    faults = sorted(set(fault.replace("$driver$", "") for fault in faults))
    for fault in faults[:40]:
        print("reset structure: " + fault)
    if len(faults) > 40:
        print("reset structure: and %d more" % (len(faults) - 40))
    print("reset structure: %d asynchronously cleared flop bits, %d faults" % (checked, len(faults)))
    if checked == 0:
        print("reset structure: no asynchronously cleared flop found, which the design must have")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
