#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# utilization is judged after global placement, before the tree and repair add their cells
UTILIZATION_PCT = 52.0
UTILIZATION_BELOW = 10.0
UTILIZATION_ABOVE = 3.0

TARGETS = {
    "stripe": {
        "sides": [("cfg_*", "south"), ("slc_*", "south"), ("scan_mode", "south"), ("scan_en", "south"),
                  ("core_clk", "south"), ("core_rst_n", "south"), ("pix_*", "north"),
                  ("scan_in*", "west"), ("dc_in_*", "west"), ("scan_out*", "east"), ("dc_out_*", "east")],
        "groups": ["u_coef*", "u_hist*"],
        "top_layer": "Metal5",
        "aspect": 2.0,
    },
    "top": {
        "sides": [("s_axis_*", "south"), ("core_clk", "south"), ("core_rst_n", "south"), ("rx_clk", "south"),
                  ("rx_rst_n", "south"), ("scan_*", "south"), ("vid_*", "north")],
        "groups": [],
        "top_layer": "TopMetal1",
        "aspect": 0.5,
    },
}

# an sram read flop must be within this distance of its A_DOUT pin
READ_REACH = 25.0

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Unreadable(Exception):
    pass


# tcl settings
def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings, name, value = {}, None, ""
    for line in Path(path).read_text().splitlines():
        if name:
            value += "\n" + line
        else:
            found = re.match(r"\s*set\s+(\w+)\s+(.*)", line)
            if not found:
                continue
            name, value = found[1], found[2].strip()
        if value.count("{") == value.count("}"):
            settings[name] = value[1:-1] if value.startswith("{") else value
            name = None
    return settings


# lef sizes
def read_sizes(extra):
    sizes, site, pins = {}, None, {}
    for path in LEFS + [Path(name) for name in extra]:
        text = path.read_text()
        for name, body in re.findall(r"(?ms)^MACRO\s+(\S+)(.*?)^END\s+\1", text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
            if sizes[name][2] == "BLOCK":
                for pin, pin_body in re.findall(r"(?ms)^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body):
                    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                    if rect:
                        x0, y0, x1, y1 = (float(value) for value in rect.groups())
                        pins[name, pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        found = re.search(r"(?ms)^SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        site = site or (found and (float(found[1]), float(found[2])))
    return sizes, site, pins


# def
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"(?m)^\s*ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text)]

    def section(name):
        found = re.search(rf"(?ms)^{name}\s+\d+\s*;(.*?)^END\s+{name}", text)
        return [" ".join(item.split()) for item in re.split(r"(?m)^\s*-\s+", found[1])[1:]] if found else []

    components = {}
    for item in section("COMPONENTS"):
        name, master = item.split()[:2]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)", item)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", item)
        components[name] = {
            "master": master,
            "at": (float(place[1]) / units, float(place[2]) / units) if place else None,
            "orient": DEF_ORIENT.get(place[3], place[3]) if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for item in section("PINS"):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        pins[item.split()[0]] = (float(place[1]) / units, float(place[2]) / units) if place else None
    nets, layers = {}, set()
    for item in section("NETS"):
        name = item.split()[0]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "layers": layers}


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), re.sub(r"\[\d+\]$", "", name)) is not None or \
        re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def overlap(one, other, slack=0.001):
    return one[0] < other[2] - slack and other[0] < one[2] - slack and one[1] < other[3] - slack and other[1] < one[3] - slack


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:13s} {text}")
        self.misses += not good


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_at(part, local, width, height):
    """The placed position of a macro pin from its position in the LEF."""
    x, y = local
    placed = {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y),
              "R90": (height - y, x), "R270": (y, width - x), "MXR90": (y, x), "MYR90": (height - y, width - x)}
    if part["orient"] not in placed:
        raise Unreadable(f"unknown orientation {part['orient']}")
    x, y = placed[part["orient"]]
    return (part["at"][0] + x, part["at"][1] + y)


