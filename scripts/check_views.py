#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

TOLERANCE_UM = 0.001
STA_SECONDS = 900


class ViewError(Exception):
    pass


# PIN TABLES
def read_pin_order(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    needed = {"pin", "direction", "side", "order", "layer", "x_um", "y_um", "width_um", "length_um"}
    if not rows or not needed <= set(rows[0]):
        raise ViewError(f"{path}: no pin rows with the columns {sorted(needed)}")
    pins = {}
    for row in rows:
        if row["pin"] in pins:
            raise ViewError(f"{path}: {row['pin']} is listed twice")
        pins[row["pin"]] = row
    return pins


def read_flow_table(path):
    order = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", row["pins"])
            if match:
                first, last = int(match[2]), int(match[3])
                step = 1 if last >= first else -1
                order += [(row["edge"], f"{match[1]}[{bit}]") for bit in range(first, last + step, step)]
            else:
                order.append((row["edge"], row["pins"]))
    return order


# LEF
def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path}: no MACRO {top}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match[1], match[2]
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", block)
        use = re.search(r"USE\s+(\w+)\s*;", block)
        shapes = []
        layer = None
        for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[^;]+)\s*;", block):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            else:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction[1].lower() if direction else None,
                      "use": use[1].upper() if use else "SIGNAL", "shapes": shapes}
    return float(size[1]), float(size[2]), pins


