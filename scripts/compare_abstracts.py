#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
SUPPLY_USES = ("POWER", "GROUND")
AREA_STATEMENTS = (
    "ANTENNAPARTIALMETALAREA",
    "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA",
)
# these follow the ANTENNAMODEL statement above them
MODEL_STATEMENTS = (
    "ANTENNAGATEAREA",
    "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
)
TOKEN = re.compile(r'"[^"]*"|#.*|\S+')


class LefError(Exception):
    pass


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="ascii") as file:
                text = file.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in TOKEN.finditer(line):
                if match.group().startswith("#"):
                    break
                self.tokens.append((match.group(), number))
        self.index = 0

    def fail(self, text, line=None):
        if line is None:
            line = self.tokens[max(self.index - 1, 0)][1] if self.tokens else 0
        raise LefError(f"{self.path} line {line}: {text}")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("file ends inside a statement or block (truncated?)")
        word, line = self.tokens[self.index]
        self.index += 1
        return word

    def statement(self):
        values = []
        while True:
            word = self.next()
            if word == ";":
                return values
            values.append(word)

    def unsupported(self, word, where):
        self.fail(f"{word} in {where} is a construct that this comparison does not read")

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            self.fail(f"{word!r} is not a number")
        if not value.is_finite():
            self.fail(f"{word!r} is not a number")
        return value

    def once(self, record, key, value):
        if record.get(key) is not None:
            self.fail(f"{key} given twice")
        record[key] = value

    def parse(self):
        library = {"header": {}, "units": None, "macros": {}}
        while True:
            if self.index >= len(self.tokens):
                self.fail("file ends without END LIBRARY (truncated?)")
            word = self.next()
            if word in HEADER_STATEMENTS:
                self.once(library["header"], word, " ".join(self.statement()))
            elif word == "UNITS":
                self.once(library, "units", self.parse_units())
            elif word == "MACRO":
                name = self.next()
                if name in library["macros"]:
                    self.fail(f"MACRO {name} given twice")
                library["macros"][name] = self.parse_macro(name)
            elif word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a block")
                break
            else:
                self.unsupported(word, "the library")
        if self.index < len(self.tokens):
            self.fail("text after END LIBRARY", self.tokens[self.index][1])
        if not library["macros"]:
            self.fail("no MACRO in the file")
        return library

    def parse_units(self):
        units = {}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != "UNITS":
                    self.fail("UNITS closed by another END")
                return units
            if word != "DATABASE":
                self.unsupported(word, "UNITS")
            values = self.statement()
            if len(values) != 2 or values[0] != "MICRONS":
                self.fail("DATABASE statement is not DATABASE MICRONS n")
            self.once(units, "DATABASE MICRONS", self.number(values[1]))

    def parse_macro(self, name):
        macro = {"CLASS": None, "FOREIGN": None, "ORIGIN": None, "SIZE": None, "SYMMETRY": None,
                 "SITE": Counter(), "pins": {}, "OBS": None}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"MACRO {name} closed by another END")
                if macro["SIZE"] is None:
                    self.fail(f"MACRO {name} has no SIZE")
                return macro
            if word == "PIN":
                pin = self.next()
                if pin in macro["pins"]:
                    self.fail(f"PIN {pin} given twice")
                macro["pins"][pin] = self.parse_pin(pin)
            elif word == "OBS":
                self.once(macro, "OBS", self.parse_geometry("OBS"))
            elif word == "CLASS":
                self.once(macro, "CLASS", " ".join(self.statement()))
            elif word == "FOREIGN":
                values = self.statement()
                if not 1 <= len(values) <= 4 or len(values) == 2:
                    self.fail("FOREIGN is not FOREIGN name [x y [orient]]")
                point = tuple(self.number(value) for value in values[1:3])
                self.once(macro, "FOREIGN", (values[0], point, tuple(values[3:])))
            elif word == "ORIGIN":
                values = self.statement()
                if len(values) != 2:
                    self.fail("ORIGIN is not ORIGIN x y")
                self.once(macro, "ORIGIN", tuple(self.number(value) for value in values))
            elif word == "SIZE":
                values = self.statement()
                if len(values) != 3 or values[1] != "BY":
                    self.fail("SIZE is not SIZE w BY h")
                self.once(macro, "SIZE", (self.number(values[0]), self.number(values[2])))
            elif word == "SYMMETRY":
                self.once(macro, "SYMMETRY", frozenset(self.statement()))
            elif word == "SITE":
                macro["SITE"][" ".join(self.statement())] += 1
            else:
                self.unsupported(word, f"MACRO {name}")

    def parse_pin(self, name):
        pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "antenna": Counter(), "ports": Counter()}
        model = "OXIDE1"
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"PIN {name} closed by another END")
                if not pin["ports"]:
                    self.fail(f"PIN {name} has no PORT")
                return pin
            if word == "PORT":
                pin["ports"][self.parse_geometry("PORT")] += 1
            elif word in ("DIRECTION", "USE", "SHAPE"):
                self.once(pin, word, " ".join(self.statement()))
            elif word == "ANTENNAMODEL":
                values = self.statement()
                if len(values) != 1:
                    self.fail("ANTENNAMODEL is not ANTENNAMODEL OXIDEn")
                model = values[0]
            elif word in AREA_STATEMENTS or word in MODEL_STATEMENTS:
                values = self.statement()
                if len(values) not in (1, 3) or (len(values) == 3 and values[1] != "LAYER"):
                    self.fail(f"{word} is not {word} value [LAYER name]")
                layer = values[2] if len(values) == 3 else ""
                key = (word, model if word in MODEL_STATEMENTS else "", layer, self.number(values[0]))
                pin["antenna"][key] += 1
            else:
                self.unsupported(word, f"PIN {name}")

    def parse_geometry(self, where):
        shapes = Counter()
        port_class = ""
        layer = None
        layer_shapes = 0
        while True:
            word = self.next()
            if word in ("LAYER", "END") and layer is not None and layer_shapes == 0:
                self.fail(f"LAYER {layer} in {where} has no shape")
            if word == "END":
                if not shapes:
                    self.fail(f"{where} has no shape")
                return (port_class, frozenset(shapes.items()))
            if word == "LAYER":
                values = self.statement()
                if len(values) != 1:
                    self.unsupported(" ".join(["LAYER"] + values), where)
                layer = values[0]
                layer_shapes = 0
            elif word == "RECT":
                values = self.statement()
                if layer is None:
                    self.fail(f"RECT before any LAYER in {where}")
                if len(values) != 4:
                    self.unsupported(" ".join(["RECT"] + values[:2]), where)
                x1, y1, x2, y2 = (self.number(value) for value in values)
                shapes[(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))] += 1
                layer_shapes += 1
            elif word == "CLASS" and where == "PORT":
                port_class = " ".join(self.statement())
            else:
                self.unsupported(word, where)


