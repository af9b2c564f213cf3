#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py
# Sign-off power by group, and SRAM clock gating
# ----------------------------------------------------------------------

import argparse
import gzip
import json
import math
import os
import re
import sys
import tomllib

HOLD_BUFFER = re.compile(r"hold\d+")
FAILURES = []


def fail(message):
    FAILURES.append(message)
    print(f"FAIL  {message}")


def opened(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------

def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
        items = {item["name"]: item["text"] for item in power["items"]}
        return report["name"], figures, items, figures["power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power check with power_mw ({error!r})")
        sys.exit(1)


# ----------------------------------------------------------------------
# Per-instance power table
# ----------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
            return rows
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: not parsed: {line.strip()[:80]}")
                continue
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: parts do not add to total_w")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    return rows


# ----------------------------------------------------------------------
# Activity of the workload
# ----------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            # The loop after the table applies it to pins and ports.
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.fullmatch(line.strip())
            if match is None:
                fail(f"{path} line {number}: not parsed: {line.strip()[:80]}")
                continue
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'^\s*(?:(cell)|(pg_pin)|(pin)|(bus))\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|^\s*direction\s*:\s*(\w+)'
    r'|^\s*(ff|latch|statetable)\s*\('
    r'|^\s*(clock_gating_integrated_cell)\s*:',
    re.M)


def liberty_paths(power_tcl):
    text = open(power_tcl).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if match is None:
        fail(f"{power_tcl}: no list of Liberty files")
        return []
    return re.findall(r'"([^"]+)"', match.group(1))


