#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : sign-off power summed by unit and kind
# =============================================================================

import argparse
import collections
import re
import sys

# =============================================================================
# Units by instance name
# =============================================================================

LANE_PARTS = [
    ("u_search.", "search"),
    ("u_mac_a.", "mac"),
    ("u_mac_b.", "mac"),
    ("u_recip.", "reciprocal"),
    ("u_ctrl.", "control"),
    ("u_table.", "table"),
    ("u_limit.", "limiter"),
]

TOP_UNITS = [
    ("u_seq.", "sequencer"),
    ("u_thev_store.", "thevenin store"),
    ("u_link_rx.", "link in"),
    ("u_link_tx.", "link out"),
    ("u_passthru.", "pass-through"),
    ("u_cfg_front.", "register port"),
    ("u_cfg_back.", "register port"),
    ("spare_g", "spares"),
]

PORT_UNITS = [
    (r"^lin_", "link in"),
    (r"^lout_", "link out"),
    (r"^pt_(in|out)", "pass-through"),
    (r"^cfg_", "register port"),
    (r"^(scan_|test_mode)", "scan ports"),
    (r"^rst_", "resets"),
]


def named_unit(name):
    match = re.match(r"^g_lane\\?\[(\d+)\\?\]\.u_lane\.(.*)$", name)
    if match:
        lane, rest = match.groups()
        for prefix, part in LANE_PARTS:
            if rest.startswith(prefix):
                return f"lane {lane} {part}"
        return f"lane {lane} registers"
    for prefix, unit in TOP_UNITS:
        if name.startswith(prefix):
            return unit
    if name.startswith("u_"):
        return "other top logic"
    return None


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, name):
            return unit
    return "other top logic"


# =============================================================================
# Inputs
# =============================================================================

def read_instances(path):
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal), float(switching), float(leakage))
    return rows


def read_groups(path):
    clock, sequential = set(), set()
    with open(path) as log:
        for line in log:
            if line.startswith("GROUP clock "):
                clock.add(line.split(" ", 2)[2].strip())
            elif line.startswith("GROUP sequential "):
                sequential.add(line.split(" ", 2)[2].strip())
    return clock, sequential


def read_clock_pins(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal = line.rstrip("\n").split("\t")
            power[name] = float(internal)
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_def(path):
    masters, nets = {}, []
    section = None
    with open(path) as design:
        statement = ""
        for line in design:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else None
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "nets" and words[0] == "-":
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split(" + ")[0])
                nets.append((words[1], [(inst.replace("\\", ""), pin) for inst, pin in pins]))
    return masters, nets


# =============================================================================
# Attribution of logic to units
# =============================================================================

