#!/usr/bin/env python3
# Flip-flop table for the reset phase bench

import json
import re
import sys
from collections import defaultdict, deque

# Clock that each reset pin resets, and the pin that resets the outside logic behind each output
OWN_CLOCK = {"rst_sb_n": "clk_sb", "rst_rec_n": "clk_rec", "rst_ed_n": "clk_ed", "rst_ring_n": "clk_ring"}
OUTPUT_OWNER = {"ingress": "rst_ed_n", "refill": "rst_rec_n", "axi_": "rst_sb_n", "ring_out": "rst_ring_n",
                "scan_out": None}
# Inputs held low in functional mode
FUNCTIONAL_LOW = ["test_mode", "scan_en"]

netlist_path, design_path, out_dir = sys.argv[1:4]
design = json.load(open(design_path))
netlist = json.load(open(netlist_path))
top = netlist["modules"][design["top"]]
cells = top["cells"]

clock_ports = [clock["port"] for clock in design["clocks"]]
reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]

SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
ASYNC_PINS = {"ARST", "CLR", "SET", "AD", "ALOAD"}
RESET_FIRST = {"$sdff", "$sdffe"}


def outputs_of(cell):
    return [bits for port, bits in cell["connections"].items()
            if cell.get("port_directions", {}).get(port) == "output"]


def inputs_of(cell):
    return [bits for port, bits in cell["connections"].items()
            if cell.get("port_directions", {}).get(port) == "input"]


# Index drivers and loads of every bit
driver = {}
loads = defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        direction = cell.get("port_directions", {}).get(port, "input")
        for bit in bits:
            if isinstance(bit, str):
                continue
            if direction == "output":
                driver[bit] = name
            else:
                loads[bit].append((name, port))

port_of_bit = {}
for port, info in top["ports"].items():
    for bit in info["bits"]:
        port_of_bit[bit] = port


held_low = {bit for port in FUNCTIONAL_LOW for bit in top["ports"][port]["bits"]}


def owner_of(port):
    for prefix, pin in OUTPUT_OWNER.items():
        if port.startswith(prefix):
            return pin
    sys.exit(f"state_table: output {port} has no owner in the table")


# Trace each clock pin back through gates to a clock port
clock_memo = {}


def clock_of(bit):
    if bit not in clock_memo:
        found = None
        seen = set()
        queue = deque([bit])
        while queue:
            current = queue.popleft()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if port_of_bit.get(current) in clock_ports:
                found = port_of_bit[current]
                break
            cell = cells.get(driver.get(current))
            if cell is None or cell["type"] in SYNC_FLOPS | ASYNC_FLOPS | {"$mem_v2"}:
                continue
            for bits in inputs_of(cell):
                queue.extend(bits)
        clock_memo[bit] = found
    return clock_memo[bit]


def clock_of_cell(name):
    cell = cells[name]
    pin = "WR_CLK" if cell["type"] == "$mem_v2" else "CLK"
    return clock_of(cell["connections"][pin][0])


# Follow logic forward to the flip-flops, memories and outputs that sample it
def fanout(start):
    found = defaultdict(set)
    outputs = set()
    reached = set()
    queue = deque(start)
    while queue:
        bit = queue.popleft()
        if bit in reached or isinstance(bit, str):
            continue
        reached.add(bit)
        if bit in port_of_bit and top["ports"][port_of_bit[bit]]["direction"] == "output":
            outputs.add(port_of_bit[bit])
        for name, port in loads[bit]:
            cell = cells[name]
            if cell["type"] in ASYNC_FLOPS:
                if port in ASYNC_PINS:
                    queue.extend(cell["connections"]["Q"])
            elif cell["type"] in SYNC_FLOPS or cell["type"] == "$mem_v2":
                found[name].add(port)
            elif cell["type"] == "$mux" and port in ("B", "S") and set(cell["connections"]["S"]) <= held_low:
                continue
            else:
                for bits in outputs_of(cell):
                    queue.extend(bits)
    return found, outputs


# Name every flip-flop by the register that holds it
source_lines = {}


def declares_register(netname):
    match = re.match(r"([^|:]+):(\d+)", top["netnames"][netname]["attributes"].get("src", ""))
    if not match:
        return False
    path = match.group(1)
    if path not in source_lines:
        source_lines[path] = open(path).read().split("\n")
    return re.search(r"\b(reg|logic|integer)\b", source_lines[path][int(match.group(2)) - 1]) is not None


def path_of(netname):
    hdlname = top["netnames"][netname]["attributes"].get("hdlname")
    return ".".join(hdlname.split(" ")) if hdlname else netname


flop_of_bit = {}
for name, cell in cells.items():
    if cell["type"] in SYNC_FLOPS:
        for bit in cell["connections"]["Q"]:
            flop_of_bit[bit] = name

