#!/usr/bin/env python3
import re
import sys
from fnmatch import fnmatch

SIDES = {
    "west": ("M4", ["s_axis_*", "pix_clk", "pix_rst_n", "ring_rst_n"]),
    "east": ("M4", ["m_axis_*"]),
    "north": ("M5", ["ring_clk", "ring_in_*", "scan_in*", "scan_en", "test_mode"]),
    "south": ("M5", ["ring_clk_out", "ring_out_*", "scan_out*", "scan_en_out", "test_mode_out"]),
}
SUPPLY_LAYERS = {"M8", "M9"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
            layers[name] = {}
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and len(words) == 3 and words[0] in ("PITCH", "SPACING", "TYPE", "DIRECTION") and words[2] == ";":
            layers[name].setdefault(words[0].lower(), words[1])
    return layers


def read_abstract(path):
    text = open(path).read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(r"MACRO (\S+)(.*?)\nEND \1\b", text, re.S)
    if not units or not macro:
        sys.exit(f"FAIL {path} has no units or no macro")
    scale = int(units.group(1))

    def dbu(value):
        return round(float(value) * scale)

    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2))
    if not size:
        sys.exit(f"FAIL {path} gives no size")
    pins = {}
    obstructions = {}
    current = None
    layer = None
    for line in macro.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = pins.setdefault(words[1], {"shapes": [], "direction": None, "use": None})
        elif words[0] == "OBS":
            current = None
            layer = None
            target = obstructions
        elif words[0] == "END" and len(words) == 2 and words[1] in pins:
            current = None
        elif words[0] == "DIRECTION" and current is not None:
            current["direction"] = words[1]
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(dbu(value) for value in words[1:5])
            if current is not None:
                current["shapes"].append((layer, rect))
            elif layer is not None:
                target.setdefault(layer, []).append(rect)
    return scale, dbu(size.group(1)), dbu(size.group(2)), pins, obstructions


def read_ports(path):
    text = open(path).read()
    module = re.search(r"module icc \((.*?)\);(.*?)\nendmodule", text, re.S)
    if not module:
        sys.exit(f"FAIL {path} has no module icc")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                module.group(2), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    declared = {name.strip() for name in module.group(1).split(",")}
    if declared != {re.sub(r"\[\d+\]$", "", name) for name in ports}:
        sys.exit(f"FAIL {path} declares a direction for only some of the ports of icc")
    return ports


def side_of(name):
    for side, (layer, patterns) in SIDES.items():
        if any(fnmatch(name, pattern) for pattern in patterns):
            return side, layer
    return None, None


def edges_touched(rect, width, height):
    x1, y1, x2, y2 = rect
    found = [side for side, touches in
             (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)) if touches]
    return "/".join(found)


def twin_of(name):
    # the input that an output or a southern pin is paired with
    for output, input_name in (("m_axis_", "s_axis_"), ("ring_out_", "ring_in_"), ("scan_out", "scan_in")):
        if name.startswith(output):
            return input_name + name[len(output):]
    if name.endswith("_out"):
        return name[:-len("_out")]
    return None


