#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
SCAN_DATA = "SCD"
RESET = "RESET_B"


class Netlist:
    def __init__(self, text, outputs):
        self.text = text
        self.cells = {}                                  # instance -> cell
        self.pins = {}                                   # instance -> {pin: (net, start, end)}
        self.spans = {}                                  # instance -> (start, end) of its connections
        self.drivers = {}                                # net -> (instance, pin)
        self.loads = defaultdict(list)                   # net -> [(instance, pin)]
        self.aliases = {}                                # assigned net -> source net
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = name.strip()
            self.cells[name] = cell
            connections = {}
            for pin in CONNECTION.finditer(body):
                net = pin.group(2).strip()
                start = match.start(3) + pin.start(2)
                connections[pin.group(1)] = (net, start, start + len(pin.group(2)))
                if not net:
                    continue
                if pin.group(1) in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin.group(1))
                else:
                    self.loads[net].append((name, pin.group(1)))
            self.pins[name] = connections
            self.spans[name] = (match.start(3), match.end(3))
        for match in ASSIGN.finditer(text):
            self.aliases[match.group(1).strip()] = match.group(2).strip()
        self.outputs = outputs

    def net(self, instance, pin):
        entry = self.pins[instance].get(pin)
        return entry[0] if entry else None

    def is_flop(self, instance):
        return SCAN_DATA in self.pins[instance] or RESET in self.pins[instance]

    def inputs(self, instance):
        cell_outputs = self.outputs.get(self.cells[instance], ())
        return [pin for pin in self.pins[instance] if pin not in cell_outputs]

    def is_repeater(self, instance):
        cell = self.cells[instance]
        return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None

    def scan_successor(self, net):
        # The scan data pin or port that a flop output reaches through
        # buffers and inverters, with the number of inversions on the way.
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for assigned, source in self.aliases.items():
                if source == net:
                    found.append((assigned, None, inversions))
            for instance, pin in self.loads.get(net, ()):
                if pin == SCAN_DATA:
                    found.append((instance, pin, inversions))
                elif self.is_repeater(instance):
                    inverting = self.cells[instance].startswith("sg13g2_inv")
                    for output in self.outputs[self.cells[instance]]:
                        out_net = self.net(instance, output)
                        if out_net:
                            pending.append((out_net, inversions + inverting))
        return found

    def trace_chain(self, index):
        # Flops of chain INDEX in shift order, from its scan input port.
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        chain = []
        inversions = 0
        while True:
            successors = self.scan_successor(net)
            if not chain:
                successors = [entry for entry in successors if entry[1] == SCAN_DATA]
            if len(successors) != 1:
                names = [entry[0] for entry in successors]
                raise SystemExit(f"chain {index}: after {len(chain)} flops, {len(successors)} successors {names[:4]}")
            instance, pin, step = successors[0]
            inversions += step
            if pin is None:
                if instance != port:
                    raise SystemExit(f"chain {index}: ends at {instance}, not {port}")
                return chain, inversions % 2
            if instance in chain:
                raise SystemExit(f"chain {index}: loops at {instance}")
            chain.append(instance)
            outputs = [self.net(instance, pin) for pin in ("Q", "Q_N")]
            next_nets = [net for net in outputs if net and self.scan_successor(net)]
            if len(next_nets) != 1:
                raise SystemExit(f"chain {index}: {instance} feeds {len(next_nets)} scan paths")
            net = next_nets[0]
            if net == self.net(instance, "Q_N"):
                inversions += 1

    def fanin_flops(self, net):
        # Flops whose outputs reach NET through combinational cells, nearest first.
        flops = []
        pending = [net]
        seen = set()
        while pending:
            following = []
            for net in pending:
                net = self.aliases.get(net, net)
                if net in seen or net not in self.drivers:
                    continue
                seen.add(net)
                instance, _ = self.drivers[net]
                if self.is_flop(instance):
                    if instance not in flops:
                        flops.append(instance)
                    continue
                following += [self.net(instance, pin) for pin in self.inputs(instance)]
            pending = [net for net in following if net]
        return flops

    def holds_state(self, flop):
        # True where the flop's data input depends on its own output.
        return flop in self.fanin_flops(self.net(flop, "D"))

    def state_behind(self, net, depth=4):
        # The nearest flop with a reset that holds state, up to DEPTH flops
        # back from NET.
        layer = self.fanin_flops(net)
        seen = set()
        for _ in range(depth):
            for flop in layer:
                if self.net(flop, RESET) and self.holds_state(flop):
                    return flop
            seen.update(layer)
            following = []
            for flop in layer:
                following += [found for found in self.fanin_flops(self.net(flop, "D"))
                              if found not in seen and found not in following]
            layer = following
        return None


def pin_bits(netlist, instance, pin):
    # The nets on a pin, least significant bit first, each with its place in
    # the text. A bus pin is connected by a concatenation, which the scalar
    # parse above does not read.
    start, end = netlist.spans[instance]
    opening = re.compile(r"\.%s\(\s*" % re.escape(pin)).search(netlist.text, start, end)
    if opening is None:
        sys.exit(f"{instance} has no pin {pin}")
    closing = netlist.text.find(")", opening.end(), end)
    if closing < 0:
        sys.exit(f"{instance} pin {pin}: connection not closed")
    content_start = opening.end()
    content = netlist.text[content_start:closing]
    if content.startswith("{"):
        content_start += 1
        content = content[1:content.rindex("}")]
    bits = []
    offset = content_start
    for element in content.split(","):
        stripped = element.strip()
        place = offset + element.index(stripped) if stripped else offset
        offset += len(element) + 1
        if not stripped or ":" in stripped or re.match(r"\d+'", stripped) and not stripped.startswith("1'"):
            sys.exit(f"{instance} pin {pin}: element '{stripped}' is not one bit")
        bits.append((stripped, place, place + len(stripped)))
    return bits[::-1]


