"""The PINS section of a DEF and the committed pin table of a top, for pin_table.py
and check_pin_table.py.

Only the header statements (DESIGN, UNITS, DIEAREA) and the PINS section are read,
so a routed top of many megabytes is read in a second. A pin's statements that this
reader does not know stop it with an error rather than being passed over.
"""
import pathlib
import re

SUPPLY_USES = {"POWER", "GROUND"}
STATUSES = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# the table's columns, in order; coordinates in DEF database units
COLUMNS = ["order", "name", "direction", "layer", "x1", "y1", "x2", "y2", "x", "y", "orient", "status"]
INTEGER_COLUMNS = {"order", "x1", "y1", "x2", "y2", "x", "y"}


class PinError(Exception):
    """An input that cannot be read as a DEF's pins or as a pin table."""


class Port:
    def __init__(self):
        self.shapes = []  # (layer, x1, y1, x2, y2), relative to the location
        self.others = []  # POLYGON and VIA statements, which the table cannot hold
        self.status = None
        self.x = None
        self.y = None
        self.orient = None


class Pin:
    def __init__(self, name, index):
        self.name = name
        self.index = index  # position in the DEF's PINS section, 1 = first
        self.net = None
        self.direction = None
        self.use = None
        self.special = False
        self.ports = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.declared = None  # the count after PINS
        self.pins = []

    def signal_pins(self):
        return [pin for pin in self.pins if not pin.supply]


def _tokens(text):
    # DEF separates every token by white space; a quoted string is one token
    return re.findall(r'"[^"]*"|\S+', text)


def _number(token, what):
    try:
        return int(token)
    except ValueError:
        try:
            value = float(token)
        except ValueError:
            raise PinError(f"{what}: '{token}' is not a number") from None
        if value != int(value):
            raise PinError(f"{what}: '{token}' is not a whole number of database units")
        return int(value)


def _point(tokens, at, what):
    if at + 4 > len(tokens) or tokens[at] != "(" or tokens[at + 3] != ")":
        raise PinError(f"{what}: expected ( x y ) at '{' '.join(tokens[at:at + 4])}'")
    return _number(tokens[at + 1], what), _number(tokens[at + 2], what), at + 4


def _parse_pin(tokens, index):
    # tokens of one entry, from the name to the token before ';'
    pin = Pin(tokens[0], index)
    what = f"pin {pin.name}"
    port = None
    at = 1

    def current():
        nonlocal port
        if port is None:
            port = Port()
            pin.ports.append(port)
        return port

    while at < len(tokens):
        if tokens[at] != "+":
            raise PinError(f"{what}: expected '+' at '{tokens[at]}'")
        if at + 1 >= len(tokens):
            raise PinError(f"{what}: statement cut short")
        key = tokens[at + 1]
        at += 2
        if key == "NET":
            pin.net = tokens[at]
            at += 1
        elif key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            pin.direction = tokens[at]
            at += 1
        elif key == "USE":
            pin.use = tokens[at]
            at += 1
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            at += 1
        elif key == "PORT":
            port = Port()
            pin.ports.append(port)
        elif key == "LAYER":
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x1, y1, at = _point(tokens, at, what)
            x2, y2, at = _point(tokens, at, what)
            current().shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("POLYGON", "VIA"):
            statement = [key]
            while at < len(tokens) and tokens[at] != "+":
                statement.append(tokens[at])
                at += 1
            current().others.append(" ".join(statement))
        elif key in STATUSES:
            target = current()
            target.status = key
            target.x, target.y, at = _point(tokens, at, what)
            if at >= len(tokens) or tokens[at] not in ORIENTS:
                raise PinError(f"{what}: no orientation after {key}")
            target.orient = tokens[at]
            at += 1
        else:
            raise PinError(f"{what}: statement '+ {key}' is not read by this script")
    return pin


