import math
import sys

from openroad import Design, Tech
import odb

# A clock gate in front of a wide register group (a FIFO word, a line
# register) would get a subtree of several buffer levels below it and run
# hundreds of ps behind gates of a few registers. Each such gate is cloned
# so that no gate drives more than GROUP registers, and the registers are
# split between the clones by location. The clones share the gate's clock,
# enable and test enable, so the logic is unchanged.
GROUP = 24

# A gate drives its registers with no buffer below it (cts.tcl), so its
# registers must also lie close together. Registers spread over a few
# hundred um by their data paths gave 201.7 ps clock edges at TT on fcc6c10
# against a limit of 60 ps. A group is halved across its longer side until
# the shortest tree through its clock pins and its gate is at most MAX_SPAN:
# 24 clock pins (11 fF) and 45 um of wire (8 fF) give ICGx5 about 45 ps at TT.
MAX_SPAN = 45.0


def span(points, dbu):
    """Length of the shortest rectilinear spanning tree through the points, in um."""
    remaining = [location for _, location in points]
    centre = (sum(x for x, _ in remaining) // len(remaining), sum(y for _, y in remaining) // len(remaining))
    distance = {index: abs(x - centre[0]) + abs(y - centre[1]) for index, (x, y) in enumerate(remaining)}
    total = 0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        x0, y0 = remaining[nearest]
        for index in distance:
            x, y = remaining[index]
            distance[index] = min(distance[index], abs(x - x0) + abs(y - y0))
    return total / dbu


def compact(group, dbu):
    if len(group) < 2 or span(group, dbu) <= MAX_SPAN:
        return [group]
    xs = [location[0] for _, location in group]
    ys = [location[1] for _, location in group]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(group, key=lambda point: point[1][axis])
    half = len(ordered) // 2
    return compact(ordered[:half], dbu) + compact(ordered[half:], dbu)


input_db, output_db = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
added = 0
for gate in gates:
    output = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in output.getITerms() if iterm.isInputSignal() or iterm.getSigType() == "CLOCK"]
    sinks = [iterm for iterm in sinks if iterm.getInst() != gate]
    points = [(iterm, iterm.getInst().getLocation()) for iterm in sinks]
    if len(sinks) <= GROUP and span(points, dbu) <= MAX_SPAN:
        continue

    # Strips across the group's longer side, then runs along each strip.
    xs = [location[0] for _, location in points]
    ys = [location[1] for _, location in points]
    wide = (max(xs) - min(xs)) >= (max(ys) - min(ys))
    count = math.ceil(len(sinks) / GROUP)
    strips = max(1, round(math.sqrt(count)))
    points.sort(key=lambda point: point[1][0] if wide else point[1][1])
    per_strip = math.ceil(len(points) / strips)
    groups = []
    for start in range(0, len(points), per_strip):
        strip = sorted(points[start:start + per_strip], key=lambda point: point[1][1] if wide else point[1][0])
        for first in range(0, len(strip), GROUP):
            groups += compact(strip[first:first + GROUP], dbu)

    # The first group stays on the original gate, which moves to its centre.
    first_group = groups[0]
    gate.setLocation(sum(location[0] for _, location in first_group) // len(first_group),
                     sum(location[1] for _, location in first_group) // len(first_group))
    inputs = {name: gate.findITerm(name).getNet() for name in ("CLK", "ENA", "SE")}
    for index, group in enumerate(groups[1:], start=1):
        clone = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_split{index}")
        for name, net in inputs.items():
            clone.findITerm(name).connect(net)
        net = odb.dbNet_create(block, f"{output.getName()}_split{index}")
        net.setSigType("CLOCK")
        clone.findITerm("GCLK").connect(net)
        for iterm, _ in group:
            iterm.disconnect()
            iterm.connect(net)
        x = sum(location[0] for _, location in group) // len(group)
        y = sum(location[1] for _, location in group) // len(group)
        clone.setLocation(x, y)
        clone.setPlacementStatus("PLACED")
        region = gate.getRegion()
        if region is not None:
            region.addInst(clone)
        added += 1
    print(f"clock_gates: {gate.getName()} {len(sinks)} registers over {len(groups)} gates")

print(f"clock_gates: {added} gates added")
odb.write_db(block.getDataBase(), output_db)
