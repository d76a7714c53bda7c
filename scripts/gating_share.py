#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
CLOCK_TREE = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DATA_PIN = re.compile(r"^D\d*$")


class Unreadable(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unreadable(f"{command[0]} failed, log in {log}")


def load(netlist, top, work):
    if not os.path.isfile(netlist) or not os.access(netlist, os.R_OK):
        raise Unreadable(f"cannot read {netlist}")
    stem = os.path.join(work, re.sub(r"[^A-Za-z0-9_.-]", "_", os.path.abspath(netlist).strip("/")))

    if netlist.endswith(".odb"):
        script = stem + ".tcl"
        verilog = stem + ".v"
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(netlist)}}}\n")
            handle.write(f"write_verilog {{{verilog}}}\n")
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], stem + ".openroad.log")
        netlist = verilog

    # keep_hierarchy is cleared because the clock gate wrappers carry it
    design = stem + ".json"
    select = f"hierarchy -top {top}" if top else "hierarchy -auto-top"
    script = f"read_verilog {netlist}; {select}; setattr -mod -unset keep_hierarchy; flatten -noscopeinfo; write_json {design}"
    run(["yosys", "-q", "-p", script], stem + ".yosys.log")

    with open(design) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise Unreadable(f"no single top module in {netlist}")
    return tops[0], modules[tops[0]]


def measure(module, tile_name):
    cells = module["cells"]
    ports = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}

    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                loads[bit].append((name, pin))

    # walk back from the clock pin over buffers and inverters
    def clock_root(bit):
        for _ in range(64):
            step = None
            for name, pin in loads[bit]:
                kind = cells[name]["type"]
                if GATE.match(kind) and pin == "GCLK":
                    return "gate"
                if CLOCK_TREE.match(kind) and pin == "Y":
                    step = cells[name]["connections"]["A"][0]
            if step is None:
                break
            bit = step
        if bit in ports:
            return f"port {ports[bit]}"
        drivers = sorted({cells[name]["type"] for name, pin in loads[bit] if pin in ("Y", "Q", "QN", "H", "L")})
        return "driver " + (",".join(drivers) if drivers else "none")

    figures = collections.Counter()
    roots = collections.Counter()
    for cell in cells.values():
        kind = cell["type"]
        if kind == tile_name:
            figures["tiles"] += 1
            continue
        if PHYSICAL.match(kind):
            figures["physical"] += 1
            continue
        figures["cells"] += 1
        flavour = FLAVOUR.search(kind)
        figures["flavour " + (flavour.group(1) if flavour else "other")] += 1

        # a multi-bit flop counts once for each data pin
        if FLOP.match(kind):
            bits = sum(1 for pin in cell["connections"] if DATA_PIN.match(pin))
            figures["flops"] += bits
            root = clock_root(cell["connections"]["CLK"][0])
            if root == "gate":
                figures["gated"] += bits
            else:
                roots[root] += bits
    return figures, roots


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(
        description="share of clock-gated flops and of SLVT cells in a Verilog netlist or an odb",
        epilog="exit status 1 when a target is missed, 2 when an input can't be read")
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="netlist of the tile, counted once for each of its instances")
    parser.add_argument("--top")
    parser.add_argument("--tile-name", default="enc_tile")
    parser.add_argument("--min-gated-pct", type=float, default=92.0)
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = os.environ.get("CHECKS_BUILD", os.path.join(root, "build", "checks"))
    parser.add_argument("--work", default=os.path.join(build, "gating"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        top, module = load(args.netlist, args.top, args.work)
        figures, roots = measure(module, args.tile_name)
        levels = [(top, 1, figures, roots)]
        if figures["tiles"]:
            if not args.tile:
                raise Unreadable(f"{top} holds {figures['tiles']} instances of {args.tile_name}, give --tile")
            tile_top, tile_module = load(args.tile, args.tile_name, args.work)
            tile_figures, tile_roots = measure(tile_module, None)
            levels.append((tile_top, figures["tiles"], tile_figures, tile_roots))
        elif args.tile:
            raise Unreadable(f"{top} holds no instance of {args.tile_name}")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"GATING ERROR {error}")
        return 2

    total = collections.Counter()
    for name, copies, level, level_roots in levels:
        print(f"level {name} copies {copies} flops {level['flops']} gated {level['gated']} "
              f"cells {level['cells']} lvt {level['flavour L']} rvt {level['flavour R']} "
              f"slvt {level['flavour SL']} other {level['flavour other']}")
        for root, count in level_roots.most_common():
            print(f"ungated {name} {count} flops from {root}")
        for key in ("flops", "gated", "cells", "flavour SL"):
            total[key] += copies * level[key]

    gated_pct = percent(total["gated"], total["flops"])
    slvt_pct = percent(total["flavour SL"], total["cells"])
    print(f"flops {total['flops']}")
    print(f"gated_flops {total['gated']}")
    print(f"gated_flop_pct {gated_pct:.1f}")
    print(f"cells {total['cells']}")
    print(f"slvt_cells {total['flavour SL']}")
    print(f"slvt_cell_pct {slvt_pct:.1f}")

    missed = []
    if total["flops"] == 0 or total["cells"] == 0:
        missed.append("no flops or cells found")
    if total["gated"] < args.min_gated_pct / 100.0 * total["flops"]:
        missed.append(f"gated flops below {args.min_gated_pct:g}%")
    if total["flavour SL"] > args.max_slvt_pct / 100.0 * total["cells"]:
        missed.append(f"SLVT cells above {args.max_slvt_pct:g}%")
    if missed:
        print("GATING FAIL " + ", ".join(missed))
        return 1
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
