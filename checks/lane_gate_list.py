# =============================================================================
# lane_gate_list.py : lane register and gate lists, and run coverage
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}
BUFFERS = {"$buf", "$pos"}
BLACKBOXES = ("icg", "sram_256x48", "sram_256x32")
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.")
PLACES = {"clock": "on the lane clock", "gate": "behind an inner gate", "table": "on the table clock"}


class ListError(Exception):
    pass


# =============================================================================
# Netlist of the derivative
# =============================================================================

# The cell and macro models only let the front end resolve the wrappers,
# which stay black boxes so that each clock gate remains one cell
def elaborate(yosys, sources, models, work):
    netlist = os.path.join(work, "nlsolver.json")
    command = ["read_slang"] + sources
    for model in models:
        command += ["-v", model]
    command += ["--top", "nlsolver", "--top", "lane"]
    for name in BLACKBOXES:
        command += ["--blackboxed-module", name]
    script = " ".join(command) + f"; proc; write_json {netlist}"
    log = os.path.join(work, "elaborate.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run([yosys, "-p", script], stdout=out, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise ListError(f"elaboration did not start: {error}")
    if status != 0:
        raise ListError(f"elaboration failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"]


class Module:
    def __init__(self, body):
        self.body = body
        self.cells = body["cells"]
        self.nets = {}
        self.names = {}
        for name, net in body["netnames"].items():
            self.nets[name] = net["bits"]
            if net.get("hide_name", 0):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.driver = {}
        for cell in self.cells.values():
            if cell["type"] in BUFFERS:
                for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.driver[sink] = source

    # Buffers that the front end leaves at every port are looked through
    def root(self, bit):
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            bit = self.driver[bit]
        return bit

    def net(self, name):
        if name not in self.nets:
            return None
        return [self.root(bit) for bit in self.nets[name]]

    def bit(self, name):
        bits = self.net(name)
        if bits is None or len(bits) != 1:
            return None
        return bits[0]

    def pin(self, cell, port):
        return self.root(cell["connections"][port][0])


# =============================================================================
# Lane gate in nlsolver
# =============================================================================

def check_gates(top):
    lanes = sorted({int(match.group(1)) for name in top.nets for match in [LANE.match(name)] if match})
    if not lanes:
        raise ListError("no lane instance g_lane[*].u_lane in nlsolver")
    clock = top.bit("clk_core")
    faults = {}

    def fault(index, text):
        faults.setdefault(text, []).append(str(index))

    for index in lanes:
        scope = f"g_lane[{index}]"
        enable = top.bit(f"{scope}.lane_open")
        gated = top.bit(f"{scope}.lane_clk")
        lane_clock = top.bit(f"{scope}.u_lane.clk")
        table_clock = top.bit(f"{scope}.u_lane.clk_table")
        gate = top.cells.get(f"{scope}.u_icg_lane")
        missing = False
        if enable is None:
            fault(index, "lane_open is missing")
            missing = True
        if gated is None:
            fault(index, "lane_clk is missing")
            missing = True
        if gate is None or gate["type"] != "icg":
            fault(index, "u_icg_lane is missing or not an icg")
            missing = True
        if table_clock is None:
            fault(index, "u_lane has no clk_table port")
            missing = True
        if f"{scope}.u_lane.busy" not in top.nets:
            fault(index, "u_lane has no busy port")
            missing = True
        if missing:
            continue
        if top.pin(gate, "clk") != clock:
            fault(index, "u_icg_lane is not clocked by clk_core")
        if top.pin(gate, "enable") != enable:
            fault(index, "u_icg_lane is not enabled by lane_open")
        if top.pin(gate, "gclk") != gated or lane_clock != gated:
            fault(index, "u_lane is not clocked by lane_clk from u_icg_lane")
        if table_clock != clock:
            fault(index, "u_lane.clk_table is not clk_core")
    if faults:
        raise ListError("no lane gate as agreed: " +
                        "; ".join(f"{text} in g_lane {' '.join(indices)}" for text, indices in faults.items()))
    return lanes


# =============================================================================
# Registers and inner gates of module lane
# =============================================================================

def register_name(lane, bits):
    candidates = set()
    for bit in bits:
        candidates.update(lane.names.get(bit, []))
    if not candidates:
        return None
    return sorted(candidates, key=lambda name: (-name.count("."), len(name), name))[0]


def list_lane(lane):
    clock = lane.bit("clk")
    table_clock = lane.bit("clk_table")
    if clock is None or table_clock is None:
        raise ListError("module lane lacks a clk or clk_table port")

    # Clock domains: the lane clock, behind an inner gate, or the table clock
    domain = {clock: "clock", table_clock: "table"}
    gates = {}
    pending = {name: cell for name, cell in lane.cells.items() if cell["type"] == "icg"}
    while pending:
        placed = [name for name, cell in pending.items() if lane.pin(cell, "clk") in domain]
        if not placed:
            raise ListError("clock gates on an unknown clock: " + ", ".join(sorted(pending)))
        for name in placed:
            cell = pending.pop(name)
            parent = domain[lane.pin(cell, "clk")]
            domain[lane.pin(cell, "gclk")] = "table" if parent == "table" else "gate"
            gates[name] = parent

    registers = {}
    faults = []
    for name, cell in lane.cells.items():
        kind = cell["type"]
        if kind in LATCHES or kind in MEMORIES:
            faults.append(f"{kind} {name} in the lane cannot be listed")
            continue
        if kind not in FLOPS:
            continue
        if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
            faults.append(f"flop {name} is clocked on the falling edge")
        source = lane.pin(cell, "CLK")
        if source not in domain:
            faults.append(f"flop {name} is clocked by an unknown net")
            continue
        path = register_name(lane, cell["connections"]["Q"])
        if path is None:
            faults.append(f"flop {name} drives no named signal")
            continue
        width = len(lane.nets[path])
        previous = registers.get(path)
        if previous is not None and previous[0] != domain[source]:
            faults.append(f"register {path} is clocked in two domains")
        registers[path] = (domain[source], width)
    if faults:
        raise ListError("; ".join(faults))

    inputs = [name for name, port in lane.body["ports"].items()
              if port["direction"] == "input" and name not in ("clk", "clk_table")]
    inner = sorted(name for name, parent in gates.items() if parent != "table")
    return inputs, inner, registers


# =============================================================================
# Include file of the checker
# =============================================================================

def write_list(path, inputs, gates, registers):
    with open(path, "w") as out:
        out.write("// lane_gate_list.svh : written by lane_gate_list.py\n")
        for name in inputs:
            out.write(f"`LANE_INPUT({name})\n")
        for name in gates:
            out.write(f"`LANE_GATE({name})\n")
        for name in sorted(registers):
            kind, _ = registers[name]
            out.write(f"`LANE_REGISTER({name}, \"{PLACES[kind]}\")\n")


def summary(lanes, gates, registers):
    print(f"Lanes: {len(lanes)}, each with {len(gates)} inner clock gates")
    for kind, place in PLACES.items():
        chosen = [width for domain, width in registers.values() if domain == kind]
        print(f"Registers {place + ':':24} {len(chosen):4} ({sum(chosen)} bits)")


# =============================================================================
# Coverage of the runs
# =============================================================================

def coverage(folder):
    totals = {"closed": 0, "clears": 0, "idle_clears": 0}
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
    if not logs:
        print(f"FAIL no run log in {folder}")
        return 1
    for log in logs:
        path = os.path.join(folder, log + ".cover")
        if not os.path.exists(path):
            print(f"FAIL no coverage from {log}")
            return 1
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] in totals:
                    totals[fields[0]] += int(fields[2])
    print(f"Edges with a lane gate closed: {totals['closed']}")
    print(f"Pivot-failure clears at step end: {totals['clears']}, {totals['idle_clears']} of them in an idle lane")
    if totals["closed"] == 0:
        print("FAIL no run closed a lane gate")
        return 1
    if totals["idle_clears"] == 0:
        print("FAIL no run cleared the currents of an idle lane after a pivot failure")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--yosys", default="yosys")
    write.add_argument("--out", required=True)
    write.add_argument("--model", action="append", default=[])
    write.add_argument("sources", nargs="+")
    cover = commands.add_parser("coverage")
    cover.add_argument("folder")
    args = parser.parse_args()

    if args.command == "coverage":
        return coverage(args.folder)

    os.makedirs(args.out, exist_ok=True)
    try:
        modules = elaborate(args.yosys, args.sources, args.model, args.out)
        lanes = check_gates(Module(modules["nlsolver"]))
        inputs, gates, registers = list_lane(Module(modules["lane"]))
    except ListError as error:
        print(f"FAIL {error}")
        return 1
    write_list(os.path.join(args.out, "lane_gate_list.svh"), inputs, gates, registers)
    summary(lanes, gates, registers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
