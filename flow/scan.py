"""Usage:
    openroad -python flow/scan.py swap IN.odb OUT.odb [--report FILE]
    openroad -python flow/scan.py stitch IN.odb OUT.odb [--report FILE]
    openroad -python flow/scan.py restitch IN.odb OUT.odb [--report FILE]
"""

import argparse
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

# CHAIN PLAN
# Each clock domain owns fixed chain numbers. The constraints time each
# chain's scan ports on the same clock, so the two tables must agree.
CHAINS = {
    "rd_fclk0": [0, 1, 2],
    "rd_fclk1": [3, 4, 5],
    "core_clk": list(range(6, 31)),
    "ctl_clk": [31],
}
DOMAIN_ORDER = ["rd_fclk0", "rd_fclk1", "ctl_clk", "core_clk"]
MAX_CHAIN = 800
SYNC_MODULES = {"msc_sync", "msc_reset_sync"}
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
REMOVABLE = re.compile(r"^(BUF|TIEHI|TIELO)")
SCAN_OUT_BUFFER = "BUFx4f_ASAP7_75t_R"

# The fabric epoch flops stay off the chains. A shift would overwrite them,
# and a fabric response from before the shift could then match the new epoch.
# The registered reset that advances them stays off too: on a chain it took
# the shifted bits while the reset was high, and the epoch advanced once for
# each 0 among them (gate-level run reset_core on the routed netlist of 2d08cc1).
OFF_CHAIN = re.compile(r"^u_fab_port/(epoch_q|reset_q)")


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "")


def module_base(inst):
    module = inst.getModule()
    if module is None:
        return ""
    return module.getName().split("$")[0]


def is_synchronizer(inst):
    return module_base(inst) in SYNC_MODULES


def find_port(block, name):
    # Bus bits are stored escaped by some readers and plain by others.
    bterm = block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    if bterm is None:
        fail(f"port {name} is missing")
    return bterm


