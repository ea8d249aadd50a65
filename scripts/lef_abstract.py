MACRO = "lohr_ddp"


class ParseError(Exception):
    pass


class Abstract:
    def __init__(self, path):
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []
        self.macros = []
        with open(path) as file:
            lines = file.read().splitlines()
        if not lines:
            raise ParseError(f"{path} is empty")
        pin, port, obs, layer = None, False, False, None
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}"
            if line.startswith(("VERSION ", "BUSBITCHARS ", "DIVIDERCHAR ", "DATABASE MICRONS ")) or line in (
                    "UNITS", "END UNITS", "END LIBRARY"):
                continue
            if keyword == "MACRO" and len(words) == 2:
                self.macros.append(words[1])
            elif keyword in ("FOREIGN", "CLASS", "SHAPE"):
                continue
            elif keyword == "ORIGIN" and len(words) == 3:
                self.origin = (number_of(words[1], where), number_of(words[2], where))
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                self.size = (number_of(words[1], where), number_of(words[3], where))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                self.pins[words[1]] = pin
            elif keyword in ("DIRECTION", "USE") and len(words) == 2 and pin is not None:
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT" and pin is not None:
                port, layer = True, None
            elif keyword == "OBS":
                obs, layer = True, None
            elif keyword == "LAYER" and len(words) == 2 and (port or obs):
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer is not None:
                rect = tuple(number_of(word, where) for word in words[1:])
                if rect[0] > rect[2] or rect[1] > rect[3]:
                    raise ParseError(f"{where}: reversed RECT: {raw.strip()}")
                (pin["shapes"] if port else self.obstructions).append((layer, rect))
            elif keyword == "END" and len(words) == 1 and (port or obs):
                port, obs, layer = False, False, None
            elif keyword == "END" and len(words) == 2:
                pin = None
            else:
                raise ParseError(f"{where}: cannot read this line: {raw.strip()}")
        if self.macros != [MACRO]:
            raise ParseError(f"{path} holds the macros {self.macros}, expected {MACRO} alone")
        if self.size is None:
            raise ParseError(f"{path} gives no SIZE")


def number_of(word, where):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"{where}: {word!r} is not a number") from None
