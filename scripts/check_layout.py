import collections
import fnmatch
import os
import re
import subprocess
import sys

import odb

usage = """usage: openroad -python -exit scripts/check_layout.py LEVEL LAYOUT SETTINGS [LEF ...] [--stage [NAME=]PATH ...]
  LEVEL     lpm_tile or castlebar_lpm
  LAYOUT    placed or routed DEF (or ODB) of that level
  SETTINGS  the level's flow configuration (config.mk)
  LEF       further abstracts, beside the kit's and the settings' ADDITIONAL_LEFS
  --stage   a further stage's layout, checked for barred cells and, once routed, for the
            tile's utilization; NAME is by default the file's name without its stage
            number (2_floorplan.def is floorplan)
A layout counts as routed when more than half of its signal nets carry wires."""

# targets by level
# The tile is sized for 52% after routing. The clock tree and timing repair add 2 to 16
# points after placement (2.3 in run T11), so a placed tile outside 36% to 50% misses
# the final figure. The die-area limit is only a ceiling, so a routed tile is held to
# within 2 points of the 52% here.
levels = {
    "lpm_tile": {
        "final_utilization": 52.0,
        "pins": [("*", "south")],
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "bands": True,
        "tiles": False,
        "bumps": False,
    },
    "castlebar_lpm": {
        "final_utilization": None,
        "pins": [("key_*", "west"), ("clk", "west"), ("rst_n", "west"), ("res_*", "east"),
                 ("rp_*", "south"), ("reg_clk", "south"), ("reg_rst_n", "south"), ("scan_*", "south")],
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "bands": False,
        "tiles": True,
        "bumps": True,
    },
}
growth_points = (2.0, 16.0)
routed_points = 2.0
bump_pitch = 50.0
early_bar_script = "bar_cells.tcl"
# The scan swap and the clock-gate wrappers place scan flops and clock gates on
# purpose, and the list bars them only from repair, so they are not counted.
uncounted_cells = ("SDF*", "ICG*", "FILLER*", "TAPCELL*", "DECAP*")
chain_limit = 3000
synchronizer_first_stage = re.compile(r"sync\.first_stage")
reset_synchronizer = re.compile(r"reset_sync\.")
sram_masters = ("fakeram", "fakeregfile")

failures = []


def report(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def give_up(reason):
    print(f"FAIL {reason}\nCHECK_LAYOUT FAIL")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def settings_of(path, names):
    """Values of the settings, as make expands them."""
    rule = "\n".join(["__settings:", *[f"\t@echo '{name}=$({name})'" for name in names]]) + "\n"
    run = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "-f", "-", "__settings"],
                         input=rule, capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        give_up(f"settings: make could not read {path}: {run.stderr.strip()}")
    return dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)


def load(layout, lefs):
    database = odb.dbDatabase.create()
    for lef in lefs:
        if not os.path.exists(lef):
            give_up(f"layout: no LEF {lef}")
        odb.read_lef(database, lef)
    if layout.endswith(".odb"):
        database = odb.read_db(database, layout)
    else:
        odb.read_def(database.getTech(), layout)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        give_up(f"layout: {layout} holds no design")
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND")


def output_terms(master):
    return [term for term in master.getMTerms() if term.getIoType() == "OUTPUT" and term.getSigType() not in ("POWER", "GROUND")]


