import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from south_band import DATA_PATH_FILL, MACRO_HALO, MAX_FILL, PIN_ROOM, SCAN_FLOP, SouthPlan, find_master, master_area, members  # noqa: E402

SUPPLY = ("POWER", "GROUND")
BUFFER_PREFIXES = ("BUF", "INV", "HB")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
DATA_PATH = "read_data_path"


def lane_regions(plan):
    """Name, box in um and hierarchy prefix of every lane region."""
    regions = []
    for channel in (0, 1):
        regions.append((f"read_lane{channel}", plan.read_box[channel], f"u_pc_rd{channel}/u_lane/"))
        regions.append((f"launch_block{channel}", plan.launch_box[channel], f"u_pc_wr{channel}/"))
    return regions


# Each region's members are kept in a group of the same name, the form that
# the placers read. Hierarchy prefixes are stored on the region, so that
# members can be added again after a step that replaces instances.
def create(block):
    dbu = block.getDbUnitsPerMicron()
    plan = SouthPlan(block)
    print(plan.describe())
    for name, box, prefix in lane_regions(plan):
        region = odb.dbRegion_create(block, name)
        region.setRegionType("EXCLUSIVE")
        x0, y0, x1, y1 = (int(round(value * dbu)) for value in box)
        odb.dbBox_create(region, x0, y0, x1, y1)
        odb.dbGroup_create(region, name)
        odb.dbStringProperty_create(region, "members", prefix)
    gather_members(block, buffers=True)
    create_data_path(block)

    # The forwarding gate is fixed at the centre of its launch block, so that
    # data and clock leave from matched distances.
    for channel in (0, 1):
        gates = [inst for inst in members(block, f"u_pc_wr{channel}/u_forward_gate/")
                 if inst.getMaster().getName().startswith("ICG")]
        if len(gates) != 1:
            raise SystemExit(f"regions: expected one clock gate under u_pc_wr{channel}/u_forward_gate, "
                             f"found {len(gates)}")
        gate = gates[0]
        x0, y0, x1, y1 = plan.launch_box[channel]
        gate_width = gate.getMaster().getWidth() / dbu
        column = round(((x0 + x1 - gate_width) / 2 - plan.core[0]) / plan.site_width)
        row = round(((y0 + y1) / 2 - plan.core[1]) / plan.row_height)
        y = int(round((plan.core[1] + row * plan.row_height) * dbu))
        gate.setOrient(row_orientation(block, y))
        gate.setLocation(int(round((plan.core[0] + column * plan.site_width) * dbu)), y)
        gate.setPlacementStatus("FIRM")


# READ-BUFFER DATA PATH
# The response select and the three half-line selects take all four SRAMs'
# 1,024 read bits. Placed by their sinks, they drew those bits across the
# south half to the mesh egress, both write lanes and the fabric port, and
# global routing overflowed there. They are held in the read buffer's
# channel, with the write-data selects and the line registers that feed the
# SRAMs, so that only their 512 + 3 x 256 result bits leave it.
def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getName().startswith(SEQUENTIAL_PREFIXES)


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY or iterm.getNet() is None:
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            yield iterm


def forward_cone(nets, found):
    """Combinational read-buffer cells forward from nets, up to registers."""
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or sequential(inst) or not inst.getName().startswith("u_rbuf/"):
                continue
            found[inst.getName()] = inst
            nets += [out.getNet() for out in signal_iterms(inst, output=True)]


