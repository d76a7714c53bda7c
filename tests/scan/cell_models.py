#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def expression(text):
    result = text.replace("!", "~").replace("*", "&").replace("+", "|")
    result = re.sub(r"\b([01])\b", r"1'b\1", result)
    if re.search(r"(\w|\))\s+(\w|\(|~)", result):
        raise ValueError(f"implied AND in {text!r}")
    if re.sub(r"1'b[01]|[A-Za-z_]\w*|[~&|^()\s]", "", result):
        raise ValueError(f"cannot read function {text!r}")
    return result


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    with opener(path, "rt") as stream:
        for line in stream:
            while line.rstrip().endswith("\\"):
                line = line.rstrip()[:-1] + next(stream)
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                    cells[name] = cell
                elif kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {}
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind] = {"variables": [v.strip() for v in name.split(",")]}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "}" in line and "{" not in line:
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                continue
            match = ATTRIBUTE.match(line)
            if not match or not stack:
                continue
            key, value = match.group(1), match.group(2).strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["icg"] = value
            elif len(stack) == 3 and stack[2][0] == "pin" and stack[1][0] == "cell":
                cell["pins"][stack[2][1]][key] = value
            elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                cell[stack[2][0]][key] = value
    return cells


def ports(name, cell):
    outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]
    return lines, outputs


def flip_flop(cell):
    ff = cell["ff"]
    state, complement = ff["variables"]
    clock = ff["clocked_on"].strip()
    edge = "negedge" if clock.startswith("!") else "posedge"
    lines = [f"  reg {state};", f"  wire {complement} = ~{state};"]
    events = [f"{edge} {clock.lstrip('!').strip()}"]
    branches = []
    clear, preset = ff.get("clear"), ff.get("preset")
    if clear:
        lines.append(f"  wire clear = {expression(clear)};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {expression(preset)};")
        events.append("posedge preset")
    if clear and preset and ff.get("clear_preset_var1") != "L":
        both = {"H": "1'b1", "N": state}[ff["clear_preset_var1"]]
        branches.append(f"if (clear && preset) {state} <= {both};")
    if clear:
        branches.append(f"if (clear) {state} <= 1'b0;")
    if preset:
        branches.append(f"if (preset) {state} <= 1'b1;")
    branches.append(f"{state} <= {expression(ff['next_state'])};")
    lines.append(f"  always @({' or '.join(events)})")
    lines.append("    " + "\n    else ".join(branches))
    return lines


def latch(cell):
    group = cell["latch"]
    state, complement = group["variables"]
    return [
        f"  reg {state};",
        f"  wire {complement} = ~{state};",
        "  always_latch",
        f"    if ({expression(group['enable'])}) {state} = {expression(group['data_in'])};",
    ]


def clock_gate(cell):
    # the liberty gives only a statetable for the enable latch
    if cell["icg"] != "latch_posedge_precontrol":
        raise ValueError(f"clock gate type {cell['icg']}")
    return [
        "  reg IQ;",
        "  always_latch",
        "    if (!CLK) IQ = ENA | SE;",
        "  assign GCLK = CLK & IQ;",
    ]


def model(name, cell):
    lines, outputs = ports(name, cell)
    if cell["icg"]:
        lines += clock_gate(cell)
    else:
        if cell["ff"]:
            lines += flip_flop(cell)
        elif cell["latch"]:
            lines += latch(cell)
        for pin in outputs:
            function = cell["pins"][pin].get("function")
            if function is None:
                raise ValueError(f"output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path))

    written = skipped = 0
    with open(arguments.output, "w") as stream:
        stream.write("// generated by tests/scan/cell_models.py from the liberty files\n")
        stream.write("`timescale 1ns/10ps\n")
        for name in sorted(cells):
            try:
                text = model(name, cells[name])
            except (KeyError, ValueError) as error:
                print(f"no model for {name}: {error}", file=sys.stderr)
                skipped += 1
                continue
            stream.write(text)
            written += 1
    print(f"cell models {written}, without model {skipped}")


if __name__ == "__main__":
    main()