def input_terms(master):
    return [term for term in master.getMTerms() if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND")]


def is_flop(master):
    if master.getName().startswith("ICG") or master.isBlock():
        return False
    return master.isSequential() or any(term.getName() in ("CLK", "CK") for term in input_terms(master))


def is_repeater(master):
    return not is_flop(master) and len(input_terms(master)) == 1 and len(output_terms(master)) == 1


def driver_of(net):
    """The instance terminal or port that drives the net."""
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def source_through_repeaters(net):
    """The first driver behind buffers and inverters: a flop's terminal, a port, or other logic."""
    seen = 0
    while net is not None and seen < 200:
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        master = driver.getInst().getMaster()
        if not is_repeater(master):
            return driver
        net = driver.getInst().findITerm(input_terms(master)[0].getName()).getNet()
        seen += 1
    return None


def clock_root(instance):
    """The clock port that reaches the flop or block, through buffers and clock gates."""
    term = instance.findITerm("CLK") or instance.findITerm("CK") or instance.findITerm("clk")
    net = term.getNet() if term else None
    for _ in range(200):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return clean(driver.getName())
        master = driver.getInst().getMaster()
        if master.getName().startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif is_repeater(master):
            net = driver.getInst().findITerm(input_terms(master)[0].getName()).getNet()
        else:
            return f"logic {clean(driver.getInst().getName())}"
    return None


def check_settings(level, settings):
    rules = levels[level]
    layer = settings.get("MAX_ROUTING_LAYER", "")
    report("routing_layers/settings", layer == rules["top_layer"],
           f"MAX_ROUTING_LAYER is '{layer}', the level routes up to {rules['top_layer']}")


def stage_of(path):
    return re.sub(r"^([0-9]+_)+", "", os.path.splitext(os.path.basename(path))[0])


def is_routed(block):
    nets = [net for net in block.getNets() if not net.isSpecial() and is_signal(net)]
    wired = sum(net.getWire() is not None for net in nets)
    return 2 * wired > len(nets) > 0


def check_utilization(level, block, settings, label="utilization"):
    rows = sum(microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy()) for row in block.getRows())
    cells = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock() and not master.isFiller():
            cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    if rows <= 0:
        report(label, False, "the layout has no rows")
        return
    utilization = 100.0 * cells / rows
    routed = is_routed(block)
    figure = f"{utilization:.1f}% {'routed' if routed else 'placed'} over {rows:.0f} um2 of rows"
    target = levels[level]["final_utilization"]
    if target is not None and routed:
        low = target - routed_points
        high = target + routed_points
        report(label, low <= utilization <= high, f"{figure}, expected {low:.0f}% to {high:.0f}% for {target:.0f}% final")
        return
    if target is not None:
        low = target - growth_points[1]
        high = target - growth_points[0]
        report(label, low <= utilization <= high, f"{figure}, expected {low:.0f}% to {high:.0f}% for {target:.0f}% final")
        return
    # The top has no utilization target of its own, so it is held to the flow's placement density.
    density = settings.get("PLACE_DENSITY", "")
    if not re.fullmatch(r"[0-9.]+", density):
        report(label, False, f"{figure}, and the flow's settings give no PLACE_DENSITY")
        return
    report(label, utilization <= 100.0 * float(density), f"{figure}, at most the flow's placement density of {100.0 * float(density):.0f}%")


def check_barred(block, settings, stage):
    label = f"barred_cells/{stage}"
    patterns = settings.get("DONT_USE_CELLS", "").split()
    if not patterns:
        report(label, False, "the settings give no DONT_USE_CELLS")
        return
    masters = collections.Counter(instance.getMaster().getName() for instance in block.getInsts())
    barred = collections.Counter({name: count for name, count in masters.items()
                                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                                  and not any(fnmatch.fnmatchcase(name, pattern) for pattern in uncounted_cells)})
    total = sum(barred.values())
    detail = f"{total} {'instance' if total == 1 else 'instances'} of barred cells"
    if barred:
        common = ", ".join(f"{name} {count}" for name, count in barred.most_common(3))
        detail += f" ({common}{', ...' if len(barred) > 3 else ''})"
    early = any(os.path.basename(script) == early_bar_script for script in settings.get("PRE_FLOORPLAN_TCL", "").split())
    if early:
        report(label, total == 0, f"{detail}, barred before the floorplan's repair")
    else:
        report(label, True, f"{detail}, counted only, because the level bars them after the floorplan's repair")