def attribute_logic(masters, nets, outputs, fixed):
    # Each unnamed cell takes the units of the cells and ports it drives,
    # weighted equally over its loads, from the registers backwards
    loads = collections.defaultdict(list)
    for net, pins in nets:
        # A port drives its net only where no cell output does
        drivers = [(inst, pin) for inst, pin in pins if pin in outputs.get(masters.get(inst, ""), ())]
        if not drivers:
            drivers = [(inst, pin) for inst, pin in pins if inst == "PIN"]
        sinks = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers]
        driver_insts = [inst for inst, pin in drivers if inst != "PIN"]
        for driver in driver_insts:
            for inst, pin in sinks:
                loads[driver].append(("port", pin) if inst == "PIN" else ("inst", inst))

    shares = {}

    def share_of(node, stack):
        kind, name = node
        if kind == "port":
            return {port_unit(name): 1.0}
        if name in fixed:
            return {fixed[name]: 1.0}
        if name in shares:
            return shares[name]
        if name in stack:
            return {}
        stack.add(name)
        total = collections.Counter()
        targets = loads.get(name, [])
        for target in targets:
            for unit, weight in share_of(target, stack).items():
                total[unit] += weight / len(targets)
        stack.discard(name)
        result = dict(total) if total else {"unloaded": 1.0}
        shares[name] = result
        return result

    sys.setrecursionlimit(1000000)
    for name in masters:
        if name not in fixed:
            share_of(("inst", name), set())
    return shares


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="output folder of a whole sign-off run")
    parser.add_argument("clock_pins", help="table written by power_clock_pins.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--period", type=float, default=7.35)
    args = parser.parse_args()

    out = args.signoff_dir
    rows = read_instances(f"{out}/power/instances.tsv")
    clock_group, sequential = read_groups(f"{out}/power/clocks.log")
    clock_pins = read_clock_pins(args.clock_pins)
    activity = read_activity(f"{out}/activity/activity.tcl")
    outputs = read_lef_outputs(args.lef)
    masters, nets = read_def(f"{out}/layout/final.def")

    # Named units for registers, gates and macros; clock network apart
    # The tree's buffers take the units of the sinks below them, like logic
    fixed = {}
    for name in masters:
        unit = named_unit(name)
        if unit and (name in sequential or name in clock_group or masters[name].startswith("RM_")
                     or name.startswith("spare_g")):
            fixed[name] = unit
    for name in masters:
        if masters[name].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or name.startswith("FILLER"):
            fixed[name] = "fill and antenna"
    shares = attribute_logic(masters, nets, outputs, fixed)

    kinds = ["clock pins", "register data", "register output", "gates", "clock tree", "logic", "macro", "leakage"]
    table = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage) in rows.items():
        units = {fixed[name]: 1.0} if name in fixed else shares.get(name, {"unloaded": 1.0})
        tree = name in clock_group and not named_unit(name)
        for unit, weight in units.items():
            entry = table[unit]
            entry["leakage"] += weight * leakage
            if cell.startswith("RM_"):
                entry["macro"] += weight * (internal + switching)
            elif tree:
                entry["clock tree"] += weight * (internal + switching)
            elif name in clock_group:
                entry["gates"] += weight * (internal + switching)
            elif name in sequential:
                clock = clock_pins.get(name, 0.0)
                entry["clock pins"] += weight * clock
                entry["register data"] += weight * (internal - clock)
                entry["register output"] += weight * switching
            else:
                entry["logic"] += weight * (internal + switching)

    total = sum(sum(entry.values()) for entry in table.values())
    print(f"Power by unit and kind, mW (total {total * 1e3:.3f} mW)")
    header = f"{'unit':<22}" + "".join(f"{kind:>16}" for kind in kinds) + f"{'total':>10}"
    print(header)
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        entry = table[unit]
        print(f"{unit:<22}" + "".join(f"{entry[kind] * 1e3:16.3f}" for kind in kinds)
              + f"{sum(entry.values()) * 1e3:10.3f}")
    sums = collections.Counter()
    for entry in table.values():
        sums.update(entry)
    print(f"{'all':<22}" + "".join(f"{sums[kind] * 1e3:16.3f}" for kind in kinds) + f"{total * 1e3:10.3f}")

    # Lanes, summed over their parts
    print()
    print("Lane totals, mW")
    lanes = collections.Counter()
    parts = collections.Counter()
    for unit, entry in table.items():
        match = re.match(r"lane (\d+) (.*)", unit)
        if match:
            lanes[match.group(1)] += sum(entry.values())
            parts[match.group(2)] += sum(entry.values())
    for lane in sorted(lanes):
        print(f"  lane {lane:<4} {lanes[lane] * 1e3:8.3f}")
    for part in sorted(parts, key=lambda p: -parts[p]):
        print(f"  {part:<16} {parts[part] * 1e3:8.3f} (four lanes)")

    # Gating: clock pins behind a gate, and each gate's open share
    full_rate = 2.0e3 / args.period * 1e6
    clock_pins_total = gated = 0
    never = 0
    for name in sequential:
        rate = activity.get(f"{name}.CLK", (None, None))[0]
        if rate is None:
            continue
        clock_pins_total += 1
        if rate < 0.99 * full_rate:
            gated += 1
            if rate == 0:
                never += 1
    free = collections.Counter()
    for name in sequential:
        rate = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        if rate >= 0.99 * full_rate:
            free[named_unit(name) or "other"] += 1
    print()
    print("Registers on the free-running clock by unit")
    for unit in sorted(free):
        print(f"  {unit:<22} {free[unit]:5d}")
    print()
    print(f"Registers with a clock pin: {clock_pins_total}")
    print(f"  behind a closed or gated clock: {gated} ({100.0 * gated / clock_pins_total:.1f} %), "
          f"of which never clocked in the workload: {never}")
    gates = sorted(name for name in masters if masters[name].startswith("sg13g2_slgcp"))
    by_unit = collections.defaultdict(list)
    for name in gates:
        rate = activity.get(f"{name}.GCLK", (0.0, 0.0))[0]
        by_unit[named_unit(name) or "other"].append(rate / full_rate)
    print(f"Clock gates: {len(gates)}; open share of clk_core cycles by unit (mean, min, max)")
    for unit in sorted(by_unit):
        values = by_unit[unit]
        print(f"  {unit:<22} {len(values):4d} {100 * sum(values) / len(values):7.2f} % "
              f"{100 * min(values):7.2f} % {100 * max(values):7.2f} %")

    # Lanes running
    print()
    print("Share of workload cycles with each lane running (running_q high)")
    for key, value in sorted(activity.items()):
        if re.search(r"u_ctrl\.running_q.*\.Q$", key):
            print(f"  {key:<60} {100 * value[1]:6.2f} %")


if __name__ == "__main__":
    main()
