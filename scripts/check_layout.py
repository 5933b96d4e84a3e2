#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of each level, from the specification
TARGETS = {
    "dfe_lane": {
        "utilization_pct": 56.0,
        "aspect": 1.6,
        "routing_layers": ("M2", "M6"),
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "supply_pin_layer": "M6",
        "chains": 12,
        "pins": [
            # pattern, edge, layer
            (r"smp_.*", "south", "M5"),
            (r"scan_.*", "south", "M5"),
            (r"drst_n|rrst_n|dclk", "south", "M5"),
            (r"dec_.*", "north", "M5"),
            (r"ring_in_.*|rclk", "west", "M4"),
            (r"ring_out_.*", "east", "M4"),
        ],
        "centred": ["dclk"],
        "mirrored": [("ring_in_", "ring_out_")],
        "in_order": ["smp_data", "dec_data", "ring_in_data", "ring_out_data", "scan_in", "scan_out"],
        "macros": {},
    },
    "dfe_top": {
        "utilization_pct": None,
        "aspect": None,
        "routing_layers": ("M2", "M7"),
        "supply_layers": None,
        "supply_pin_layer": None,
        "chains": 104,
        "pins": [
            (r"fe_.*", "south", None),
            (r"scan_.*", "south", None),
            (r"fec_.*", "north", None),
            (r"ring_.*|rclk|drst_n|rrst_n", "west", None),
        ],
        "centred": [],
        "mirrored": [],
        "in_order": ["fe_data", "fec_data"],
        "macros": {"fakeram_256x128": {"N", "FN"}, "dfe_lane": {"N"}},
    },
}

# A pin counts as on an edge within this distance of it, in microns
EDGE_TOLERANCE = 0.5