def check_outline(level, block, settings):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    corners = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    figure = " ".join(f"{microns(block, value):g}" for value in corners)
    wanted = settings.get("DIE_AREA", "").split()
    if len(wanted) != 4 or not all(re.fullmatch(r"-?[0-9.]+", value) for value in wanted):
        report("outline/die", False, f"die {figure} um, and the settings' DIE_AREA '{' '.join(wanted)}' is not four numbers")
    else:
        expected = tuple(round(float(value) * units) for value in wanted)
        report("outline/die", corners == expected, f"die {figure} um, DIE_AREA {' '.join(wanted)}")
    if not levels[level]["bumps"]:
        return
    pitch = round(bump_pitch * units)
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    report("outline/bumps", die.dx() > 0 and die.dy() > 0 and die.dx() % pitch == 0 and die.dy() % pitch == 0,
           f"die {width:g} x {height:g} um, {width / bump_pitch:g} x {height / bump_pitch:g} bump pitches of {bump_pitch:g} um")


def check_stage(level, stage, path, lefs, settings):
    database, block = load(path, lefs)
    if clean(block.getName()) != level:
        give_up(f"layout: {path} holds {block.getName()}, not {level}")
    check_barred(block, settings, stage)
    if levels[level]["final_utilization"] is not None and is_routed(block):
        check_utilization(level, block, settings, f"utilization/{stage}")
    odb.dbDatabase.destroy(database)