def check_lef(path, top, pin_order, flow_table, failures, notes):
    width, height, lef_pins = read_lef(path, top)
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in {"POWER", "GROUND"}}
    uses = {pin["use"] for pin in lef_pins.values()}
    if not {"POWER", "GROUND"} <= uses:
        failures.append(f"lef: {path} has no POWER and GROUND pins")
    for name in sorted(set(pin_order) - set(signal))[:10]:
        failures.append(f"lef: {name} of the pin table is not a pin of the LEF")
    for name in sorted(set(signal) - set(pin_order))[:10]:
        failures.append(f"lef: LEF pin {name} is not in the pin table")

    mismatches = 0
    for name in sorted(set(signal) & set(pin_order)):
        row, pin = pin_order[name], signal[name]
        problems = []
        if pin["direction"] != row["direction"]:
            problems.append(f"direction {pin['direction']} against {row['direction']}")
        if len(pin["shapes"]) != 1:
            problems.append(f"{len(pin['shapes'])} shapes")
        else:
            layer, x1, y1, x2, y2 = pin["shapes"][0]
            vertical = row["side"] in {"south", "north"}
            size = (x2 - x1, y2 - y1) if vertical else (y2 - y1, x2 - x1)
            expected = {"layer": row["layer"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                        "width": float(row["width_um"]), "length": float(row["length_um"])}
            found = {"layer": layer, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "width": size[0], "length": size[1]}
            if found["layer"] != expected["layer"]:
                problems.append(f"layer {layer} against {row['layer']}")
            for key in ("x", "y", "width", "length"):
                if abs(found[key] - expected[key]) > TOLERANCE_UM:
                    problems.append(f"{key} {found[key]:.4f} against {expected[key]:.4f} um")
            touches = {"south": abs(y1) <= TOLERANCE_UM, "north": abs(y2 - height) <= TOLERANCE_UM,
                       "west": abs(x1) <= TOLERANCE_UM, "east": abs(x2 - width) <= TOLERANCE_UM}
            if not touches.get(row["side"], False):
                problems.append(f"shape does not touch the {row['side']} edge")
        if problems:
            mismatches += 1
            if mismatches <= 10:
                failures.append(f"lef: {name}: {', '.join(problems)}")
    if mismatches > 10:
        failures.append(f"lef: {mismatches} pins differ from the pin table in all")

    if flow_table is not None:
        placed = {}
        for name, row in sorted(pin_order.items(), key=lambda item: int(item[1]["order"])):
            placed.setdefault(row["side"], []).append(name)
        wanted = {}
        for side, name in flow_table:
            wanted.setdefault(side, []).append(name)
        for side in sorted(set(placed) | set(wanted)):
            if placed.get(side, []) != wanted.get(side, []):
                have, want = placed.get(side, []), wanted.get(side, [])
                index = next((i for i, pair in enumerate(zip(have, want)) if pair[0] != pair[1]), min(len(have), len(want)))
                failures.append(f"order: {side} edge differs from the flow's pin table at position {index} "
                                f"({have[index] if index < len(have) else 'end'} against "
                                f"{want[index] if index < len(want) else 'end'})")
    notes.append(f"lef: {len(signal)} signal pins and {len(lef_pins) - len(signal)} supply pins in {path}")


# LIBERTY
def read_liberty(path, top):
    ports = {}
    stack = []
    in_cell = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("/*")[0].strip()
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', code)
        if group:
            kind, name = group[1], group[2]
            stack.append((kind, name))
            if kind == "cell" and name == top:
                in_cell = True
            if in_cell and kind in {"pin", "bus"}:
                ports.setdefault(name, {"direction": None, "timing": 0, "bus": None})
                if kind == "pin" and len(stack) > 1 and stack[-2][0] == "bus":
                    ports[name]["bus"] = stack[-2][1]
            if in_cell and kind == "timing":
                owner = next((entry for entry in reversed(stack) if entry[0] in {"pin", "bus"}), None)
                if owner is None:
                    raise ViewError(f"{path} line {number}: timing group outside a pin")
                ports[owner[1]]["timing"] += 1
            continue
        if code.endswith("{"):
            raise ViewError(f"{path} line {number}: group not read: {code}")
        if code.startswith("}"):
            if not stack:
                raise ViewError(f"{path} line {number}: unbalanced brace")
            kind, name = stack.pop()
            if kind == "cell" and name == top:
                in_cell = False
            continue
        direction = re.match(r"^direction\s*:\s*(\w+)\s*;", code)
        if direction and in_cell and stack and stack[-1][0] in {"pin", "bus"}:
            ports[stack[-1][1]]["direction"] = direction[1]
    if stack:
        raise ViewError(f"{path}: unbalanced braces at the end")
    if not ports:
        raise ViewError(f"{path}: no cell {top} with pins")
    bits = {}
    for name, port in ports.items():
        if port["bus"] is None and any(other["bus"] == name for other in ports.values()):
            continue
        timing = port["timing"] + (ports[port["bus"]]["timing"] if port["bus"] else 0)
        direction = port["direction"] or (ports[port["bus"]]["direction"] if port["bus"] else None)
        bits[name] = {"direction": direction, "timing": timing}
    return bits


def case_constants(sdc_path):
    ports = set()
    for line in Path(sdc_path).read_text().splitlines():
        match = re.match(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(.*)\]\s*$", line)
        if match:
            ports.update(re.findall(r"[^\s{}]+", match[1]))
    return ports


def check_liberty(path, mode, top, pin_order, supplies, constants, unread, failures, notes):
    ports = read_liberty(path, top)
    for name in sorted(set(pin_order) - set(ports))[:10]:
        failures.append(f"liberty {mode}: {name} of the pin table is not a pin of {path}")
    extra = sorted(set(ports) - set(pin_order) - supplies)
    for name in extra[:10]:
        failures.append(f"liberty {mode}: {path} has pin {name}, which is not in the pin table")
    present_supplies = sorted(set(ports) & supplies)
    if present_supplies:
        notes.append(f"liberty {mode}: supply pins {' '.join(present_supplies)} stand as signal pins in {path}")
    missing = []
    exempt = 0
    for name in sorted(set(pin_order) & set(ports)):
        if ports[name]["direction"] != pin_order[name]["direction"]:
            failures.append(f"liberty {mode}: {name} is {ports[name]['direction']}, the pin table says "
                            f"{pin_order[name]['direction']}")
        if ports[name]["timing"]:
            continue
        if name in constants or name in unread:
            exempt += 1
            continue
        missing.append(name)
    for name in missing[:10]:
        failures.append(f"liberty {mode}: {name} has no timing group in {path}")
    if len(missing) > 10:
        failures.append(f"liberty {mode}: {len(missing)} ports without a timing group in all")
    notes.append(f"liberty {mode}: {len(ports)} pins in {path}, {exempt} without arcs held constant or unread")


# SDC
def check_sdc(path, mode, top, netlist, cell_libraries, gate_enables, failures, notes):
    script = ["set libraries {" + " ".join(str(library) for library in cell_libraries) + "}",
              "foreach library $libraries { read_liberty $library }",
              'puts "NETLIST BEGIN"',
              f"read_verilog {{{netlist}}}",
              f"link_design {top}",
              'puts "SDC BEGIN"',
              f"read_sdc {{{path}}}",
              'puts "SDC END [llength [all_clocks]] clocks"']
    if gate_enables:
        script += [f"set gate_enables [get_pins -hierarchical {{{gate_enables}}}]",
                   'puts "GATES [llength $gate_enables]"',
                   "set_case_analysis 0 $gate_enables"]
    script += ["check_setup -verbose", 'puts "CHECK END"']
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=STA_SECONDS)
    except subprocess.TimeoutExpired:
        failures.append(f"sdc {mode}: sta did not finish within {STA_SECONDS} s")
        return
    finally:
        Path(handle.name).unlink()
    output = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or "CHECK END" not in output:
        tail = " | ".join(output[-3:])
        failures.append(f"sdc {mode}: sta stopped (exit {result.returncode}): {tail}")
        return
    start = output.index("NETLIST BEGIN")
    loaded = next((index for index, line in enumerate(output) if line.startswith("SDC END")), None)
    end = output.index("CHECK END")
    if loaded is None or not start < loaded < end:
        failures.append(f"sdc {mode}: sta output out of order")
        return
    complaints = [line for line in output[start:loaded + 1] if re.match(r"^(Warning|Error)\b", line)]
    for line in complaints[:10]:
        failures.append(f"sdc {mode}: {line}")
    if len(complaints) > 10:
        failures.append(f"sdc {mode}: {len(complaints)} warnings and errors in all")
    if gate_enables:
        gates = next((line for line in output if line.startswith("GATES ")), "GATES 0")
        if gates == "GATES 0":
            failures.append(f"sdc {mode}: no pin matches the gate enables {gate_enables}")
    listed = [line for line in output[loaded + 1:end]
              if line.strip() and not line.startswith("GATES ")
              and not (gate_enables and line.startswith("Warning 1521:"))]
    for line in listed[:10]:
        failures.append(f"sdc {mode}: check_setup: {line.strip()}")
    if len(listed) > 10:
        failures.append(f"sdc {mode}: check_setup printed {len(listed)} lines in all")
    notes.append(f"sdc {mode}: {path} read on {netlist}, {output[loaded].split(' ', 2)[2]}, check_setup"
                 + (f" with {gate_enables} at 0" if gate_enables else ""))


