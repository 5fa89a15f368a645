# Scan chain stitching by location

import argparse
import os
import re
import sys

import numpy
import odb

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")


def plain(name):
    return name.replace("\\", "")


def is_scan_flop(master):
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def is_flop(master):
    return any(master.findMTerm(pin) is not None for pin in ("CLK", "CLK_N")) and \
        master.findMTerm("Q") is not None and not CLOCK_GATE.search(master.getName())


def driver(net):
    """Input port or output pin that drives the net, or None."""
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def single_input(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return pins[0] if len(pins) == 1 else None


def clock_root(iterm):
    """Port that clocks a pin, traced through buffers, inverters and clock gates.

    Returns (port name, inversions) or (None, reason)."""
    inversions = 0
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None, "unconnected clock pin"
        source = driver(net)
        if source is None:
            return None, f"undriven clock net {plain(net.getName())}"
        if isinstance(source, odb.dbBTerm):
            return plain(source.getName()), inversions
        inst = source.getInst()
        name = inst.getMaster().getName()
        if CLOCK_GATE.search(name):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.search(name) or INVERTER.search(name):
            if INVERTER.search(name):
                inversions += 1
            net = single_input(inst).getNet()
        else:
            return None, f"clock from {plain(inst.getName())} ({name})"
    return None, "clock trace too deep"


def reaches(iterm, bterm):
    """True when the pin is driven from the port, through buffers only."""
    net = iterm.getNet()
    for _ in range(50):
        if net is None:
            return False
        source = driver(net)
        if source is None:
            return False
        if isinstance(source, odb.dbBTerm):
            return source.getName() == bterm.getName()
        if not BUFFER.search(source.getInst().getMaster().getName()):
            return False
        net = single_input(source.getInst()).getNet()
    return False


def root_net(bterm):
    """Net that carries a port's signal to most of its loads, past any port buffers."""
    best = (bterm.getNet(), -1)
    stack = [bterm.getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        others = 0
        for iterm in loads(net):
            inst = iterm.getInst()
            if BUFFER.search(inst.getMaster().getName()):
                stack += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
            else:
                others += 1
        if others >= best[1]:
            best = (net, others)
    return best[0]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_constant(net):
    """True when the net is tied (tie cell or supply)."""
    if net is None:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    source = driver(net)
    return isinstance(source, odb.dbITerm) and TIE.search(source.getInst().getMaster().getName()) is not None


def synchronizer_pairs(flops, reset):
    """First stages of the reset synchronizers, each with the flop it feeds.

    A first stage has a tied D, takes the reset port through buffers only, and its Q reaches
    exactly one pin, the D of the next flop."""
    pairs = {}
    for inst in flops:
        pin = inst.findITerm("RESET_B") or inst.findITerm("SET_B")
        if pin is None or not reaches(pin, reset) or not is_constant(inst.findITerm("D").getNet()):
            continue
        q_net = inst.findITerm("Q").getNet()
        if q_net is None:
            continue
        sinks = [iterm for iterm in loads(q_net) if iterm.getInst() != inst]
        if len(sinks) == 1 and sinks[0].getMTerm().getName() == "D" and is_flop(sinks[0].getInst().getMaster()):
            pairs[inst.getName()] = sinks[0].getInst()
    return pairs


def prune(block, net):
    """Remove a net left without loads, and any buffer or tie cell that only fed it."""
    while net is not None and not loads(net) and not list(net.getBTerms()):
        source = driver(net)
        odb.dbNet_destroy(net)
        net = None
        if source is None:
            break
        inst = source.getInst()
        name = inst.getMaster().getName()
        outputs_used = any(iterm.getNet() is not None for iterm in inst.getITerms()
                           if iterm.isOutputSignal() and iterm != source)
        if BUFFER.search(name) or INVERTER.search(name):
            upstream = single_input(inst).getNet()
            odb.dbInst_destroy(inst)
            net = upstream
        elif TIE.search(name) and not outputs_used:
            odb.dbInst_destroy(inst)


def serpentine(items, columns, reverse=False):
    """Order items (x, y, insts) up one column and down the next, west to east."""
    items = sorted(items, key=lambda item: (item[0], item[1]))
    total = sum(len(item[2]) for item in items)
    order = []
    start = 0
    done = 0
    for column in range(columns):
        target = round(total * (column + 1) / columns)
        end = start
        count = done
        while end < len(items) and count < target:
            count += len(items[end][2])
            end += 1
        order.append(items[start:end])
        start, done = end, count
    if reverse:
        order.reverse()
    return [item for index, group in enumerate(order)
            for item in sorted(group, key=lambda item: item[1], reverse=(index % 2 == 1))]


def shorten(items, neighbours=8, passes=20):
    """Shorten a path of items by 2-opt and single-item moves, keeping both ends in place.

    Items stay whole, so a synchronizer's stages stay adjacent and in order."""
    count = len(items)
    if count < 4:
        return items
    x = numpy.array([item[0] for item in items])
    y = numpy.array([item[1] for item in items])

    def distance(a, b):
        return abs(x[a] - x[b]) + abs(y[a] - y[b])

    near = []
    for node in range(count):
        reach = numpy.abs(x - x[node]) + numpy.abs(y - y[node])
        near.append([int(other) for other in numpy.argsort(reach)[1:neighbours + 1]])
    path = list(range(count))
    where = list(range(count))
    for _ in range(passes):
        improved = False

        # Reverse a stretch where two edges cross
        for node in range(count):
            for other in near[node]:
                i, j = sorted((where[node], where[other]))
                if j - i < 2:
                    continue
                if j <= count - 2 and {path[i], path[j]} == {node, other}:
                    gain = distance(path[i], path[i + 1]) + distance(path[j], path[j + 1]) - \
                        distance(path[i], path[j]) - distance(path[i + 1], path[j + 1])
                    if gain > 1e-6:
                        path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                        for position in range(i + 1, j + 1):
                            where[path[position]] = position
                        improved = True
                        continue
                if i >= 1 and {path[i], path[j]} == {node, other}:
                    gain = distance(path[i - 1], path[i]) + distance(path[j - 1], path[j]) - \
                        distance(path[i - 1], path[j - 1]) - distance(path[i], path[j])
                    if gain > 1e-6:
                        path[i:j] = path[i:j][::-1]
                        for position in range(i, j):
                            where[path[position]] = position
                        improved = True

        # Move one item next to a near neighbour
        for node in range(count):
            i = where[node]
            if i == 0 or i == count - 1:
                continue
            before, after = path[i - 1], path[i + 1]
            gain = distance(before, node) + distance(node, after) - distance(before, after)
            best = None
            for other in near[node]:
                j = where[other]
                for a, b in ((j - 1, j), (j, j + 1)):
                    if a < 0 or b >= count or i in (a, b):
                        continue
                    cost = distance(path[a], node) + distance(node, path[b]) - distance(path[a], path[b])
                    if cost < gain - 1e-6 and (best is None or cost < best[0]):
                        best = (cost, path[a], path[b])
            if best is not None:
                path.pop(i)
                position = path.index(best[1])
                path.insert(position + 1, node)
                low = min(i, position)
                for index in range(low, count):
                    where[path[index]] = index
                improved = True
        if not improved:
            break
    return [items[node] for node in path]


def has_async_reset(inst):
    """True when the flop has a reset or set pin that is not tied off, as it is on spare flops."""
    for pin in ("RESET_B", "SET_B"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None and not is_constant(iterm.getNet()):
            return True
    return False


def end_on_reset_flop(chain, synchronizer_stages, port):
    """End the chain on a flop with a working reset or set, so that scan_out is known once reset is
    applied. The flop nearest the tail that has one, and is no synchronizer stage, moves to the end."""
    if has_async_reset(chain[-1]):
        return chain
    for index in range(len(chain) - 1, -1, -1):
        inst = chain[index]
        if has_async_reset(inst) and inst.getName() not in synchronizer_stages:
            print(f"scan_stitch: chain {port} ends on {plain(inst.getName())}, moved from position "
                  f"{index} of {len(chain)}, since {plain(chain[-1].getName())} has no reset")
            return chain[:index] + chain[index + 1:] + [inst]
    sys.exit(f"scan_stitch: chain {port} has no flop with a reset to end on")


def split_stripes(items, sizes):
    """Cut items sorted west to east into stripes of the given flop counts."""
    items = sorted(items, key=lambda item: (item[0], item[1]))
    stripes = []
    index = 0
    carry = 0
    for size in sizes:
        stripe = []
        count = 0
        while index < len(items) and count < size - carry:
            stripe.append(items[index])
            count += len(items[index][2])
            index += 1
        carry = count - (size - carry)
        stripes.append(stripe)
    stripes[-1].extend(items[index:])
    return stripes


def supply_nets(block):
    """Power and ground nets by the cell pins that they feed."""
    nets = {}
    for net in sorted(block.getNets(), key=lambda net: net.getName() not in ("VPWR", "VGND")):
        if net.getSigType() == "POWER":
            nets.setdefault("VPWR", net)
            nets.setdefault("VPB", net)
        elif net.getSigType() == "GROUND":
            nets.setdefault("VGND", net)
            nets.setdefault("VNB", net)
    return nets


def connect_supplies(inst, supplies):
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if iterm.getNet() is None and name in supplies:
            iterm.connect(supplies[name])


def bus_bterm(block, base, bit):
    for name in (f"{base}\\[{bit}\\]", f"{base}[{bit}]"):
        bterm = block.findBTerm(name)
        if bterm is not None:
            return bterm
    return None


def pin_x(bterm):
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        return (box.xMin() + box.xMax()) / 2
    return None


def main():
    from openroad import Design, Tech

    # Calling convention:
    #   openroad -python -exit flow/scan_stitch.py IN.odb OUT.odb [--report FILE] [options]
    # IN.odb and OUT.odb default to $INPUT and $OUTPUT.
    parser = argparse.ArgumentParser(prog="scan_stitch.py")
    parser.add_argument("input", nargs="?", default=os.environ.get("INPUT"))
    parser.add_argument("output", nargs="?", default=os.environ.get("OUTPUT"))
    parser.add_argument("--report", default=os.environ.get("SCAN_STITCH_REPORT"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-chains", type=int, default=7)
    parser.add_argument("--register-clock", default="aclk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--column-width", type=float, default=25.0,
                        help="width of one serpentine column in um")
    parser.add_argument("--output-buffer", default="sky130_fd_sc_hd__buf_2")
    args = parser.parse_args()
    if not args.input or not args.output:
        parser.error("input and output databases are required")

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    db = design.getDb()
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    errors = []

    # Collect scan flops and their clocks
    flops = []
    plain_flops = 0
    domains = {args.clock: [], args.register_clock: []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flop(master):
            continue
        if not is_scan_flop(master):
            plain_flops += 1
            continue
        flops.append(inst)
        if master.findMTerm("CLK") is None:
            errors.append(f"{plain(inst.getName())}: falling-edge flop ({master.getName()})")
            continue
        root, inversions = clock_root(inst.findITerm("CLK"))
        if root is None:
            errors.append(f"{plain(inst.getName())}: {inversions}")
        elif root not in domains:
            errors.append(f"{plain(inst.getName())}: clocked from {root}")
        elif inversions % 2:
            errors.append(f"{plain(inst.getName())}: inverted clock from {root}")
        else:
            domains[root].append(inst)
    print(f"scan_stitch: {len(flops)} scan flops, {len(domains[args.clock])} on {args.clock}, "
          f"{len(domains[args.register_clock])} on {args.register_clock}, {plain_flops} flops without scan")

    # Find synchronizer first stages
    reset = block.findBTerm(args.reset)
    if reset is None:
        sys.exit(f"scan_stitch: no port {args.reset}")
    pairs = synchronizer_pairs(flops, reset)
    for first, second in pairs.items():
        print(f"scan_stitch: synchronizer {plain(first)} -> {plain(second.getName())}")
    for first, second in pairs.items():
        owner = [name for name, members in domains.items() if second in members]
        if not owner or block.findInst(first) not in domains[owner[0]]:
            errors.append(f"synchronizer {plain(first)}: stages on different clocks")
    if errors:
        for error in errors[:50]:
            print(f"scan_stitch: ERROR {error}")
        sys.exit(f"scan_stitch: {len(errors)} errors")

    # Group each synchronizer's stages so that they stay adjacent
    seconds = {second.getName() for second in pairs.values()}

    def items_of(members):
        items = []
        for inst in members:
            if inst.getName() in seconds:
                continue
            x, y = centre(inst)
            group = [inst]
            if inst.getName() in pairs:
                group.append(pairs[inst.getName()])
            items.append((x, y, group))
        return items

    # Order the chains
    column = args.column_width * dbu
    clock_items = items_of(domains[args.clock])
    count = len(domains[args.clock])
    chains_on_clock = args.clock_chains
    sizes = [round(count * (k + 1) / chains_on_clock) - round(count * k / chains_on_clock)
             for k in range(chains_on_clock)]
    stripes = split_stripes(clock_items, sizes)
    ports = list(range(chains_on_clock))
    scan_in_x = [pin_x(bus_bterm(block, args.scan_in, k)) for k in ports]
    if all(x is not None for x in scan_in_x):
        ports.sort(key=lambda k: scan_in_x[k])
    chains = {}
    for stripe, port in zip(stripes, ports):
        chains[port] = stripe
    chains[chains_on_clock] = items_of(domains[args.register_clock])

    ordered = {}
    for port, items in chains.items():
        if not items:
            sys.exit(f"scan_stitch: chain {port} would be empty")
        width = max(item[0] for item in items) - min(item[0] for item in items)
        columns = max(2, 2 * round(width / (2 * column)))
        scan_in_bterm = bus_bterm(block, args.scan_in, port)
        scan_out_bterm = bus_bterm(block, args.scan_out, port)
        if scan_in_bterm is None or scan_out_bterm is None:
            sys.exit(f"scan_stitch: no port {args.scan_in}[{port}] or {args.scan_out}[{port}]")
        x_in, x_out = pin_x(scan_in_bterm), pin_x(scan_out_bterm)
        reverse = x_in is not None and x_out is not None and x_in > x_out
        chain = [inst for item in shorten(serpentine(items, columns, reverse)) for inst in item[2]]
        ordered[port] = end_on_reset_flop(chain, set(pairs) | seconds, port)

    # Find the scan enable
    scan_enable = block.findBTerm(args.scan_enable)
    if scan_enable is None or scan_enable.getNet() is None:
        sys.exit(f"scan_stitch: no net on port {args.scan_enable}")
    scan_enable_net = root_net(scan_enable)
    output_buffer = db.findMaster(args.output_buffer)
    supplies = supply_nets(block)

    # Free every scan input
    for inst in flops:
        inst.findITerm("SCD").disconnect()

    # Stitch each chain
    total_wire = 0.0
    report = []
    for port in sorted(ordered):
        chain = ordered[port]
        scan_in_bterm = bus_bterm(block, args.scan_in, port)
        scan_out_bterm = bus_bterm(block, args.scan_out, port)

        # Connect the chain input, after the port buffer if there is one
        net = scan_in_bterm.getNet()
        if net is None:
            net = odb.dbNet_create(block, scan_in_bterm.getName())
            scan_in_bterm.connect(net)
        net = root_net(scan_in_bterm)
        # A scan input has no load when the ports are buffered, so it has no port buffer yet: give it
        # one beside its pin, so that no port meets a flop directly (sign-off's port_buffers)
        if net.getId() == scan_in_bterm.getNet().getId():
            name = f"scan_in_{port}_buffer"
            buffer = block.findInst(name) or odb.dbInst_create(block, output_buffer, name)
            box = next(iter(scan_in_bterm.getBPins())).getBBox()
            buffer.setLocation(int((box.xMin() + box.xMax()) / 2), int((box.yMin() + box.yMax()) / 2))
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("A").connect(net)
            net = block.findNet(f"{name}_net") or odb.dbNet_create(block, f"{name}_net")
            buffer.findITerm("X").connect(net)
            connect_supplies(buffer, supplies)
        previous = None
        wire = 0.0
        for inst in chain:
            inst.findITerm("SCD").connect(net)
            sce = inst.findITerm("SCE")
            if not reaches(sce, scan_enable):
                sce.disconnect()
                sce.connect(scan_enable_net)
            q_net = inst.findITerm("Q").getNet()
            if q_net is None:
                q_net = odb.dbNet_create(block, inst.getName() + "_scan_q")
                inst.findITerm("Q").connect(q_net)
            if previous is not None:
                (x0, y0), (x1, y1) = centre(previous), centre(inst)
                wire += abs(x1 - x0) + abs(y1 - y0)
            previous = inst
            net = q_net

        # Drive the chain output through a buffer, reusing the one that held it low
        port_net = scan_out_bterm.getNet()
        source = driver(port_net) if port_net is not None else None
        if isinstance(source, odb.dbITerm) and BUFFER.search(source.getInst().getMaster().getName()):
            buffer = source.getInst()
            buffer_input = single_input(buffer)
            old = buffer_input.getNet()
            buffer_input.disconnect()
            if old is not None:
                prune(block, old)
            buffer_input.connect(net)
        else:
            if isinstance(source, odb.dbITerm):
                source.disconnect()
                inst = source.getInst()
                if TIE.search(inst.getMaster().getName()) and \
                        not any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal()):
                    odb.dbInst_destroy(inst)
            if port_net is None:
                port_net = odb.dbNet_create(block, scan_out_bterm.getName())
                scan_out_bterm.connect(port_net)
            name = f"scan_out_{port}_buffer"
            buffer = block.findInst(name) or odb.dbInst_create(block, output_buffer, name)
            x, y = centre(previous)
            buffer.setLocation(int(x), int(y))
            buffer.setPlacementStatus("PLACED")
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(port_net)
        connect_supplies(buffer, supplies)

        clock = args.clock if port < chains_on_clock else args.register_clock
        total_wire += wire
        print(f"scan_stitch: chain {port} on {clock}: {len(chain)} flops, "
              f"{wire / dbu / 1000:.1f} mm between flops, "
              f"first {plain(chain[0].getName())}, last {plain(chain[-1].getName())}")
        report.append((port, clock, chain))

    lengths = [len(ordered[port]) for port in range(chains_on_clock)]
    print(f"scan_stitch: {args.clock} chains {min(lengths)} to {max(lengths)} flops, "
          f"{total_wire / dbu / 1000:.1f} mm between flops in all")

    # Write the chain listing
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# Written by flow/scan_stitch.py: chain, clock, position, flop\n")
            for port, clock, chain in report:
                for position, inst in enumerate(chain):
                    handle.write(f"{port} {clock} {position} {plain(inst.getName())}\n")
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
