import argparse
import math
import re
import sys

import klayout.db as db

# the specification's outline and floorplan, in nm
TILE = (61560, 123120)
DIE = (476710, 409860)
STATED_TOLERANCE = 5
MAX_ASPECT_RATIO = 1.2
SITE_WIDTH = 54
ROW_HEIGHT = 270
TILE_GRID = (432, 192)
WEST_MARGIN = 4000
NORTH_MARGIN = 4000
SOUTH_STRIP = 20000
TILE_CHANNEL = 8000
BAND_CHANNEL = 8000
KEEPOUT_HALO = 2000
BAND_SECTORS = [range(0, 5), range(5, 10), range(10, 16)]
SCAN_CHAINS = 4
TILE_CHAINS = 8
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5", "M7")}
SUPPLY_LAYERS = {"M9"}
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
GDS_DIE_AREA = (235, 0)
TOP = "tiv_top"
TILE_CELL = "tiv_tile"

ITEMS = ["keepout_rule", "tiles_gds", "keepout_gds", "keepout_lef", "pins_lef", "outline"]


class CheckError(Exception):
    pass


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap_down(value, grid):
    return value // grid * grid


def um(value):
    return f"{value / 1000:.3f}"


def box_text(box):
    return f"({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)})"


# The documents give microns to two places. The stated die is taken to the
# placement grid (four sites across, three rows up) before the keep-out is derived
# from it, and the keep-out's side is the root of the tile's area rounded up to two
# sites, as the floorplan draws it.
class Plan:
    def __init__(self, die, tile):
        self.tile = tile
        self.die = (snap_up(die[0] - STATED_TOLERANCE, 4 * SITE_WIDTH), snap_up(die[1] - STATED_TOLERANCE, 3 * ROW_HEIGHT))
        if abs(self.die[0] - die[0]) > STATED_TOLERANCE or abs(self.die[1] - die[1]) > STATED_TOLERANCE:
            raise CheckError(f"the stated die {um(die[0])} x {um(die[1])} um lies off the placement grid")
        self.stated_die = die
        side = snap_up(math.ceil(math.sqrt(tile[0] * tile[1])), 2 * SITE_WIDTH)
        centre_x = self.die[0] // 4
        centre_y = snap_up(self.die[1] // 3, ROW_HEIGHT)
        self.keepout = db.Box(centre_x - side // 2, centre_y - side // 2, centre_x + side // 2, centre_y + side // 2)
        self.quarter = WEST_MARGIN + tile[0] + TILE_CHANNEL + KEEPOUT_HALO + side / 2
        self.rule_die = (snap_up(math.ceil(4 * self.quarter), 4 * SITE_WIDTH),
                         snap_up(SOUTH_STRIP + 3 * tile[1] + 2 * BAND_CHANNEL + NORTH_MARGIN, 3 * ROW_HEIGHT))

        # tile origins by sector, each band from west to east
        self.tile_origin = {}
        self.band_y = []
        band_y = snap_up(SOUTH_STRIP, TILE_GRID[1])
        for sectors in BAND_SECTORS:
            self.band_y.append(band_y)
            x = snap_up(WEST_MARGIN, TILE_GRID[0])
            beside_keepout = (self.keepout.bottom - KEEPOUT_HALO < band_y + tile[1]
                              and self.keepout.top + KEEPOUT_HALO > band_y)
            for sector in sectors:
                self.tile_origin[sector] = (x, band_y)
                x = snap_up(x + tile[0] + TILE_CHANNEL, TILE_GRID[0])
                if beside_keepout and sector == sectors[0]:
                    x = snap_down(self.keepout.right + KEEPOUT_HALO + TILE_CHANNEL, TILE_GRID[0])
            band_y = snap_up(band_y + tile[1] + BAND_CHANNEL, TILE_GRID[1])

    def band_of(self, sector):
        return next(index for index, sectors in enumerate(BAND_SECTORS) if sector in sectors)


# LEF abstract, read strictly: a statement that is not understood stops the check
class Lef:
    def __init__(self, path, macro_name):
        self.pins = {}
        self.obstructions = {}
        self.size = None
        self.origin = (0, 0)
        self.foreign = None
        self.units = None
        with open(path) as stream:
            lines = stream.read().splitlines()
        state = ["top"]
        pin = None
        layer = None
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            where = state[-1]
            keyword = words[0]

            def fail():
                raise CheckError(f"{path}:{number}: unparsed line '{raw.strip()}' in {where}")

            if where == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    continue
                if keyword == "UNITS" and len(words) == 1:
                    state.append("units")
                elif keyword == "MACRO" and len(words) == 2:
                    if words[1] != macro_name:
                        raise CheckError(f"{path}:{number}: macro {words[1]}, expected {macro_name}")
                    state.append("macro")
                elif line == "END LIBRARY":
                    state.append("end")
                else:
                    fail()
            elif where == "units":
                if keyword == "DATABASE" and words[1] == "MICRONS" and words[3] == ";":
                    self.units = int(words[2])
                elif line == "END UNITS":
                    state.pop()
                else:
                    fail()
            elif where == "macro":
                if keyword == "CLASS" and words[-1] == ";":
                    self.macro_class = words[1:-1]
                elif keyword == "FOREIGN" and len(words) in (3, 5):
                    self.foreign = tuple(self.nm(value) for value in words[2:4]) if len(words) == 5 else (0, 0)
                elif keyword == "ORIGIN" and len(words) == 4:
                    self.origin = (self.nm(words[1]), self.nm(words[2]))
                elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    self.size = (self.nm(words[1]), self.nm(words[3]))
                elif keyword in ("SYMMETRY", "SITE") and words[-1] == ";":
                    continue
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    self.pins[words[1]] = pin
                    state.append("pin")
                elif keyword == "OBS" and len(words) == 1:
                    state.append("obs")
                elif line == f"END {macro_name}":
                    state.pop()
                else:
                    fail()
            elif where == "pin":
                if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 3:
                    pin[keyword.lower()] = words[1]
                elif keyword == "PORT" and len(words) == 1:
                    layer = None
                    state.append("port")
                elif line == f"END {pin['name']}":
                    state.pop()
                else:
                    fail()
            elif where in ("port", "obs"):
                if keyword == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 6 and layer:
                    x1, y1, x2, y2 = (self.nm(value) for value in words[1:5])
                    box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if where == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        self.obstructions.setdefault(layer, []).append(box)
                elif line == "END":
                    state.pop()
                else:
                    fail()
            else:
                fail()
        if state != ["top", "end"]:
            raise CheckError(f"{path}: ends inside {state[-1]}")
        if self.size is None:
            raise CheckError(f"{path}: macro {macro_name} has no SIZE")
        if self.units not in (None, 1000):
            raise CheckError(f"{path}: DATABASE MICRONS {self.units}, read as 1000")

    def nm(self, text):
        value = float(text) * 1000
        if abs(value - round(value)) > 1e-3:
            raise CheckError(f"a coordinate {text} off the 1 nm grid")
        return round(value)


class Checker:
    def __init__(self, options):
        self.options = options
        self.failures = 0
        self.plan = None
        self.layout = None
        self.lef = None
        self.lef_error = None
        self.gds_error = None

    def result(self, item, passed, text):
        print(f"{'ok   ' if passed else 'FAIL '} {item}: {text}")
        if not passed:
            self.failures += 1

    def run(self, item, function):
        try:
            passed, text = function()
        except CheckError as error:
            passed, text = False, str(error)
        except Exception as error:
            passed, text = False, f"{type(error).__name__}: {error}"
        self.result(item, passed, text)

    def load(self):
        try:
            self.plan = Plan(self.options.die, self.options.tile)
        except CheckError as error:
            self.plan_error = str(error)
        try:
            layout = db.Layout()
            layout.read(self.options.gds)
            if layout.cell(TOP) is None:
                raise CheckError(f"{self.options.gds} has no cell {TOP}")
            self.layout = layout
            self.gds_step = round(layout.dbu * 1e6)
        except Exception as error:
            self.gds_error = f"{self.options.gds} cannot be read: {error}"
        try:
            self.lef = Lef(self.options.lef, TOP)
        except FileNotFoundError as error:
            self.lef_error = f"{self.options.lef} cannot be read: {error.strerror}"
        except Exception as error:
            self.lef_error = str(error)

    def need(self, *parts):
        if self.plan is None:
            raise CheckError(self.plan_error)
        if "gds" in parts and self.layout is None:
            raise CheckError(self.gds_error)
        if "lef" in parts and self.lef is None:
            raise CheckError(self.lef_error)

    # GDS boxes in nm, from the stream's unit in pm
    def gds_box(self, box):
        return db.Box(box.left * self.gds_step // 1000, box.bottom * self.gds_step // 1000,
                      box.right * self.gds_step // 1000, box.top * self.gds_step // 1000)

    def to_gds(self, box):
        scale = 1000 // self.gds_step
        return db.Box(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)

    def keepout_rule(self):
        self.need()
        plan = self.plan
        keepout = plan.keepout
        faults = []
        if abs(plan.rule_die[0] - plan.die[0]) > STATED_TOLERANCE or abs(plan.rule_die[1] - plan.die[1]) > STATED_TOLERANCE:
            faults.append(f"the rule gives a die of {um(plan.rule_die[0])} x {um(plan.rule_die[1])} um")
        text = (f"{um(keepout.width())} um square centred at ({um(keepout.center().x)}, {um(keepout.center().y)}), "
                f"{box_text(keepout)}")
        if self.options.def_file is None:
            raise CheckError(f"rule {text}, no DEF given for the floorplan's blockages")

        # the floorplan's hard placement blockage and the M1 to M5 obstructions
        placement = []
        layers = {}
        with open(self.options.def_file) as stream:
            inside = False
            scale = None
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = 1000 / int(line.split()[3])
                if line.startswith("BLOCKAGES"):
                    if scale is None:
                        raise CheckError(f"{self.options.def_file} gives no units before its blockages")
                    inside = True
                    continue
                if not inside:
                    continue
                if line.startswith("END BLOCKAGES"):
                    break
                words = line.split()
                if not words:
                    continue
                numbers = [round(int(value) * scale) for value in re.findall(r"-?\d+", line.split("RECT", 1)[-1])]
                if words[:2] == ["-", "PLACEMENT"] and "RECT" in words and len(numbers) == 4:
                    if "+" not in words:
                        placement.append(db.Box(*numbers))
                elif words[:2] == ["-", "LAYER"] and "RECT" in words and len(numbers) == 4:
                    layers.setdefault(words[2], []).append(db.Box(*numbers))
                else:
                    raise CheckError(f"unparsed blockage in {self.options.def_file}: '{line.strip()}'")
            if not inside:
                raise CheckError(f"{self.options.def_file} has no BLOCKAGES")
        if placement != [keepout]:
            faults.append(f"hard placement blockages {[box_text(box) for box in placement]}")
        for layer in KEEPOUT_LAYERS:
            if keepout not in layers.get(layer, []):
                faults.append(f"no {layer} blockage over it")
        if faults:
            return False, f"rule {text}, but the floorplan differs: {'; '.join(faults)}"
        return True, f"{text}, the floorplan's placement and M1 to M5 blockages match"

    def tiles_gds(self):
        self.need("gds")
        top = self.layout.cell(TOP)
        tile = self.layout.cell(TILE_CELL)
        if tile is None:
            raise CheckError(f"no cell {TILE_CELL} in {self.options.gds}")
        width, height = self.gds_box(tile.bbox()).width(), self.gds_box(tile.bbox()).height()
        if tile.is_empty() or tile.child_cells() == 0 or (width, height) != self.plan.tile:
            raise CheckError(f"{TILE_CELL} is {um(width)} x {um(height)} um with {tile.child_cells()} child cells, "
                             "not the tile's own layout")
        origins = sorted((self.gds_box(inst.bbox()).left, self.gds_box(inst.bbox()).bottom)
                         for inst in top.each_inst() if inst.cell_index == tile.cell_index())
        wanted = sorted(self.plan.tile_origin.values())
        if origins != wanted:
            stray = [f"({um(x)}, {um(y)})" for x, y in origins if (x, y) not in wanted]
            missing = [f"({um(x)}, {um(y)})" for x, y in wanted if (x, y) not in origins]
            return False, f"{len(origins)} tiles, off the rule's origins {stray[:4]}, none at {missing[:4]}"
        return True, f"{len(origins)} instances of {TILE_CELL} with its own layout, at the rule's origins"

    def keepout_gds(self):
        self.need("gds")
        layout = self.layout
        top = layout.cell(TOP)
        keepout = self.to_gds(self.plan.keepout)
        faults = []

        # cells: every instance but the router's vias, whose shapes count below
        cells = [inst for inst in top.each_overlapping_inst(keepout) if not inst.cell.name.startswith("VIA_")]
        if cells:
            faults.append(f"{len(cells)} cells inside, the first {cells[0].cell.name} at {box_text(self.gds_box(cells[0].bbox()))}")

        # shapes on M1 to M5, the tiles' and the cells' included
        counts = []
        for layer in KEEPOUT_LAYERS:
            indexes = [layout.find_layer(GDS_LAYERS[layer], datatype) for datatype in (0, 251)]
            if indexes[0] is None:
                raise CheckError(f"no {layer} ({GDS_LAYERS[layer]}/0) in {self.options.gds}")
            inside = db.Region()
            for index in indexes:
                if index is not None:
                    inside += db.Region(db.RecursiveShapeIterator(layout, top, index, keepout, True))
            inside &= db.Region(keepout)
            if not inside.is_empty():
                first = self.gds_box(inside.bbox())
                faults.append(f"{inside.count()} {layer} shapes inside, within {box_text(first)}")
            counts.append(layer)
        if faults:
            return False, "; ".join(faults)
        return True, f"no cell and no shape on {', '.join(counts)} in {box_text(self.plan.keepout)}, tiles included"

    def keepout_lef(self):
        self.need("lef")
        die = db.Box(0, 0, *self.lef.size)
        keepout = db.Region(self.plan.keepout)
        faults = {}
        for layer in KEEPOUT_LAYERS:
            boxes = self.lef.obstructions.get(layer)
            if not boxes:
                faults.setdefault("no obstruction", []).append(layer)
                continue

            # pins occupy their layer as the obstructions do
            covered = db.Region()
            for box in boxes:
                covered.insert(box)
            for pin in self.lef.pins.values():
                for pin_layer, box in pin["shapes"]:
                    if pin_layer == layer:
                        covered.insert(box)
            closed = keepout & covered
            extra = (db.Region(die) - covered) - keepout
            text = []
            if not closed.is_empty():
                text.append(f"closed over {closed.area() / 1e6:.1f} of {keepout.area() / 1e6:.1f} um2 of the keep-out")
            if not extra.is_empty():
                text.append(f"open outside it over {extra.area() / 1e6:.1f} um2 within {box_text(extra.bbox())}")
            if text:
                faults.setdefault(", ".join(text), []).append(layer)
        if faults:
            return False, "; ".join(f"{', '.join(layers)} {text}" for text, layers in faults.items())
        return True, f"M1 to M5 open exactly over {box_text(self.plan.keepout)}"

    def pins_lef(self):
        self.need("lef")
        plan = self.plan
        width, height = self.lef.size
        faults = []
        edges = {"west": [], "east": [], "south": []}
        for name, pin in self.lef.pins.items():
            if not pin["shapes"]:
                faults.append(f"{name} has no shape")
                continue
            if pin["use"] in ("POWER", "GROUND"):
                layers = {layer for layer, box in pin["shapes"]}
                if not layers <= SUPPLY_LAYERS:
                    faults.append(f"{name} on {sorted(layers)}")
                continue
            if len(pin["shapes"]) != 1:
                faults.append(f"{name} has {len(pin['shapes'])} shapes")
                continue
            layer, box = pin["shapes"][0]
            if name.startswith("trk_"):
                edge = "west"
            elif name.startswith("cand_"):
                edge = "east"
            else:
                edge = "south"
            on_edge = {"west": box.left == 0, "east": box.right == width, "south": box.bottom == 0}[edge]
            if not on_edge or not db.Box(0, 0, width, height).contains(box.p1) or not db.Box(0, 0, width, height).contains(box.p2):
                faults.append(f"{name} off the {edge} edge at {box_text(box)}")
            elif layer not in EDGE_LAYERS[edge]:
                faults.append(f"{name} on {layer} at the {edge} edge")
            along = box.center().y if edge in ("west", "east") else box.center().x
            edges[edge].append((along, name, layer))
        for edge in edges.values():
            edge.sort()

        # layers alternate along each edge
        for edge, pins in edges.items():
            for index, (along, name, layer) in enumerate(pins):
                if layer != EDGE_LAYERS[edge][index % 2]:
                    faults.append(f"{name} on {layer}, breaking the {edge} edge's alternation of {' and '.join(EDGE_LAYERS[edge])}")
                    break

        # links: trk_bx_start, then each sector's qualifiers and words, from the south
        links = ["trk_bx_start"]
        for sector in range(16):
            links += [f"trk_valid[{2 * sector + lane}]" for lane in range(2)]
            links += [f"trk_word[{96 * sector + bit}]" for bit in range(96)]
        self.order(faults, "on the west edge", [name for along, name, layer in edges["west"]], links)
        for along, name, layer in edges["west"]:
            match = re.match(r"trk_(valid|word)\[(\d+)\]", name)
            sector = 0 if not match else int(match[2]) // (2 if match[1] == "valid" else 96)
            band = plan.band_of(sector)
            low = plan.band_y[band] - BAND_CHANNEL
            high = height if band == len(BAND_SECTORS) - 1 else plan.band_y[band] + plan.tile[1]
            if not low <= along <= high:
                faults.append(f"{name} at y {um(along)}, outside its band and the channel below it")
                break

        # candidates from the south
        candidates = ["cand_valid", "cand_first"] + [f"cand_word[{bit}]" for bit in range(128)]
        self.order(faults, "on the east edge", [name for along, name, layer in edges["east"]], candidates)

        # control pins in order below the keep-out, each tile's scan pins in chain order below it
        control = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite"]
        for bus, bits in (("apb_paddr", 12), ("apb_pwdata", 32), ("apb_prdata", 32)):
            control += [f"{bus}[{bit}]" for bit in range(bits)]
        control += ["apb_pready", "apb_pslverr", "clk", "rst_n", "test_mode", "scan_en"]
        for chain in range(SCAN_CHAINS):
            control += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        south = [(along, name) for along, name, layer in edges["south"]]
        self.order(faults, "on the south edge", [name for along, name in south if not name.startswith("tile_scan")], control)
        stray = [name for along, name in south if name in control
                 and not plan.keepout.left <= along <= plan.keepout.right]
        if stray:
            faults.append(f"{len(stray)} control pins outside the keep-out's span, the first {stray[0]}")
        tile_scan = []
        for sector, (x, y) in sorted(plan.tile_origin.items()):
            pins = []
            for chain in range(TILE_CHAINS):
                bit = TILE_CHAINS * sector + chain
                pins += [f"tile_scan_in[{bit}]", f"tile_scan_out[{bit}]"]
            tile_scan += pins
            placed = [(along, name) for along, name in south if name in pins]
            self.order(faults, f"below sector {sector}", [name for along, name in placed], pins)
            outside = [name for along, name in placed if not x <= along <= x + plan.tile[0]]
            if outside:
                faults.append(f"{len(outside)} scan pins of sector {sector} not below it, the first {outside[0]}")
        unknown = [name for along, name in south if name not in control and name not in tile_scan]
        if unknown:
            faults.append(f"unplanned south pins {unknown[:4]}")

        counts = ", ".join(f"{len(pins)} {edge}" for edge, pins in edges.items())
        if faults:
            return False, f"{counts}: {'; '.join(faults[:6])}{'; ...' if len(faults) > 6 else ''}"
        return True, f"{counts}, each on its edge and layer in the planned order"

    @staticmethod
    def order(faults, where, found, wanted):
        if found == wanted:
            return
        missing = [name for name in wanted if name not in found]
        if missing:
            faults.append(f"{len(missing)} pins missing {where}, the first {missing[0]}")
            return
        extra = [name for name in found if name not in wanted]
        if extra:
            faults.append(f"{len(extra)} pins not planned {where}, the first {extra[0]}")
            return
        index = next(index for index, (a, b) in enumerate(zip(found, wanted)) if a != b)
        faults.append(f"out of order {where} at position {index}: {found[index]} where {wanted[index]} belongs")

    def outline(self):
        self.need("lef", "gds")
        plan = self.plan
        faults = []
        stated = f"{um(plan.stated_die[0])} x {um(plan.stated_die[1])} um"
        if self.lef.size != plan.die:
            faults.append(f"LEF SIZE {um(self.lef.size[0])} x {um(self.lef.size[1])} um")
        if self.lef.origin != (0, 0) or self.lef.foreign not in (None, (0, 0)):
            faults.append(f"LEF origin {self.lef.origin}, FOREIGN offset {self.lef.foreign}")
        top = self.layout.cell(TOP)
        index = self.layout.find_layer(*GDS_DIE_AREA)
        boxes = [] if index is None else [self.gds_box(shape.bbox()) for shape in top.shapes(index).each()]
        if len(boxes) != 1:
            faults.append(f"{len(boxes)} die areas on {GDS_DIE_AREA[0]}/{GDS_DIE_AREA[1]} in the GDS")
        elif boxes[0] != db.Box(0, 0, *plan.die):
            faults.append(f"GDS die {box_text(boxes[0])}")
        extent = self.gds_box(top.bbox())
        if not db.Box(0, 0, *plan.die).contains(extent.p1) or not db.Box(0, 0, *plan.die).contains(extent.p2):
            faults.append(f"GDS shapes reach {box_text(extent)}")
        aspect = max(self.lef.size) / min(self.lef.size)
        if aspect > MAX_ASPECT_RATIO:
            faults.append(f"aspect ratio {aspect:.3f}")
        if faults:
            return False, f"against {stated} at the origin, aspect at most {MAX_ASPECT_RATIO}: {'; '.join(faults)}"
        return True, f"{um(plan.die[0])} x {um(plan.die[1])} um at the origin in LEF and GDS, aspect ratio {aspect:.3f}"

    def check(self):
        self.load()
        for item in self.options.only or ITEMS:
            self.run(item, getattr(self, item))
        if self.failures:
            print(f"FAIL  monitor fit: {self.failures} failures")
        else:
            print("ok    monitor fit: every item passed")
        return 1 if self.failures else 0


# bad inputs for the fault entries of sign-off
def plant(options):
    plan = Plan(DIE, TILE)
    if options.fault == "pin":
        with open(options.input) as stream:
            text = stream.read()
        pattern = re.compile(r"(PIN cand_word\[0\]\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)")
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"no cand_word[0] rectangle in {options.input}")
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        moved = f"{x1 - 5:.3f} {y1:.3f} {x2 - 5:.3f} {y2:.3f}"
        text = text[:match.start(2)] + moved + text[match.end(5):]
        with open(options.output, "w") as stream:
            stream.write(text)
        print(f"cand_word[0] moved 5 um west, off the east edge, in {options.output}")
        return 0

    layout = db.Layout()
    layout.read(options.input)
    top = layout.cell(TOP)
    scale = 1000 / round(layout.dbu * 1e6)
    centre = db.Point(round(plan.keepout.center().x * scale), round(plan.keepout.center().y * scale))
    if options.fault == "cell":
        inst = next(inst for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")
                    and inst.cell.name != TILE_CELL)
        offset = centre - inst.bbox().center()
        inst.transform(db.Trans(offset))
        print(f"{inst.cell.name} moved to {inst.dbbox()} in {options.output}")
    else:
        index = layout.find_layer(GDS_LAYERS["M3"], 0)
        shape = next(iter(top.shapes(index).each()))
        shape.transform(db.Trans(centre - shape.bbox().center()))
        print(f"an M3 shape moved to {shape.dbbox()} in {options.output}")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.output, save)
    return 0


def main():
    parser = argparse.ArgumentParser(prog="check_monitor_fit.py")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("gds")
    check.add_argument("lef")
    check.add_argument("--def", dest="def_file")
    check.add_argument("--die", nargs=2, type=float, default=[value / 1000 for value in DIE], metavar=("WIDTH", "HEIGHT"))
    check.add_argument("--tile", nargs=2, type=float, default=[value / 1000 for value in TILE], metavar=("WIDTH", "HEIGHT"))
    check.add_argument("--only", type=lambda text: [item for item in text.split(",") if item])
    bad = commands.add_parser("plant")
    bad.add_argument("fault", choices=["cell", "m3", "pin"])
    bad.add_argument("input")
    bad.add_argument("output")
    options = parser.parse_args()
    if options.command == "plant":
        return plant(options)
    options.die = tuple(round(value * 1000) for value in options.die)
    options.tile = tuple(round(value * 1000) for value in options.tile)
    unknown = [item for item in options.only or [] if item not in ITEMS]
    if unknown:
        parser.error(f"unknown items {unknown}, choose from {', '.join(ITEMS)}")
    return Checker(options).check()


if __name__ == "__main__":
    sys.exit(main())
