import re
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)    # (layer, x1, y1, x2, y2) in microns
    antenna: dict = field(default_factory=dict)   # keyword: [(value, layer or None)]
    keywords: list = field(default_factory=list)  # statements in the order given


@dataclass
class Macro:
    name: str
    size: tuple = None
    origin: tuple = (0.0, 0.0)
    macro_class: str = ""
    pins: dict = field(default_factory=dict)
    obstructions: dict = field(default_factory=dict)   # layer: [(x1, y1, x2, y2)]
    version: str = ""
    unread_shapes: int = 0                              # polygons and vias, counted and not read


class LefError(Exception):
    pass


def statements(text):
    """The LEF's statements as word lists, comments dropped; END lines are statements of their own."""
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            found.append(words)
            continue
        found.extend(part.split() for part in " ".join(words).split(";") if part.strip())
    return found


def read_macro(path, name=None):
    macros = read_macros(path)
    if name is None:
        if len(macros) != 1:
            raise LefError(f"{path}: {len(macros)} macros, name one")
        return next(iter(macros.values()))
    if name not in macros:
        raise LefError(f"{path}: no MACRO {name}")
    return macros[name]


def read_macros(path):
    text = open(path).read()
    version = ""
    macro = None
    pin = None
    layer = None
    in_obs = False
    in_port = False
    macros = {}
    for words in statements(text):
        key = words[0]
        if pin is not None and not in_port:
            pin.keywords.append(key)
        if key == "VERSION" and macro is None:
            version = words[1]
        elif key == "MACRO":
            macro = Macro(words[1], version=version)
        elif macro is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == macro.name:
            macros[macro.name] = macro
            macro = None
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
            macro.pins[pin.name] = pin
            pin = None
        elif key == "END" and len(words) == 1:
            in_port = False
            in_obs = False
            layer = None
        elif key == "PIN":
            pin = Pin(words[1])
        elif key == "OBS":
            in_obs = True
        elif key == "PORT":
            in_port = True
        elif key == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif key == "RECT" and layer:
            box = tuple(float(value) for value in words[-4:])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                macro.obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin.shapes.append((layer, *box))
        elif key in ("POLYGON", "VIA") and (in_port or in_obs):
            macro.unread_shapes += 1
        elif pin is not None and key == "DIRECTION":
            pin.direction = words[1]
        elif pin is not None and key == "USE":
            pin.use = words[1]
        elif pin is not None and key.startswith("ANTENNA") and key != "ANTENNAMODEL":
            value = float(words[1])
            on_layer = words[3] if len(words) >= 4 and words[2] == "LAYER" else None
            pin.antenna.setdefault(key, []).append((value, on_layer))
        elif pin is None and key == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif pin is None and key == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif pin is None and key == "CLASS":
            macro.macro_class = " ".join(words[1:])
    if not macros:
        raise LefError(f"{path}: no MACRO")
    for found in macros.values():
        if found.size is None:
            raise LefError(f"{path}: MACRO {found.name} has no SIZE")
    return macros
