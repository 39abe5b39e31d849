#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# A derived level's settings follow the released ones, and its limits are its own.
def settings(level):
    script = (
        "source flow/settings.tcl\n"
        + (f"source flow/{level}/settings.tcl\n" if level else "")
        + "foreach name {utilization aspect_ratio keepout_size keepout_centre keepout_layers pin_edges "
        "pin_layer_horizontal pin_layer_vertical signal_layers clock_layers macro_masters scan_chains link_chain} {\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
        "set limits [open signoff/$level_name.limits.toml]\n"
        "set text [read $limits]\n"
        "puts \"top_layer\\t[lindex [regexp -inline -line {^top_layer = \"(\\S+)\"} $text] 1]\"\n"
        "puts \"die_area_um2\\t[lindex [regexp -inline {figure = \"die_area_um2\"\\s+max = ([0-9.]+)} $text] 1]\"\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("\t", 1) for line in text.splitlines())
    if not values.get("die_area_um2"):
        sys.exit("FAIL no die_area_um2 goal in the level's limits")
    tcl_list = lambda key: values[key].split()
    return {
        "die_area_um2": float(values["die_area_um2"]),
        "utilization": float(values["utilization"]),
        "aspect_ratio": float(values["aspect_ratio"]),
        "keepout_size": [float(v) for v in tcl_list("keepout_size")],
        "keepout_centre": [float(v) for v in tcl_list("keepout_centre")],
        "keepout_layers": tcl_list("keepout_layers"),
        "pin_edges": parse_edges(values["pin_edges"]),
        "pin_layers": [values["pin_layer_horizontal"], values["pin_layer_vertical"]],
        "signal_layers": values["signal_layers"],
        "clock_layers": values["clock_layers"],
        "macro_masters": tcl_list("macro_masters"),
        "scan_chains": int(values["scan_chains"]),
        "link_chain": int(values["link_chain"]),
        "top_layer": values["top_layer"],
    }


def parse_edges(text):
    edges = {}
    for edge, patterns in re.findall(r"(\w+)\s+\{([^}]*)\}", text):
        for pattern in patterns.split():
            edges[pattern] = edge
    return edges


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    for name in os.listdir(platform):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(platform, name)).read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.S | re.M):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, flags=re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, flags=re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + float(count) * float(step)) / units))
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"),
            flags=re.M):
        components[name] = (master, status, float(x) / units, float(y) / units, orient)
    pins = {}
    for block in section(text, "PINS").split(";\n"):
        name = re.search(r"^\s*- (\S+)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and place:
            pins[name.group(1)] = (layer.group(1) if layer else "", float(place.group(1)) / units,
                                   float(place.group(2)) / units)
    blockages = []
    for block in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not rect:
            continue
        box = [float(v) / units for v in rect.groups()]
        layer = re.search(r"- LAYER (\w+)", block)
        blockages.append(("PLACEMENT" if "PLACEMENT" in block else layer.group(1) if layer else "", box))
    special = []
    for layer, width, coords in re.findall(r"(?:NEW|ROUTED|FIXED) (M\d) (\d+) [^;\n]*?((?:\( [-\d* ]+ \) ?)+)",
                                           section(text, "SPECIALNETS")):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords)
        special.append((layer, float(width) / units, points, units))
    nets = {}
    for block in section(text, "NETS").split(";\n"):
        name = re.search(r"^\s*- (\S+)", block)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special": special, "nets": nets}


def overlaps(a, b, tolerance=1e-4):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def component_box(component, sizes):
    master, status, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def data_lines(path):
    return [line for line in open(path) if line.strip() and not line.startswith("#")]


def unescape(name):
    return name.replace("\\", "")


