"""Shapes file of the top's abstract and the regions that open_abstract.py and check_abstract.py share."""

import collections
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Shapes:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.routing = []
        self.layers = {}
        self.tracks = {}
        self.tiles = collections.OrderedDict()
        self.masters = set()
        self.tile_obstructions = collections.defaultdict(list)
        self.tile_pins = collections.defaultdict(list)
        self.top = collections.defaultdict(list)
        self.pins = []
        try:
            handle = open(path)
        except OSError as error:
            fail(error)
        with handle:
            for number, line in enumerate(handle, 1):
                self.parse(line.split(), f"{path}:{number}")
        for item, value in (("units", self.units), ("die", self.die), ("routing layers", self.routing), ("layers", self.layers),
                            ("tiles", self.tiles), ("pins", self.pins)):
            if not value:
                fail(f"no {item} in {path}")
        for layer in self.layers:
            if layer not in self.tracks:
                fail(f"no {layer} tracks in {path}")

    def parse(self, fields, where):
        if not fields:
            return
        kind = fields[0]
        try:
            if kind == "units":
                self.units = int(fields[1])
            elif kind == "die":
                self.die = db.Box(*map(int, fields[1:5]))
            elif kind == "routing":
                self.routing = fields[1:]
            elif kind == "layer":
                self.layers[fields[1]] = {"spacing": int(fields[3]), "width": int(fields[5])}
            elif kind == "tracks":
                self.tracks[fields[1]] = (fields[2], [int(value) for value in fields[3:]])
            elif kind == "tile":
                self.masters.add(fields[2])
                self.tiles[fields[1]] = (fields[3], db.Box(*map(int, fields[4:8])))
            elif kind in ("tile_obs", "tile_pin"):
                target = self.tile_obstructions if kind == "tile_obs" else self.tile_pins
                target[(fields[1], fields[2])].append(db.Box(*map(int, fields[3:7])))
            elif kind in ("signal", "supply"):
                self.top[fields[2]].append((kind, fields[1], db.Box(*map(int, fields[3:7]))))
            elif kind == "pin":
                self.pins.append((fields[1], fields[2], db.Box(*map(int, fields[3:7]))))
            else:
                fail(f"{where}: unknown line kind {kind}")
        except (IndexError, ValueError):
            fail(f"{where}: unparsed line {' '.join(fields)}")

    def um(self, value):
        return value / self.units

    def at(self, box):
        return f"({self.um(box.left)}, {self.um(box.bottom)}) ({self.um(box.right)}, {self.um(box.top)}) um"

    def region(self, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box)
        return region

    def reserved(self, layer, name):
        """Area of one tile that the top may open on a layer: the bands on M6, the whole tile on M7."""
        orient, bbox = self.tiles[name]
        area = db.Region(bbox)
        if layer == "M6":
            area -= self.region(self.tile_obstructions[(name, layer)])
        area -= self.region(self.tile_pins[(name, layer)]).sized(self.layers[layer]["spacing"])
        return area

    def reach(self, layer):
        """Strips that join the tiles' open areas to the die's edges: each M6 band across the
        channels to the west and east edges, and each tile's M7 to the nearer north or south edge."""
        area = db.Region()
        middle = (self.die.bottom + self.die.top) // 2
        for name, (orient, bbox) in self.tiles.items():
            if layer == "M6":
                for polygon in self.reserved(layer, name).each():
                    box = polygon.bbox()
                    area.insert(db.Box(self.die.left, box.bottom, self.die.right, box.top))
            elif bbox.center().y > middle:
                area.insert(db.Box(bbox.left, bbox.top, bbox.right, self.die.top))
            else:
                area.insert(db.Box(bbox.left, self.die.bottom, bbox.right, bbox.bottom))
        for name, (orient, bbox) in self.tiles.items():
            area -= db.Region(bbox) - self.reserved(layer, name)
        return area.merged()

    def keep_out(self, layer):
        """Every top shape of a layer grown by the layer's minimum spacing."""
        spacing = self.layers[layer]["spacing"]
        region = db.Region()
        region.merged_semantics = False
        for kind, net, box in self.top[layer]:
            region.insert(box.enlarged(spacing, spacing))
        return region
