#!/usr/bin/env python3
import argparse
import re
import sys

REG_TILE_ENABLE = 0x000
REG_TILE_FIRST = 0x004
REG_APPLY = 0x018
TILES = 16
SETTLE_CYCLES = 256
MULTIPLIER_PORTS = ("times_one", "times_two", "negate")
COEF_MULTIPLIER_BITS = range(6, 18)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_rows(path):
    words = [line.split()[0] for line in open(path) if line.strip() and not line.startswith("//")]
    count = int(words[0], 16)
    if len(words) != count + 1:
        raise SystemExit("%s: %d rows, header says %d" % (path, len(words) - 1, count))
    return [int(word, 16) for word in words[1:]]


def core_edge(n, period_ps):
    return 1000 + n * period_ps


def apb_edge(m):
    return 3000 + m * 8000


def apb_writes(rows):
    for m, row in enumerate(rows):
        psel, penable, pwrite = (row >> 1) & 1, (row >> 2) & 1, (row >> 3) & 1
        if psel and not penable and pwrite:
            yield m, (row >> 4) & 0xFFF, (row >> 16) & 0xFFFFFFFF


# measured window
def window(folder, period_ps):
    core = read_rows(folder + "/core.hex")
    apb = read_rows(folder + "/apb.hex")
    accesses = [m for m, row in enumerate(apb) if (row >> 1) & 1]
    if not accesses:
        raise SystemExit("%s: no register access" % folder)
    script_end = apb_edge(accesses[-1] + 1)
    valids = [n for n, row in enumerate(core) if (row >> 1) & 1 or (row >> 31) & 1]
    start = script_end
    if valids:
        start = max(start, core_edge(valids[0], period_ps))
    first = next(n for n in range(len(core)) if core_edge(n, period_ps) >= start) + SETTLE_CYCLES
    last = len(core) - 2
    if last - first < 1000:
        raise SystemExit("%s: window of %d cycles is too short" % (folder, last - first))
    return core_edge(first, period_ps), core_edge(last, period_ps), first, last


# tiles that the last applied image disables
def disabled_tiles(folder):
    image = dict(enable=0xFFFF, first=0)
    pending = dict(image)
    for _, address, data in apb_writes(read_rows(folder + "/apb.hex")):
        if address == REG_TILE_ENABLE:
            pending["enable"] = data
        elif address == REG_TILE_FIRST:
            pending["first"] = data
        elif address == REG_APPLY and data & 1:
            image = dict(pending)
    effective = []
    for tile in range(TILES):
        previous = effective[-1] if tile else 0
        first = (image["first"] >> tile) & 1
        effective.append(((image["enable"] >> tile) & 1) & (first | previous))
    return [tile for tile in range(TILES) if not effective[tile]]