def port_net(block, name):
    bterm = find_port(block, name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def check_hierarchy(block):
    top = block.getTopModule()
    for inst in block.getInsts():
        module = inst.getModule()
        if module is not None and module != top:
            return
    fail("the database holds no module hierarchy, so synchronizers can't be found")


# SWAP
def swap(block, report):
    check_hierarchy(block)
    db = block.getDb()
    scan_enable = port_net(block, "scan_en")
    counts = defaultdict(int)
    skipped = []

    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()
        match = PLAIN_FLOP.match(master)
        if not match:
            if inst.getMaster().isBlock():
                counts["macros"] += 1
            elif master.startswith(("DFF", "SDF", "DHL", "DLL")):
                counts[f"kept {master}"] += 1
                if not master.startswith("DFFASRHQN") and not SCAN_FLOP.match(master):
                    skipped.append(inst.getName())
            continue
        if is_synchronizer(inst):
            counts["kept synchronizer flops"] += 1
            continue
        if OFF_CHAIN.match(plain_name(inst.getName())):
            counts["kept off the chains"] += 1
            continue

        drive, flavour = match.groups()
        scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
        if scan_master is None:
            fail(f"SDFHx{drive}_ASAP7_75t_{flavour} is not in the libraries")

        name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
        if nets.get("QN") is None:
            fail(f"{plain_name(name)} drives nothing")
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        module = inst.getModule()

        # The new flop takes a temporary name, so that the old one can be
        # removed first and its name passed on unchanged.
        scan_inst = odb.dbInst_create(block, scan_master, name + "_scan", False, module)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan_inst.findITerm(pin).connect(nets[pin])
        scan_inst.findITerm("SE").connect(scan_enable)

        # Until the chains are stitched, each scan input takes the flop's own
        # output, which keeps the pin driven without adding a cell.
        scan_inst.findITerm("SI").connect(nets["QN"])
        if status != "NONE":
            scan_inst.setOrient(orient)
            scan_inst.setLocation(*location)
            scan_inst.setPlacementStatus(status)
        odb.dbInst_destroy(inst)
        scan_inst.rename(name)
        counts["swapped"] += 1

    lines = [f"{key} {value}" for key, value in sorted(counts.items())]
    lines += [f"unscanned {plain_name(name)}" for name in skipped]
    write_report(report, lines)
    if skipped:
        fail(f"{len(skipped)} flops have no scan twin, listed in {report}")


# CLOCK DOMAINS
def clock_sources(net, memo, trail=()):
    # Clock ports that reach a net, through buffers, inverters, muxes and the
    # clock pin of a clock gate.
    key = net.getId()
    if key in memo:
        return memo[key]
    if key in trail:
        fail(f"clock loop through {plain_name(net.getName())}")
    found = set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            found.add(bterm.getName())
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        driver = term.getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            inputs = [driver.findITerm("CLK")]
        elif master.startswith(("DFF", "SDF", "DHL", "DLL")) or driver.getMaster().isBlock():
            fail(f"{plain_name(net.getName())} is clocked from {plain_name(driver.getName())}")
        else:
            inputs = [pin for pin in driver.getITerms() if pin.isInputSignal()]
        for pin in inputs:
            if pin.getNet() is not None:
                found |= clock_sources(pin.getNet(), memo, trail + (key,))
    memo[key] = found
    return found


def domain_of(inst, memo):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        fail(f"{plain_name(inst.getName())} has no clock")
    sources = clock_sources(net, memo)
    for domain in DOMAIN_ORDER:
        if domain in sources:
            return domain
    fail(f"{plain_name(inst.getName())} is clocked by none of {', '.join(DOMAIN_ORDER)}")


# CHAIN ORDER
def order_chain(flops):
    # A chain runs south down the west half of its strip and back north up
    # the east half, so that it starts and ends near the scan pins.
    by_x = sorted(flops, key=lambda flop: (flop.getLocation()[0], flop.getLocation()[1]))
    middle = len(by_x) // 2
    down = sorted(by_x[:middle], key=lambda flop: -flop.getLocation()[1])
    up = sorted(by_x[middle:], key=lambda flop: flop.getLocation()[1])
    return down + up


def order_by_leaf(flops):
    # After the clock tree, flops that share a clock net follow each other, so
    # that most shift paths see no skew and need no hold buffer. The groups
    # run in the order of the location chain, entered at their first member.
    located = order_chain(flops)
    rank = {flop.getId(): index for index, flop in enumerate(located)}
    groups = defaultdict(list)
    for flop in located:
        groups[flop.findITerm("CLK").getNet().getId()].append(flop)
    ordered = sorted(groups.values(), key=lambda group: rank[group[0].getId()])
    return [flop for group in ordered for flop in group]


def split_domain(flops, count):
    by_x = sorted(flops, key=lambda flop: (flop.getLocation()[0], flop.getLocation()[1]))
    size, extra = divmod(len(by_x), count)
    strips = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        strips.append(by_x[start:end])
        start = end
    return strips


def pin_x(block, name):
    for pin in find_port(block, name).getBPins():
        box = pin.getBBox()
        return (box.xMin() + box.xMax()) // 2
    return None


def remove_dead_drivers(net, port):
    # Ties and buffers that fed a scan output before stitching drive nothing
    # afterwards and are removed. Logic there means that the RTL drove the
    # scan output, which stitching would silently cut off.
    while net is not None and not net.getBTerms():
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if loads or not drivers:
            return
        driver = drivers[0].getInst()
        if len(drivers) != 1 or not REMOVABLE.match(driver.getMaster().getName()):
            fail(f"{port} was driven by {plain_name(driver.getName())}, not by a tie")
        inputs = [term.getNet() for term in driver.getITerms() if term.isInputSignal()]
        odb.dbInst_destroy(driver)
        odb.dbNet_destroy(net)
        net = inputs[0] if inputs else None


def input_net(block, name):
    # A port buffer already behind the scan input is kept, and the chain
    # starts at its output.
    net = port_net(block, name)
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        buffered = loads[0].getInst().findITerm("Y").getNet()
        if buffered is not None:
            return buffered
    return net


def connect_output(bterm, net, port):
    # A port buffer already in front of the scan output is kept, and only its
    # input moves to the chain. Once the chain's last flop also feeds logic
    # through that buffer, the buffer stays with the logic and the port moves.
    old_net = bterm.getNet()
    drivers = [term for term in old_net.getITerms() if term.isOutputSignal()] if old_net else []
    shared = old_net is not None and any(term.isInputSignal() for term in old_net.getITerms())
    if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("BUF") and not shared:
        buffer_input = drivers[0].getInst().findITerm("A")
        old_net = buffer_input.getNet()
        buffer_input.disconnect()
        buffer_input.connect(net)
    else:
        bterm.disconnect()
        # A net left behind under the port's name would be joined to the
        # port in a Verilog netlist.
        if old_net is not None and plain_name(old_net.getName()) == port:
            old_net.rename(port.replace("[", "_").replace("]", "") + "_logic")
        port_buffer(bterm, net, port)
    remove_dead_drivers(old_net, port)


def port_buffer(bterm, net, port):
    # The chain's last flop also drives logic, so the port gets a buffer of
    # its own, placed at the port and legalized with the next placement.
    block = bterm.getBlock()
    base = port.replace("[", "_").replace("]", "")
    master = block.getDataBase().findMaster(SCAN_OUT_BUFFER)
    if master is None:
        fail(f"no master {SCAN_OUT_BUFFER}")
    buffer = odb.dbInst_create(block, master, f"{base}_buffer")
    port_side = odb.dbNet_create(block, f"{base}_port")
    if buffer is None or port_side is None:
        fail(f"{port}: its buffer or net already exists")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(port_side)
    bterm.connect(port_side)
    for supply in ("VDD", "VSS"):
        supply_net = block.findNet(supply)
        if supply_net is None:
            fail(f"no {supply} net for the buffer of {port}")
        buffer.findITerm(supply).connect(supply_net)
    core = block.getCoreArea()
    box = bterm.getBBox()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")


def remove_dead_buffers(nets):
    # Buffers that electrical repair put on a shift path drive nothing once
    # the chain is reordered, and are removed with their nets.
    removed = 0
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
            continue
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            continue
        driver = drivers[0].getInst()
        pending += [term.getNet() for term in driver.getITerms() if term.isInputSignal() and term.getNet()]
        odb.dbInst_destroy(driver)
        odb.dbNet_destroy(net)
        removed += 1
    return removed


# STITCH
def stitch(block, report, order=order_chain):
    check_hierarchy(block)
    memo = {}
    domains = defaultdict(list)
    for inst in block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        if is_synchronizer(inst):
            fail(f"synchronizer flop {plain_name(inst.getName())} is a scan flop")
        if not inst.isPlaced():
            fail(f"{plain_name(inst.getName())} is not placed")
        domains[domain_of(inst, memo)].append(inst)

    for domain, flops in domains.items():
        if domain not in CHAINS:
            fail(f"no chains are planned for {domain}")
        # A domain over its chains' capacity is still stitched, with longer
        # chains, so that the flow goes on. The chain-length target is held
        # by flow/check_floorplan.py, which fails on it.
        if len(flops) > MAX_CHAIN * len(CHAINS[domain]):
            print(f"scan: {domain} has {len(flops)} scan flops, more than {len(CHAINS[domain])} chains of {MAX_CHAIN}",
                  file=sys.stderr)

    lines = ["chain domain flops inverting first last"]
    old_nets = []
    for domain in DOMAIN_ORDER:
        numbers = CHAINS[domain]
        flops = domains.get(domain, [])
        strips = split_domain(flops, len(numbers))
        placed = [number for number in numbers if pin_x(block, f"scan_in[{number}]") is not None]
        if len(placed) == len(numbers):
            numbers = sorted(numbers, key=lambda number: pin_x(block, f"scan_in[{number}]"))

        for number, strip in zip(numbers, strips):
            scan_in = input_net(block, f"scan_in[{number}]")
            out_bterm = find_port(block, f"scan_out[{number}]")
            if not strip:
                fail(f"chain {number} of {domain} has no flops")

            chain = order(strip)
            previous = scan_in
            for flop in chain:
                shift_in = flop.findITerm("SI")
                if shift_in.getNet() is not None:
                    old_nets.append(shift_in.getNet())
                shift_in.disconnect()
                shift_in.connect(previous)
                previous = flop.findITerm("QN").getNet()

            connect_output(out_bterm, previous, f"scan_out[{number}]")

            inverting = "yes" if len(chain) % 2 else "no"
            lines.append(f"{number} {domain} {len(chain)} {inverting} "
                         f"{plain_name(chain[0].getName())} {plain_name(chain[-1].getName())}")

    removed = remove_dead_buffers(old_nets)
    if removed:
        print(f"scan: {removed} buffers left without loads by the new order removed")
    lines[1:] = sorted(lines[1:], key=lambda line: int(line.split()[0]))
    longest = max(int(line.split()[2]) for line in lines[1:])
    lines.append(f"total {sum(len(flops) for flops in domains.values())} longest {longest}")
    write_report(report, lines)
    if longest > MAX_CHAIN:
        print(f"scan: a chain has {longest} flops, more than {MAX_CHAIN}", file=sys.stderr)


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + ["..."] + lines[-2:]) if len(lines) > 8 else "\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["swap", "stitch", "restitch"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report")
    args = parser.parse_args()
    report = args.report or {
        "swap": "build/flow/reports/scan_swap.txt",
        "stitch": "build/flow/reports/scan_chains.txt",
        "restitch": "build/flow/reports/scan_chains_restitched.txt",
    }[args.step]

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()
    if block is None:
        fail(f"{args.input} holds no design")

    if args.step == "swap":
        swap(block, report)
    elif args.step == "stitch":
        stitch(block, report)
    else:
        stitch(block, report, order_by_leaf)
    design.writeDb(args.output)


if __name__ == "__main__":
    main()
