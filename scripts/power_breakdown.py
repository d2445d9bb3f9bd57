#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Workload power tables by unit, group and clock gate
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Names
# ============================================================================

# Field count and types of each section of the cell report
SECTIONS = {
    "inputs":  "ss",
    "cells":   "ssssfff",
    "clocks":  "sff",
    "network": "sssis",
    "sinks":   "sssssff",
    "gates":   "sfff",
    "srams":   "sffffffff",
    "totals":  "ifff",
    "end":     "",
}

UNITS = ["estimator", "buffer", "interpolators", "loop", "combiner", "trellis", "rest"]
UNIT_TITLES = {
    "estimator":     "Pilot estimator",
    "buffer":        "Sample buffer with SRAMs",
    "interpolators": "Delay interpolators (2)",
    "loop":          "Delay tracking loop",
    "combiner":      "Alamouti combiner",
    "trellis":       "Trellis detector",
    "rest":          "The rest",
}
UNIT_OF = {
    "estimator":     "estimator",
    "buffer":        "buffer",
    "interpolator0": "interpolators",
    "interpolator1": "interpolators",
    "loop":          "loop",
    "combiner":      "combiner",
    "trellis":       "trellis",
}
PART_TITLES = {
    "sequencer":   "Frame sequencer",
    "registers":   "Register file",
    "port":        "Register port",
    "input_stage": "Sample input",
    "outputs":     "Output registers",
    "main_reset":  "Reset synchronizers",
    "port_reset":  "Reset synchronizers",
    "ports":       "Repair buffers on input ports",
    "-":           "Not attributed",
}
GROUPS = ["clock", "register", "logic", "sram"]
GROUP_TITLES = {
    "clock":    "Clock network",
    "register": "Registers",
    "logic":    "Combinational",
    "sram":     "SRAM macros",
}
SIGNOFF_GROUPS = {
    "clock":    "clock_power_mw",
    "register": "sequential_power_mw",
    "logic":    "combinational_power_mw",
    "sram":     "macro_power_mw",
}


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def shown(path):
    """A path as the repository shows it, without this machine's folders."""
    flow_home = os.environ.get("FLOW_HOME", "")
    absolute = os.path.abspath(path)
    if flow_home and absolute.startswith(os.path.abspath(flow_home) + os.sep):
        return "$FLOW_HOME" + absolute[len(os.path.abspath(flow_home)):]
    return os.path.relpath(absolute)


def plain(name):
    return name.replace("\\", "")


def unit_and_part(component):
    component = re.sub(r"^clone_\d+_", "", component)
    return UNIT_OF.get(component, "rest"), component


def unit_of_name(name):
    return unit_and_part(name.split("/")[0] if "/" in name else "-")[0]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


def table(title, header, rows, note=None):
    print()
    print(title)
    print("=" * len(title))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(f"{str(cell):<{widths[0]}}" if index == 0 else f"{str(cell):>{widths[index]}}"
                         for index, cell in enumerate(row)).rstrip()

    print(line(header))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print(line(row))
    if note:
        print(note)


# ============================================================================
# Cell report
# ============================================================================