# per-bit toggles and high time over the dump
def vcd_stats(path, from_ps, to_ps, scope):
    handle = open(path)
    scale = 1
    scopes = []
    names = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
            text = text.replace("$end", "").strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            scale = int(match.group(1)) * dict(s=10**12, ms=10**9, us=10**6, ns=10**3, ps=1, fs=0)[match.group(2)]
            if scale == 0:
                raise SystemExit("%s: femtosecond timescale not handled" % path)
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb, ranged = width - 1, 0, False
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb, lsb, ranged = int(bounds[0]), int(bounds[-1]), True
            path_name = ".".join(scopes + [name])
            names.setdefault(code, []).append((path_name, width, msb, lsb, ranged))
        elif words[0] == "$enddefinitions":
            break

    width_of = {code: entries[0][1] for code, entries in names.items()}
    value = {code: 0 for code in names}
    unknown = {code: 0 for code in names}
    toggles = {code: {} for code in names}
    high = {code: {} for code in names}
    since = {code: {} for code in names}
    now = 0
    start = None
    last = None

    def change(code, new, new_unknown):
        old = value[code]
        diff = (old ^ new) | (unknown[code] ^ new_unknown)
        if not diff:
            return
        counts = toggles[code]
        highs = high[code]
        times = since[code]
        bit = 0
        while diff:
            if diff & 1:
                counts[bit] = counts.get(bit, 0) + 1
                if (old >> bit) & 1:
                    highs[bit] = highs.get(bit, 0) + now - times.get(bit, start)
                times[bit] = now
            diff >>= 1
            bit += 1
        value[code] = new
        unknown[code] = new_unknown

    for line in handle:
        head = line[0]
        if head == "#":
            now = int(line[1:]) * scale
            if start is None:
                start = now
                if start > from_ps:
                    raise SystemExit("%s: dump starts at %d ps, after the window opens at %d ps" % (path, start, from_ps))
            last = now
            continue
        if head == "$":
            if line.startswith("$dumpvars") or line.startswith("$end"):
                continue
            if line.startswith("$dumpoff"):
                break
            continue
        if head in "bB":
            text, code = line[1:].split()
        elif head in "01xXzZ":
            text, code = head, line[1:].strip()
        else:
            continue
        if code not in value:
            continue
        width = width_of[code]
        if len(text) < width:
            pad = text[0] if text[0] in "xXzZ" else "0"
            text = pad * (width - len(text)) + text
        number = int(text.translate(str.maketrans("xXzZ", "0000")), 2)
        unknown_bits = int(text.translate(str.maketrans("01xXzZ", "001111")), 2)
        if start is None or now == start:
            value[code] = number
            unknown[code] = unknown_bits
            continue
        change(code, number, unknown_bits)

    if start is None:
        raise SystemExit("%s: no value changes" % path)
    if start > from_ps or (last is not None and last > to_ps):
        raise SystemExit("%s: dump runs from %d to %d ps, outside the window %d to %d"
                         % (path, start, last, from_ps, to_ps))
    span = to_ps - from_ps
    prefix = scope + "."
    stats = {}
    for code, entries in names.items():
        for path_name, width, msb, lsb, ranged in entries:
            if not path_name.startswith(prefix):
                continue
            short = path_name[len(prefix):]
            for position in range(width):
                index = msb - position if msb >= lsb else msb + position
                bit = width - 1 - position
                count = toggles[code].get(bit, 0)
                high_ps = high[code].get(bit, 0)
                if (value[code] >> bit) & 1:
                    high_ps += to_ps - since[code].get(bit, start)
                name = "%s[%d]" % (short, index) if ranged else short
                unknown_now = (unknown[code] >> bit) & 1
                stats[name] = (count, high_ps, unknown_now)
    return stats, span


def write_stats(path, stats, from_ps, to_ps):
    with open(path, "w") as handle:
        handle.write("window %d %d\n" % (from_ps, to_ps))
        for name in sorted(stats):
            count, high_ps, unknown_now = stats[name]
            handle.write("%s %d %d %d\n" % (name, count, high_ps, unknown_now))


def read_stats(path):
    stats = {}
    with open(path) as handle:
        _, from_ps, to_ps = handle.readline().split()
        for line in handle:
            name, count, high_ps, unknown_now = line.split()
            stats[name] = (int(count), int(high_ps), int(unknown_now))
    return stats, int(from_ps), int(to_ps)


def canonical(cell):
    return SUFFIX.sub("", cell.replace("\\", "")).replace("/", ".")


def multiplier_inputs(stats, tile):
    prefix = "g_tile[%d].u_tile." % tile
    pattern = re.compile(r"g_group\[\d+\]\.u_group\.g_tap\[\d+\]\.u_tap\.(\w+)\[(\d+)\]$")
    for name in stats:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name[len(prefix):])
        if not match:
            continue
        port, bit = match.group(1), int(match.group(2))
        if port in MULTIPLIER_PORTS or (port == "coef" and bit in COEF_MULTIPLIER_BITS):
            yield name


def command_window(args):
    from_ps, to_ps, first, last = window(args.folder, args.period_ps)
    print("%d %d %d %d" % (from_ps, to_ps, first, last))


def command_disabled(args):
    print(" ".join(str(tile) for tile in disabled_tiles(args.folder)))


def command_stats(args):
    stats, _ = vcd_stats(args.vcd, args.from_ps, args.to_ps, args.scope)
    write_stats(args.out, stats, args.from_ps, args.to_ps)
    unknown = sum(1 for value in stats.values() if value[2])
    print("stats %s bits %d unknown_at_end %d" % (args.out, len(stats), unknown))