def unread_inputs(config):
    if config is None:
        return set()
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    return {name for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


def mode_path(text):
    mode, separator, path = text.partition("=")
    if not separator or not mode or not path:
        raise argparse.ArgumentTypeError(f"{text} is not MODE=PATH")
    return mode, Path(path)


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back against the pin table.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-order", required=True, type=Path)
    parser.add_argument("--flow-pins", type=Path, help="the flow's own pin table, for the order along each edge")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, action="append", type=mode_path, help="MODE=FILE")
    parser.add_argument("--sdc", required=True, action="append", type=mode_path, help="MODE=FILE")
    parser.add_argument("--cell-liberty", required=True, action="append", type=Path,
                        help="a cell library that the netlist links against")
    parser.add_argument("--signoff-config", type=Path, help="for the unread inputs that it allows")
    parser.add_argument("--gate-enables", action="append", default=[], type=mode_path,
                        help="MODE=PATTERN, clock gate enables held at 0 before check_setup in that mode")
    args = parser.parse_args()

    failures = []
    notes = []
    sdc_files = dict(args.sdc)
    for mode, path in args.liberty:
        if mode not in sdc_files:
            failures.append(f"liberty {mode}: no SDC given for mode {mode}")
    files = [args.pin_order, args.lef, args.netlist] + [path for _, path in args.liberty + args.sdc] + args.cell_liberty
    files += [path for path in (args.flow_pins, args.signoff_config) if path]
    for path in files:
        if not path.is_file():
            failures.append(f"missing: {path}")
    if not failures:
        try:
            pin_order = read_pin_order(args.pin_order)
            flow_table = read_flow_table(args.flow_pins) if args.flow_pins else None
            check_lef(args.lef, args.top, pin_order, flow_table, failures, notes)
            supplies = {name for name, pin in read_lef(args.lef, args.top)[2].items()
                        if pin["use"] in {"POWER", "GROUND"}}
            unread = unread_inputs(args.signoff_config)
            for mode, path in args.liberty:
                check_liberty(path, mode, args.top, pin_order, supplies, case_constants(sdc_files[mode]),
                              unread, failures, notes)
            gate_enables = {mode: str(pattern) for mode, pattern in args.gate_enables}
            for mode, path in args.sdc:
                check_sdc(path, mode, args.top, args.netlist, args.cell_liberty, gate_enables.get(mode),
                          failures, notes)
        except (ViewError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            failures.append(f"unreadable: {error}")

    for line in notes:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print("VIEWS CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
