# Run with: openroad -python -no_init -exit scripts/check_floorplan.py --odb FILE --config flow/config.mk
import argparse
import os
import re
import sys

import odb

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd")
SRAM_LEF = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lef")

ROLES = {
    "mem_in0": {"MX"}, "mem_in1": {"MX"},
    "mem_dly0": {"R0", "MX", "MY", "R180"}, "mem_dly1": {"R0", "MX", "MY", "R180"},
    "mem_reorder": {"R0", "MX", "MY", "R180"}, "mem_resp": {"R0", "MX", "MY", "R180"},
    "mem_tail": {"R0", "MX", "MY", "R180"}, "mem_avg": {"R0", "MX", "MY", "R180"},
}
READ_CHANNEL = 60.0
OTHER_CHANNEL = 40.0
# The outline is set at RTL freeze for 46% with the tree and repair; global placement
# comes in below that, and a netlist that grows by more than two points fails.
MAX_UTILIZATION = 0.48
CLOCK_REACH = 2500.0
PASS_THROUGH_HEIGHT = 162.0
GRID = 0.005

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def read_config(path):
    settings = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        db = odb.read_db(db, args.odb)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef/sky130_fd_sc_hd.tlef"))
        odb.read_lef(db, os.path.join(PLATFORM, "lef/sky130_fd_sc_hd_merged.lef"))
        for name in sorted(os.listdir(SRAM_LEF)):
            if name.startswith("sky130_sram_") and "32x" in name:
                odb.read_lef(db, os.path.join(SRAM_LEF, name))
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def read_edges(block, inst):
    x1, y1, x2, y2 = box_um(block, inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("dout"):
            continue
        px1, py1, px2, py2 = box_um(block, iterm.getBBox())
        distance = {"W": px1 - x1, "E": x2 - px2, "S": py1 - y1, "N": y2 - py2}
        edges.add(min(distance, key=distance.get))
    return edges


def gap(a, b):
    """Free distance and direction between two boxes that face each other, or None."""
    ax1, ay1, ax2, ay2 = a
    bx1, by1, bx2, by2 = b
    if min(ay2, by2) > max(ay1, by1):
        if bx1 >= ax2:
            return bx1 - ax2, "E", "W"
        if ax1 >= bx2:
            return ax1 - bx2, "W", "E"
    if min(ax2, bx2) > max(ax1, bx1):
        if by1 >= ay2:
            return by1 - ay2, "N", "S"
        if ay1 >= by2:
            return ay1 - by2, "S", "N"
    return None


def judge(legal, ok, what):
    # Global placement leaves cells overlapping and short of their final rows, so where a
    # cell sits is only judged once the placement is legal; before that it is reported.
    if legal:
        check(ok, what)
    else:
        print(f"NOTE not judged before legalization: {what}")


def check_outline(block, settings):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    width = core[2] - core[0]
    height = core[3] - core[1]
    check(abs(width / height - 1.3) <= 0.01, f"core aspect {width / height:.3f} (1.3:1)")
    rows = list(block.getRows())
    if rows:
        real = box_um(block, block.getCoreArea())
        same = all(abs(p - q) < 0.01 for p, q in zip(real, core))
        check(same, f"core area {real} is the flow's CORE_AREA")
    return core


def check_macros(block, core):
    placed = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(?:^|[./])(mem_[a-z]+[0-9]?)(?:[./]|$)", inst.getName())
        role = match.group(1) if match else inst.getName()
        check(role in ROLES, f"macro {inst.getName()} has a known role")
        placed[role] = inst
    check(sorted(placed) == sorted(ROLES), f"all eight macros present ({len(placed)} found)")

    boxes = {}
    for role, inst in sorted(placed.items()):
        box = box_um(block, inst.getBBox())
        boxes[role] = box
        orient = inst.getOrient()
        check(orient in ROLES.get(role, set()), f"{role} orientation {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{role} is fixed ({inst.getPlacementStatus()})")
        on_grid = all(abs(v / GRID - round(v / GRID)) < 1e-6 for v in box)
        check(on_grid, f"{role} on the {GRID} um manufacturing grid")
        edges = read_edges(block, inst)
        margins = {"W": box[0] - core[0], "S": box[1] - core[1],
                   "E": core[2] - box[2], "N": core[3] - box[3]}
        for edge, margin in margins.items():
            need = READ_CHANNEL if edge in edges else OTHER_CHANNEL
            check(margin >= need - 0.01,
                  f"{role} {edge} edge {margin:.1f} um from the core edge (at least {need:.0f})")

    roles = sorted(boxes)
    for i, first in enumerate(roles):
        for second in roles[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])
            check(not overlap, f"{first} and {second} do not overlap")
            facing = gap(a, b)
            if facing is None or overlap:
                continue
            distance, edge_a, edge_b = facing
            reads = edge_a in read_edges(block, placed[first]) or \
                edge_b in read_edges(block, placed[second])
            need = READ_CHANNEL if reads else OTHER_CHANNEL
            check(distance >= need - 0.01,
                  f"channel {first}-{second} {distance:.1f} um (at least {need:.0f})")
    return placed


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x1, y1, x2, y2 = box_um(block, box)
            distance = {"W": x1 - die[0], "E": die[2] - x2, "S": y1 - die[1], "N": die[3] - y2}
            return min(distance, key=distance.get), box.getTechLayer().getName()
    return None, None