def command_toggles(args):
    stats, _, _ = read_stats(args.stats)
    failed = False
    total = 0
    for tile in args.tiles:
        names = sorted(multiplier_inputs(stats, tile))
        moving = [name for name in names if stats[name][0]]
        count = sum(stats[name][0] for name in names)
        unknown = sum(1 for name in names if stats[name][2])
        total += len(names)
        print("tile %d multiplier inputs %d toggles %d unknown %d" % (tile, len(names), count, unknown))
        for name in moving[:10]:
            print("  toggles %s %d" % (name, stats[name][0]))
        if not names or moving:
            failed = True
    with open(args.pins, "w") as handle:
        for tile in args.tiles:
            for name in sorted(multiplier_inputs(stats, tile)):
                parts = name.split(".")
                instance = ".".join(parts[:-1])
                # g_tile[i].u_tile.g_group[g].u_group.g_tap[t].u_tap.port[b]
                pieces = instance.split(".")
                hierarchy = "/".join(".".join(pieces[k:k + 2]) for k in range(0, len(pieces), 2))
                handle.write("%s/%s\n" % (hierarchy, parts[-1]))
    print("rtl multiplier inputs %d in tiles %s" % (total, " ".join(map(str, args.tiles))))
    return 1 if failed else 0


# registers of the netlist against the dump
def command_annotate(args):
    registers = [line.split() for line in open(args.registers) if line.strip()]
    gates = [line.split() for line in open(args.gates) if line.strip()]
    ports = [line.split() for line in open(args.ports) if line.strip()]
    for run, stats_path, out_path in zip(args.runs, args.stats, args.out):
        stats, from_ps, to_ps = read_stats(stats_path)
        cycles = (to_ps - from_ps) / args.period_ps
        matched = 0
        missing = []
        with open(out_path, "w") as handle:
            for cell, pin in registers:
                name = canonical(cell)
                # a kit cell placed in the rtl (synchronizer stages) is dumped with its own pins
                if name + "." + pin in stats:
                    count, high_ps, _ = stats[name + "." + pin]
                    duty = high_ps / (to_ps - from_ps)
                elif name in stats:
                    count, high_ps, _ = stats[name]
                    duty = high_ps / (to_ps - from_ps)
                    if pin.upper().startswith("QN"):
                        duty = 1.0 - duty
                else:
                    missing.append(cell)
                    continue
                matched += 1
                handle.write("set_power_activity -pins [get_pins {%s/%s}] -activity %.6g -duty %.6g\n"
                             % (cell, pin, count / cycles, duty))
            gated = 0
            for cell, pin in gates:
                name = canonical(cell) + "." + pin
                if name in stats:
                    gated += 1
                    count, high_ps, _ = stats[name]
                    handle.write("set_power_activity -pins [get_pins {%s/%s}] -activity %.6g -duty %.6g\n"
                                 % (cell, pin, count / cycles, high_ps / (to_ps - from_ps)))
            inputs = 0
            for (port,) in ports:
                if port in stats:
                    inputs += 1
                    count, high_ps, _ = stats[port]
                    handle.write("set_power_activity -input_ports [get_ports {%s}] -activity %.6g -duty %.6g\n"
                                 % (port, count / cycles, high_ps / (to_ps - from_ps)))
        share = 100.0 * matched / len(registers) if registers else 0.0
        print("match %s registers %d matched %d (%.2f%%) clock_gates %d of %d input_bits %d of %d"
              % (run, len(registers), matched, share, gated, len(gates), inputs, len(ports)))
        for cell in missing[:10]:
            print("  unmatched %s" % cell)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    item = commands.add_parser("window")
    item.add_argument("folder")
    item.add_argument("period_ps", type=int)
    item.set_defaults(run=command_window)

    item = commands.add_parser("disabled")
    item.add_argument("folder")
    item.set_defaults(run=command_disabled)

    item = commands.add_parser("stats")
    item.add_argument("vcd")
    item.add_argument("from_ps", type=int)
    item.add_argument("to_ps", type=int)
    item.add_argument("out")
    item.add_argument("--scope", default="tb_enc_lane.dut")
    item.set_defaults(run=command_stats)

    item = commands.add_parser("toggles")
    item.add_argument("stats")
    item.add_argument("pins")
    item.add_argument("tiles", type=int, nargs="+")
    item.set_defaults(run=command_toggles)

    item = commands.add_parser("annotate")
    item.add_argument("--registers", required=True)
    item.add_argument("--gates", required=True)
    item.add_argument("--ports", required=True)
    item.add_argument("--period-ps", type=float, required=True)
    item.add_argument("--runs", nargs="+", required=True)
    item.add_argument("--stats", nargs="+", required=True)
    item.add_argument("--out", nargs="+", required=True)
    item.set_defaults(run=command_annotate)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