# Repair and the tree add buffers to the netlist whose area set the outline
UTILIZATION_ALLOWANCE = (-2.0, 6.0)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "groups": {}, "blockages": [], "special_layers": set(), "wire_layers": set()}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        layout["rows"].append((x, y, x + count * step))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            layout["components"][unescape(match.group(1))] = {
                "cell": match.group(2), "x": int(match.group(4)), "y": int(match.group(5)),
                "orient": match.group(6)}
            region = re.search(r"\+ REGION (\S+)", entry)
            if region:
                layout["groups"].setdefault(region.group(1), []).append(unescape(match.group(1)))
        elif re.search(r"- (\S+) (\S+)", entry):
            name = unescape(re.search(r"- (\S+)", entry).group(1))
            layout["components"][name] = {"cell": re.search(r"- \S+ (\S+)", entry).group(1),
                                          "x": None, "y": None, "orient": None}

    for entry in section("PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        layout["pins"][unescape(name.group(1))] = {
            "layers": set(layers), "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)) if place else None, "y": int(place.group(2)) if place else None}

    for entry in section("NETS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        layout["nets"][unescape(name.group(1))] = connections
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    # Stripes and rails; the via stacks between them also leave fill on the
    # layers that they cross
    for entry in section("SPECIALNETS").split(";"):
        layout["special_layers"].update(re.findall(
            r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN) \( -?\d+ -?\d+ \) \( ", entry))

    for entry in section("REGIONS").split(";"):
        match = re.search(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", entry)
        if match:
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            layout["regions"][match.group(1)] = [tuple(int(v) for v in box) for box in boxes]

    for entry in section("GROUPS").split(";"):
        match = re.search(r"- (\S+)(.*?)\+ REGION (\S+)", entry, re.S)
        if match:
            layout["groups"][match.group(3)] = [unescape(name) for name in match.group(2).split()]

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                layout["blockages"].append(tuple(int(v) for v in box))
    return layout


class Checks:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, good, bad):
        (self.passes if condition else self.failures).append(good if condition else bad)


def bit_index(name, bus):
    match = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get), min(distances.values())


def check(args):
    targets = TARGETS[args.level]
    stage = args.stage
    settings = read_settings(args.config)
    macros = read_lef(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    checks = Checks()

    # Outline
    core_x0 = min(row[0] for row in layout["rows"])
    core_x1 = max(row[2] for row in layout["rows"])
    core_y0 = min(row[1] for row in layout["rows"])
    row_height = min(b[1] - a[1] for a, b in zip(sorted(layout["rows"], key=lambda r: r[1]),
                                                  sorted(layout["rows"], key=lambda r: r[1])[1:]))
    core_y1 = max(row[1] for row in layout["rows"]) + row_height
    core_width = (core_x1 - core_x0) / dbu
    core_height = (core_y1 - core_y0) / dbu

    if targets["aspect"]:
        aspect = core_height / core_width
        checks.expect(abs(aspect / targets["aspect"] - 1) < 0.01,
                      f"core {core_width:.2f} x {core_height:.2f} um, height over width {aspect:.3f}",
                      f"core height over width is {aspect:.3f}, the target is {targets['aspect']}")
        checks.expect(settings.get("TILE_ASPECT") == str(targets["aspect"]),
                      "TILE_ASPECT is the target",
                      f"TILE_ASPECT is {settings.get('TILE_ASPECT')}, the target is {targets['aspect']}")

    if targets["utilization_pct"]:
        area = 0.0
        missing = set()
        for component in layout["components"].values():
            macro = macros.get(component["cell"])
            if macro is None:
                missing.add(component["cell"])
                continue
            if macro["class"].startswith("CORE") and macro["class"] not in ("CORE WELLTAP", "CORE SPACER"):
                area += macro["size"][0] * macro["size"][1]
        checks.expect(not missing, "every cell has a LEF view", f"no LEF view of {sorted(missing)[:5]}")
        utilization = 100.0 * area / (core_width * core_height)
        # The outline is sized for the target at the end, so a placed layout,
        # before the tree and hold repair, sits lower by the expected growth.
        expected = targets["utilization_pct"]
        if stage == "placed":
            expected /= float(settings.get("TILE_LAYOUT_GROWTH", "1.0"))
        low, high = (expected + bound for bound in UTILIZATION_ALLOWANCE)
        checks.expect(low <= utilization <= high,
                      f"utilization {utilization:.1f}% ({expected:.1f}% expected when {stage}, "
                      f"outline set at {targets['utilization_pct']:.0f}% at the end)",
                      f"utilization is {utilization:.1f}%, outside {low:.1f} to {high:.1f}% "
                      f"when {stage}, for an outline set at {targets['utilization_pct']:.0f}% at the end")
        checks.expect(settings.get("TILE_UTILIZATION") == f"{targets['utilization_pct']:.0f}",
                      "TILE_UTILIZATION is the target",
                      f"TILE_UTILIZATION is {settings.get('TILE_UTILIZATION')}, "
                      f"the target is {targets['utilization_pct']:.0f}")

    # Keep-outs: cells inside the core and out of hard blockages, fence
    # members inside their fences
    outside = [name for name, c in layout["components"].items()
               if c["x"] is not None and macros.get(c["cell"], {}).get("class", "").startswith("CORE")
               and not (core_x0 <= c["x"] < core_x1 and core_y0 <= c["y"] < core_y1)]
    checks.expect(not outside, "every standard cell lies in the core",
                  f"{len(outside)} cells lie outside the core, such as {outside[:3]}")
    blocked = [name for name, c in layout["components"].items() if c["x"] is not None
               and any(b[0] <= c["x"] < b[2] and b[1] <= c["y"] < b[3] for b in layout["blockages"])]
    checks.expect(not blocked, f"no cell in the {len(layout['blockages'])} placement blockages",
                  f"{len(blocked)} cells stand in placement blockages, such as {blocked[:3]}")
    for region, members in layout["groups"].items():
        boxes = layout["regions"].get(region, [])
        strays = [name for name in members if name in layout["components"]
                  and not any(b[0] <= layout["components"][name]["x"] < b[2]
                              and b[1] <= layout["components"][name]["y"] < b[3] for b in boxes)]
        checks.expect(not strays, f"fence {region}: all {len(members)} cells inside",
                      f"fence {region}: {len(strays)} cells outside, such as {strays[:3]}")

    # Macros
    for name, component in layout["components"].items():
        kind = macros.get(component["cell"], {}).get("class", "")
        if not kind.startswith("BLOCK"):
            continue
        allowed = targets["macros"].get(component["cell"])
        checks.expect(allowed is not None and component["orient"] in allowed,
                      f"macro {name} ({component['cell']}) stands {component['orient']}",
                      f"macro {name} ({component['cell']}) stands {component['orient']}, "
                      f"allowed: {sorted(allowed) if allowed else 'none at this level'}")

    # Pins: sides, layers, order
    die = layout["die"]
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["x"] is None]
    checks.expect(not unplaced, f"all {len(signal_pins)} signal pins are placed", f"unplaced pins: {unplaced[:5]}")
    wrong = []
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            continue
        rule = next((r for r in targets["pins"] if re.fullmatch(r[0], name)), None)
        if rule is None:
            wrong.append(f"{name} has no side in the targets")
            continue
        edge, distance = pin_edge(pin, die)
        if edge != rule[1] or distance > EDGE_TOLERANCE * dbu:
            wrong.append(f"{name} is on the {edge} edge, not the {rule[1]}")
        if rule[2] and pin["layers"] != {rule[2]}:
            wrong.append(f"{name} is on {'/'.join(sorted(pin['layers']))}, not {rule[2]}")
    checks.expect(not wrong, "every signal pin is on its edge and layer",
                  f"{len(wrong)} pins off their edge or layer: " + "; ".join(wrong[:6]))

    for name in targets["centred"]:
        pin = signal_pins.get(name)
        centre = (die[0] + die[2]) / 2
        checks.expect(pin is not None and abs(pin["x"] - centre) <= dbu,
                      f"{name} is at the centre of its edge",
                      f"{name} is {abs(pin['x'] - centre) / dbu if pin else 0:.2f} um from the centre of its edge")

    for into, out in targets["mirrored"]:
        unlike = [name for name, pin in signal_pins.items() if name.startswith(into)
                  and signal_pins.get(out + name[len(into):], {}).get("y") != pin["y"]]
        checks.expect(not unlike, f"each {out}* pin is at the height of its {into}* pin",
                      f"{out}* pins not at the height of their {into}* pins: {unlike[:4]}")

    for bus in targets["in_order"]:
        bits = sorted((bit_index(name, bus), pin) for name, pin in signal_pins.items()
                      if bit_index(name, bus) is not None)
        if not bits:
            continue
        edge, _ = pin_edge(bits[0][1], die)
        along = [pin["x"] if edge in ("south", "north") else pin["y"] for _, pin in bits]
        checks.expect(all(a < b for a, b in zip(along, along[1:])), f"{bus} pins in bit order",
                      f"{bus} pins are not in bit order along the {edge} edge")

    # Routing layers
    low, high = targets["routing_layers"]
    checks.expect(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                  f"signal routing set to {low} to {high}",
                  f"signal routing set to {settings.get('MIN_ROUTING_LAYER')} to "
                  f"{settings.get('MAX_ROUTING_LAYER')}, the target is {low} to {high}")
    level_of = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    high_pins = [name for name, pin in signal_pins.items() if any(level_of(l) > level_of(high) for l in pin["layers"])]
    high_wires = sorted(l for l in layout["wire_layers"] if level_of(l) > level_of(high))
    checks.expect(not high_pins and not high_wires, f"no signal pin or wire above {high}",
                  f"signals above {high}: pins {high_pins[:4]}, wires on {high_wires}")
    if targets["supply_layers"]:
        extra = sorted(layout["special_layers"] - targets["supply_layers"])
        checks.expect(not extra and layout["special_layers"],
                      f"power grid on {'/'.join(sorted(layout['special_layers']))}",
                      f"power grid on {'/'.join(sorted(layout['special_layers'])) or 'nothing'}, "
                      f"allowed: {'/'.join(sorted(targets['supply_layers']))}")
        supply_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        checks.expect(supply_pins and all(pin["layers"] == {targets["supply_pin_layer"]} for pin in supply_pins.values()),
                      f"supply pins {sorted(supply_pins)} on {targets['supply_pin_layer']}",
                      f"supply pins are not all on {targets['supply_pin_layer']}: "
                      + (", ".join(f"{n} on {'/'.join(sorted(p['layers']))}" for n, p in supply_pins.items())
                         or "there are none"))

    # Scan chains, traced through the nets from scan_in to scan_out
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            cell = layout["components"].get(inst, {}).get("cell", "")
            if pin == "SI" or (pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", cell)) \
                    or (pin == "A" and inst.startswith("scan_out_gate_")):
                loads[net].append((inst, pin))

    # The next flop along a chain from a net, or the port where it leaves,
    # through the buffer and inverter trees that repair puts in and the
    # gate with scan_en ahead of each scan_out
    def follow(net):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if any(inst == "PIN" and pin.startswith("scan_out") for inst, pin in layout["nets"][net]):
                found.append(("PIN", net))
            for inst, pin in loads.get(net, []):
                if pin == "SI":
                    found.append((inst, net_of.get((inst, "QN"))))
                else:
                    frontier.append(net_of.get((inst, "Y")))
        if len(found) != 1:
            return None, None
        return found[0]
    scan_flops = {name for name, c in layout["components"].items() if c["cell"].startswith("SDF")}
    chained = set()
    lengths = {}
    broken = []
    for name in sorted(signal_pins):
        chain = bit_index(name, "scan_in")
        if chain is None:
            continue
        net = net_of.get(("PIN", name))
        length = 0
        while True:
            flop, net = follow(net)
            if flop == "PIN":
                if ("PIN", f"scan_out[{chain}]") not in layout["nets"][net]:
                    broken.append(f"chain {chain} leaves at another port after {length} flops")
                break
            if flop is None or flop in chained:
                broken.append(f"chain {chain} forks, loops or ends after {length} flops")
                break
            chained.add(flop)
            length += 1
        lengths[chain] = length
    checks.expect(settings.get("SCAN_CHAINS") == str(targets["chains"]) and len(lengths) == targets["chains"],
                  f"{len(lengths)} scan chains",
                  f"{len(lengths)} scan chains traced and SCAN_CHAINS = {settings.get('SCAN_CHAINS')}, "
                  f"the target is {targets['chains']}")
    checks.expect(not broken, "every chain runs from its scan_in to its scan_out", "; ".join(broken[:4]))
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        checks.expect(spread <= 2, f"chain lengths {min(lengths.values())} to {max(lengths.values())}",
                      f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by {spread}, over 2")
    left = scan_flops - chained
    checks.expect(not left, f"all {len(scan_flops)} scan flops are on a chain",
                  f"{len(left)} scan flops are on no chain, such as {sorted(left)[:3]}")
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed layout")
    parser.add_argument("--config", required=True, help="the level's layout settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="the layout's stage, which sets the utilization expected")
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef:
        if not Path(path).is_file():
            print(f"check_layout: FAIL: {path} is missing")
            return 1
    try:
        checks = check(args)
    except (AttributeError, ValueError, KeyError) as error:
        print(f"check_layout: FAIL: {args.def_file} could not be read ({error})")
        return 1

    for line in checks.passes:
        print(f"  pass  {line}")
    for line in checks.failures:
        print(f"  FAIL  {line}")
    verdict = "FAIL" if checks.failures else "PASS"
    print(f"check_layout {args.level}: {verdict}, {len(checks.passes)} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
