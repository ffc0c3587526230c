#!/usr/bin/env python3
# ============================================================================
# check_dropin_lef.py  Drop-in comparison of two macro LEF abstracts
# ============================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation

BAND_LAYERS = ("V6", "M7", "V7")

# Pin statements that are read but not compared
PIN_SKIPPED = ("ANTENNA", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY")
MACRO_SKIPPED = ("SOURCE", "EEQ", "LEQ", "POWER", "PROPERTY", "FIXEDMASK")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def tokens_of(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            tokens += line.replace(";", " ; ").split()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.path}: file ends inside the macro")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        if not words:
            raise LefError(f"{self.path}: empty statement at token {self.position}")
        return words

    def expect(self, word):
        token = self.take()
        if token != word:
            raise LefError(f"{self.path}: expected {word}, found {token} at token {self.position}")


def number(word, path):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}: {word} is not a number")


def shape_of(words, layer, path):
    kind = words[0]
    rest = words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        mask = f" MASK {rest[1]}"
        rest = rest[2:]
    if kind == "RECT":
        if len(rest) != 4:
            raise LefError(f"{path}: RECT with {len(rest)} values on {layer}")
        x1, y1, x2, y2 = (number(word, path) for word in rest)
        place = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        return (layer, "RECT" + mask, place)
    if kind == "POLYGON":
        if len(rest) < 6 or len(rest) % 2:
            raise LefError(f"{path}: POLYGON with {len(rest)} values on {layer}")
        return (layer, "POLYGON" + mask, tuple(number(word, path) for word in rest))
    if kind == "VIA":
        if len(rest) != 3:
            raise LefError(f"{path}: VIA with {len(rest)} values")
        return (layer, f"VIA {rest[2]}{mask}", (number(rest[0], path), number(rest[1], path)))
    raise LefError(f"{path}: unread geometry statement {' '.join(words)}")


def geometry(reader, closing):
    # Shapes of a PORT or OBS section, up to its bare END
    shapes = []
    port_class = None
    layer = None
    while True:
        token = reader.peek()
        if token == "END":
            reader.take()
            return port_class, shapes
        words = reader.statement()
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        elif words[0] == "CLASS" and closing == "PORT":
            port_class = " ".join(words[1:])
        elif words[0] == "VIA":
            shapes.append(shape_of(words, "VIA", reader.path))
        elif layer is None:
            raise LefError(f"{reader.path}: {words[0]} before any LAYER in {closing}")
        else:
            shapes.append(shape_of(words, layer, reader.path))


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        token = reader.peek()
        if token == "END":
            reader.take()
            reader.expect(name)
            return pin
        if token == "PORT":
            reader.take()
            port_class, shapes = geometry(reader, "PORT")
            pin["ports"].append((port_class, tuple(sorted(shapes))))
            continue
        words = reader.statement()
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0]] = " ".join(words[1:])
        elif not words[0].startswith(PIN_SKIPPED):
            raise LefError(f"{reader.path}: pin {name}: unread statement {' '.join(words)}")