def check(level, layout, settings, sizes, site, pins, unstitched):
    report = Report()
    targets = TARGETS[level]
    die = layout["die"]
    components = layout["components"]
    unknown = sorted({part["master"] for part in components.values() if part["master"] not in sizes})
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
    unplaced = [name for name, part in components.items() if part["at"] is None]
    report.item("placed", not unplaced, f"{len(components) - len(unplaced)} of {len(components)} instances placed"
                + (f", not {', '.join(unplaced[:3])}" if unplaced else ""))
    unplaced = set(unplaced)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    report.item("outline", abs(aspect - targets["aspect"]) <= 0.02 * targets["aspect"],
                f"die {width:.1f} x {height:.1f} um, height to width {aspect:.3f} (target {targets['aspect']:g})")

    # utilization
    macros = {name: part for name, part in components.items() if sizes[part["master"]][2] == "BLOCK" and name not in unplaced}
    if level == "stripe":
        if not layout["rows"]:
            raise Unreadable("the DEF has no rows, so the core is unknown")
        core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
                max(row[0] + row[2] * row[3] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + site[1])
        halo = float(settings.get("sram_halo", 0))
        blocked = 0.0
        for part in macros.values():
            x0, y0, x1, y1 = box_of(part, sizes)
            x0, y0, x1, y1 = max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3])
            blocked += max(0.0, x1 - x0) * max(0.0, y1 - y0)
        cells = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for name, part in components.items()
                    if name not in macros and not re.match(r"sg13g2_(fill|decap)_", part["master"]))
        free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
        share = 100 * cells / free
        low, high = UTILIZATION_PCT - UTILIZATION_BELOW, UTILIZATION_PCT + UTILIZATION_ABOVE
        report.item("utilization", low <= share <= high,
                    f"{share:.1f}% of {free:.0f} um2 free core (SRAMs and halos taken off), allowed {low:g} to {high:g}%")

        # keep-outs
        report.item("halo/setting", halo > 0, f"sram_halo is {halo:g} um")
        intruders = []
        for part_name, part in macros.items():
            x0, y0, x1, y1 = box_of(part, sizes)
            zone = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            for name, cell in components.items():
                if name in macros or name in unplaced or sizes[cell["master"]][2] != "CORE":
                    continue
                if overlap(zone, box_of(cell, sizes)):
                    intruders.append(f"{name} in {part_name}")
        report.item("halo/cells", not intruders, f"{len(intruders)} cells inside an SRAM keep-out"
                    + (f": {', '.join(intruders[:3])}" if intruders else ""))

    # pin sides
    wrong, unmatched = [], []
    for pattern, side in targets["sides"]:
        named = [name for name in layout["pins"] if wildcard(pattern, name)]
        if not named:
            unmatched.append(pattern)
        for name in named:
            at = layout["pins"][name]
            if at is None:
                wrong.append(f"{name} unplaced")
                continue
            gaps = {"west": at[0] - die[0], "east": die[2] - at[0], "south": at[1] - die[1], "north": die[3] - at[1]}
            nearest = min(gaps, key=gaps.get)
            if nearest != side:
                wrong.append(f"{name} on {nearest}")
    report.item("pins/sides", not wrong, f"{len(wrong)} pins off their side" + (f": {', '.join(wrong[:4])}" if wrong else ""))
    report.item("pins/names", not unmatched, "every interface has pins" if not unmatched else f"no pin matches {', '.join(unmatched)}")

    # srams: the groups in name order fill the slots. the first caps the south
    # end of the centre (MX) and the last its north end (R0). the rest stand
    # in tiers of two, turned with their pins to the centre (R90 flush west,
    # R270 flush east), up to column_tiers tiers, and one more stands
    # unturned in the centre (MX) at each tier boundary that middle_tiers names
    if targets["groups"]:
        stated = tcl_words(settings.get("sram_groups", ""))
        report.item("sram/setting", stated == targets["groups"], f"sram_groups is {stated}")
        names, misses = [], []
        for pattern in targets["groups"]:
            element = re.escape(pattern).replace(r"\*", r"[^./]*")
            hits = sorted((name for name in macros if re.search(rf"(^|[./]){element}([./]|$)", name)),
                          key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
            if not hits:
                misses.append(f"no SRAM matches {pattern}")
            names += [(name, re.search(rf"(^|[./])({element})([./]|$)", name)[2]) for name in hits]
        column_tiers = int(settings.get("column_tiers", 0))
        middle_tiers = [int(word) for word in tcl_words(settings.get("middle_tiers", ""))]
        turned = min(max(len(names) - 2, 0), 2 * column_tiers)
        middle = max(len(names) - 2 - turned, 0)
        if middle > len(middle_tiers):
            misses.append(f"{len(names)} SRAMs leave {middle} for the middle of the centre, with room for {len(middle_tiers)}")
        slots = [("south", "MX", 0)]
        for index in range(turned):
            tier = index // 2
            if index % 2 == 0 and tier in middle_tiers[:middle]:
                slots.append(("middle", "MX", tier))
            slots.append(("west", "R90", tier) if index % 2 == 0 else ("east", "R270", tier))
        slots = (slots + [("north", "R0", 0)])[:len(names)]
        centre = (core[0] + core[2]) / 2
        rows, tiers, middles = {}, {}, []
        for (name, instance), (side, orient, tier) in zip(names, slots):
            part = macros[name]
            x0, y0, x1, y1 = box_of(part, sizes)
            if part["orient"] != orient:
                misses.append(f"{instance} is {part['orient']}, not {orient}")
            if side == "west" and x0 - core[0] > halo + 1.0:
                misses.append(f"{instance} is {x0 - core[0]:.1f} um from the west edge of the core")
            if side == "east" and core[2] - x1 > halo + 1.0:
                misses.append(f"{instance} is {core[2] - x1:.1f} um from the east edge of the core")
            if side in ("south", "middle", "north") and abs((x0 + x1) / 2 - centre) > 1.0:
                misses.append(f"{instance} is {(x0 + x1) / 2 - centre:.1f} um off the centre")
            if side in ("west", "east"):
                rows.setdefault(side, []).append(y0)
                tiers.setdefault(tier, []).append((y0, y1))
            else:
                rows.setdefault("centre", []).append(y0)
            if side == "middle":
                middles.append((instance, tier, (y0 + y1) / 2))
        for instance, tier, middle_y in middles:
            if not tiers.get(tier - 1) or not tiers.get(tier) or \
                    not tiers[tier - 1][0][0] < middle_y < tiers[tier][0][1] or \
                    abs(middle_y - (tiers[tier - 1][0][1] + tiers[tier][0][0]) / 2) > 0.25 * (tiers[tier][0][1] - tiers[tier][0][0]):
                misses.append(f"{instance} does not stand at the boundary of tiers {tier} and {tier + 1}")
        if any(column != sorted(column) for column in rows.values()):
            misses.append("the SRAMs are not in order from south to north")
        report.item("sram/layout", not misses, f"{len(names)} SRAMs in order, each facing the logic" if not misses
                    else "; ".join(misses))

        # every A_DOUT bit goes straight into a flop beside its pin
        reads, far = 0, []
        for net, ends in layout["nets"].items():
            sources = [(name, pin) for name, pin in ends if name in macros and pin.startswith("A_DOUT")]
            for name, pin in sources:
                part = macros[name]
                width, height, _ = sizes[part["master"]]
                local = pins.get((part["master"], re.sub(r"\[\d+\]$", "", pin))) or pins.get((part["master"], pin))
                if local is None:
                    raise Unreadable(f"no LEF pin {pin} on {part['master']}")
                at = pin_at(part, local, width, height)
                flops = [other for other, other_pin in ends
                         if other_pin == "D" and components.get(other, {}).get("master", "").startswith("sg13g2_sdf")]
                loads = [other for other, other_pin in ends if other not in (name, "PIN")]
                if not loads:
                    continue
                reads += 1
                if not flops or len(loads) != 1:
                    far.append(f"{name}/{pin} drives {len(loads)} loads, {len(flops)} of them flops")
                    continue
                flop = box_of(components[flops[0]], sizes)
                reach = max(flop[0] - at[0], at[0] - flop[2], 0.0) + max(flop[1] - at[1], at[1] - flop[3], 0.0)
                if reach > READ_REACH:
                    far.append(f"{flops[0]} is {reach:.1f} um from {name}/{pin}")
        report.item("sram/reads", reads and not far, f"{reads} A_DOUT bits each drive one flop within {READ_REACH:g} um"
                    if reads and not far else (f"{len(far)} of {reads} A_DOUT bits miss: {', '.join(far[:3])}"
                                               if reads else "no A_DOUT bit drives anything"))

    # scan
    flops = {name for name, part in components.items() if re.match(r"sg13g2_s?df", part["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
    report.item("scan/flops", not plain and flops, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f", not {', '.join(plain[:3])}" if plain else ""))
    chains = trace_chains(layout)
    on_chains = [name for chain in chains.values() for name in chain or []]
    stitched = any(chain for chain in chains.values())
    if not stitched and unstitched:
        print(f"NOTE  scan/chains   no chain is stitched yet, which --unstitched allows")
    else:
        broken = sorted(k for k, chain in chains.items() if chain is None)
        twice = len(on_chains) - len(set(on_chains))
        left = sorted(flops - set(on_chains))
        good = chains and not broken and not twice and not left
        report.item("scan/chains", good, f"{len(chains)} chains hold {len(set(on_chains))} of {len(flops)} flops"
                    + (f", broken: {broken}" if broken else "") + (f", {twice} flops on two chains" if twice else "")
                    + (f", left off: {', '.join(left[:3])}" if left else ""))

    # routing layers
    top = targets["top_layer"]
    stated = settings.get("signal_layers", "").split("-")[-1]
    report.item("layers/setting", stated == top, f"signal_layers ends at {stated or 'nothing'} (target {top})")
    above = sorted(layer for layer in layout["layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top))
    report.item("layers/wires", not above, f"no signal wire above {top}" if not above else f"wires on {', '.join(above)}")
    return report.misses


def trace_chains(layout):
    """{k: [flops]} for each scan_in[k]; None where the chain does not reach scan_out[k]."""
    components, nets = layout["components"], layout["nets"]
    by_pin = {}
    for net, ends in nets.items():
        for end in ends:
            by_pin.setdefault(end, []).append(net)
    chains = {}
    for port in sorted(name for name in layout["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)):
        index = re.search(r"\d+", port)[0]
        start = by_pin.get(("PIN", port), [])
        if not start or len(nets[start[0]]) < 2:
            chains[index] = []
            continue
        chain, net, seen = [], start[0], set()
        while True:
            if port_net(components, nets, by_pin, net, f"scan_out[{index}]"):
                chains[index] = chain
                break
            steps = scan_steps(components, nets, by_pin, net)
            if len(steps) != 1 or steps[0] in seen:
                chains[index] = None
                break
            name = steps[0]
            seen.add(name)
            if components[name]["master"].startswith("sg13g2_sdf"):
                chain.append(name)
            outputs = [out for out in ("Q", "Q_N") if by_pin.get((name, out))]
            onward = [by_pin[(name, out)][0] for out in outputs if scan_steps(components, nets, by_pin, by_pin[(name, out)][0])
                      or port_net(components, nets, by_pin, by_pin[(name, out)][0], f"scan_out[{index}]")]
            if not onward:
                chains[index] = None
                break
            net = onward[0]
    return chains


def port_net(components, nets, by_pin, net, port):
    """Whether a net reaches the port, directly or through the port's buffers."""
    waiting, seen = [net], set()
    while waiting:
        current = waiting.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in nets[current]:
            if (name, pin) == ("PIN", port):
                return True
            if pin == "A" and re.match(r"sg13g2_buf", components.get(name, {}).get("master", "")):
                waiting += by_pin.get((name, "X"), [])
    return False


def scan_steps(components, nets, by_pin, net):
    """The scan elements that a net reaches through buffers: scan inputs of flops and data inputs of latches."""
    found, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in nets[current]:
            master = components.get(name, {}).get("master", "")
            if pin == "SCD" and master.startswith("sg13g2_sdf"):
                found.append(name)
            elif pin == "D" and re.match(r"sg13g2_dl[lh]", master):
                found.append(name)
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                waiting += by_pin.get((name, "X"), [])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a partition's abstract")
    parser.add_argument("--unstitched", action="store_true", help="accept a layout whose chains are not stitched yet")
    options = parser.parse_args()
    try:
        sizes, site, pins = read_sizes(options.lef)
        settings = read_settings(options.settings)
        layout = read_def(options.layout)
        misses = check(options.level, layout, settings, sizes, site, pins, options.unstitched)
    except (OSError, TypeError, IndexError, ValueError, KeyError, Unreadable) as error:
        print(f"ERROR {options.layout}: {error}")
        return 2
    print(f"targets: {'met' if not misses else f'{misses} missed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
