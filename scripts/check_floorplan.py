#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py
# Placed layout against floorplan and scan targets
# =====================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------
# After placement the clock tree and repair have not added their buffers
# yet, so utilization may lie up to 10 points below the target there. The
# final layout must come within 2 points of it.
PLACED_BAND = (10.0, 1.0)
FINAL_BAND = (2.0, 2.0)
LEVELS = {
    "sge_engine": {
        "utilization_pct": 58.0,
        "top_layer": "M5",
        "chains": 8,
        "data_layers": {"M3", "M5"},
    },
    "alee_sge": {
        "utilization_pct": 52.0,
        "top_layer": "M7",
        "chains": 64,
        "aspect": (1.5, 1.7),
        "partition_channel_um": 12.0,
    },
}

# Block ports by interface and edge
TOP_SIDES = [
    (r"^(desc|cpl|fr_req|fr_rsp|wa|wb)_", "W"),
    (r"^pt_in_", "S"),
    (r"^pt_out_", "N"),
    (r"^(ring_in|ring_out)_", "E"),
    (r"^(scan_in|scan_out|scan_en|test_mode)\b", "E"),
    (r"^(eng_clk|mesh_clk|ring_clk|scan_clk|eng_rst_n|mesh_rst_n|ring_rst_n)$", "E"),
]

# Partition data pins all face the spine, ring and scan pins the sides
PARTITION_DATA = r"^(dsp|rdb|wra|wrb|ctx_save|ctx_load|cpl)_"
PARTITION_SIDE = r"^(ring_in_|ring_out_|scan_in\[|scan_out\[|scan_en$)"