def read_raw(path):
    sections = {}
    current = None
    with open(path) as raw:
        for number, line in enumerate(raw, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"\[(\w+)\]", line)
            if match:
                current = match.group(1)
                if current not in SECTIONS:
                    raise ParseError(f"{path}:{number}: unknown section [{current}]")
                if current in sections:
                    raise ParseError(f"{path}:{number}: section [{current}] appears twice")
                sections[current] = []
                continue
            if current is None or current == "end":
                raise ParseError(f"{path}:{number}: line outside a section: {line[:80]}")
            types = SECTIONS[current]
            fields = line.split("\t")
            if len(fields) != len(types):
                raise ParseError(f"{path}:{number}: [{current}] needs {len(types)} fields, found {len(fields)}: {line[:80]}")
            row = []
            for field, kind in zip(fields, types):
                try:
                    row.append(float(field) if kind == "f" else int(field) if kind == "i" else field)
                except ValueError:
                    raise ParseError(f"{path}:{number}: '{field}' is not a number: {line[:80]}") from None
            sections[current].append(row)
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ParseError(f"{path}: sections missing: {', '.join(missing)}")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    for path in (arguments.raw, arguments.report):
        if not os.path.isfile(path):
            fail(f"{path} can't be read")
    try:
        sections = read_raw(arguments.raw)
    except ParseError as error:
        fail(str(error))

    with open(arguments.report) as report_file:
        figures = json.load(report_file).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{arguments.report} holds no power_mw figure")
    signoff_mw = figures["power_mw"]

    cells = sections["cells"]
    count, internal_sum, switching_sum, leakage_sum = sections["totals"][0]
    if count != len(cells):
        fail(f"{len(cells)} cells listed, the totals count {count}")
    total_w = internal_sum + switching_sum + leakage_sum
    if total_w <= 0:
        fail("the total power is zero")

    clocks = {name: rate for name, rate, _ in sections["clocks"]}
    if clocks.get("clk", 0) <= 0:
        fail("the main clock clk has no toggle rate")
    cycles_per_second = clocks["clk"] / 2

    # ========================================================================
    # Clock sinks below each network cell
    # ========================================================================

    network = {name: (root, parent, counts) for name, root, parent, _, counts in sections["network"]}
    fanouts = {row[0]: row[3] for row in sections["network"]}

    def below(name):
        """Sinks below a network cell by (unit, part, state), from a parent for a cell with none."""
        while name != "-":
            _, parent, counts = network[name]
            if counts:
                shares = defaultdict(int)
                for item in counts.split(","):
                    match = re.fullmatch(r"([^:=]+):(free|gated|sram)=(\d+)", item)
                    if not match:
                        fail(f"sink count '{item}' of {name} can't be parsed")
                    unit, part = unit_and_part(match.group(1))
                    shares[(unit, part, match.group(2))] += int(match.group(3))
                return shares
            name = parent
        return {("rest", "-", "free"): 1}

    # ========================================================================
    # Power by group, unit and part
    # ========================================================================

    by_group = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_part = defaultdict(float)
    clock_to_free = defaultdict(float)
    exclusive = defaultdict(float)
    network_masters = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    roles = defaultdict(lambda: [0, 0.0])
    register_power = {}
    sink_parents = {row[4] for row in sections["sinks"]}
    for name, master, kind, owner, internal, switching, leakage in cells:
        total = internal + switching + leakage
        if owner == "clock" or kind == "clock_gate":
            group = "clock"
        elif kind in ("sram", "register"):
            group = kind
        else:
            group = "logic"
        for index, value in enumerate((internal, switching, leakage)):
            by_group[group][index] += value
        if kind == "register":
            register_power[name] = total
        if owner == "clock":
            shares = below(name)
            weight = sum(shares.values())
            for (unit, part, state), number in shares.items():
                by_unit[unit]["clock"] += total * number / weight
                by_part[part] += total * number / weight
                if state == "free":
                    clock_to_free[unit] += total * number / weight
            units = {(unit, state) for unit, _, state in shares}
            if len(units) == 1 and network[name][2] and next(iter(units))[1] == "free":
                exclusive[next(iter(units))[0]] += total
            statistics = network_masters[master]
            statistics[0] += 1
            statistics[1] += internal
            statistics[2] += switching
            statistics[3] += total
            if kind == "clock_gate":
                role = "Clock gates"
            elif not network[name][2] and fanouts[name] < 0:
                role = "Dummy loads, output open"
            elif not network[name][2]:
                role = "Chains ending in no clock pin"
            elif name in sink_parents:
                role = "Cells driving clock pins"
            else:
                role = "Trunk and branches"
            roles[role][0] += 1
            roles[role][1] += total
        else:
            unit, part = unit_and_part("ports" if owner == "port" else owner)
            by_unit[unit][group] += total
            by_part[part] += total

    print(f"Generated by scripts/power_breakdown.tcl and scripts/power_breakdown.py from {arguments.label}.")
    print()
    for key, value in sections["inputs"]:
        print(f"{key:<11} {shown(value)}")

    # ========================================================================
    # Totals
    # ========================================================================

    difference = total_w * 1e3 - signoff_mw
    table("Total against sign-off", ["Figure", "mW"], [
        ["This breakdown", mw(total_w)],
        ["Sign-off report", f"{signoff_mw:.3f}"],
        ["Difference", f"{difference:+.3f}"],
        ["Tolerance", f"{arguments.tolerance:.1f} %"],
    ])

    table("Split", ["Component", "mW", "Share"], [
        [title, mw(value), percent(value, total_w)]
        for title, value in (("Internal", internal_sum), ("Switching", switching_sum), ("Leakage", leakage_sum))
    ])

    rows = []
    for group in GROUPS:
        internal, switching, leakage = by_group[group]
        signoff = f"{figures[SIGNOFF_GROUPS[group]]:.3f}" if SIGNOFF_GROUPS[group] in figures else "-"
        rows.append([GROUP_TITLES[group], mw(internal), mw(switching), mw(internal + switching),
                     f"{leakage * 1e3:.4f}", mw(internal + switching + leakage), percent(internal + switching + leakage, total_w), signoff])
    rows.append(["Total", mw(internal_sum), mw(switching_sum), mw(internal_sum + switching_sum),
                 f"{leakage_sum * 1e3:.4f}", mw(total_w), "100.0 %", f"{signoff_mw:.3f}"])
    table("Power by group (mW)", ["Group", "Internal", "Switching", "Dynamic", "Leakage", "Total", "Share", "Sign-off"], rows,
          "The clock network holds the buffers, inverters and gates from a clock port to the clock pins.")

    rows = []
    for unit in UNITS:
        powers = by_unit[unit]
        total = sum(powers.values())
        rows.append([UNIT_TITLES[unit], mw(powers["clock"]), mw(powers["register"]), mw(powers["logic"]),
                     mw(powers["sram"]), mw(total), percent(total, total_w)])
    table("Power by unit (mW)", ["Unit", "Clock", "Registers", "Comb.", "SRAM", "Total", "Share"], rows,
          "Each clock network cell is shared out over the units by the registers and SRAMs below it.")

    rest = defaultdict(float)
    for part, value in by_part.items():
        if unit_and_part(part)[0] == "rest":
            rest[PART_TITLES.get(part, part)] += value
    table("The rest (mW)", ["Part", "Total"],
          [[title, mw(value)] for title, value in sorted(rest.items(), key=lambda item: -item[1])])

    # ========================================================================
    # Clock network
    # ========================================================================

    clock_total = sum(by_group["clock"])
    table("Clock network by role (mW)", ["Role", "Cells", "Total", "Share"],
          [[role, value[0], mw(value[1]), percent(value[1], clock_total)]
           for role, value in sorted(roles.items(), key=lambda item: -item[1][1])])

    table("Clock network by cell (mW)", ["Cell", "Count", "Internal", "Switching", "Total"],
          [[master, value[0], mw(value[1]), mw(value[2]), mw(value[3])]
           for master, value in sorted(network_masters.items(), key=lambda item: -item[1][3])])

    # ========================================================================
    # Clock gating
    # ========================================================================

    gates = {}
    for name, clock_rate, gated_rate, enable_duty in sections["gates"]:
        if clock_rate <= 0:
            fail(f"the clock input of gate {plain(name)} never toggles")
        gates[name] = (gated_rate / clock_rate, enable_duty)

    registers = defaultdict(lambda: [0, 0])
    behind = defaultdict(int)
    free = defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind, gate, root, parent, rate, duty in sections["sinks"]:
        if kind != "register":
            continue
        unit = unit_of_name(name)
        registers[unit][0] += 1
        if gate != "-":
            registers[unit][1] += 1
            behind[gate] += 1
        elif root == "clk":
            free[unit][0] += 1
            free[unit][1] += register_power[name]
            free[unit][2] += rate / cycles_per_second

    rows = []
    for unit in UNITS:
        number, gated = registers[unit]
        opened = sum(gates[gate][0] * behind[gate] for gate in gates if unit_of_name(gate) == unit)
        rows.append([UNIT_TITLES[unit], number, gated, percent(gated, number),
                     percent(number - gated + opened, number)])
    all_registers = sum(value[0] for value in registers.values())
    all_gated = sum(value[1] for value in registers.values())
    all_opened = sum(gates[gate][0] * behind[gate] for gate in gates)
    rows.append(["Total", all_registers, all_gated, percent(all_gated, all_registers),
                 percent(all_registers - all_gated + all_opened, all_registers)])
    table("Registers behind a clock gate", ["Unit", "Registers", "Gated", "Gated share", "Edges taken"], rows,
          "Edges taken: clock edges that reach the unit's registers, as a share of clk's, from the gates' toggle rates.")

    patterns = defaultdict(list)
    for name in gates:
        patterns[re.sub(r"\[\d+\]", "[*]", re.sub(r"^clone_\d+_", "", plain(name)))].append(name)
    rows = []
    for pattern in sorted(patterns, key=lambda item: (UNITS.index(unit_of_name(item)), item)):
        names = patterns[pattern]
        number = sum(behind[name] for name in names)
        shares = [gates[name][0] for name in names]
        mean = sum(gates[name][0] * behind[name] for name in names) / number if number else sum(shares) / len(shares)
        spread = f"{100 * min(shares):.1f} to {100 * max(shares):.1f}" if max(shares) - min(shares) >= 0.0005 else ""
        rows.append([pattern.removesuffix("/gate"), len(names), number, f"{100 * mean:.1f} %", spread,
                     f"{100 * sum(gates[name][1] for name in names) / len(names):.1f} %"])
    table("Clock gates on the workload", ["Gate", "Cells", "Registers", "Open", "Range (%)", "Enable high"], rows,
          "Open: gated clock toggles over clk toggles, mean over the registers behind the gates. Enable high: duty of GATE.")

    rows = []
    for unit in UNITS:
        number, power, toggles = free[unit]
        if number:
            rows.append([UNIT_TITLES[unit], number, mw(power), mw(clock_to_free[unit]), mw(exclusive[unit]),
                         f"{toggles / number:.4f}"])
    table("Registers on clk without a gate (mW)", ["Unit", "Registers", "Own", "Clock", "Own subtrees", "Toggles a cycle"], rows,
          "Own: the registers' cells. Clock: their share of the clock network. Own subtrees: network cells whose sinks are all\n"
          "such registers of the unit. Toggles a cycle: mean output toggles over clk cycles.")

    # ========================================================================
    # SRAMs
    # ========================================================================

    rows = []
    power_of = {row[0]: row[4] + row[5] + row[6] for row in cells}
    for name, clock_rate, _, _, enable_duty, _, read_duty, _, write_duty in sorted(sections["srams"]):
        rows.append([plain(name).split("/")[1].split(".")[0], mw(power_of[name]), percent(clock_rate, clocks["clk"]),
                     f"{100 * enable_duty:.1f} %", f"{100 * read_duty:.1f} %", f"{100 * write_duty:.1f} %"])
    table("SRAMs (mW)", ["Bank", "Total", "Clock", "A_MEN high", "A_REN high", "A_WEN high"], rows)

    # ========================================================================
    # Verdict
    # ========================================================================

    print()
    limit = signoff_mw * arguments.tolerance / 100
    if abs(difference) > limit:
        fail(f"total {mw(total_w)} mW differs from sign-off's {signoff_mw:.3f} mW by {difference:+.3f} mW, more than {limit:.3f} mW")
    print(f"PASS: total {mw(total_w)} mW is within {arguments.tolerance:.1f} % of sign-off's {signoff_mw:.3f} mW.")


if __name__ == "__main__":
    main()