def read_macro(path, name):
    tokens = tokens_of(path)
    starts = [index for index in range(len(tokens) - 1)
              if tokens[index] == "MACRO" and tokens[index + 1] == name]
    if len(starts) != 1:
        others = sorted({tokens[index + 1] for index in range(len(tokens) - 1) if tokens[index] == "MACRO"})
        raise LefError(f"{path}: {len(starts)} macros named {name} (macros found: {', '.join(others) or 'none'})")

    reader = Reader(tokens, path)
    reader.position = starts[0] + 2
    macro = {"outline": {}, "pins": {}, "obstructions": []}
    while True:
        token = reader.peek()
        if token == "END":
            reader.take()
            reader.expect(name)
            break
        if token == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise LefError(f"{path}: pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if token == "OBS":
            reader.take()
            macro["obstructions"] += geometry(reader, "OBS")[1]
            continue
        if token == "DENSITY":
            while reader.take() != "END":
                pass
            continue
        words = reader.statement()
        keyword = words[0]
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SITE", "SYMMETRY"):
            value = " ".join(words[1:])
            if keyword in ("ORIGIN", "SIZE"):
                value = tuple(number(word, path) for word in words[1:] if word != "BY")
            elif keyword == "SYMMETRY":
                value = " ".join(sorted(words[1:]))
            elif keyword == "FOREIGN" and len(words) >= 4:
                value = (words[1], number(words[2], path), number(words[3], path), " ".join(words[4:]))
            if keyword in ("FOREIGN", "SITE"):
                macro["outline"].setdefault(keyword, []).append(value)
            else:
                macro["outline"][keyword] = value
        elif keyword not in MACRO_SKIPPED:
            raise LefError(f"{path}: macro {name}: unread statement {' '.join(words)}")

    if not macro["pins"]:
        raise LefError(f"{path}: macro {name} has no pins")
    if not any(shape[0].split()[0] in BAND_LAYERS for shape in macro["obstructions"]):
        raise LefError(f"{path}: macro {name} has no obstruction on {', '.join(BAND_LAYERS)}")
    return macro


# ----------------------------------------------------------------------------
# Printing
# ----------------------------------------------------------------------------
def text_of(value):
    if value is None:
        return "none"
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    if isinstance(value, (tuple, list)):
        return " ".join(text_of(part) for part in value if part != "")
    return str(value)


def shape_text(shape):
    layer, kind, place = shape
    return f"{layer} {kind} {text_of(place)}"


def port_text(port):
    port_class, shapes = port
    head = f"CLASS {port_class}: " if port_class else ""
    return head + "; ".join(shape_text(shape) for shape in shapes)


def unmatched(old, new):
    # Items of two lists left over after pairing equal ones
    remaining = list(new)
    only_old = []
    for item in old:
        if item in remaining:
            remaining.remove(item)
        else:
            only_old.append(item)
    return only_old, remaining


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(old, new):
    failures = []

    def report(passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    # Outline
    for keyword in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
        old_value = old["outline"].get(keyword)
        new_value = new["outline"].get(keyword)
        if keyword == "SIZE":
            old_value = old_value and (old_value[0], "BY", old_value[1])
            new_value = new_value and (new_value[0], "BY", new_value[1])
        if old_value == new_value:
            report(True, f"outline {keyword}: {text_of(old_value)}")
        else:
            report(False, f"outline {keyword}: old {text_of(old_value)}, new {text_of(new_value)}")

    # Pins
    old_pins = old["pins"]
    new_pins = new["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        report(False, f"pin {name}: missing from the new abstract")
    for name in sorted(set(new_pins) - set(old_pins)):
        report(False, f"pin {name}: not in the old abstract")
    equal_pins = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        before = old_pins[name]
        after = new_pins[name]
        same = True
        for key in ("DIRECTION", "USE", "SHAPE"):
            if before[key] != after[key]:
                report(False, f"pin {name}: {key} old {text_of(before[key])}, new {text_of(after[key])}")
                same = False
        only_old, only_new = unmatched(before["ports"], after["ports"])
        for port in only_old:
            report(False, f"pin {name}: port only in the old abstract: {port_text(port)}")
            same = False
        for port in only_new:
            report(False, f"pin {name}: port only in the new abstract: {port_text(port)}")
            same = False
        equal_pins += same
    verdict = "PASS" if equal_pins == len(old_pins) == len(new_pins) else "FAIL"
    print(f"{verdict} pins: {equal_pins} equal of {len(old_pins)} old and {len(new_pins)} new")

    # Band obstructions
    for layer in BAND_LAYERS:
        before = sorted(shape for shape in old["obstructions"] if shape[0].split()[0] == layer)
        after = sorted(shape for shape in new["obstructions"] if shape[0].split()[0] == layer)
        only_old, only_new = unmatched(before, after)
        for shape in only_old:
            report(False, f"obstruction only in the old abstract: {shape_text(shape)}")
        for shape in only_new:
            report(False, f"obstruction only in the new abstract: {shape_text(shape)}")
        if not only_old and not only_new:
            report(True, f"obstructions on {layer}: {len(before)} shapes equal")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare a new macro abstract with the old one it replaces")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--macro", default="pelmo_cpe")
    args = parser.parse_args()

    try:
        old = read_macro(args.old, args.macro)
        new = read_macro(args.new, args.macro)
    except (LefError, OSError) as error:
        print(f"FAIL {error}")
        print(f"FAIL {args.new} not compared with {args.old}")
        return 1

    failures = compare(old, new)
    if failures:
        print(f"FAIL {args.new} differs from {args.old} in {len(failures)} places")
        return 1
    print(f"PASS {args.new} drops in for {args.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