MEMORIES = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")
MEMORY_HALO_UM = 2.0
MEMORY_ORIENT = "FN"  # MY: mirrored about the y axis, pins facing east
PARTITION = "sge_engine"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------
def read_lefs(paths):
    """{master: (width, height, class)} and {site: height}, in um."""
    masters, sites = {}, {}
    for path in paths:
        kind, name, size, group = None, None, None, None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and kind is None:
                kind, name, size, group = words[0], words[1], None, None
            elif kind and words[:1] == ["SIZE"] and size is None:
                size = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[:1] == ["CLASS"] and group is None:
                group = " ".join(words[1:]).rstrip(" ;")
            elif kind and words[:2] == ["END", name]:
                if size and kind == "MACRO":
                    masters[name] = (size[0], size[1], group or "CORE")
                elif size:
                    sites[name] = size[1]
                kind = None
    return masters, sites


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    found = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    found += sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    found += [os.path.join(folder, f"{name}.lef") for name in MEMORIES]
    return [path for path in found if os.path.exists(path)]


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        text = open(path, encoding="utf-8", errors="replace").read()
        self.design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)[1]
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        points = [float(value) / self.units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text)[1])]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.wire_layers = set(re.findall(r"\+\s*(?:ROUTED|FIXED|COVER)\s+(\w+)|\bNEW\s+(\w+)", self._section(text, "NETS")))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        return found[1] if found else ""

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, lines, step_x, step_y = match.groups()
            rows.append({"site": site, "x": float(x) / self.units, "y": float(y) / self.units,
                         "width": int(count) * float(step_x) / self.units if int(count) > 1 else 0.0})
        return rows

    def _components(self, section):
        found = {}
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            found[name] = {
                "master": master,
                "placed": bool(place),
                "x": float(place[2]) / self.units if place else 0.0,
                "y": float(place[3]) / self.units if place else 0.0,
                "orient": place[4] if place else "",
                "halo": tuple(float(value) / self.units for value in halo.groups()) if halo else None,
            }
        return found

    def _pins(self, section):
        found = {}
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match or "+ NET" not in match[2] and "+NET" not in match[2]:
                continue
            name, rest = match.groups()
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            found[name] = {
                "layer": layer[1] if layer else None,
                "x": float(place[1]) / self.units if place else None,
                "y": float(place[2]) / self.units if place else None,
            }
        return found

    def _nets(self, section):
        """{net: [(instance or PIN, pin)]}."""
        found = {}
        for statement in re.split(r";\s*(?=-|\Z)", section):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|USE|SHAPE|SOURCE|WEIGHT)", match[2])[0]
                found[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        return found


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
class Results:
    def __init__(self):
        self.passed, self.failed = 0, 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    """Make variables of the flow's configuration, as written (no expansion)."""
    settings = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def edge_of(layout, x, y):
    left, bottom, right, top = layout.die
    distances = {"W": abs(x - left), "E": abs(right - x), "S": abs(y - bottom), "N": abs(top - y)}
    return min(distances, key=distances.get)


def check_utilization(layout, masters, sites, target, band, results):
    if not layout.rows:
        return results.item("utilization", False, "the DEF has no rows")
    height = max(sites.get(row["site"], 0.0) for row in layout.rows)
    core = (min(row["x"] for row in layout.rows), min(row["y"] for row in layout.rows),
            max(row["x"] + row["width"] for row in layout.rows), max(row["y"] for row in layout.rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = partitions = 0.0
    missing = set()
    for component in layout.components.values():
        master = component["master"]
        if master not in masters:
            missing.add(master)
            continue
        width, height, kind = masters[master]
        if master == PARTITION:
            partitions += width * height
        elif kind.startswith("BLOCK"):
            macros += width * height
        elif "SPACER" not in kind and not re.match(r"(FILLER|DECAP)", master):
            cells += width * height
    if missing:
        return results.item("utilization", False, f"no LEF size for {', '.join(sorted(missing)[:5])}")
    share = 100.0 * (cells + macros) / (core_area - partitions)
    low, high = target["utilization_pct"] - band[0], target["utilization_pct"] + band[1]
    results.item("utilization", low <= share <= high,
                 f"{share:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2 less partitions {partitions:.0f} um2;"
                 f" target {target['utilization_pct']:.0f}%, {low:.0f} to {high:.0f}% allowed at this stage)")


def check_memories(layout, masters, settings, results):
    memories = {name: comp for name, comp in layout.components.items() if comp["master"] in MEMORIES}
    if layout.design == PARTITION:
        return results.item("memories", not memories, f"{len(memories)} memories in the partition, which holds none")
    results.item("memories/count", len(memories) == 15, f"{len(memories)} memories placed, 15 planned")
    if "MACRO_PLACE_HALO" in settings:
        halo = [float(value) for value in re.findall(r"[\d.]+", settings["MACRO_PLACE_HALO"])]
        results.item("memories/halo_setting", bool(halo) and min(halo) >= MEMORY_HALO_UM,
                     f"MACRO_PLACE_HALO is {settings['MACRO_PLACE_HALO']}, at least {MEMORY_HALO_UM} um wanted")
    wrong = [f"{name} {comp['orient']}" for name, comp in memories.items() if comp["orient"] != MEMORY_ORIENT]
    results.item("memories/orientation", not wrong, f"{len(memories) - len(wrong)} of {len(memories)} mirrored (MY, DEF {MEMORY_ORIENT})"
                 + (f"; not: {', '.join(sorted(wrong)[:4])}" if wrong else ""))
    intruders = []
    cells = [(name, comp) for name, comp in layout.components.items()
             if comp["placed"] and comp["master"] in masters and masters[comp["master"]][2] == "CORE"]
    for name, memory in memories.items():
        width, height, _ = masters[memory["master"]]
        if memory["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (memory["x"] - MEMORY_HALO_UM, memory["y"] - MEMORY_HALO_UM, memory["x"] + width + MEMORY_HALO_UM, memory["y"] + height + MEMORY_HALO_UM)
        for cell, comp in cells:
            cell_width, cell_height, _ = masters[comp["master"]]
            if comp["x"] < box[2] and comp["x"] + cell_width > box[0] and comp["y"] < box[3] and comp["y"] + cell_height > box[1]:
                intruders.append(f"{unescape(cell)} by {unescape(name)}")
    results.item("memories/keepout", not intruders, f"no standard cell within {MEMORY_HALO_UM} um of a memory" if not intruders
                 else f"{len(intruders)} cells within {MEMORY_HALO_UM} um of a memory: {', '.join(intruders[:3])}")


def check_partitions(layout, masters, target, results):
    placed = [(comp["y"], comp["x"]) for comp in layout.components.values() if comp["master"] == PARTITION]
    results.item("partitions/count", len(placed) == 8, f"{len(placed)} partitions placed, 8 planned")
    if len(placed) != 8 or PARTITION not in masters:
        return
    width, height, _ = masters[PARTITION]
    rows = defaultdict(list)
    for y, x in placed:
        rows[round(y, 3)].append(x)
    results.item("partitions/rows", len(rows) == 2 and all(len(xs) == 4 for xs in rows.values()),
                 f"{len(rows)} rows of {', '.join(str(len(xs)) for xs in rows.values())}")
    channels = [right - left - width for xs in rows.values() for left, right in zip(sorted(xs), sorted(xs)[1:])]
    ys = sorted(rows)
    spine = [upper - lower - height for lower, upper in zip(ys, ys[1:])]
    results.item("partitions/channels", bool(channels) and all(0.0 <= gap <= target["partition_channel_um"] for gap in channels),
                 f"channels {min(channels, default=0):.1f} to {max(channels, default=0):.1f} um, at most {target['partition_channel_um']:.0f}"
                 + f"; spine {spine[0]:.1f} um" * bool(spine))


def check_aspect(layout, target, results):
    if "aspect" not in target:
        return
    left, bottom, right, top = layout.die
    ratio = (right - left) / (top - bottom)
    low, high = target["aspect"]
    results.item("aspect", low <= ratio <= high, f"die {right - left:.1f} x {top - bottom:.1f} um, {ratio:.2f}:1 (about 1.6:1)")


def check_pins(layout, target, results):
    if not layout.pins:
        return results.item("pins", False, "the DEF places no pins")
    wrong, unplaced = [], []
    if layout.design == PARTITION:
        data = {name: pin for name, pin in layout.pins.items() if re.match(PARTITION_DATA, name)}
        edges = defaultdict(list)
        for name, pin in data.items():
            if pin["x"] is None:
                unplaced.append(name)
            else:
                edges[edge_of(layout, pin["x"], pin["y"])].append(name)
        facing = max(edges, key=lambda edge: len(edges[edge])) if edges else None
        wrong = [f"{name} ({edge})" for edge, names in edges.items() if edge != facing or edge not in "NS" for name in names]
        results.item("pins/data", bool(data) and not wrong and not unplaced,
                     f"{len(edges.get(facing, []))} of {len(data)} data pins on the {facing} edge" + (f"; elsewhere: {', '.join(wrong[:4])}" if wrong else "")
                     + (f"; unplaced: {', '.join(unplaced[:4])}" if unplaced else ""))
        layers = sorted({f"{name} {pin['layer']}" for name, pin in data.items() if pin["layer"] not in target["data_layers"]})
        results.item("pins/data_layers", not layers, f"data pins on {', '.join(sorted(target['data_layers']))}"
                     + (f"; not: {', '.join(layers[:4])}" if layers else ""))
        side = [f"{name} ({edge_of(layout, pin['x'], pin['y'])})" for name, pin in layout.pins.items()
                if re.match(PARTITION_SIDE, name) and pin["x"] is not None and edge_of(layout, pin["x"], pin["y"]) not in "EW"]
        count = sum(bool(re.match(PARTITION_SIDE, name)) for name in layout.pins)
        results.item("pins/sides", count > 0 and not side, f"{count} ring and scan pins on the side edges"
                     + (f"; not: {', '.join(side[:4])}" if side else ""))
    else:
        for name, pin in layout.pins.items():
            wanted = next((edge for pattern, edge in TOP_SIDES if re.match(pattern, name)), None)
            if wanted is None:
                continue
            if pin["x"] is None:
                unplaced.append(name)
            elif edge_of(layout, pin["x"], pin["y"]) != wanted:
                wrong.append(f"{name} ({edge_of(layout, pin['x'], pin['y'])}, not {wanted})")
        results.item("pins/sides", not wrong and not unplaced, f"{len(layout.pins)} pins by interface" + (f"; wrong edge: {', '.join(wrong[:4])}" if wrong else "")
                     + (f"; unplaced: {', '.join(unplaced[:4])}" if unplaced else ""))


def check_layers(layout, settings, target, results):
    wanted = target["top_layer"]
    stated = settings.get("MAX_ROUTING_LAYER")
    results.item("layers/setting", stated == wanted, f"MAX_ROUTING_LAYER is {stated}, the target {wanted}")
    limit = LAYER_ORDER.index(wanted)
    above = sorted({pin["layer"] for pin in layout.pins.values() if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit})
    wires = sorted({layer for pair in layout.wire_layers for layer in pair if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    results.item("layers/layout", not above and not wires, f"pins and signal wires up to {wanted}"
                 + (f"; pins on {', '.join(above)}" if above else "") + (f"; wires on {', '.join(wires)}" if wires else ""))


def trace_chains(layout):
    """Follow each chain from scan_in[k] to scan_out[k] through SI pins, lockup latches and partitions.

    Gives {k: (registers, partition pins passed, fault or None, inverters)}."""
    loads = defaultdict(list)
    driver_net = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            loads[net].append((instance, pin))
            driver_net[(instance, pin)] = net
    port_net = {pin: net for net, pins in layout.nets.items() for instance, pin in pins if instance == "PIN"}
    outputs = {("PIN", name): name for name in layout.pins if re.match(r"scan_out\[\d+\]$", unescape(name))}

    def master_of(instance):
        return layout.components.get(instance, {}).get("master", "")

    def next_stops(net):
        """The scan inputs, latch inputs, partition scan inputs and scan outputs that a net reaches, through
        buffers and inverters, each with the number of inverters on the way."""
        stops, waiting, seen = [], [(net, 0)], set()
        while waiting:
            current, inverters = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = master_of(instance)
                if instance == "PIN" and (instance, pin) in outputs:
                    stops.append((("out", pin), inverters))
                elif pin == "SI" or pin == "D" and master.startswith("DLL") or master == PARTITION and re.match(r"scan_in\[\d+\]$", pin):
                    stops.append(((instance, pin), inverters))
                elif re.match(r"(BUF|HB\d|INV|CKINV)", master) and pin == "A":
                    waiting.append((driver_net.get((instance, "Y"), ""), inverters + bool(re.match(r"(INV|CKINV)", master))))
        return stops

    chains = {}
    inputs = sorted((name for name in layout.pins if re.match(r"scan_in\[\d+\]$", unescape(name))), key=lambda name: int(re.search(r"\d+", name)[0]))
    for name in inputs:
        index = int(re.search(r"\[(\d+)\]", name)[1])
        net, flops, visited, route, last, fault, inverters = port_net.get(name), 0, set(), [], "", None, 0
        while net:
            stops = [(stop, count) for stop, count in next_stops(net) if stop not in visited]
            if len(stops) != 1:
                fault = f"{name} after {flops} registers ({len(stops)} next stops)"
                break
            (instance, pin), count = stops[0]
            inverters += count
            visited.add((instance, pin))
            if instance == "out":
                if unescape(pin) != f"scan_out[{index}]":
                    fault = f"{name} ends at {unescape(pin)}"
                elif re.search(r"\bstage1\b", re.sub(r"[.$\[]", " ", unescape(last))):
                    fault = f"{name} ends on the synchronizer stage {unescape(last)}"
                break
            master, last = master_of(instance), instance
            if master == PARTITION:
                route.append(f"{unescape(instance)}.{unescape(pin)}")
                out_pin = pin.replace("scan_in", "scan_out")
            else:
                flops += not master.startswith("DLL")
                out_pin = "Q" if master.startswith("DLL") else next((candidate for candidate in ("QN", "Q") if (instance, candidate) in driver_net), "QN")
            net = driver_net.get((instance, out_pin))
        else:
            fault = f"{name} stops after {flops} registers"
        if fault is None and layout.design != PARTITION and len(route) != 1:
            fault = f"{name} passes {len(route)} partitions, not one"
        elif fault is None and layout.design != PARTITION:
            wanted = f"[{index // 8}].u_engine.scan_in[{index % 8}]"
            named = f"u_engine_{index // 8}.scan_in[{index % 8}]"
            if not (route[0].endswith(named) or wanted in route[0]):
                fault = f"{name} enters {route[0]}, not partition {index // 8} chain {index % 8}"
        chains[index] = (flops, route, fault, inverters)
    return chains


def check_chains(layout, masters, target, results):
    chains = trace_chains(layout)
    broken = [fault for flops, route, fault, inverters in chains.values() if fault]
    length = [flops for flops, route, fault, inverters in chains.values() if not fault]
    complete = len(length)
    wanted = target["chains"]
    results.item("chains", complete == wanted and not broken,
                 f"{complete} complete chains of {wanted}" + (f", {min(length)} to {max(length)} registers each" if length else "")
                 + (f"; broken: {'; '.join(broken[:3])}" if broken else ""))


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--config", required=True, help="the level's flow configuration (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the partition's abstract at the top")
    parser.add_argument("--final", action="store_true", help="the DEF is the final layout, held to the utilization target itself")
    parser.add_argument("--only", action="append", choices=["utilization", "aspect", "memories", "partitions", "pins", "layers", "chains"],
                        help="run this check alone (may be repeated)")
    args = parser.parse_args()

    results = Results()
    try:
        layout = Layout(args.def_file)
        settings = read_config(args.config)
        masters, sites = read_lefs(kit_lefs() + args.lef)
    except (OSError, TypeError, IndexError, ValueError) as error:
        results.item("read", False, f"cannot read the inputs: {error}")
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    target = LEVELS.get(layout.design)
    if target is None:
        results.item("level", False, f"design {layout.design} is neither level ({', '.join(LEVELS)})")
    else:
        print(f"level {layout.design}, {len(layout.components)} components, {len(layout.pins)} pins")
        checks = {
            "utilization": lambda: check_utilization(layout, masters, sites, target, FINAL_BAND if args.final else PLACED_BAND, results),
            "aspect": lambda: check_aspect(layout, target, results),
            "memories": lambda: check_memories(layout, masters, settings, results),
            "partitions": lambda: layout.design != PARTITION and check_partitions(layout, masters, target, results),
            "pins": lambda: check_pins(layout, target, results),
            "layers": lambda: check_layers(layout, settings, target, results),
            "chains": lambda: check_chains(layout, masters, target, results),
        }
        for name in args.only or checks:
            checks[name]()
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