def check_pins(block):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer = pin_side(block, bterm)
        if name.startswith("smp"):
            want, want_layer = "N", None
        elif name.startswith("pt_in"):
            want, want_layer = "W", "met3"
        elif name.startswith("pt_out"):
            want, want_layer = "E", "met3"
        else:
            want, want_layer = "S", None
        if side != want or (want_layer and layer != want_layer):
            wrong.append(f"{name} on {side} {layer}")
    check(not wrong, "pin sides and layers" + (": " + ", ".join(wrong[:8]) if wrong else ""))


def check_layers(block, settings):
    check(settings.get("MAX_ROUTING_LAYER") == "met4",
          f"signals end at met4 (MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    check(settings.get("IO_PLACER_H") == "met3", "west and east pins on met3")
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > 4:
                    above.append(bterm.getName())
    check(not above, "no signal pin above met4")


def check_grid(block, core):
    core_width = core[2] - core[0]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            check(False, f"supply net {name} exists")
            continue
        straps = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "met5":
                    continue
                x1, y1, x2, y2 = box_um(block, box)
                if x2 - x1 >= 0.9 * core_width:
                    straps.append(y1)
        straps.sort()
        pitches = {round(b - a, 2) for a, b in zip(straps, straps[1:])}
        check(len(straps) >= 2 and pitches == {180.0},
              f"{name} full-width met5 straps at a 180 um pitch ({len(straps)} straps, pitches {sorted(pitches)})")
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not open_pins, f"every supply pin connected ({len(open_pins)} open)"
          + (": " + ", ".join(open_pins[:5]) if open_pins else ""))


def through_buffers(net, want_input, seen=None):
    """Registers on a net, looking through buffers, at their inputs or their outputs."""
    seen = seen if seen is not None else set()
    found = set()
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if want_input != iterm.isInputSignal():
            continue
        if inst.getMaster().isSequential():
            found.add(inst.getName())
        elif "buf" in inst.getMaster().getName():
            for other in inst.getITerms():
                if other.getSigType() == "SIGNAL" and other.getNet() is not None:
                    found |= through_buffers(other.getNet(), want_input, seen)
    return found


def payload_registers(block):
    found = set()
    for bterm in block.getBTerms():
        if bterm.getName().startswith("pt_in"):
            found |= through_buffers(bterm.getNet(), True)
        elif bterm.getName().startswith("pt_out"):
            found |= through_buffers(bterm.getNet(), False)
    return found


