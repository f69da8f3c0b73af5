"""Outline and pins as written in a DEF, and a block's abstract as written in a LEF."""
import re


class LayoutError(Exception):
    pass


def def_pins(path):
    """Die box and pins of a DEF, in microns: {name: {"direction", "use", "shapes": {(layer, box)}}}."""
    try:
        text = path.read_text()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise LayoutError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in re.split(r";\s*\n", section.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            raise LayoutError(f"{path}: pin entry not understood: {entry[:80]!r}")
        name, direction, use = head.groups()
        shapes = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise LayoutError(f"{path}: pin {name} has a port without a placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise LayoutError(f"{path}: pin {name} is placed with orientation {orient}, which is not read")
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.add((layer, ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)))
        if not shapes:
            raise LayoutError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise LayoutError(f"{path}: PINS says {section.group(1)}, read {len(pins)}")
    return die_box, pins


def lef_macro(path, name):
    """Size, origin, pins and obstructions of one macro of a LEF, in microns."""
    try:
        text = path.read_text()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    body = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.M | re.S)
    if not body:
        raise LayoutError(f"{path}: no macro {name}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise LayoutError(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)

    def shapes(block):
        found = set()
        layer = None
        for line in block.splitlines():
            words = line.split()
            if not words or words[0] in ("PORT", "END"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise LayoutError(f"{path}: shape not understood: {line.strip()!r}")
                found.add((layer, tuple(float(value) for value in words[1:5])))
            else:
                raise LayoutError(f"{path}: shape statement not read: {line.strip()!r}")
        return found

    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        ports = re.findall(r"^    PORT\n(.*?)^    END\n", pin_body, re.M | re.S)
        if not direction or not use or not ports:
            raise LayoutError(f"{path}: pin {pin} lacks DIRECTION, USE or PORT")
        pins[pin] = {"direction": direction.group(1), "use": use.group(1),
                     "shapes": set().union(*(shapes(port) for port in ports))}
    declared = len(re.findall(r"^  PIN \S+", body, re.M))
    if declared != len(pins):
        raise LayoutError(f"{path}: {declared} pins declared, {len(pins)} read")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else set(),
    }