def read_def(path):
    """The design name, units, die area and pins of a DEF, in the DEF's order."""
    path = pathlib.Path(path)
    try:
        handle = path.open("r", encoding="utf-8", errors="strict")
    except OSError as error:
        raise PinError(f"{path}: cannot be read ({error.strerror})") from None
    design = Design()
    section = []
    state = "head"
    try:
        with handle:
            for line in handle:
                stripped = line.strip()
                if state == "head":
                    if stripped.startswith("DESIGN "):
                        design.name = stripped.split()[1]
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        design.units = _number(stripped.split()[3], f"{path}: UNITS")
                    elif stripped.startswith("DIEAREA"):
                        words = _tokens(stripped.rstrip(";"))[1:]
                        x1, y1, at = _point(words, 0, f"{path}: DIEAREA")
                        x2, y2, at = _point(words, at, f"{path}: DIEAREA")
                        if at != len(words):
                            raise PinError(f"{path}: DIEAREA is not a rectangle")
                        design.die = (x1, y1, x2, y2)
                    elif re.match(r"PINS\s+\d+\s*;", stripped):
                        design.declared = int(stripped.split()[1].rstrip(";"))
                        state = "pins"
                elif state == "pins":
                    if stripped.startswith("END PINS"):
                        state = "done"
                        break
                    if stripped.startswith("#"):
                        continue
                    section.append(stripped)
    except UnicodeDecodeError:
        raise PinError(f"{path}: not a text file") from None
    if state == "head":
        raise PinError(f"{path}: no PINS section (an empty or cut file, or not a DEF)")
    if state == "pins":
        raise PinError(f"{path}: the PINS section has no END PINS (a cut file)")
    if design.name is None or design.units is None:
        raise PinError(f"{path}: no DESIGN or UNITS statement before PINS")
    tokens = _tokens(" ".join(section))
    entry = []
    for token in tokens:
        if token == ";":
            if not entry or entry[0] != "-" or len(entry) < 2:
                raise PinError(f"{path}: a PINS entry does not start with '- name'")
            design.pins.append(_parse_pin(entry[1:], len(design.pins) + 1))
            entry = []
        else:
            entry.append(token)
    if entry:
        raise PinError(f"{path}: the last PINS entry has no ';'")
    if design.declared != len(design.pins):
        raise PinError(f"{path}: PINS says {design.declared} entries, the section holds {len(design.pins)}")
    names = [pin.name for pin in design.pins]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin name appears twice in PINS")
    return design


def pin_row(pin, order):
    """The table's row of one signal pin; an error if the pin is not one placed shape."""
    if len(pin.ports) != 1:
        raise PinError(f"pin {pin.name}: {len(pin.ports)} ports, the table holds one")
    port = pin.ports[0]
    if len(port.shapes) != 1 or port.others:
        raise PinError(f"pin {pin.name}: {len(port.shapes)} rectangles and {len(port.others)} other"
                       " shapes, the table holds one rectangle")
    if port.status not in ("PLACED", "FIXED"):
        raise PinError(f"pin {pin.name}: status {port.status}, not PLACED or FIXED")
    layer, x1, y1, x2, y2 = port.shapes[0]
    return {"order": order, "name": pin.name, "direction": pin.direction or "", "layer": layer,
            "x1": x1, "y1": y1, "x2": x2, "y2": y2, "x": port.x, "y": port.y,
            "orient": port.orient, "status": port.status}


class Table:
    def __init__(self):
        self.header = {}  # '# key: value' lines
        self.rows = []


def read_table(path):
    """The header values and rows of a pin table, with the rows checked for form."""
    path = pathlib.Path(path)
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise PinError(f"{path}: cannot be read ({getattr(error, 'strerror', None) or error})") from None
    table = Table()
    columns = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = re.match(r"#\s*([a-z ]+):\s*(.*)$", line)
            if match:
                table.header[match.group(1).strip()] = match.group(2).strip()
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != COLUMNS:
                raise PinError(f"{path}:{number}: the column line is not {' '.join(COLUMNS)}")
            columns = fields
            continue
        if len(fields) != len(COLUMNS):
            raise PinError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for key in INTEGER_COLUMNS:
            try:
                row[key] = int(row[key])
            except ValueError:
                raise PinError(f"{path}:{number}: {key} '{row[key]}' is not a whole number") from None
        if row["status"] not in ("PLACED", "FIXED") or row["orient"] not in ORIENTS:
            raise PinError(f"{path}:{number}: status {row['status']} or orientation {row['orient']} not allowed")
        table.rows.append(row)
    if columns is None or not table.rows:
        raise PinError(f"{path}: no rows (an empty or cut table)")
    names = [row["name"] for row in table.rows]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin name appears in two rows")
    if [row["order"] for row in table.rows] != list(range(1, len(table.rows) + 1)):
        raise PinError(f"{path}: the rows are not in their order 1 to {len(table.rows)}")
    for key in ("units", "pins"):
        if key not in table.header:
            raise PinError(f"{path}: no '# {key}:' line in the header")
    if table.header["pins"] != str(len(table.rows)):
        raise PinError(f"{path}: the header gives {table.header['pins']} pins, the table has"
                       f" {len(table.rows)} rows (a cut table)")
    return table
