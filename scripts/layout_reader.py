import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body, name, count, path):
    parts = [part.strip() for part in body.split(";")]
    if parts and parts[-1] == "":
        parts.pop()
    if len(parts) != count:
        raise ReadError(f"{path}: {name} says {count} entries, {len(parts)} found")
    for part in parts:
        if not part.startswith("- "):
            raise ReadError(f"{path}: unparsed {name} entry '{part[:80]}'")
        yield part[2:]


class Def:
    def __init__(self, path, want=("COMPONENTS", "PINS", "NETS")):
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
        if not (units and die and design):
            raise ReadError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA line")
        self.path = path
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = {}
        self.pins = {}
        self.nets = {}
        if "COMPONENTS" in want:
            self.read_components(*section(text, "COMPONENTS", path))
        if "PINS" in want:
            self.read_pins(*section(text, "PINS", path))
        if "NETS" in want:
            self.read_nets(*section(text, "NETS", path))

    def read_components(self, count, body):
        for entry in statements(body, "COMPONENTS", count, self.path):
            words = entry.split()
            if len(words) < 2:
                raise ReadError(f"{self.path}: unparsed component '{entry[:80]}'")
            name, master = unescape(words[0]), words[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if place and place.group(4) not in ORIENTATIONS:
                raise ReadError(f"{self.path}: unparsed placement of {name}")
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }

    def read_pins(self, count, body):
        for entry in statements(body, "PINS", count, self.path):
            name = unescape(entry.split()[0])
            net = re.search(r"\+ NET (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            if not net or not direction:
                raise ReadError(f"{self.path}: pin {name} has no NET or DIRECTION")
            self.pins[name] = {
                "net": unescape(net.group(1)),
                "direction": direction.group(1),
                "use": use.group(1) if use else "SIGNAL",
            }

    def read_nets(self, count, body):
        for entry in statements(body, "NETS", count, self.path):
            head = entry.split("+", 1)[0]
            words = head.split(None, 1)
            rest = words[1] if len(words) > 1 else ""
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
            if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
                raise ReadError(f"{self.path}: unparsed connections of net {words[0]}")
            self.nets[unescape(words[0])] = [(unescape(inst), unescape(pin)) for inst, pin in terms]


class Lef:
    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            try:
                lines = open(path).read().splitlines()
            except OSError as error:
                raise ReadError(f"{path}: {error.strerror}")
            name = None
            for line in lines:
                start = re.match(r"^\s*MACRO\s+(\S+)\s*$", line)
                if start:
                    name = start.group(1)
                    self.macros[name] = {"class": None, "size": None, "pins": {}}
                    continue
                if name is None:
                    continue
                kind = re.match(r"^\s*CLASS\s+([^;]+?)\s*;", line)
                if kind and self.macros[name]["class"] is None:
                    self.macros[name]["class"] = kind.group(1)
                size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if size:
                    self.macros[name]["size"] = (float(size.group(1)), float(size.group(2)))
                if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                    name = None
        for name, macro in self.macros.items():
            if macro["size"] is None or macro["class"] is None:
                raise ReadError(f"LEF macro {name} has no SIZE or CLASS")

    def master(self, name):
        if name not in self.macros:
            raise ReadError(f"master {name} is in no LEF given")
        return self.macros[name]

    def area(self, name):
        width, height = self.master(name)["size"]
        return width * height

    def kind(self, name):
        """block, tap, fill (spacer and decap) or cell."""
        lef_class = self.master(name)["class"]
        if lef_class.startswith("BLOCK"):
            return "block"
        if lef_class == "CORE WELLTAP":
            return "tap"
        if lef_class == "CORE SPACER":
            return "fill"
        if lef_class.startswith("CORE"):
            return "cell"
        raise ReadError(f"master {name} has LEF class {lef_class}")


def footprint(component, lef):
    width, height = lef.master(component["master"])["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Verdict:
    def __init__(self):
        self.failed = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def fail(self, name, detail):
        self.judge(name, False, detail)

    def finish(self, what):
        print(f"{'FAIL' if self.failed else 'PASS'} {what}: {self.failed} items failed")
        return 1 if self.failed else 0