registers = {}
register_cells = defaultdict(set)
for netname, net in top["netnames"].items():
    if net.get("hide_name") or netname.startswith("$"):
        continue
    flops = {flop_of_bit[bit] for bit in net["bits"] if bit in flop_of_bit}
    if not flops or not declares_register(netname):
        continue
    path = path_of(netname)
    registers[path] = len(net["bits"])
    for flop in flops:
        register_cells[flop].add(path)

unnamed = sorted(set(flop_of_bit.values()) - set(register_cells))

memories = {}
for name, cell in cells.items():
    if cell["type"] == "$mem_v2":
        parameters = cell["parameters"]
        memories[name] = (parameters["MEMID"].lstrip("\\"), int(parameters["OFFSET"], 2), int(parameters["SIZE"], 2))


def names_of(name):
    return [memories[name][0]] if name in memories else sorted(register_cells[name])


# Registers that can differ between the two copies for each pin
# A flip-flop that samples the pin and is held in reset by it, in the pin's own clock, may go metastable
# unseen as long as everything it feeds is in that clock too, since the whole domain is being reset.
gates = {}
changing = set()
receivers = {}
for pin in reset_ports:
    samplers, _ = fanout(top["ports"][pin]["bits"])
    held = {name for name, ports in samplers.items() if "SRST" in ports and cells[name]["type"] in RESET_FIRST}
    chosen = set()
    listed = []
    for name in samplers:
        if name in memories:
            chosen.add(name)
            continue
        fed, outputs = fanout(cells[name]["connections"]["Q"])
        foreign = [port for port in outputs if owner_of(port) not in (pin, None)]
        if name in held and clock_of_cell(name) == OWN_CLOCK[pin] and not foreign \
                and all(clock_of_cell(other) == OWN_CLOCK[pin] for other in fed):
            continue
        chosen.add(name)
        chosen.update(other for other in fed if other not in held)
        listed.append(f"  {clock_of_cell(name)} {','.join(names_of(name))} ({','.join(sorted(samplers[name]))})")
    receivers[pin] = (sorted({clock_of_cell(name) for name in samplers if name in chosen} - {None}), sorted(set(listed)))
    changing |= chosen

# Bits behind one clock gate load together, so they take one choice. Other bits each take their own.
NOISE_BITS = 2048
settle = {clock: [] for clock in clock_ports}
for number, name in enumerate(sorted(changing)):
    clock = clock_of_cell(name)
    if name in memories:
        memid, offset, size = memories[name]
        settle[clock].append(f"`SETTLE_MEMORY({memid}, {offset}, {size})")
        continue
    gate = None
    if port_of_bit.get(cells[name]["connections"]["CLK"][0]) not in clock_ports:
        gate = gates.setdefault(cells[name]["connections"]["CLK"][0], len(gates)) % 1024
    for path in names_of(name):
        width = registers[path]
        if gate is None:
            line = f"`SETTLE({path}, {width}, {(number * 263) % (NOISE_BITS - width)})"
        else:
            line = f"`SETTLE_GATED({path}, {width}, {gate})"
        if line not in settle[clock]:
            settle[clock].append(line)

# Write the tables
with open(f"{out_dir}/state_table.svh", "w") as table:
    table.write("// Generated from the synthesized netlist\n\n")
    table.write(f"localparam string CLOCK_ORDER = \"{' '.join(clock_ports)}\";\n")
    for prefix, pin in OUTPUT_OWNER.items():
        if pin:
            table.write(f"localparam string OWNER_{prefix.strip('_').upper()} = \"{pin}\";\n")
    table.write("\ntask automatic settle_edges(input bit [3:0] rose, input bit [3:0] hold);\n  bit keep;\n")
    table.write("  refresh_noise();\n")
    for number, clock in enumerate(clock_ports):
        table.write(f"  if (rose[{number}]) begin\n    keep = hold[{number}];\n")
        for line in settle[clock]:
            table.write(f"    {line}\n")
        table.write("  end\n")
    table.write("endtask\n\n")
    table.write("task automatic count_differences(output int count);\n  count = 0;\n")
    for path in sorted(registers):
        table.write(f"  `COUNT({path})\n")
    for memid, offset, size in memories.values():
        table.write(f"  `COUNT_MEMORY({memid}, {offset}, {size})\n")
    table.write("endtask\n")

with open(f"{out_dir}/receivers.txt", "w") as report:
    for pin in reset_ports:
        clocks, listed = receivers[pin]
        report.write(f"{pin} {' '.join(clocks)}\n")
        report.write("".join(line + "\n" for line in listed))

print(f"state_table: {len(registers)} registers and {len(memories)} memories compared, "
      f"{sum(len(lines) for lines in settle.values())} settled, {len(unnamed)} flip-flops without a name")
for name in unnamed[:10]:
    print(f"state_table: no register name for {name} {cells[name]['attributes'].get('src', '')}")
sys.exit(1 if unnamed else 0)