def glob_match(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]").replace("[[]*]", "[[]*"))


class Connectivity:
    """Nets of the DEF by pin, followed through buffers and inverters (repair may put inverter pairs on a chain)."""

    def __init__(self, nets, components):
        self.nets = nets
        self.components = components
        self.net_of = {}
        for name, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = name

    def reaches(self, source, target):
        todo = [self.net_of.get(source)]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if target in self.nets[current]:
                return True
            for component, term in self.nets[current]:
                master = self.components.get(component, ("",))[0]
                if term == "A" and re.match(r"(BUF|HB|INV)", master):
                    todo.append(self.net_of.get((component, "Y")))
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--kept", required=True)
    parser.add_argument("--max-utilization", type=float, default=0.70)
    parser.add_argument("--channel", type=float, default=6.0)
    parser.add_argument("--level", default="", help="a derived level's folder of flow/, such as dense")
    args = parser.parse_args()

    target = settings(args.level)
    sizes = lef_sizes()
    layout = read_def(args.def_file)
    outline = {line.split()[0]: [float(v) for v in line.split()[1:]] for line in data_lines(args.outline)}
    failures = []
    fail = failures.append

    # UTILIZATION AND OUTLINE
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - target["aspect_ratio"]) > 0.01:
        fail(f"outline: die {width:.3f} x {height:.3f} um is not {target['aspect_ratio']}:1")
    if width * height > target["die_area_um2"]:
        fail(f"outline: die of {width * height:.1f} um2, over the goal of {target['die_area_um2']:.1f}")
    core = outline["core_um"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    starting = (outline["cell_area_um2"][0] + outline["macro_area_um2"][0]) / core_area
    if abs(starting - target["utilization"]) > 0.01:
        fail(f"utilization: {100 * starting:.1f}% at the floorplan, not {100 * target['utilization']:.0f}%")
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1])
                      for box in (component_box(c, sizes) for c in layout["components"].values()))
    if placed_area / core_area > args.max_utilization:
        fail(f"utilization: {100 * placed_area / core_area:.1f}% after placement, over {100 * args.max_utilization:.0f}%")

    # KEEP-OUT
    keep_width, keep_height = target["keepout_size"]
    share_x, share_y = target["keepout_centre"]
    keepout = outline["keepout_um"]
    if (abs((keepout[0] + keepout[2]) / 2 - share_x * width) > 0.2 or abs((keepout[1] + keepout[3]) / 2 - share_y * height) > 0.2
            or abs(keepout[2] - keepout[0] - keep_width) > 0.01 or abs(keepout[3] - keepout[1] - keep_height) > 0.01):
        fail(f"keep-out: {keepout} is not {keep_width} x {keep_height} um centred at {share_x}, {share_y} of the die")
    for kind in ["PLACEMENT"] + target["keepout_layers"]:
        if not any(k == kind and all(abs(a - b) < 0.002 for a, b in zip(box, keepout)) for k, box in layout["blockages"]):
            fail(f"keep-out: no {kind.lower()} blockage over {keepout}")
    for name, component in layout["components"].items():
        if overlaps(component_box(component, sizes), keepout):
            fail(f"keep-out: {unescape(name)} ({component[0]}) lies in it")
    for x0, y, x1 in layout["rows"]:
        if overlaps([x0, y, x1, y + 0.27], keepout):
            fail(f"keep-out: a row at y {y:.3f} crosses it")
    for layer, wire_width, points, units in layout["special"]:
        if layer not in target["keepout_layers"] or len(points) < 2:
            continue
        (ax, ay), (bx, by) = points[0], points[1]
        ax, ay = float(ax) / units, float(ay) / units
        bx = ax if bx == "*" else float(bx) / units
        by = ay if by == "*" else float(by) / units
        half = wire_width / 2
        box = [min(ax, bx) - (half if ax == bx else 0), min(ay, by) - (half if ay == by else 0),
               max(ax, bx) + (half if ax == bx else 0), max(ay, by) + (half if ay == by else 0)]
        if overlaps(box, keepout):
            fail(f"keep-out: a supply wire on {layer} crosses it at {box}")

    # PINS
    for name, (layer, x, y) in layout["pins"].items():
        edges = [edge for pattern, edge in target["pin_edges"].items() if glob_match(name, pattern)]
        if not edges:
            continue
        side = ("left" if abs(x - die[0]) < 0.5 else "right" if abs(x - die[2]) < 0.5 else
                "bottom" if abs(y - die[1]) < 0.5 else "top" if abs(y - die[3]) < 0.5 else "inside")
        if side != edges[0]:
            fail(f"pins: {name} is on the {side} edge, not {edges[0]}")
        if layer not in target["pin_layers"]:
            fail(f"pins: {name} is on {layer}")
    for pattern in target["pin_edges"]:
        if not any(glob_match(name, pattern) for name in layout["pins"]):
            fail(f"pins: nothing matches {pattern}")

    # MACROS
    macros = {n: c for n, c in layout["components"].items() if c[0] in target["macro_masters"]}
    if len(macros) != 22:
        fail(f"macros: {len(macros)} placed, not 22")
    for name, component in macros.items():
        box = component_box(component, sizes)
        if component[4] not in ("N", "FN"):
            fail(f"macros: {unescape(name)} is turned {component[4]}, not R0 or MY")
            continue
        if component[1] not in ("FIXED", "FIRM"):
            fail(f"macros: {unescape(name)} is {component[1]}")
        channel = ([box[0] - args.channel, box[1], box[0], box[3]] if component[4] == "N"
                   else [box[2], box[1], box[2] + args.channel, box[3]])
        if channel[0] < core[0] - 1e-3 or channel[2] > core[2] + 1e-3:
            fail(f"macros: the pin edge of {unescape(name)} faces the core's edge")
        for other, second in macros.items():
            if other != name and overlaps(channel, component_box(second, sizes)):
                fail(f"macros: the pin edge of {unescape(name)} is less than {args.channel} um from {unescape(other)}")

    # ROUTING LAYERS
    top = LAYERS.index(target["top_layer"])
    for key in ("signal_layers", "clock_layers"):
        highest = target[key].split("-")[-1]
        if LAYERS.index(highest) > top:
            fail(f"layers: {key} reach {highest}, over {target['top_layer']}")
    for layer in target["pin_layers"]:
        if LAYERS.index(layer) > top:
            fail(f"layers: pins on {layer}, over {target['top_layer']}")
    supply_layers = {layer for layer, *_ in layout["special"]}
    for layer in ("M8", "M9"):
        if layer not in supply_layers:
            fail(f"layers: no supply mesh on {layer}")

    # SCAN CHAINS
    chains = {}
    for line in data_lines(args.chains):
        chain, name, clock = line.split()
        chains.setdefault(int(chain), []).append((name, clock))
    kept = {line.split()[0] for line in data_lines(args.kept)}
    wiring = Connectivity(layout["nets"], layout["components"])
    if sorted(chains) != list(range(target["scan_chains"])):
        fail(f"chains: {sorted(chains)} where {target['scan_chains']} are planned")
    seen = {}
    for chain, flops in sorted(chains.items()):
        clocks = {clock for _, clock in flops}
        wanted = "link_clk" if chain == target["link_chain"] else "core_clk"
        if clocks != {wanted}:
            fail(f"chains: chain {chain} holds flops of {sorted(clocks)}, not {wanted} alone")
        for name, _ in flops:
            if name in kept:
                fail(f"chains: chain {chain} holds the synchronizer stage {unescape(name)}")
            if name in seen:
                fail(f"chains: {unescape(name)} is in chains {seen[name]} and {chain}")
            seen[name] = chain
        if not wiring.reaches(("PIN", f"scan_in[{chain}]"), (flops[0][0], "SI")):
            fail(f"chains: scan_in[{chain}] does not reach {unescape(flops[0][0])}")
        if not wiring.reaches((flops[-1][0], "QN"), ("PIN", f"scan_out[{chain}]")):
            fail(f"chains: scan_out[{chain}] does not come from {unescape(flops[-1][0])}")
        for (previous, _), (name, _) in zip(flops, flops[1:]):
            if not wiring.reaches((previous, "QN"), (name, "SI")):
                fail(f"chains: {unescape(previous)} does not feed {unescape(name)} in chain {chain}")
    scan_flops = {n for n, c in layout["components"].items() if c[0].startswith("SDF")}
    missing = scan_flops - set(seen)
    if missing:
        fail(f"chains: {len(missing)} scan flops are in no chain, such as {unescape(sorted(missing)[0])}")

    for failure in failures:
        print("FAIL", failure)
    print(json.dumps({"die_um": [round(width, 3), round(height, 3)], "die_area_um2": round(width * height, 1),
                      "starting_utilization_pct": round(100 * starting, 2),
                      "placed_utilization_pct": round(100 * placed_area / core_area, 2), "macros": len(macros),
                      "chains": {c: len(f) for c, f in sorted(chains.items())}, "failures": len(failures)}))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