def text(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, tuple):
        return "(" + " ".join(text(item) for item in value) + ")"
    if isinstance(value, frozenset):
        return " ".join(sorted(value)) or "none"
    if value is None:
        return "none"
    return str(value)


def flat_shapes(pin):
    shapes = Counter()
    for (port_class, port_shapes), count in pin["ports"].items():
        for shape, number in port_shapes:
            shapes[shape] += number * count
    return shapes


def size_of(rect):
    return (rect[2] - rect[0], rect[3] - rect[1])


def shape_differences(where, reference, new):
    lines = []
    missing = reference - new
    extra = new - reference
    for (layer, rect) in sorted(missing.elements()):
        for candidate in sorted(extra.elements()):
            if candidate[0] == layer and size_of(candidate[1]) == size_of(rect):
                shift = (candidate[1][0] - rect[0], candidate[1][1] - rect[1])
                lines.append(f"{where}: {layer} shape {text(rect)} moved by {text(shift)} to {text(candidate[1])}")
                extra[candidate] -= 1
                extra += Counter()
                break
        else:
            lines.append(f"{where}: {layer} shape {text(rect)} missing from the new abstract")
    for (layer, rect) in sorted(extra.elements()):
        lines.append(f"{where}: {layer} shape {text(rect)} only in the new abstract")
    return lines


def compare_pin(name, reference, new):
    lines = []
    where = f"pin {name}"
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference[key] != new[key]:
            lines.append(f"{where}: {key} {text(new[key])}, reference {text(reference[key])}")
    reference_shapes = flat_shapes(reference)
    new_shapes = flat_shapes(new)
    lines += shape_differences(where, reference_shapes, new_shapes)
    if reference_shapes == new_shapes and reference["ports"] != new["ports"]:
        lines.append(f"{where}: same shapes, grouped into ports or port classes differently "
                     f"({sum(new['ports'].values())} ports, reference {sum(reference['ports'].values())})")
    return lines


