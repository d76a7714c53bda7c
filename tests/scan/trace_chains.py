#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN", "CO", "S"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NotConnected(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.driver = {}
        self.cells = []
        self.memo = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + b.lower() for b in bits]


class Parser:
    def __init__(self, stream):
        self.stream = list(stream)
        self.at = 0

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else None

    def take(self, expected=None):
        token = self.stream[self.at]
        self.at += 1
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r}")
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, module):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.bits(module)
                if self.take() == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        width = module.widths.get(token)
        if width is None:
            return [token]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_to(";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                width = None
                while self.peek() in ("wire", "reg", "signed"):
                    self.take()
                if self.peek() == "[":
                    width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.bits(module)
                self.take("=")
                right = self.bits(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.driver[target] = ("alias", source)
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                self.skip_to(";")
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.bits(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.cells.append((cell, name, pins))


def connect(modules):
    for module in modules.values():
        for cell, name, pins in module.cells:
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    out = sub.ports.get(pin) == "output"
                else:
                    out = pin in OUTPUT_PINS
                if not out:
                    continue
                msb, lsb = sub.widths.get(pin, (0, 0)) if sub is not None else (0, 0)
                step = -1 if msb >= lsb else 1
                for i, bit in enumerate(bits):
                    sub_bit = f"{pin}[{msb + step * i}]" if sub is not None and pin in sub.widths else pin
                    module.driver[bit] = ("cell", cell, name, pins, sub_bit)


def pin_bit(sub, pins, port_bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port_bit)
    if match and match.group(1) in sub.widths:
        port, index = match.group(1), int(match.group(2))
        msb, lsb = sub.widths[port]
        offset = (msb - index) if msb >= lsb else (index - msb)
        return pins.get(port, [None] * (offset + 1))[offset]
    return (pins.get(port_bit) or [None])[0]


def trace(modules, module, net):
    start = net
    if start in module.memo:
        return module.memo[start]
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net is None or net.startswith("const"):
            raise NotConnected(f"tied to {net[len('const'):]}" if net else "left open")
        base = net.split("[")[0]
        if module.ports.get(base) == "input" or module.ports.get(net) == "input":
            module.memo[start] = (net, flops, inversions)
            return module.memo[start]
        if net in seen:
            raise NotConnected(f"loops back to net {net} in {module.name}")
        seen.add(net)
        driver = module.driver.get(net)
        if driver is None:
            raise NotConnected(f"net {net} in {module.name} has no driver")
        if driver[0] == "alias":
            net = driver[1]
            continue
        _, cell, name, pins, out_bit = driver
        sub = modules.get(cell)
        if sub is not None:
            port, sub_flops, sub_inversions = trace(modules, sub, out_bit)
            flops += [f"{name}/{flop}" for flop in sub_flops]
            inversions += sub_inversions
            net = pin_bit(sub, pins, port)
        elif cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = (pins.get("SI") or [None])[0]
        elif re.match(r"(BUF|HB)", cell):
            net = (pins.get("A") or [None])[0]
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = (pins.get("A") or [None])[0]
        elif re.match(r"TIE(LO|HI)", cell):
            raise NotConnected(f"tied to {'0' if 'LO' in cell else '1'} by {cell} {name}")
        else:
            raise NotConnected(f"net {net} is driven by {cell} {name}")


def flip_flops(modules, module, path=""):
    scan = []
    other = {}
    for cell, name, _ in module.cells:
        if cell.startswith("SDFH"):
            scan.append(path + name)
        elif cell in modules:
            sub_scan, sub_other = flip_flops(modules, modules[cell], f"{path}{name}/")
            scan += sub_scan
            for key, count in sub_other.items():
                other[key] = other.get(key, 0) + count
        elif re.match(r"(DFF|SDF|ASYNC_DFF)", cell) and not cell.startswith("DFFASRHQN"):
            other[cell] = other.get(cell, 0) + 1
    return scan, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    # netlists
    modules = {}
    for path in args.netlist:
        try:
            with open(path) as handle:
                modules.update(Parser(tokens(handle.read())).modules())
        except (OSError, SyntaxError, IndexError, ValueError) as error:
            sys.exit(f"SCAN FAIL cannot read {path}: {error}")
    if args.top not in modules:
        sys.exit(f"SCAN FAIL module {args.top} not found")
    connect(modules)
    top = modules[args.top]
    for port in ("scan_in", "scan_out"):
        msb, lsb = top.widths.get(port, (0, 0))
        if port not in top.ports or abs(msb - lsb) + 1 != args.chains:
            sys.exit(f"SCAN FAIL {args.top} has no {port}[{args.chains - 1}:0]")

    # chains
    errors = []
    lengths = []
    inverts = []
    on_chain = {}
    for chain in range(args.chains):
        try:
            port, flops, inversions = trace(modules, top, f"scan_out[{chain}]")
            if port != f"scan_in[{chain}]":
                raise NotConnected(f"scan_out[{chain}] leads back to {port}")
            if not flops:
                raise NotConnected(f"length 0, scan_out[{chain}] comes straight from {port}")
        except NotConnected as reason:
            errors.append(f"chain {chain} not connected: {reason}")
            lengths.append(0)
            inverts.append(0)
            continue
        for flop in flops:
            if flop in on_chain:
                errors.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        print(f"chain {chain} length {len(flops)} inversions {inversions}")

    # scan cells off the chains
    cells, other = flip_flops(modules, top)
    missing = [cell for cell in cells if cell not in on_chain]
    print(f"scan cells {len(cells)} on chains {len(on_chain)}")
    for cell in missing[:10]:
        print(f"off chain {cell}")
    if missing and not errors:
        errors.append(f"{len(missing)} scan cells are on no chain")

    # the reset synchronizers are the only flip-flops allowed off the chains,
    # and they are the only DFFASRHQN cells
    if other:
        listing = ", ".join(f"{cell} {count}" for cell, count in sorted(other.items()))
        errors.append(f"{sum(other.values())} flip-flops are not scan cells ({listing})")

    # lengths for the testbench
    with open(args.header, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write("localparam [32*CHAINS-1:0] LENGTHS = {%s};\n"
                     % ", ".join(f"32'd{length}" for length in reversed(lengths)))
        handle.write("localparam [CHAINS-1:0] INVERTS = %d'b%s;\n"
                     % (args.chains, "".join(str(bit) for bit in reversed(inverts))))

    for error in errors:
        print(f"SCAN FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