def macro_pin(netlist, instance, spec):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", spec)
    if match is None:
        sys.exit(f"pin {spec} is neither NAME nor NAME[BIT]")
    if match.group(1) in netlist.outputs.get(netlist.cells[instance], ()):
        sys.exit(f"{spec} is an output of {instance}")
    bits = pin_bits(netlist, instance, match.group(1))
    index = int(match.group(2) or 0)
    if index >= len(bits) or match.group(2) is None and len(bits) != 1:
        sys.exit(f"{instance} pin {match.group(1)} has {len(bits)} bits, so {spec} does not name one")
    return bits[index]


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in MODULE.finditer(text):
            names = []
            for declaration in OUTPUT.finditer(module.group(3)):
                names += [name.strip() for name in declaration.group(1).split(",") if name.strip()]
            outputs[module.group(1)] = set(names)
    return outputs


def apply(text, edits):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def pin_edit(netlist, instance, pin, net):
    # An escaped name ends at white space, so one is kept after it.
    _, start, end = netlist.pins[instance][pin]
    return (start, end, net + " " if net.startswith("\\") else net)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault put in.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell and macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--skip-flop", type=int, metavar="CHAIN",
                       help="link the middle flop's scan input past its predecessor, so the chain is one flop short")
    fault.add_argument("--swap-links", type=int, nargs=2, metavar=("CHAIN", "CHAIN"),
                       help="exchange the middle links of two chains")
    fault.add_argument("--free-reset", metavar="PORT",
                       help="tie inactive the reset of the nearest state-holding flop behind an output port")
    fault.add_argument("--swap-pins", nargs=3, metavar=("INSTANCE", "PIN", "PIN"),
                       help="exchange the nets on two input pins or bus bits of one instance, e.g. A_ADDR[3] A_ADDR[4]")
    fault.add_argument("--report", action="store_true", help="only print every chain as traced")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text, read_outputs(args.models))
    if not netlist.cells:
        sys.exit(f"no instances in {args.netlist}")

    if args.report:
        for index in range(args.chains):
            chain, inverted = netlist.trace_chain(index)
            print(f"chain {index}: {len(chain)} flops, {'inverting' if inverted else 'not inverting'}")
        return

    edits = []
    if args.skip_flop is not None:
        chain, _ = netlist.trace_chain(args.skip_flop)
        middle = len(chain) // 2
        skipped, follower = chain[middle - 1], chain[middle]
        edits.append(pin_edit(netlist, follower, SCAN_DATA, netlist.net(skipped, SCAN_DATA)))
        print(f"chain {args.skip_flop}: {follower} now follows the predecessor of {skipped}, "
              f"{len(chain)} -> {len(chain) - 1} flops")
    elif args.swap_pins:
        wanted, first_pin, second_pin = args.swap_pins
        found = [name for name in netlist.cells if name.lstrip("\\") == wanted.lstrip("\\")]
        if len(found) != 1:
            sys.exit(f"no instance {wanted} in {args.netlist}")
        instance = found[0]
        first, second = macro_pin(netlist, instance, first_pin), macro_pin(netlist, instance, second_pin)
        if first[0] == second[0]:
            sys.exit(f"{first_pin} and {second_pin} of {instance} carry the same net {first[0]}")
        for (net, start, end), (other, _, _) in ((first, second), (second, first)):
            edits.append((start, end, other + " " if other.startswith("\\") else other))
        print(f"{wanted}: {first_pin} ({first[0]}) and {second_pin} ({second[0]}) exchanged")
    elif args.swap_links:
        first, second = [netlist.trace_chain(index)[0] for index in args.swap_links]
        first_flop = first[len(first) // 2]
        second_flop = second[len(second) // 2]
        edits.append(pin_edit(netlist, first_flop, SCAN_DATA, netlist.net(second_flop, SCAN_DATA)))
        edits.append(pin_edit(netlist, second_flop, SCAN_DATA, netlist.net(first_flop, SCAN_DATA)))
        print(f"chains {args.swap_links[0]} and {args.swap_links[1]}: scan inputs of {first_flop} "
              f"and {second_flop} exchanged")
    else:
        port_net = netlist.aliases.get(args.free_reset, args.free_reset)
        if port_net not in netlist.drivers:
            sys.exit(f"no driver for port {args.free_reset}")
        flop = netlist.state_behind(port_net)
        if flop is None:
            sys.exit(f"no state-holding flop with a reset behind {args.free_reset}")
        edits.append(pin_edit(netlist, flop, RESET, "1'b1"))
        print(f"{args.free_reset}: reset of {flop} tied inactive")

    with open(args.out, "w") as handle:
        handle.write(apply(text, edits))


if __name__ == "__main__":
    main()