def read_liberty(paths):
    """Each cell's pin directions and kind, and the file that holds it."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path}: Liberty file missing")
            continue
        with opened(path) as library:
            text = library.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            is_cell, is_pg, is_pin, is_bus, name, direction, storage, gating = match.groups()
            if is_cell:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False, "file": path})
                pin = None
            elif is_pg:
                pin = None
            elif is_pin or is_bus:
                pin = name
            elif direction and cell is not None and pin is not None:
                cell["pins"].setdefault(pin, direction)
            elif storage and cell is not None:
                cell["sequential"] = True
            elif gating and cell is not None:
                cell["gate"] = True
    return cells


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def clock_pin_energy(path, cell):
    """Clock pin name and its energy per transition in pJ."""
    text = open(path).read()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(m?)V"', text)
    if capacitance is None or voltage is None:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
        return None, 0.0
    scale = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    if scale is None:
        fail(f"{path}: capacitive_load_unit in {capacitance.group(2)}")
        return None, 0.0
    farads = float(capacitance.group(1)) * scale
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
    unit_pj = farads * volts * volts * 1e12

    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    body = group_body(text, start.start()) if start else None
    if body is None:
        fail(f"{path}: no cell {cell}")
        return None, 0.0
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = group_body(body, match.start())
        if not re.search(r"\bclock\s*:\s*true", pin_body):
            continue
        tables = re.findall(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", pin_body)
        energies = {}
        for kind, values in tables:
            numbers = {float(value) for value in values.split(",")}
            if len(numbers) != 1 or kind in energies:
                fail(f"{path}: {cell} pin {match.group(1)}: {kind} is not one constant value")
                return match.group(1), 0.0
            energies[kind] = numbers.pop()
        if set(energies) != {"rise_power", "fall_power"}:
            fail(f"{path}: {cell} pin {match.group(1)}: no rise and fall internal power")
            return match.group(1), 0.0
        return match.group(1), unit_pj * (energies["rise_power"] + energies["fall_power"]) / 2
    fail(f"{path}: {cell} has no clock pin")
    return None, 0.0


# ----------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters = {}
    nets = {}
    clock_nets = set()
    section = None
    name = None
    header = False
    with open(path) as design:
        for line in design:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "components":
                if text.startswith("- "):
                    fields = text.split()
                    masters[unescape(fields[1])] = fields[2]
                continue

            if text.startswith("- "):
                name = unescape(text.split()[1])
                nets[name] = []
                header = True
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if header:
                routing = ROUTING.search(text)
                part = text[:routing.start()] if routing else text
                nets[name].extend((unescape(inst), pin) for inst, pin in CONNECTION.findall(part))
                if routing:
                    header = False
            if "+ USE CLOCK" in text:
                clock_nets.add(name)
            if text.endswith(";"):
                header = False
    if not masters or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return masters, nets, clock_nets


# ----------------------------------------------------------------------
# Stated macro power of the sign-off configuration
# ----------------------------------------------------------------------

def read_macro_table(config):
    table = {}
    pending = [config]
    while pending:
        path = pending.pop(0)
        if not os.path.exists(path):
            fail(f"{path}: sign-off configuration missing")
            continue
        data = tomllib.load(open(path, "rb"))
        pending.extend(data.get("include", []))
        table.update(data.get("power", {}).get("macro_mw", {}))
    return table


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Group a sign-off run's power and estimate SRAM clock gating.")
    parser.add_argument("run", help="sign-off folder (report.json, power/, activity/)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--config", help="sign-off configuration with [power] macro_mw (default signoff/NAME.toml)")
    parser.add_argument("--tsv", help="write the group table here")
    parser.add_argument("--macros", default="fakeram7_", help="master name prefix of the SRAM macros")
    parser.add_argument("--enable-pin", default="ce_in", help="chip enable pin of the macros")
    parser.add_argument("--gate-cell", default="ICGx1", help="master name prefix of the added clock gates")
    parser.add_argument("--always-enabled", default="u_compute.u_grid_mem.",
                        help="instance prefix of the macros enabled every cycle in the variant")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="mW allowed between the groups and the sign-off total")
    arguments = parser.parse_args()

    run = arguments.run.rstrip("/")
    inputs = [os.path.join(run, name) for name in ("report.json", "power/instances.tsv", "power/power.tcl",
                                                   "activity/activity.tcl")] + [arguments.def_file]
    missing = [path for path in inputs if not os.path.exists(path)]
    for path in missing:
        fail(f"{path}: missing")
    if missing:
        sys.exit(1)

    name, figures, items, total_mw = read_report(run)
    config = arguments.config or os.path.join("signoff", name + ".toml")
    rows = read_instances(os.path.join(run, "power/instances.tsv"))
    activity = read_activity(os.path.join(run, "activity/activity.tcl"))
    cells = read_liberty(liberty_paths(os.path.join(run, "power/power.tcl")))
    masters, nets, clock_nets = read_def(arguments.def_file)
    macro_table = read_macro_table(config)

    print(f"run      {name}: {items.get('total', 'no total item')}")
    print(f"def      {arguments.def_file}: {len(masters)} components, {len(nets)} nets, {len(clock_nets)} clock nets")

    # Layout and power table cover the same instances
    only_def = sorted(set(masters) - set(rows))
    only_table = sorted(set(rows) - set(masters))
    for inst in only_def[:5]:
        fail(f"{inst} ({masters[inst]}) is in the DEF and not in instances.tsv")
    for inst in only_table[:5]:
        fail(f"{inst} is in instances.tsv and not in the DEF")
    if len(only_def) > 5 or len(only_table) > 5:
        fail(f"{len(only_def)} instances only in the DEF, {len(only_table)} only in instances.tsv")

    # Table against the report's own sums
    sums = [sum(row[part] for row in rows.values()) for part in (1, 2, 3)]
    stated = [figures.get(f"{part}_power_mw", math.nan) for part in ("internal", "switching", "leakage")]
    print(f"table    internal {sums[0]:.3f}, switching {sums[1]:.3f}, leakage {sums[2]:.3f} mW; "
          f"report {stated[0]:.3f}, {stated[1]:.3f}, {stated[2]:.3f} mW")
    if not all(abs(got - want) <= arguments.tolerance for got, want in zip(sums, stated)):
        fail("instances.tsv does not add to the report's internal, switching and leakage power")

    # Pins of each instance, and the drivers of clock nets
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    clock_drivers = set()
    for net in clock_nets:
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            cell = cells.get(masters.get(inst, ""))
            if cell is None:
                fail(f"clock net {net}: {inst} ({masters.get(inst)}) has no Liberty")
            elif cell["pins"].get(pin) == "output":
                clock_drivers.add(inst)

    def net_activity(net, what):
        values = []
        for inst, pin in nets.get(net, []):
            key = pin if inst == "PIN" else f"{inst}.{pin}"
            if key in activity:
                values.append(activity[key])
        if not values:
            fail(f"{what}: net {net} has no activity")
            return None
        rates = [rate for rate, _ in values]
        if max(rates) - min(rates) > 1e-3 * max(rates):
            fail(f"{what}: pins of net {net} disagree, {min(rates):.6g} to {max(rates):.6g} transitions/s")
        return values[0]

    # Macro clock pins
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    period_ns = 2e9 / clock_rate if clock_rate else math.nan
    print(f"clk      {clock_rate:.6g} transitions/s, {period_ns:.4g} ns")
    energies = {}
    macros = sorted((inst for inst, master in masters.items() if master.startswith(arguments.macros)),
                    key=lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst)])
    if not macros:
        fail(f"no {arguments.macros}* instance in the DEF")
    for master in sorted({masters[inst] for inst in macros}):
        if master not in cells:
            fail(f"{master} has no Liberty")
            continue
        energies[master] = clock_pin_energy(cells[master]["file"], master)
        print(f"liberty  {master:18s} pin {energies[master][0]} {energies[master][1]:.4g} pJ a transition "
              f"({os.path.basename(cells[master]['file'])})")

    print()
    print(f"{'macro':50s} {'cell':17s} {'clk /s':>10s} {'ce duty':>8s} {'clk mW':>7s} {'after gating mW':>16s}")
    macro_lines = []
    clock_pins_mw = gated_mw = always_enabled_mw = 0.0
    always_enabled = 0
    for inst in macros:
        master = masters[inst]
        clock_pin, energy_pj = energies.get(master, (None, 0.0))
        found = {}
        for pin in (clock_pin, arguments.enable_pin):
            if (inst, pin) not in pin_net:
                fail(f"{inst}: pin {pin} is on no net in the DEF")
            else:
                found[pin] = net_activity(pin_net[(inst, pin)], f"{inst} {pin}")
        clock = found.get(clock_pin)
        enable = found.get(arguments.enable_pin)
        if clock is None or enable is None or energy_pj == 0.0:
            continue
        power_mw = clock[0] * energy_pj * 1e-9
        duty = enable[1]
        clock_pins_mw += power_mw
        gated_mw += duty * power_mw
        if inst.startswith(arguments.always_enabled):
            always_enabled += 1
            always_enabled_mw += power_mw - duty * power_mw
        macro_lines.append((inst, master, duty, power_mw))
        print(f"{inst:50s} {master:17s} {clock[0]:10.5g} {duty:8.4f} {power_mw:7.3f} {duty * power_mw:16.3f}")

    # Instance groups, leakage apart
    names = ("macro clock pins", "stated macro power", "other macro pins", "clock tree buffers", "clock gates",
             "registers", "hold buffers", "combinational logic", "leakage")
    power = dict.fromkeys(names, 0.0)
    count = dict.fromkeys(names, 0)
    macro_internal = {}
    unknown = 0
    unknown_mw = 0.0
    for inst, (master, internal, switching, leakage) in rows.items():
        cell = cells.get(master)
        power["leakage"] += leakage
        count["leakage"] += 1
        if cell is None and not master.startswith(arguments.macros):
            unknown += 1
            unknown_mw += internal + switching
            continue
        if master.startswith(arguments.macros):
            group = "other macro pins"
            macro_internal[inst] = internal
        elif master.startswith("ICG") or (cell and cell["gate"]):
            group = "clock gates"
        elif cell and cell["sequential"]:
            group = "registers"
        elif inst in clock_drivers:
            group = "clock tree buffers"
        elif HOLD_BUFFER.fullmatch(inst):
            group = "hold buffers"
        else:
            group = "combinational logic"
        power[group] += internal + switching
        count[group] += 1
    power["macro clock pins"] = clock_pins_mw
    count["macro clock pins"] = len(macro_lines)
    power["other macro pins"] -= clock_pins_mw
    for inst, _, _, clock_mw in macro_lines:
        if inst in macro_internal and macro_internal[inst] < clock_mw:
            fail(f"{inst}: clock pin {clock_mw:.4f} mW exceeds its internal power {macro_internal[inst]:.4f} mW")

    # Stated macro power from the table, not from the difference
    for inst in macros:
        if masters[inst] not in macro_table:
            fail(f"{inst}: {masters[inst]} has no [power] macro_mw entry in {config}")
        else:
            power["stated macro power"] += macro_table[masters[inst]]
            count["stated macro power"] += 1
    instances_mw = sum(internal + switching + leakage for _, internal, switching, leakage in rows.values())

    gated = dict(power)
    gated["macro clock pins"] = gated_mw
    gate_rows = [row for row in rows.values() if row[0].startswith(arguments.gate_cell)]
    gate_mw = sum(sum(row[1:]) for row in gate_rows) / len(gate_rows) if gate_rows else 0.0
    if not gate_rows:
        fail(f"no {arguments.gate_cell} instance to estimate the added gates from")
    now_total = sum(power.values())
    gated_total = sum(gated.values())

    print()
    print(f"{'group':22s} {'instances':>9s} {'now mW':>9s} {'after gating mW':>16s}")
    for group in names:
        print(f"{group:22s} {count[group]:9d} {power[group]:9.3f} {gated[group]:16.3f}")
    print(f"{'sum of groups':22s} {'':9s} {now_total:9.3f} {gated_total:16.3f}")
    print(f"{'sign-off total':22s} {'':9s} {total_mw:9.3f}")
    print()

    added_mw = len(macro_lines) * gate_mw
    print(f"added gates            {len(macro_lines)} {arguments.gate_cell} at {gate_mw * 1e3:.3f} uW each, "
          f"the mean of the layout's {len(gate_rows)}: {added_mw:.3f} mW")
    print(f"after gating           {gated_total:.3f} mW, {gated_total + added_mw:.3f} mW with the added gates")
    print(f"always enabled         {always_enabled} macros under {arguments.always_enabled} enabled every cycle: "
          f"{gated_total + always_enabled_mw:.3f} mW, {gated_total + always_enabled_mw + added_mw:.3f} mW "
          f"with the added gates")
    print(f"stated macro power     {power['stated macro power']:.3f} mW from [power] macro_mw ({config}), "
          f"sign-off total less instances.tsv {total_mw - instances_mw:.3f} mW")
    if macro_lines:
        duties = [duty for _, _, duty, _ in macro_lines]
        print(f"ce duty                mean {sum(duties) / len(duties):.4f}, {min(duties):.4f} to {max(duties):.4f}")
    print(f"without Liberty        {unknown} instances (fill and taps), {unknown_mw:.3f} mW, in no group but leakage")
    if unknown_mw:
        fail(f"instances without Liberty draw {unknown_mw:.3f} mW")

    if arguments.tsv:
        with open(arguments.tsv, "w") as table:
            table.write("group\tinstances\tnow_mw\tafter_gating_mw\n")
            for group in names:
                table.write(f"{group}\t{count[group]}\t{power[group]:.4f}\t{gated[group]:.4f}\n")
            table.write(f"total\t\t{now_total:.4f}\t{gated_total:.4f}\n")

    difference = now_total - total_mw
    if abs(difference) > arguments.tolerance:
        fail(f"groups add to {now_total:.3f} mW against the sign-off total {total_mw:.3f} mW "
             f"({difference:+.3f}, more than {arguments.tolerance} mW)")
    if FAILURES:
        print(f"power groups: {len(FAILURES)} failed")
        sys.exit(1)
    print(f"PASS  groups add to {now_total:.3f} mW, the sign-off total {total_mw:.3f} mW within "
          f"{arguments.tolerance} mW ({difference:+.3f})")


if __name__ == "__main__":
    main()