def check_bands(level, block):
    if not levels[level]["bands"]:
        return
    die = block.getDieArea()
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
            bands.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    narrow = [band for band in bands if band[0] > die.xMin() or band[2] < die.xMax()]
    report("keepouts/bands", bool(bands) and not narrow,
           f"{len(bands)} M6 routing blockages, {len(narrow)} not across the whole width")
    tracks = []
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == "M6":
            tracks = grid.getGridY()
    inside = [y for y in tracks if any(band[1] <= y <= band[3] for band in bands)]
    needed = -(-len(tracks) // 3)
    report("keepouts/tracks", len(tracks) > 0 and len(inside) >= needed,
           f"{len(inside)} of {len(tracks)} M6 tracks lie in the bands, at least {needed} are reserved")
    crossing = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "M6":
                    continue
                if any(box.yMin() < band[3] and box.yMax() > band[1] for band in bands):
                    crossing.add(net.getName())
    report("keepouts/straps", not crossing, f"supply straps on M6 in the bands: {sorted(crossing) or 'none'}")

    routed = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and decoder.getLayer().getName() == "M6":
                y = decoder.getPoint()[1]
                if any(band[1] < y < band[3] for band in bands):
                    routed.add(clean(net.getName()))
            step = decoder.next()
    report("keepouts/wires", not routed, f"signal wires on M6 in the bands: {sorted(routed)[:5] or 'none'}")


def edge_of(block, box):
    die = block.getDieArea()
    gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= block.getDbUnitsPerMicron() else "inside"


def check_pins(level, block):
    wrong = []
    count = 0
    for term in block.getBTerms():
        if not is_signal(term.getNet()) and term.getSigType() in ("POWER", "GROUND"):
            continue
        name = clean(term.getName())
        expected = next((side for pattern, side in levels[level]["pins"] if fnmatch.fnmatchcase(name, pattern)), None)
        pins = list(term.getBPins())
        sides = {edge_of(block, pin.getBBox()) for pin in pins}
        count += 1
        if expected is None or not pins or sides != {expected}:
            wrong.append(f"{name} on {','.join(sorted(sides)) or 'no pin'} (wanted {expected or 'no port of that name'})")
    report("pin_sides", count > 0 and not wrong, f"{count} ports; misplaced: {'; '.join(wrong[:8]) or 'none'}")


def check_macros(level, block):
    instances = list(block.getInsts())
    tiles = [instance for instance in instances if instance.getMaster().getName() == "lpm_tile"]
    if levels[level]["tiles"]:
        centers = [instance.getBBox().yMin() + instance.getBBox().getDY() / 2 for instance in tiles]
        middle = sum(centers) / len(centers) if centers else 0
        wrong = []
        for instance, center in zip(tiles, centers):
            upper = center > middle
            wanted = "R0" if upper else "MX"
            if instance.getOrient() != wanted:
                wrong.append(f"{clean(instance.getName())} {instance.getOrient()} in the {'upper' if upper else 'lower'} row")
        upper_names = sorted(clean(instance.getName()) for instance, center in zip(tiles, centers) if center > middle)
        rows_right = upper_names == [f"u_tile{index}" for index in range(4)]
        report("macro_orientation/tiles", len(tiles) == 8 and not wrong and rows_right,
               f"{len(tiles)} tiles, upper row {upper_names}; wrong: {'; '.join(wrong) or 'none'}")
    elif tiles:
        report("macro_orientation/tiles", False, "a tile holds no tile")

    srams = [instance for instance in instances if instance.getMaster().getName().startswith(sram_masters)]
    for sram in srams:
        box = sram.getBBox()
        center = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        pin_points = []
        logic_points = []
        for term in sram.getITerms():
            net = term.getNet()
            if not is_signal(net) or net.getSigType() == "CLOCK" or term.getMTerm().getName() in ("clk", "rclk", "wclk"):
                continue
            pin = term.getBBox()
            pin_points.append(((pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2))
            for other in net.getITerms():
                instance = other.getInst()
                if instance is sram or instance.getMaster().isBlock():
                    continue
                place = instance.getLocation()
                logic_points.append((place[0], place[1]))
        if not pin_points or not logic_points:
            report(f"macro_orientation/{clean(sram.getName())}", False, "no signal pin reaches standard cells")
            continue
        pins_x = sum(point[0] for point in pin_points) / len(pin_points) - center[0]
        pins_y = sum(point[1] for point in pin_points) / len(pin_points) - center[1]
        logic_x = sum(point[0] for point in logic_points) / len(logic_points) - center[0]
        logic_y = sum(point[1] for point in logic_points) / len(logic_points) - center[1]
        facing = pins_x * logic_x + pins_y * logic_y > 0
        report(f"macro_orientation/{clean(sram.getName())}", facing,
               f"{sram.getOrient()}, pins toward ({pins_x / 1000:+.1f}, {pins_y / 1000:+.1f}) um, logic toward ({logic_x / 1000:+.1f}, {logic_y / 1000:+.1f}) um")


def check_scan(level, block):
    flops = [instance for instance in block.getInsts() if is_flop(instance.getMaster())]
    scan = {instance.getName(): instance for instance in flops if instance.findITerm("SI") is not None}
    plain = [clean(instance.getName()) for instance in flops if instance.getName() not in scan and not reset_synchronizer.search(clean(instance.getName()))]
    report("scan/full", bool(scan) and not plain, f"{len(scan)} scan flops; flops outside reset synchronizers without scan: {plain[:5] or 'none'}")

    chains = []
    placed = set()
    broken = []
    for term in block.getBTerms():
        name = clean(term.getName())
        if not name.startswith("scan_out") or term.getIoType() != "OUTPUT":
            continue
        chain = []
        source = source_through_repeaters(term.getNet())
        while source is not None and not isinstance(source, odb.dbBTerm):
            instance = source.getInst()
            pin = source.getMTerm().getName()
            if instance.getMaster().isBlock() and pin.startswith("scan_out"):
                # A hardened block's own chain is checked at its level; here it is one link.
                chain.append(instance)
                inward = instance.findITerm(pin.replace("scan_out", "scan_in"))
                source = source_through_repeaters(inward.getNet() if inward else None)
                continue
            if instance.getName() not in scan or instance.getName() in placed:
                broken.append(f"{name} reaches {clean(instance.getName())}/{pin}")
                source = None
                break
            chain.append(instance)
            placed.add(instance.getName())
            source = source_through_repeaters(instance.findITerm("SI").getNet())
        head = clean(source.getName()) if isinstance(source, odb.dbBTerm) else None
        if head is None or not head.startswith("scan_in"):
            broken.append(f"{name} does not lead back to a scan input")
        chains.append((head, name, chain[::-1]))
    report("scan/chains", bool(chains) and not broken, f"{len(chains)} chains; broken: {'; '.join(broken[:5]) or 'none'}")

    longest = max((sum(not instance.getMaster().isBlock() for instance in chain) for _, _, chain in chains), default=0)
    report("scan/length", longest <= chain_limit, f"longest chain {longest} flops of this level, at most {chain_limit}")

    mixed = []
    for head, tail, chain in chains:
        if not chain:
            continue
        domains = {clock_root(instance) for instance in chain}
        if len(domains) != 1 or None in domains or any(domain.startswith("logic") for domain in domains):
            mixed.append(f"{head}->{tail}: {sorted(map(str, domains))}")
    report("scan/domains", not mixed, f"chains with more than one clock: {'; '.join(mixed[:5]) or 'none'}")

    ends = [f"{tail} ends on {clean(chain[-1].getName())}" for _, tail, chain in chains
            if chain and synchronizer_first_stage.search(clean(chain[-1].getName()))]
    report("scan/ends", not ends, f"chains ending on a synchronizer's first stage: {'; '.join(ends) or 'none'}")

    missing = [clean(name) for name in scan if name not in placed]
    report("scan/coverage", not missing, f"{len(placed)} of {len(scan)} scan flops on a chain; missing: {missing[:5] or 'none'}")


def check_layers(level, block):
    tech = block.getTech()
    top = tech.findLayer(levels[level]["top_layer"]).getRoutingLevel()
    supply_top = tech.findLayer(levels[level]["top_supply_layer"]).getRoutingLevel()
    high = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(f"pin {clean(term.getName())} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.isSpecial():
            for wire in net.getSWires():
                for box in wire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > supply_top:
                        high.add(f"supply {net.getName()} on {layer.getName()}")
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            step = decoder.next()
            while step != odb.dbWireDecoder.END_DECODE:
                if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer()
                    if layer is not None and layer.getRoutingLevel() > top:
                        high.add(f"net {clean(net.getName())} on {layer.getName()}")
                step = decoder.next()
    report("routing_layers/layout", not high,
           f"signals up to {levels[level]['top_layer']}, supplies up to {levels[level]['top_supply_layer']}; above: {sorted(high)[:5] or 'none'}")


def main(arguments):
    positional = []
    stages = []
    words = iter(arguments)
    for word in words:
        if word == "--stage":
            value = next(words, None)
            if value is None:
                raise SystemExit(usage)
            name, _, path = value.rpartition("=")
            stages.append((name or stage_of(path), path))
        else:
            positional.append(word)
    if len(positional) < 3 or positional[0] not in levels:
        raise SystemExit(usage)
    level, layout, settings_path = positional[:3]
    for path in (layout, settings_path, *[path for _, path in stages]):
        if not os.path.exists(path):
            give_up(f"input: no file {path}")
    settings = settings_of(settings_path, ["MAX_ROUTING_LAYER", "PLACE_DENSITY", "ADDITIONAL_LEFS", "DIE_AREA",
                                           "DONT_USE_CELLS", "PRE_FLOORPLAN_TCL"])
    kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
    lefs = [f"{kit}/asap7_tech_1x_201209.lef"] + [f"{kit}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += settings.get("ADDITIONAL_LEFS", "").split() + positional[3:]
    database, block = load(layout, lefs)
    if clean(block.getName()) != level:
        give_up(f"layout: {layout} holds {block.getName()}, not {level}")

    check_settings(level, settings)
    check_outline(level, block, settings)
    check_utilization(level, block, settings)
    check_bands(level, block)
    check_pins(level, block)
    check_macros(level, block)
    check_scan(level, block)
    check_layers(level, block)
    check_barred(block, settings, stage_of(layout))

    for stage, path in stages:
        check_stage(level, stage, path, lefs, settings)

    print(f"CHECK_LAYOUT {'FAIL' if failures else 'PASS'} {level}")
    sys.exit(1 if failures else 0)


main(sys.argv[1:])