def compare_macro(name, reference, new):
    lines = []
    notes = []
    where = f"macro {name}"
    for key in ("CLASS", "FOREIGN", "SIZE", "SYMMETRY"):
        if reference[key] != new[key]:
            lines.append(f"{where}: {key} {text(new[key])}, reference {text(reference[key])}")

    # an ORIGIN that is not given is 0 0
    zero = (Decimal(0), Decimal(0))
    if (reference["ORIGIN"] or zero) != (new["ORIGIN"] or zero):
        lines.append(f"{where}: ORIGIN {text(new['ORIGIN'] or zero)}, reference {text(reference['ORIGIN'] or zero)}")
    if reference["SITE"] != new["SITE"]:
        lines.append(f"{where}: SITE {', '.join(sorted(new['SITE'].elements())) or 'none'}, "
                     f"reference {', '.join(sorted(reference['SITE'].elements())) or 'none'}")

    # pins
    for pin in sorted(set(reference["pins"]) - set(new["pins"])):
        lines.append(f"pin {pin}: missing from the new abstract")
    for pin in sorted(set(new["pins"]) - set(reference["pins"])):
        lines.append(f"pin {pin}: only in the new abstract")
    for pin in sorted(set(reference["pins"]) & set(new["pins"])):
        lines += compare_pin(pin, reference["pins"][pin], new["pins"][pin])
        if reference["pins"][pin]["antenna"] != new["pins"][pin]["antenna"]:
            notes.append(f"note: pin {pin}: antenna figures differ, not part of the comparison")

    # obstructions
    reference_obs = Counter(dict(reference["OBS"][1])) if reference["OBS"] else Counter()
    new_obs = Counter(dict(new["OBS"][1])) if new["OBS"] else Counter()
    lines += shape_differences("OBS", reference_obs, new_obs)
    return lines, notes


def summary(name, macro):
    pins = macro["pins"]
    shapes = sum(sum(flat_shapes(pin).values()) for pin in pins.values())
    supplies = [pin for pin in sorted(pins) if pins[pin]["USE"] in SUPPLY_USES]
    supply_text = ", ".join(f"{pin} {sum(flat_shapes(pins[pin]).values())} shapes on "
                            f"{' '.join(sorted({layer for layer, rect in flat_shapes(pins[pin])}))}"
                            for pin in supplies) or "none"
    obs_layers = sorted({layer for (layer, rect), count in macro["OBS"][1]}) if macro["OBS"] else []
    return (f"{name}: CLASS {text(macro['CLASS'])}, SIZE {text(macro['SIZE'][0])} BY {text(macro['SIZE'][1])}, "
            f"{len(pins)} pins with {shapes} shapes, supply pins {supply_text}, "
            f"OBS on {' '.join(obs_layers) or 'no layer'}")


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract (LEF) with a reference abstract.")
    parser.add_argument("reference")
    parser.add_argument("new")
    arguments = parser.parse_args()

    print(f"reference {arguments.reference}")
    print(f"new {arguments.new}")
    try:
        reference = Parser(arguments.reference).parse()
        new = Parser(arguments.new).parse()
    except LefError as error:
        print(f"compare_abstracts: FAIL, {error}")
        return 2

    differences = []
    notes = []
    for key in HEADER_STATEMENTS:
        if reference["header"].get(key) != new["header"].get(key):
            differences.append(f"{key} {text(new['header'].get(key))}, reference {text(reference['header'].get(key))}")
    if reference["units"] != new["units"]:
        differences.append(f"UNITS {text(new['units'])}, reference {text(reference['units'])}")
    for name in sorted(set(reference["macros"]) - set(new["macros"])):
        differences.append(f"macro {name}: missing from the new abstract")
    for name in sorted(set(new["macros"]) - set(reference["macros"])):
        differences.append(f"macro {name}: only in the new abstract")
    names = sorted(set(reference["macros"]) & set(new["macros"]))
    for name in names:
        lines, macro_notes = compare_macro(name, reference["macros"][name], new["macros"][name])
        differences += lines
        notes += macro_notes

    for line in differences + notes:
        print(line)
    for name in names:
        print(summary(name, new["macros"][name]))
    noted = f", antenna figures differ on {len(notes)} pin{'s' if len(notes) > 1 else ''}" if notes else ""
    if differences:
        counted = "1 difference" if len(differences) == 1 else f"{len(differences)} differences"
        print(f"compare_abstracts: FAIL, {counted}{noted}")
        return 1
    print(f"compare_abstracts: pass, {' '.join(names)} as in the reference{noted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
