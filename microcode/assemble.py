#!/usr/bin/env python3
"""Assemble the sequencer microcode into rtl/seq_microcode.v."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SOURCES = ["layout.seq", "initialize.seq", "fix.seq", "update.seq", "math.seq"]
OUTPUT = os.path.join(ROOT, "rtl", "seq_microcode.v")

ROM_WORDS = 256
RAM_WORDS = 256
WORD_BITS = 45
STACK_DEPTH = 2
COVARIANCE_SIZE = 12

OPCODES = {
    "fma": 0x00, "fms": 0x01, "fnma": 0x02, "fnms": 0x03,
    "i2f": 0x04, "iadd": 0x05, "isub": 0x06, "seedr": 0x07, "seedq": 0x08,
    "max0": 0x09, "mov": 0x0A, "get": 0x0B, "out": 0x0C,
    "jump": 0x0D, "call": 0x0E, "ret": 0x0F,
    "seti": 0x10, "setj": 0x11, "loopi": 0x12, "loopj": 0x13,
    "flag": 0x14, "send": 0x15, "end": 0x16,
}

SOURCES_OF_GET = [
    "T", "UV", "SOUND_SPEED", "R_RANGE", "R_BEARING", "Q_ACCEL", "Q_CLOCK",
    "P0_POSITION", "P0_VELOCITY", "P0_OTHER", "BEACON_N", "BEACON_E", "BEACON_D",
    "SYNC_LOCAL", "SYNC_HOST", "TX_TIME",
    "K_ZERO", "K_ONE", "K_TWO", "K_HALF", "K_THREE_HALVES", "K_TICK",
]
OUT_TARGETS = ["time_host", "north", "east", "down", "range", "bias"]
CONDITIONS = ["always", "att_edge", "range_ok", "pos_set", "has_last", "filter_enable", "sync_valid"]
FLAGS = ["ready", "pos_set", "has_last"]
PARTS = {"word": 0, "hi": 1, "lo": 2}

MODE_DIRECT = 0
MODE_I = 1
MODE_J = 2
MODE_COVARIANCE = 3


class AssemblyError(Exception):
    pass


def triangle_offset(row, column):
    """Word of element (row, column) of the upper triangle, row-major."""
    if row > column:
        row, column = column, row
    return row * (2 * COVARIANCE_SIZE - 1 - row) // 2 + column


class Assembler:
    def __init__(self):
        self.symbols = {}
        self.sizes = {}
        self.covariance = None
        self.next_word = 0
        self.labels = {}
        self.code = []

    def error(self, where, message):
        raise AssemblyError(f"{where}: {message}")

    # MEMORY MAP
    def allocate(self, where, name, count):
        if name in self.symbols:
            self.error(where, f"word {name} declared twice")
        self.symbols[name] = self.next_word
        self.sizes[name] = count
        self.next_word += count
        if self.next_word > RAM_WORDS:
            self.error(where, "filter memory is full")

    # OPERANDS
    def number(self, where, text):
        try:
            return int(text, 0)
        except ValueError:
            self.error(where, f"bad number {text}")

    def operand(self, where, text):
        text = text.replace(" ", "")
        match = re.fullmatch(r"(\w+)\[(i|j)([+-]\d+)?\]\[(i|j)?([+-]?\d+)?\]", text)
        if match and match.group(1) == self.covariance:
            row_index, row_offset, column_index, column_offset = match.group(2, 3, 4, 5)
            if row_index != "i" or column_index != "j":
                self.error(where, "covariance operands index rows by i and columns by j")
            row_offset = int(row_offset or 0)
            column_offset = int(column_offset or 0)
            if not (0 <= row_offset < 16 and 0 <= column_offset < 16):
                self.error(where, f"covariance offset out of range in {text}")
            return (MODE_COVARIANCE, (row_offset << 4) | column_offset)
        match = re.fullmatch(r"(\w+)\[(\d+)\]\[(\d+)\]", text)
        if match and match.group(1) == self.covariance:
            row, column = int(match.group(2)), int(match.group(3))
            if row >= COVARIANCE_SIZE or column >= COVARIANCE_SIZE:
                self.error(where, f"covariance element out of range in {text}")
            return (MODE_DIRECT, self.symbols[self.covariance] + triangle_offset(row, column))
        match = re.fullmatch(r"(\w+)([+-]\d+)?(?:\[(i|j)\])?", text)
        if not match:
            self.error(where, f"bad operand {text}")
        name, offset, index = match.group(1), match.group(2), match.group(3)
        if name not in self.symbols:
            self.error(where, f"unknown word {name}")
        offset = int(offset or 0)
        if index is None and not 0 <= offset < self.sizes[name]:
            self.error(where, f"{text} lies outside {name}")
        address = self.symbols[name] + offset
        if not 0 <= address < RAM_WORDS:
            self.error(where, f"{text} lies outside the filter memory")
        mode = {None: MODE_DIRECT, "i": MODE_I, "j": MODE_J}[index]
        return (mode, address)

    def choice(self, where, text, names, what):
        if text not in names:
            self.error(where, f"unknown {what} {text}")
        return names.index(text)

    # INSTRUCTIONS
    def encode(self, where, mnemonic, arguments, resolve_labels):
        fields = [(0, 0)] * 4                       # A, B, C, D as (mode, value)

        def expect(count):
            if len(arguments) != count:
                self.error(where, f"{mnemonic} takes {count} operands")

        def label(text):
            if not resolve_labels:
                return 0
            if text not in self.labels:
                self.error(where, f"unknown label {text}")
            return self.labels[text]

        if mnemonic in ("fma", "fms", "fnma", "fnms"):
            expect(4)
            destination, first, second, addend = (self.operand(where, text) for text in arguments)
            fields = [first, second, addend, destination]
        elif mnemonic == "i2f":
            if len(arguments) not in (3, 4):
                self.error(where, "i2f takes a destination, a source, a shift and an optional part")
            shift = self.number(where, arguments[2])
            if not 0 <= shift < 32:
                self.error(where, "i2f shift out of range")
            part = PARTS.get(arguments[3] if len(arguments) == 4 else "word")
            if part is None:
                self.error(where, f"unknown part {arguments[3]}")
            fields = [self.operand(where, arguments[1]), (0, shift | (part << 5)), (0, 0),
                      self.operand(where, arguments[0])]
        elif mnemonic in ("iadd", "isub"):
            expect(3)
            fields = [self.operand(where, arguments[1]), self.operand(where, arguments[2]), (0, 0),
                      self.operand(where, arguments[0])]
        elif mnemonic in ("seedr", "seedq", "max0", "mov"):
            expect(2)
            fields = [self.operand(where, arguments[1]), (0, 0), (0, 0), self.operand(where, arguments[0])]
        elif mnemonic == "get":
            expect(2)
            source = self.choice(where, arguments[1], SOURCES_OF_GET, "source")
            fields = [(0, source), (0, 0), (0, 0), self.operand(where, arguments[0])]
        elif mnemonic == "out":
            expect(2)
            target = self.choice(where, arguments[0], OUT_TARGETS, "output")
            fields = [self.operand(where, arguments[1]), (0, target), (0, 0), (0, 0)]
        elif mnemonic == "jump":
            expect(2)
            condition = arguments[0]
            invert = condition.startswith("!")
            index = self.choice(where, condition.lstrip("!"), CONDITIONS, "condition")
            fields = [(0, index | (invert << 4)), (0, 0), (0, 0), (0, label(arguments[1]))]
        elif mnemonic == "call":
            expect(1)
            fields = [(0, 0), (0, 0), (0, 0), (0, label(arguments[0]))]
        elif mnemonic in ("ret", "send", "end"):
            expect(0)
        elif mnemonic == "seti":
            expect(1)
            value = self.number(where, arguments[0])
            if not 0 <= value < COVARIANCE_SIZE:
                self.error(where, "index out of range")
            fields[0] = (0, value)
        elif mnemonic == "setj":
            expect(1)
            match = re.fullmatch(r"(i\+)?(\d+)", arguments[0].replace(" ", ""))
            if not match:
                self.error(where, "setj takes a number or i+number")
            value = int(match.group(2))
            if not 0 <= value < COVARIANCE_SIZE:
                self.error(where, "index out of range")
            fields[0] = (1 if match.group(1) else 0, value)
        elif mnemonic in ("loopi", "loopj"):
            expect(2)
            limit = self.number(where, arguments[0])
            if not 0 <= limit < COVARIANCE_SIZE:
                self.error(where, "loop limit out of range")
            fields = [(0, limit), (0, 0), (0, 0), (0, label(arguments[1]))]
        elif mnemonic == "flag":
            expect(2)
            index = self.choice(where, arguments[0], FLAGS, "flag")
            value = self.number(where, arguments[1])
            if value not in (0, 1):
                self.error(where, "a flag is 0 or 1")
            fields[0] = (0, index | (value << 7))
        else:
            self.error(where, f"unknown instruction {mnemonic}")

        word = OPCODES[mnemonic]
        for mode, value in fields:
            word = (word << 10) | (mode << 8) | (value & 0xFF)
        return word

    # SOURCE
    def read(self, paths):
        lines = []
        for path in paths:
            with open(path) as handle:
                for number, text in enumerate(handle, 1):
                    text = text.split("#", 1)[0].strip()
                    if text:
                        lines.append((f"{os.path.basename(path)}:{number}", text))
        return lines

    def first_pass(self, lines):
        statements = []
        for where, text in lines:
            words = text.split(None, 1)
            if words[0] == "word":
                parts = words[1].split() if len(words) > 1 else []
                if len(parts) not in (1, 2):
                    self.error(where, "word takes a name and an optional count")
                self.allocate(where, parts[0], self.number(where, parts[1]) if len(parts) == 2 else 1)
                continue
            if words[0] == "covariance":
                if self.covariance is not None:
                    self.error(where, "one covariance only")
                self.covariance = words[1].strip()
                self.allocate(where, self.covariance, triangle_offset(COVARIANCE_SIZE - 1, COVARIANCE_SIZE - 1) + 1)
                continue
            match = re.fullmatch(r"(\w+):(.*)", text)
            if match:
                name = match.group(1)
                if name in self.labels:
                    self.error(where, f"label {name} defined twice")
                self.labels[name] = len(statements)
                text = match.group(2).strip()
                if not text:
                    continue
                words = text.split(None, 1)
            arguments = [argument.strip() for argument in words[1].split(",")] if len(words) > 1 else []
            statements.append((where, words[0], arguments, text))
        if len(statements) > ROM_WORDS:
            raise AssemblyError(f"program has {len(statements)} words, the ROM holds {ROM_WORDS}")
        for required in ("initialize", "fix"):
            if required not in self.labels:
                raise AssemblyError(f"no label {required}")
        if self.covariance is None:
            raise AssemblyError("no covariance declared")
        if "attitude" not in self.symbols or self.sizes["attitude"] != 10:
            raise AssemblyError("the ring search writes ten words to 'attitude'")
        if "queue" not in self.symbols or self.sizes["queue"] != 12:
            raise AssemblyError("the peak queue keeps twelve words in 'queue'")
        for where, mnemonic, arguments, _ in statements:
            self.encode(where, mnemonic, arguments, False)
        return statements

    def check_calls(self, statements):
        """Every call path stays within the return stack."""
        targets = {}
        for name, address in self.labels.items():
            targets.setdefault(address, name)

        def depth(address, seen):
            deepest = 0
            while address < len(statements):
                where, mnemonic, arguments, _ = statements[address]
                if mnemonic == "call":
                    callee = self.labels[arguments[0]]
                    if callee in seen:
                        raise AssemblyError(f"{where}: recursive call")
                    deepest = max(deepest, 1 + depth(callee, seen | {callee}))
                if mnemonic in ("ret", "end"):
                    break
                address += 1
            return deepest

        for entry in ("initialize", "fix"):
            if depth(self.labels[entry], set()) > STACK_DEPTH:
                raise AssemblyError(f"{entry} nests calls deeper than {STACK_DEPTH}")

    def assemble(self, paths):
        statements = self.first_pass(self.read(paths))
        self.check_calls(statements)
        for address, (where, mnemonic, arguments, text) in enumerate(statements):
            self.code.append((self.encode(where, mnemonic, arguments, True), text, where))
        return self.code


def verilog(assembler):
    code = assembler.code
    label_at = {}
    for name, address in assembler.labels.items():
        label_at.setdefault(address, []).append(name)
    lines = [
        "// Generated by microcode/assemble.py from the microcode sources; do not edit.",
        "module seq_microcode (",
        "    input  wire        clk,",
        "    input  wire        rst_n,",
        "    input  wire [7:0]  address,",
        f"    output reg  [{WORD_BITS - 1}:0] data,",
        "    output wire [7:0]  initialize_entry,",
        "    output wire [7:0]  fix_entry,",
        "    output wire [7:0]  covariance_base,",
        "    output wire [7:0]  attitude_base,",
        "    output wire [7:0]  queue_base",
        ");",
        "",
        f"    assign initialize_entry = 8'd{assembler.labels['initialize']};",
        f"    assign fix_entry = 8'd{assembler.labels['fix']};",
        f"    assign covariance_base = 8'd{assembler.symbols[assembler.covariance]};",
        f"    assign attitude_base = 8'd{assembler.symbols['attitude']};",
        f"    assign queue_base = 8'd{assembler.symbols['queue']};",
        "",
        "    always @(posedge clk or negedge rst_n) begin",
        "        if (!rst_n) begin",
        f"            data <= {WORD_BITS}'d0;",
        "        end else begin",
        "            case (address)",
    ]
    for address, (word, text, _) in enumerate(code):
        names = " ".join(f"{name}:" for name in sorted(label_at.get(address, [])))
        comment = f"{names} {text}".strip()
        lines.append(f"                8'd{address}: data <= {WORD_BITS}'h{word:0{(WORD_BITS + 3) // 4}x};  // {comment}")
    lines += [
        f"                default: data <= {WORD_BITS}'d0;",
        "            endcase",
        "        end",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def listing(assembler):
    lines = [f"{len(assembler.code)} words, {assembler.next_word} filter memory words"]
    for name, address in sorted(assembler.symbols.items(), key=lambda item: item[1]):
        lines.append(f"  {address:3d}  {name} ({assembler.sizes[name]})")
    for address, (word, text, where) in enumerate(assembler.code):
        lines.append(f"{address:3d}  {word:012x}  {where:18s} {text}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="exit 1 if the ROM module differs from a new build")
    parser.add_argument("--listing", help="write a listing to this file")
    parser.add_argument("--output", default=OUTPUT, help="ROM module to write")
    options = parser.parse_args()

    assembler = Assembler()
    try:
        assembler.assemble([os.path.join(HERE, name) for name in SOURCES])
    except AssemblyError as error:
        print(f"assemble.py: {error}", file=sys.stderr)
        return 1

    text = verilog(assembler)
    if options.listing:
        with open(options.listing, "w") as handle:
            handle.write(listing(assembler))
    if options.check:
        try:
            with open(options.output) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"assemble.py: {error}", file=sys.stderr)
            return 1
        if committed != text:
            print(f"assemble.py: {options.output} is out of date", file=sys.stderr)
            return 1
        print(f"assemble.py: {len(assembler.code)} words, ROM up to date")
        return 0
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"assemble.py: {len(assembler.code)} words, {assembler.next_word} filter memory words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
