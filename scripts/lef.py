class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}


def size(words, path, number, name):
    try:
        return float(words[1]), float(words[3])
    except (IndexError, ValueError):
        raise LefError(f"{path}:{number}: cannot read the size of {name}")


def read_lef(paths):
    library = Library()
    macros = library.macros
    for path in paths:
        macro = None
        pin = None
        site = None
        properties = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if head == "PROPERTYDEFINITIONS":
                    properties = True
                    continue
                if site is not None:
                    if head == "SIZE":
                        library.sites[site] = size(words, path, number, site)
                    elif head == "END":
                        site = None
                    continue
                if macro is None:
                    if head == "MACRO":
                        macro = Macro(words[1])
                    elif head == "SITE" and len(words) > 1:
                        site = words[1]
                    continue
                if pin is not None:
                    if head == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif head == "DIRECTION":
                        macro.pins[pin] = (words[1], macro.pins[pin][1])
                    elif head == "USE":
                        macro.pins[pin] = (macro.pins[pin][0], words[1])
                    continue
                if head == "PIN":
                    pin = words[1]
                    macro.pins[pin] = (None, None)
                elif head == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE":
                    macro.width, macro.height = size(words, path, number, macro.name)
                elif head == "END" and len(words) > 1 and words[1] == macro.name:
                    if macro.kind is None or macro.width is None:
                        raise LefError(f"{path}: {macro.name} has no class or no size")
                    macros[macro.name] = macro
                    macro = None
        if macro is not None:
            raise LefError(f"{path}: {macro.name} is not closed")
    return library


def lef_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]