def data_path_members(block, srams):
    """Logic of the read buffer between its line registers and its SRAMs:
    the select cone forward from the read pins, the write-data cone back
    from the write pins, the registers that start the latter, the metadata
    half selects forward from those registers, and every cell that lies
    between members on both sides."""
    found = {}
    forward_cone([iterm.getNet() for sram in srams for iterm in signal_iterms(sram, output=True)], found)
    nets = [iterm.getNet() for sram in srams for iterm in signal_iterms(sram, output=False)
            if iterm.getMTerm().getName().startswith("wd_in")]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() or not inst.getName().startswith("u_rbuf/"):
                continue
            found[inst.getName()] = inst
            if not sequential(inst):
                nets += [pin.getNet() for pin in signal_iterms(inst, output=False)]

    # The metadata half selects read the line registers and leave the read
    # buffer, so that 512 bits leave the region where the registers' 1,024
    # did. Placed outside, they filled the channel above the region, and
    # global routing overflowed along its top edge (6c11556).
    registers = [inst for inst in found.values() if sequential(inst) and not inst.getMaster().isBlock()]
    forward_cone([out.getNet() for inst in registers for out in signal_iterms(inst, output=True)], found)

    # A cell that is driven by a member and drives only members lies on a
    # path between the two cones (the bypass of write data into the
    # response select) and joins too.
    changed = True
    while changed:
        changed = False
        for inst in list(found.values()):
            for pin in signal_iterms(inst, output=False):
                for iterm in pin.getNet().getITerms():
                    driver = iterm.getInst()
                    if not iterm.isOutputSignal() or driver.getName() in found or sequential(driver) \
                            or not driver.getName().startswith("u_rbuf/"):
                        continue
                    outputs = list(signal_iterms(driver, output=True))
                    loads = [load.getInst().getName() for out in outputs for load in out.getNet().getITerms()
                             if load.isInputSignal()]
                    if any(out.getNet().getBTerms() for out in outputs) or not all(name in found for name in loads):
                        continue
                    fed = any(source.isOutputSignal() and source.getInst().getName() in found
                              for input_pin in signal_iterms(driver, output=False)
                              for source in input_pin.getNet().getITerms())
                    if fed:
                        found[driver.getName()] = driver
                        changed = True

    # The line registers' clock gates go with them. Left outside, they
    # crowded the region's edge and dropped 18 mV there in the placed IR
    # estimate, against about 5 mV around them.
    for inst in list(found.values()):
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            continue
        for iterm in clock.getNet().getITerms():
            driver = iterm.getInst()
            if iterm.isOutputSignal() and driver.getMaster().getName().startswith("ICG") \
                    and driver.getName().startswith("u_rbuf/"):
                found[driver.getName()] = driver
    return list(found.values())


def create_data_path(block):
    dbu = block.getDbUnitsPerMicron()
    srams = [inst for inst in members(block, "u_rbuf/") if inst.getMaster().isBlock()]
    if len(srams) != 4:
        raise SystemExit(f"regions: expected 4 read-buffer SRAMs, found {len(srams)}")

    # Between the facing pin edges, clear of their pin room, from the foot of
    # the lower SRAMs up to the fill, and at most to the top of the upper
    # SRAMs' write pins.
    west_edges, east_edges, pin_tops = [], [], []
    for sram in srams:
        box = sram.getBBox()
        pins = [iterm.getBBox() for iterm in signal_iterms(sram, output=True)]
        middle = (box.xMin() + box.xMax()) / 2
        if all(pin.xMin() > middle for pin in pins):
            west_edges.append(box.xMax())
        elif all(pin.xMax() < middle for pin in pins):
            east_edges.append(box.xMin())
        else:
            raise SystemExit(f"regions: {sram.getName()} has read pins on both edges")
        pin_tops += [iterm.getBBox().yMax() for iterm in signal_iterms(sram, output=False)
                     if iterm.getMTerm().getName().startswith("wd_in")]
    if len(west_edges) != 2 or len(east_edges) != 2:
        raise SystemExit("regions: the read-buffer SRAMs do not face one channel in pairs")
    clearance = int(round((MACRO_HALO + PIN_ROOM) * dbu))
    x0 = max(west_edges) + clearance
    x1 = min(east_edges) - clearance
    if x1 <= x0:
        raise SystemExit("regions: no room between the read buffer's pin edges")

    cells = data_path_members(block, srams)
    scan_area = master_area(find_master(block.getDataBase(), SCAN_FLOP), dbu)
    area = sum(scan_area if inst.getMaster().getName().startswith("DFF") else master_area(inst.getMaster(), dbu)
               for inst in cells)
    y0 = min(sram.getBBox().yMin() for sram in srams)
    height = min(max(pin_tops) - y0, int(round(area / DATA_PATH_FILL / ((x1 - x0) / dbu) * dbu)))
    y1 = y0 + height
    fill = area / ((x1 - x0) * height / dbu / dbu)
    print(f"regions: {DATA_PATH} {(x1 - x0) / dbu:.3f} x {height / dbu:.3f} um at x {x0 / dbu:.3f} y {y0 / dbu:.3f}, "
          f"{len(cells)} cells, {area:.1f} um2, fill {fill:.2f}")
    if fill > MAX_FILL:
        raise SystemExit(f"regions: {DATA_PATH} would be {fill:.2f} full, above {MAX_FILL}")

    region = odb.dbRegion_create(block, DATA_PATH)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, x0, y0, x1, y1)
    group = odb.dbGroup_create(region, DATA_PATH)
    for inst in cells:
        group.addInst(inst)