def center(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_pins.py ABSTRACT_LEF NETLIST TECH_LEF")
    scale, width, height, pins, obstructions = read_abstract(sys.argv[1])
    ports = read_ports(sys.argv[2])
    tech = read_tech(sys.argv[3])

    def um(value):
        return value / scale

    if "M4" not in tech or "pitch" not in tech["M4"]:
        sys.exit(f"FAIL {sys.argv[3]} gives no M4 pitch")
    track = round(float(tech["M4"]["pitch"]) * scale)
    print(f"abstract       {len(pins)} pins on {um(width)} by {um(height)} um, M4 track {um(track)} um")

    # pins, layers and edges
    signals = {}
    misplaced = len(failures)
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, layer = side_of(name)
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape_layer, rect = pin["shapes"][0]
        touched = edges_touched(rect, width, height)
        if side is None:
            fail(f"pin {name} has no place in the floorplan")
        elif (shape_layer, touched) != (layer, side):
            fail(f"pin {name} is on {shape_layer} at the {touched or 'no'} edge, not on {layer} at the {side} edge")
        signals[name] = (shape_layer, rect, pin["direction"])
    misplaced = len(failures) - misplaced
    print(f"signal pins    {len(signals)}, {misplaced} off their layer and edge")
    for name in sorted(set(ports) | set(signals), key=str):
        if name not in signals:
            fail(f"port {name} of the netlist has no pin in the abstract")
        elif name not in ports:
            fail(f"pin {name} of the abstract is no port of the netlist")
        elif signals[name][2] != ports[name]:
            fail(f"pin {name} is {signals[name][2]} in the abstract and {ports[name]} in the netlist")
    print(f"netlist        {len(ports)} ports")

    # video twins, within one track in height
    video = [name for name in signals if name.startswith("s_axis_")]
    worst = (0, "")
    for name in video:
        output = "m_axis_" + name[len("s_axis_"):]
        if output not in signals:
            fail(f"pin {name} has no twin {output}")
            continue
        offset = abs(center(signals[output][1])[1] - center(signals[name][1])[1])
        if offset > worst[0]:
            worst = (offset, output)
        if offset > track:
            fail(f"pin {output} is {um(offset):.3f} um from the height of {name}, more than one track")
    outputs = [name for name in signals if name.startswith("m_axis_")]
    for name in outputs:
        if "s_axis_" + name[len("m_axis_"):] not in signals:
            fail(f"pin {name} has no twin on the west edge")
    print(f"video twins    {len(video)} pairs, largest height offset {um(worst[0]):.3f} um {worst[1]}".rstrip())

    # column twins, each southern pin at the x of its northern pin
    north = [name for name in signals if side_of(name)[0] == "north"]
    south = [name for name in signals if side_of(name)[0] == "south"]
    for name in south:
        twin = twin_of(name)
        if twin not in north:
            fail(f"pin {name} has no twin on the north edge")
            continue
        offset = abs(center(signals[name][1])[0] - center(signals[twin][1])[0])
        if offset:
            fail(f"pin {name} is {um(offset):.3f} um from the x of {twin}")
    for name in north:
        if not any(twin_of(other) == name for other in south):
            fail(f"pin {name} has no twin on the south edge")
    print(f"column twins   {len(south)} southern pins for {len(north)} northern pins")

    # two copies in a column, the second one stacked on the first
    met = set()
    for upper, (upper_layer, upper_rect, upper_direction) in signals.items():
        moved = (upper_rect[0], upper_rect[1] + height, upper_rect[2], upper_rect[3] + height)
        for lower, (lower_layer, lower_rect, lower_direction) in signals.items():
            if lower_layer != upper_layer or not touching(moved, lower_rect):
                continue
            if twin_of(upper) != lower:
                fail(f"stacked, {upper} of the upper copy touches {lower} of the lower copy")
            elif (moved[0], moved[2]) != (lower_rect[0], lower_rect[2]):
                fail(f"stacked, {upper} meets {lower} over part of its width only")
            elif (upper_direction, lower_direction) != ("OUTPUT", "INPUT"):
                fail(f"stacked, {upper} ({upper_direction}) drives {lower} ({lower_direction})")
            else:
                met.add(upper)
    for name in sorted(set(south) - met):
        fail(f"stacked, {name} of the upper copy meets no pin of the lower copy")
    print(f"stacked        {len(met)} of {len(south)} southern pins meet their twins in the copy below")

    middle = abs(center(signals["pix_clk"][1])[1] - height / 2) if "pix_clk" in signals else None
    if middle is None:
        fail("no pin pix_clk")
    elif middle > track:
        fail(f"pix_clk is {um(middle):.3f} um from the middle of the west edge")
    else:
        print(f"pix_clk        {um(middle):.3f} um from the middle of the west edge")

    # supplies
    for name in ("VDD", "VSS"):
        shapes = pins.get(name, {}).get("shapes", [])
        layers = {layer for layer, rect in shapes}
        if not shapes or layers - SUPPLY_LAYERS:
            fail(f"supply pin {name} is on {sorted(layers)}, not on {' and '.join(sorted(SUPPLY_LAYERS))} only")
            continue
        for layer in sorted(layers):
            horizontal = tech.get(layer, {}).get("direction") == "HORIZONTAL"
            axis = 1 if horizontal else 0
            centers = sorted(center(rect)[axis] for shape_layer, rect in shapes if shape_layer == layer)
            widths = {(rect[3] - rect[1]) if horizontal else (rect[2] - rect[0])
                      for shape_layer, rect in shapes if shape_layer == layer}
            steps = {b - a for a, b in zip(centers, centers[1:])}
            if len(steps) > 1:
                fail(f"{name} straps on {layer} are not on one pitch: {sorted(um(step) for step in steps)} um")
                continue
            pitch = steps.pop() if steps else 0
            print(f"supply         {name} on {layer}: {len(centers)} straps {um(max(widths))} um wide, pitch "
                  f"{um(pitch)} um, first centered at {um(centers[0])} um")
            # Stacked copies put their straps on one grid only when the height is a whole number of pitches.
            if horizontal and pitch and height % pitch:
                fail(f"stacked, the {name} straps on {layer} leave the {um(pitch)} um pitch: the height "
                     f"{um(height)} um is no whole number of pitches")

    # pin access
    spacing = {layer: round(float(values["spacing"]) * scale) for layer, values in tech.items() if "spacing" in values}
    routing = [layer for layer, values in tech.items() if values.get("type") == "ROUTING"]
    covered = [layer for layer in routing if layer in obstructions]
    expected = routing[:min(routing.index(layer) for layer in SUPPLY_LAYERS)]
    if covered != expected:
        fail(f"obstructions cover {covered}, not {expected}")
    blocked = 0
    for name, (layer, rect, direction) in signals.items():
        if any(gap(rect, other) < spacing[layer] for other in obstructions.get(layer, [])):
            fail(f"pin {name} has an obstruction on {layer} within {um(spacing[layer])} um")
            blocked += 1
    print(f"obstructions   on {', '.join(covered)}, {blocked} within one spacing of a signal pin")

    if failures:
        print(f"FAIL check_pins: {len(failures)} problems")
        sys.exit(1)
    print("PASS check_pins")


if __name__ == "__main__":
    main()
