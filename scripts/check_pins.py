#!/usr/bin/env python3
# =====================================================================
# check_pins.py  pins and size of an abstract against a release
# =====================================================================

import argparse
import decimal
import re
import sys

SUPPLY = ("POWER", "GROUND")


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        with open(path) as f:
            text = f.read()
        self.items = [(number, token) for number, line in enumerate(text.splitlines(), 1)
                      for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])]
        self.position = 0
        self.path = path

    def next(self):
        if self.position == len(self.items):
            raise ParseError(f"{self.path}: the file ends inside a statement or block")
        self.position += 1
        return self.items[self.position - 1][1]

    def fail(self, text):
        number = self.items[min(self.position, len(self.items)) - 1][0] if self.items else 0
        raise ParseError(f"{self.path} line {number}: {text}")

    def statement(self):
        """The tokens up to the semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def block(self, name):
        """Skips to END name, for blocks with no bearing on the pins."""
        while True:
            if self.next() == "END" and self.next() == name:
                return

    def number(self, word):
        try:
            return decimal.Decimal(word).normalize()
        except decimal.InvalidOperation:
            self.fail(f"{word} is not a number")


def read_port(tokens, shapes):
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if words[:1] == ["MASK"]:
            words = words[2:]
        if word == "LAYER":
            if not words:
                tokens.fail("LAYER with no name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} before any LAYER")
            points = [tokens.number(value) for value in words]
            if (word == "RECT" and len(points) != 4) or len(points) % 2 or len(points) < 4:
                tokens.fail(f"{word} with {len(points)} coordinates")
            if word == "RECT":
                points = [min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3])]
            shapes.append((layer, word, tuple(points)))
        elif word == "VIA":
            shapes.append(("VIA", words[-1], tuple(tokens.number(value) for value in words[:-1])))


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if (end := tokens.next()) != name:
                tokens.fail(f"END {end} closes PIN {name}")
            pin["shapes"].sort()
            return pin
        if word == "PORT":
            read_port(tokens, pin["shapes"])
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)


def read_macro(tokens, name):
    macro = {"size": None, "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            if (end := tokens.next()) != name:
                tokens.fail(f"END {end} closes MACRO {name}")
            if macro["size"] is None:
                tokens.fail(f"MACRO {name} has no SIZE")
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while tokens.next() != "END":
                tokens.statement()
        else:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    tokens.fail("SIZE is not 'SIZE w BY h'")
                macro["size"] = (tokens.number(words[0]), tokens.number(words[2]))


def read_lef(path):
    try:
        tokens = Tokens(path)
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read {path}: {error}")
    macros = {}
    while tokens.position < len(tokens.items):
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside any block")
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.block(word)
        elif word == "SITE":
            tokens.block(tokens.next())
        else:
            tokens.statement()
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACROs, the check takes an abstract of one block")
    return macros.popitem()


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------

def decimal_text(values, between=" "):
    return between.join(format(value, "f") for value in values)


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} ({decimal_text(points)})" if kind == "RECT" else f"{layer} {kind} ({decimal_text(points)})"


def compare_shapes(name, old, new):
    if old == new:
        return []
    gone = [shape for shape in old if shape not in new]
    added = [shape for shape in new if shape not in old]
    if len(gone) == 1 and len(added) == 1:
        return [f"pin {name}: {shape_text(gone[0])} moved to {shape_text(added[0])}"]
    return [f"pin {name}: {len(gone)} of {len(old)} shapes gone, {len(added)} new"
            + (f", first gone {shape_text(gone[0])}" if gone else "")
            + (f", first new {shape_text(added[0])}" if added else "")]


def compare(reference, candidate):
    """Differences of the signal pins and of the supply pins' shapes."""
    (old_name, old), (new_name, new) = reference, candidate
    signal, supply = [], []
    if old_name != new_name:
        signal.append(f"MACRO {new_name}, the release has {old_name}")
    if old["size"] != new["size"]:
        signal.append(f"SIZE {decimal_text(new['size'], ' BY ')}, the release has {decimal_text(old['size'], ' BY ')}")
    for name in sorted(old["pins"].keys() - new["pins"].keys()):
        signal.append(f"pin {name} is missing")
    for name in sorted(new["pins"].keys() - old["pins"].keys()):
        signal.append(f"pin {name} is new")
    for name in sorted(old["pins"].keys() & new["pins"].keys()):
        was, now = old["pins"][name], new["pins"][name]
        for key in ("direction", "use"):
            if was[key] != now[key]:
                signal.append(f"pin {name}: {key.upper()} {now[key]}, the release has {was[key]}")
        if was["use"] in SUPPLY and now["use"] in SUPPLY:
            supply += compare_shapes(name, was["shapes"], now["shapes"])
        else:
            signal += compare_shapes(name, was["shapes"], now["shapes"])
    return signal, supply


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pins and size of an abstract against a release's.")
    parser.add_argument("release", help="the released LEF")
    parser.add_argument("candidate", help="the new LEF")
    parser.add_argument("--supply-shapes", choices=("check", "report"), default="check",
                        help="whether a moved supply shape fails the check or is only reported")
    parser.add_argument("--show", type=int, default=5, help="differences printed")
    args = parser.parse_args()

    try:
        reference, candidate = read_lef(args.release), read_lef(args.candidate)
    except ParseError as error:
        print(f"check-pins: FAIL {error}")
        return 2

    signal, supply = compare(reference, candidate)
    pins = reference[1]["pins"]
    supplies = [name for name, pin in pins.items() if pin["use"] in SUPPLY]
    shapes = sum(len(pins[name]["shapes"]) for name in supplies)
    failed = signal + (supply if args.supply_shapes == "check" else [])
    if failed:
        print(f"check-pins: FAIL {args.candidate} differs from {args.release} in {len(failed)} place{'s' * (len(failed) > 1)}; first: {failed[0]}")
    else:
        print(f"check-pins: PASS {args.candidate} keeps the size {decimal_text(candidate[1]['size'], ' x ')} and the "
              f"{len(pins) - len(supplies)} signal pins of {args.release}, each with its direction, use and shapes")
    for line in failed[1:args.show]:
        print(f"  {line}")
    state = "equal" if not supply else f"{len(supply)} differ" + ("" if args.supply_shapes == "check" else " (reported only)")
    print(f"  supply pins {', '.join(supplies) or 'none'}: {shapes} shapes in the release, {state}")
    for line in supply[:args.show] if args.supply_shapes == "report" else []:
        print(f"  {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
