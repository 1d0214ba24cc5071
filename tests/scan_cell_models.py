#!/usr/bin/env python3
"""Verilog models of the cells in a netlist's cell list, from the kit Liberty."""
import glob
import gzip
import os
import re
import sys

# Cells with a model of their own in the bench's file list
OWN_MODELS = {"ICGx1_ASAP7_75t_R", "fakeram7_64x256"}

# Every other drive of the kit's clock gate wraps the modelled one
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
CLOCK_GATE_PINS = {("CLK", "INPUT"), ("ENA", "INPUT"), ("SE", "INPUT"), ("GCLK", "OUTPUT")}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth > 0:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            cells[name] = text[start:position]
    return cells


def expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    return function


def model(name, pins, body):
    inputs = [pin for pin, direction in pins if direction == "INPUT"]
    outputs = [pin for pin, direction in pins if direction == "OUTPUT"]
    lines = [f"module {name} (" + ", ".join(inputs + outputs) + ");"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # One edge-triggered state pair, with an optional asynchronous clear and preset
    flop = re.search(r"ff \((\w+),\s*(\w+)\) \{([^}]*)\}", body)
    if flop:
        state, state_inverse, group = flop.groups()
        attributes = dict(re.findall(r'(\w+) : "?([^";]+)"?;', group))
        clock = attributes["clocked_on"]
        next_state = expression(attributes["next_state"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverse} = ~{state};")
        if "clear" in attributes or "preset" in attributes:
            clear = expression(attributes.get("clear", "0"))
            preset = expression(attributes.get("preset", "0"))
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"), "1'bx")
            lines.append(f"  wire clear_active = {clear};")
            lines.append(f"  wire preset_active = {preset};")
            lines.append(f"  always @(posedge {clock} or posedge clear_active or posedge preset_active)")
            lines.append(f"    if (clear_active && preset_active) {state} <= {both};")
            lines.append(f"    else if (clear_active) {state} <= 1'b0;")
            lines.append(f"    else if (preset_active) {state} <= 1'b1;")
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"  always @(posedge {clock}) {state} <= {next_state};")
    elif re.search(r"\b(latch|statetable)\b", body):
        sys.exit(f"FAIL scan-models: {name} needs a model of its own")

    for pin in outputs:
        group = re.search(r"pin \(" + re.escape(pin) + r"\) \{(.*?)\n    \}", body, re.S)
        function = group and re.search(r'\bfunction : "([^"]+)"', group.group(1))
        if not function:
            sys.exit(f"FAIL scan-models: output {name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function.group(1))};")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate(name):
    lines = [f"module {name} (CLK, ENA, SE, GCLK);"]
    lines += ["  input CLK;", "  input ENA;", "  input SE;", "  output GCLK;"]
    lines.append(f"  {CLOCK_GATE} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
    lines.append("endmodule")
    return "\n".join(lines)


def stub(name, pins):
    buses = {}
    for pin, direction in pins:
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, -1)
        width = max(buses.get(base, (direction, -1))[1], bit)
        buses[base] = (direction, width)
    lines = [f"module {name} (" + ", ".join(buses) + ");"]
    for base, (direction, width) in buses.items():
        kind = "input" if direction == "INPUT" else "output"
        span = f" [{width}:0]" if width >= 0 else ""
        lines.append(f"  {kind}{span} {base};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    cell_list, output = sys.argv[1], sys.argv[2]
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(f"{library}/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    if not paths:
        sys.exit(f"FAIL scan-models: no Liberty in {library}")

    masters = {}
    for line in open(cell_list):
        name, kind, *pins = line.split()
        masters[name] = (kind, [tuple(pin.split(":")) for pin in pins])
    cells = read_liberty(paths, set(masters))

    modules = [f"// Generated by tests/scan_cell_models.py from {cell_list}"]
    for name, (kind, pins) in sorted(masters.items()):
        if name in OWN_MODELS:
            continue
        if kind == "block":
            modules.append(stub(name, pins))
        elif name.startswith("ICG") and set(pins) == CLOCK_GATE_PINS:
            modules.append(clock_gate(name))
        elif name in cells:
            modules.append(model(name, pins, cells[name]))
        elif not any(direction == "OUTPUT" for pin, direction in pins):
            modules.append(stub(name, pins))
        else:
            sys.exit(f"FAIL scan-models: {name} not in the kit Liberty")
    with open(output, "w") as file:
        file.write("\n\n".join(modules) + "\n")


main()