def lane_groups(block):
    groups = []
    for region in block.getRegions():
        prefix = odb.dbStringProperty_find(region, "members")
        if prefix is not None:
            groups.append((block.findGroup(region.getName()), prefix.getValue(), region))
    if len(groups) != 4:
        raise SystemExit(f"regions: {len(groups)} lane regions in the database, 4 expected")
    return groups


def gather_members(block, buffers):
    """Instances under a region's hierarchy prefix join its group. Buffers
    that a later step adds can carry the prefix and still drive a long wire
    far outside the region, so after creation they join only by their
    connections."""
    for group, prefix, region in lane_groups(block):
        added = 0
        for inst in members(block, prefix):
            if inst.getGroup() is not None:
                continue
            if not buffers and inst.getMaster().getName().startswith(BUFFER_PREFIXES):
                continue
            group.addInst(inst)
            added += 1
        print(f"regions: {region.getName():14s} {len(group.getInsts()):6d} cells ({added} added) under {prefix}")


def row_orientation(block, y):
    for row in block.getRows():
        if row.getOrigin()[1] == y:
            return row.getOrient()
    raise SystemExit(f"regions: no row at y = {y}")


def region_name(inst):
    group = inst.getGroup()
    if group is None or group.getRegion() is None:
        return None
    return group.getRegion().getName()


def port_in_region(bterm, box):
    for bpin in bterm.getBPins():
        pin = bpin.getBBox()
        if box.xMin() <= pin.xMin() and pin.xMax() <= box.xMax():
            return True
    return False


def join_buffers(block):
    """Buffers and inverters whose every connection is to one region's members
    or to ports under that region join it. Repeated until nothing moves, so
    chains of buffers join too. Called after every step that adds buffers."""
    gather_members(block, buffers=False)
    groups = {region.getName(): group for group, _, region in lane_groups(block)}
    boxes = {region.getName(): region.getBoundaries()[0] for _, _, region in lane_groups(block)}
    data_path = block.findGroup(DATA_PATH)
    if data_path is None:
        raise SystemExit(f"regions: no group {DATA_PATH} in the database")

    # The scan swap replaces the line registers, and the new flops belong to
    # no group, so the data path's members are found again after each step.
    srams = [inst for inst in members(block, "u_rbuf/") if inst.getMaster().isBlock()]
    added = 0
    for inst in data_path_members(block, srams):
        if inst.getGroup() is None:
            data_path.addInst(inst)
            added += 1
    print(f"regions: {DATA_PATH:14s} {len(data_path.getInsts()):6d} cells ({added} added)")
    groups[DATA_PATH] = data_path
    boxes[DATA_PATH] = data_path.getRegion().getBoundaries()[0]
    joined = {name: 0 for name in groups}
    changed = True
    while changed:
        changed = False
        for inst in block.getInsts():
            if inst.getGroup() is not None or not inst.getMaster().getName().startswith(BUFFER_PREFIXES):
                continue
            hold = inst.getName().split("/")[-1].startswith("hold")
            homes = set()
            for iterm in inst.getITerms():
                if iterm.getSigType() in SUPPLY or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                for other in net.getITerms():
                    if other.getInst() != inst:
                        homes.add(region_name(other.getInst()))
                for bterm in net.getBTerms():
                    owners = [name for name, box in boxes.items() if port_in_region(bterm, box)]
                    homes.add(owners[0] if owners else None)
            # Hold buffers join only a read lane, where they sit on the port
            # nets between pin and capture flop. Left outside, they stood
            # beside the lane's flanks, up to 50 um from their bits, which
            # spread the pin skew and crowded the port nets at the edges.
            # The data path region is left without them, to keep its room.
            if hold and not (len(homes) == 1 and None not in homes and next(iter(homes)).startswith("read_lane")):
                continue
            if len(homes) == 1 and None not in homes:
                home = homes.pop()
                groups[home].addInst(inst)
                joined[home] += 1
                changed = True
    for name, count in joined.items():
        print(f"regions: {count} buffers joined {name}")
    return joined


if __name__ == "__main__":
    from openroad import Design, Tech

    action, input_db, output_db = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(input_db)
    block = design.getBlock()
    if action == "create":
        create(block)
    elif action == "join":
        join_buffers(block)
    else:
        raise SystemExit(f"regions: unknown action {action}")
    design.writeDb(output_db)
