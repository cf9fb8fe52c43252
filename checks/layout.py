import re
import subprocess


# A file that can't be read or a line that can't be parsed.
class CheckError(Exception):
    pass


# REPORTING
class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def result(self, label, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
        if not passed:
            self.failures += 1

    def finish(self):
        if self.failures:
            print(f"{self.name}: FAIL ({self.failures} failed)")
            return 1
        print(f"{self.name}: PASS")
        return 0


# A missing file, a parse error or a crash fails the check, as a miss does.
def run_check(name, main):
    report = Report(name)
    try:
        main(report)
    except Exception as error:  # noqa: BLE001
        print(f"FAIL {name}: {type(error).__name__}: {error}")
        print(f"{name}: FAIL (could not run)")
        return 2
    return report.finish()


# TOKENS
def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def unescape(name):
    return name.replace("\\", "")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}         # name -> (width, height)
        self.layers = {}        # name -> {"type", "direction", "dc_current"}
        self.vias = {}          # name -> {layer: shapes}
        self.layer_order = []

    def read(self, path):
        words = tokens_of(path)
        position = 0
        while position < len(words):
            word = words[position]
            if word == "MACRO":
                position = self._macro(words, position + 1)
            elif word == "SITE":
                position = self._site(words, position + 1)
            elif word == "LAYER":
                position = self._layer(words, position + 1)
            elif word.upper() == "VIA":
                position = self._via(words, position + 1)
            elif word.upper() in ("VIARULE", "NONDEFAULTRULE"):
                position = skip_block(words, position + 1, words[position + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = skip_block(words, position + 1, word)
            else:
                position += 1
        return self

    def _site(self, words, position):
        name = words[position]
        while not (words[position] == "END" and words[position + 1] == name):
            if words[position] == "SIZE":
                self.sites[name] = (float(words[position + 1]), float(words[position + 3]))
            position += 1
        return position + 2

    def _layer(self, words, position):
        name = words[position]
        layer = self.layers.setdefault(name, {"type": "", "direction": "", "dc_current": None})
        if name not in self.layer_order:
            self.layer_order.append(name)
        while not (words[position] == "END" and words[position + 1] == name):
            word = words[position]
            if word == "TYPE":
                layer["type"] = words[position + 1]
            elif word == "DIRECTION":
                layer["direction"] = words[position + 1]
            elif word == "DCCURRENTDENSITY":
                if words[position + 1] != "AVERAGE" or words[position + 3] != ";":
                    raise CheckError(f"layer {name}: DCCURRENTDENSITY table form is not read")
                layer["dc_current"] = float(words[position + 2])
            position += 1
        return position + 2

    def _via(self, words, position):
        name = words[position]
        shapes = {}
        layer = ""
        while not (words[position] == "END" and words[position + 1] == name):
            if words[position] == "LAYER":
                layer = words[position + 1]
            elif words[position] in ("RECT", "POLYGON"):
                shapes[layer] = shapes.get(layer, 0) + 1
            position += 1
        self.vias[name] = shapes
        return position + 2

    def _macro(self, words, position):
        name = words[position]
        macro = Macro(name)
        position += 1
        while not (words[position] == "END" and words[position + 1] == name):
            word = words[position]
            if word == "CLASS":
                macro.kind = words[position + 1]
                position += 2
            elif word == "SIZE":
                macro.width = float(words[position + 1])
                macro.height = float(words[position + 3])
                position += 4
            elif word == "PIN":
                position = self._pin(words, position + 1, macro)
            elif word == "OBS":
                while words[position] != "END":
                    position += 1
                position += 1
            else:
                position += 1
        self.macros[name] = macro
        return position + 2

    def _pin(self, words, position, macro):
        name = words[position]
        pin = {"direction": "", "use": "SIGNAL", "rects": []}
        position += 1
        layer = ""
        while not (words[position] == "END" and words[position + 1] == name):
            word = words[position]
            if word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "LAYER":
                layer = words[position + 1]
            elif word == "RECT":
                values = [float(value) for value in words[position + 1:position + 5]]
                pin["rects"].append((layer, *values))
                position += 4
            position += 1
        macro.pins[name] = pin
        return position + 2

    def macro(self, name):
        if name not in self.macros:
            raise CheckError(f"no LEF macro {name}")
        return self.macros[name]


def skip_block(words, position, name):
    while not (words[position] == "END" and words[position + 1] == name):
        position += 1
    return position + 2


def read_libraries(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# ORIENTATION
# A point (dx, dy) of a cell of size (width, height) placed with its lower left corner at (x, y).
def place_point(dx, dy, width, height, orient):
    table = {
        "N": (dx, dy), "S": (width - dx, height - dy),
        "FN": (width - dx, dy), "FS": (dx, height - dy),
        "E": (height - dy, dx), "W": (dy, width - dx),
        "FE": (dy, dx), "FW": (height - dy, width - dx),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def place_rect(rect, width, height, orient, x, y):
    x0, y0 = place_point(rect[0], rect[1], width, height, orient)
    x1, y1 = place_point(rect[2], rect[3], width, height, orient)
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


# A pin shape of the PINS section turns about the pin's own origin.
def turn_point(dx, dy, orient):
    table = {
        "N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx),
    }
    return table[orient]


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []              # (site, x, y, count_x, count_y, step_x, step_y)
        self.components = {}
        self.pins = {}              # name -> {"net", "direction", "use", "rects": [(layer, box)]}
        self.blockages = []         # (kind, layer, box)
        self.nets = {}              # name -> {"terms": [(inst, pin)], "use", "layers": set()}
        self.special_nets = {}      # name -> {"terms", "layers", "wires", "vias"}
        self.vias = {}              # name -> {layer: cuts or shapes}
        self.via_rules = {}         # name -> cut sizes, spacings, rows, columns, enclosures

    def micron(self, word):
        return float(word) / self.units

    def row_boxes(self, library):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = library.sites[site]
            for index in range(count_y):
                bottom = y + index * step_y
                boxes.append((x, bottom, x + (count_x - 1) * step_x + width, bottom + height))
        return boxes

    def core(self, library):
        boxes = self.row_boxes(library)
        if not boxes:
            raise CheckError("the DEF has no rows")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def instance_box(self, component, library):
        macro = library.macro(component.master)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = macro.height, macro.width
        else:
            width, height = macro.width, macro.height
        return (component.x, component.y, component.x + width, component.y + height)

def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS")):
    words = tokens_of(path)
    design = Design()
    position = 0
    count = len(words)
    while position < count:
        word = words[position]
        if word == "DESIGN" and words[position - 1] != "END":
            design.name = words[position + 1]
            position += 2
        elif word == "UNITS":
            design.units = float(words[position + 3])
            position += 4
        elif word == "DIEAREA":
            values = [design.micron(words[position + index]) for index in (2, 3, 6, 7)]
            design.die = tuple(values)
            position += 9
        elif word == "ROW":
            site = words[position + 2]
            x, y = design.micron(words[position + 3]), design.micron(words[position + 4])
            count_x, count_y = int(words[position + 7]), int(words[position + 9])
            step_x, step_y = design.micron(words[position + 11]), design.micron(words[position + 12])
            design.rows.append((site, x, y, count_x, count_y, step_x, step_y))
            position += 13
        elif word in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS") and words[position + 2] == ";":
            end = words.index("END", position)
            while words[end + 1] != word:
                end = words.index("END", end + 1)
            if word in sections:
                reader = {"COMPONENTS": _components, "PINS": _pins, "NETS": _nets, "VIAS": _vias,
                          "BLOCKAGES": _blockages, "SPECIALNETS": _special_nets}[word]
                reader(design, words, position + 3, end)
            position = end + 2
        else:
            position += 1
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    return design


# Each '- NAME ... ;' statement of a section as a list of words.
def _statements(words, start, end):
    position = start
    while position < end:
        if words[position] != "-":
            raise CheckError(f"unparsed word '{words[position]}' in a DEF section")
        stop = words.index(";", position)
        yield words[position + 1:stop]
        position = stop + 1


def _components(design, words, start, end):
    for statement in _statements(words, start, end):
        name = unescape(statement[0])
        component = Component(name, statement[1])
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                component.status = word
                component.x = design.micron(statement[index + 2])
                component.y = design.micron(statement[index + 3])
                component.orient = statement[index + 5]
        design.components[name] = component


def _pins(design, words, start, end):
    for statement in _statements(words, start, end):
        name = unescape(statement[0])
        pin = {"net": "", "direction": "", "use": "SIGNAL", "rects": []}
        shapes = []
        index = 1
        while index < len(statement):
            word = statement[index]
            previous = statement[index - 1]
            if previous == "+" and word == "NET":
                pin["net"] = unescape(statement[index + 1])
            elif previous == "+" and word == "DIRECTION":
                pin["direction"] = statement[index + 1]
            elif previous == "+" and word == "USE":
                pin["use"] = statement[index + 1]
            elif previous == "+" and word == "LAYER":
                layer = statement[index + 1]
                values = [design.micron(statement[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append((layer, values))
                index += 9
                continue
            elif previous == "+" and word in ("PLACED", "FIXED", "COVER"):
                x = design.micron(statement[index + 2])
                y = design.micron(statement[index + 3])
                orient = statement[index + 5]
                for layer, (x0, y0, x1, y1) in shapes:
                    a = turn_point(x0, y0, orient)
                    b = turn_point(x1, y1, orient)
                    pin["rects"].append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                                 x + max(a[0], b[0]), y + max(a[1], b[1]))))
                shapes = []
            index += 1
        design.pins[name] = pin


def _nets(design, words, start, end):
    for statement in _statements(words, start, end):
        name = unescape(statement[0])
        net = {"terms": [], "use": "SIGNAL", "layers": set()}
        index = 1
        while index < len(statement) and statement[index] == "(":
            net["terms"].append((unescape(statement[index + 1]), unescape(statement[index + 2])))
            index += 4
            while index < len(statement) and statement[index] == "+" and statement[index + 1] == "SYNTHESIZED":
                index += 2
        while index < len(statement):
            word = statement[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(statement):
                layer = statement[index + 1]
                if layer != "(":
                    net["layers"].add(layer)
            elif word == "USE" and statement[index - 1] == "+":
                net["use"] = statement[index + 1]
            index += 1
        design.nets[name] = net


def _special_nets(design, words, start, end):
    for statement in _statements(words, start, end):
        name = unescape(statement[0])
        net = design.special_nets.setdefault(name, {"terms": [], "layers": set(), "wires": [], "vias": []})
        index = 1
        while index < len(statement) and statement[index] == "(":
            net["terms"].append((unescape(statement[index + 1]), unescape(statement[index + 2])))
            index += 4
        while index < len(statement):
            word = statement[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 2 < len(statement):
                index = _special_path(design, net, statement, index + 1)
            elif word == "RECT" and statement[index - 1] == "+":
                layer = statement[index + 1]
                values = [design.micron(statement[index + offset]) for offset in (3, 4, 7, 8)]
                net["layers"].add(layer)
                net["wires"].append((layer, tuple(values)))
                index += 10
            else:
                index += 1


# One path of special wiring: LAYER WIDTH [+ SHAPE s] ( x y ) ( x y ) ... [VIA].
def _special_path(design, net, statement, index):
    layer = statement[index]
    if statement[index - 1] == "SHIELD":
        index += 1
        layer = statement[index]
    width = design.micron(statement[index + 1])
    net["layers"].add(layer)
    index += 2
    points = []
    while index < len(statement):
        word = statement[index]
        if word == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "(":
            close = statement.index(")", index)
            x_word, y_word = statement[index + 1], statement[index + 2]
            x = points[-1][0] if x_word == "*" else design.micron(x_word)
            y = points[-1][1] if y_word == "*" else design.micron(y_word)
            points.append((x, y))
            index = close + 1
        elif word in ("NEW", "+") or word == ";":
            break
        else:
            if points:
                net["vias"].append((points[-1][0], points[-1][1], word))
            index += 1
            if index < len(statement) and statement[index] == "DO":
                raise CheckError("via arrays (DO) in special wiring are not read")
    half = width / 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        net["wires"].append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return index


def _vias(design, words, start, end):
    for statement in _statements(words, start, end):
        name = statement[0]
        shapes = {}
        rows = columns = 1
        layers = []
        for index, word in enumerate(statement):
            if word == "LAYERS" and statement[index - 1] == "+":
                layers = statement[index + 1:index + 4]
            elif word == "ROWCOL" and statement[index - 1] == "+":
                rows, columns = int(statement[index + 1]), int(statement[index + 2])
            elif word in ("RECT", "POLYGON") and statement[index - 1] == "+":
                layer = statement[index + 1]
                shapes[layer] = shapes.get(layer, 0) + 1
        if layers:
            shapes = {layers[0]: 1, layers[1]: rows * columns, layers[2]: 1}
            cut = [design.micron(statement[statement.index("CUTSIZE") + offset]) for offset in (1, 2)]
            space = [design.micron(statement[statement.index("CUTSPACING") + offset]) for offset in (1, 2)]
            enclosure = [design.micron(statement[statement.index("ENCLOSURE") + offset]) for offset in (1, 2, 3, 4)]
            design.via_rules[name] = (cut[0], cut[1], space[0], space[1], rows, columns,
                                      max(enclosure[0], enclosure[2]), max(enclosure[1], enclosure[3]))
        design.vias[name] = shapes


def _blockages(design, words, start, end):
    for statement in _statements(words, start, end):
        kind = statement[0]
        layer = statement[1] if kind == "LAYER" else ""
        for index, word in enumerate(statement):
            if word == "RECT":
                values = [design.micron(statement[index + offset]) for offset in (2, 3, 6, 7)]
                design.blockages.append((kind, layer, tuple(values)))


# NETLIST
# Leaf cells of a structural Verilog netlist under its top module, counted by master. Modules
# that the file defines are expanded.
def netlist_masters(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    instance = re.compile(r";\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    counts = {}

    def expand(module, factor):
        for match in instance.finditer(";" + modules[module]):
            master = match.group(1)
            if master in keywords:
                continue
            if master in modules:
                expand(master, factor)
            else:
                counts[master] = counts.get(master, 0) + factor

    expand(top, 1)
    return counts


# SETTINGS
# The variables that a flow's setup file sets, as Tcl reads them. Each is written with its length,
# so that values may hold spaces, braces and newlines.
def read_tcl_settings(*paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += (
        "foreach name [info vars] {\n"
        "  if {[array exists $name]} {\n"
        "    foreach key [array names $name] {\n"
        "      set full ${name}($key)\n"
        "      set value [set $full]\n"
        "      puts -nonewline \"[string length $full] $full [string length $value] $value \"\n"
        "    }\n"
        "  } elseif {[info exists $name]} {\n"
        "    set value [set $name]\n"
        "    puts -nonewline \"[string length $name] $name [string length $value] $value \"\n"
        "  }\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"tclsh could not read {', '.join(paths)}: {result.stderr.strip()}")
    settings = {}
    text = result.stdout
    position = 0
    fields = []
    while position < len(text):
        space = text.index(" ", position)
        length = int(text[position:space])
        fields.append(text[space + 1:space + 1 + length])
        position = space + 2 + length
    for name, value in zip(fields[0::2], fields[1::2]):
        settings[name] = value
    return settings


# The words of a plain Tcl list: braces group, and nothing is substituted.
def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position + 1
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            words.append(text[start:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position].replace("\\", ""))
    return words