def check_cells(block, core, scan, legal=True):
    std = [i for i in block.getInsts() if not i.getMaster().isBlock()]
    cell_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                    for i in std if not i.getMaster().isFiller())
    macro_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                     for i in block.getInsts() if i.getMaster().isBlock())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    check(utilization <= MAX_UTILIZATION,
          f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2;"
          f" planned 46%, at most {100 * MAX_UTILIZATION:.0f}%)")

    placed = [i for i in std if i.getPlacementStatus() != "NONE" and i.getPlacementStatus() != "UNPLACED"]
    if not placed:
        print("NOTE no standard cell is placed, so clock reach and keep-outs are not judged")
    else:
        entry = block.findBTerm("clk_core")
        ex, ey = box_um(block, entry.getBBox())[:2] if entry else ((core[0] + core[2]) / 2, core[1])
        far = []
        for inst in placed:
            if inst.getMaster().isSequential():
                x, y = [microns(block, v) for v in inst.getLocation()]
                if abs(x - ex) + abs(y - ey) > CLOCK_REACH:
                    far.append(inst.getName())
        judge(legal, not far, f"every register within {CLOCK_REACH:.0f} um of the clock entry ({len(far)} beyond)"
              + (": " + ", ".join(far[:5]) if far else ""))

        blocked = []
        for blockage in block.getBlockages():
            if blockage.isSoft() or blockage.getMaxDensity() < 100.0 and blockage.getMaxDensity() > 0:
                continue
            bx1, by1, bx2, by2 = box_um(block, blockage.getBBox())
            for inst in placed:
                if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
                    continue
                x1, y1, x2, y2 = box_um(block, inst.getBBox())
                if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                    blocked.append(inst.getName())
        judge(legal, not blocked, f"no cell in a hard keep-out ({len(blocked)} found)"
              + (": " + ", ".join(blocked[:5]) if blocked else ""))

        top = core[3] - PASS_THROUGH_HEIGHT
        payload = payload_registers(block)
        strangers = [i.getName() for i in placed
                     if i.getMaster().isSequential() and i.getName() not in payload
                     and microns(block, i.getLocation()[1]) > top]
        judge(legal, not strangers, f"pass-through channel holds only the {len(payload)} payload registers"
              f" ({len(strangers)} others)" + (": " + ", ".join(strangers[:5]) if strangers else ""))

    if scan:
        flops = [i for i in std if i.getMaster().isSequential()
                 and not re.search(r"dlclkp|dlx|dlrtp|dlrbp|dlxb", i.getMaster().getName())]
        plain = [i for i in flops if not re.search(r"__s(df|edf)", i.getMaster().getName())]
        check(flops and not plain, f"scan flops: {len(flops) - len(plain)} of {len(flops)} registers"
              + (": " + ", ".join(f"{i.getName()} ({i.getMaster().getName()})" for i in plain[:5]) if plain else ""))
        check_chains(block, [i for i in flops if i not in plain])


THROUGH = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|dlxtn)")


def next_element(net, seen):
    # The scan output port, or the next scan flop or lockup latch, that a net reaches through
    # buffers; timing repair may hang the next flop's scan input behind a buffer of its own.
    # Only a scan_out port ends a chain: a flop that drives a functional output port through
    # its port buffer may stand anywhere in a chain.
    if any(b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out") for b in net.getBTerms()):
        return "port"
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
            return iterm.getInst()
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() not in ("A", "D"):
            continue
        inst = iterm.getInst()
        if not THROUGH.search(inst.getMaster().getName()) or inst.getName() in seen:
            continue
        seen.add(inst.getName())
        out = inst.findITerm("X") or inst.findITerm("Q")
        if out is not None and out.getNet() is not None:
            found = next_element(out.getNet(), seen)
            if found is not None:
                return found
    return None


def chain_from(block, net):
    # Follows one chain from a scan input, flop by flop, to a scan output.
    flops = []
    seen = set()
    while net is not None:
        found = next_element(net, seen)
        if found == "port":
            return flops, True
        if found is None or found.getName() in seen:
            return flops, False
        seen.add(found.getName())
        flops.append(found)
        out = found.findITerm("Q") or found.findITerm("Q_N")
        net = out.getNet() if out else None
    return flops, False


def check_chains(block, scan_flops):
    # Chains are stitched after global placement; until then each scan input is the flop's own
    # output and the chains are not judged.
    own = 0
    for inst in scan_flops:
        data = inst.findITerm("SCD")
        out = inst.findITerm("Q") or inst.findITerm("Q_N")
        if data and out and data.getNet() is not None and data.getNet() == out.getNet():
            own += 1
    if own == len(scan_flops):
        print("NOTE the scan chains are not stitched yet")
        return
    lengths = []
    members = set()
    broken = []
    for index in range(8):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            broken.append(index)
            continue
        flops, ends = chain_from(block, bterm.getNet())
        if not ends:
            broken.append(index)
        lengths.append(len(flops))
        members.update(f.getName() for f in flops)
    check(not broken, f"8 chains from scan_in to scan_out ({len(broken)} broken)")
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths or [0])} to {max(lengths or [0])}")
    check(len(members) == len(scan_flops), f"{len(members)} of {len(scan_flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--scan", action="store_true", help="require scan flops and connected supplies")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is globally placed: report cell positions, judge the rest")
    args = parser.parse_args()

    settings = read_config(args.config)
    db, block = load(args)
    core = check_outline(block, settings)
    check_macros(block, core)
    check_pins(block)
    check_layers(block, settings)
    if args.odb:
        check_grid(block, core)
        check_cells(block, core, args.scan, legal=not args.global_placement)

    print(f"{len(failures)} failure(s)")
    sys.exit(1 if failures else 0)


main()
