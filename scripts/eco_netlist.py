"""Gate netlists and cell functions for the ECO scripts"""

import re

LIBERTY_OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^"}


def liberty_cells(paths):
    """Pin directions, output functions and the sequential cells of the given Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _group(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                pin_body = _group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                cell["pins"][pin.group(2)] = direction.group(1)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction.group(1) == "output":
                    cell["functions"][pin.group(2)] = function.group(1)
            cells[name] = cell
    return cells


def _group(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def compile_function(function, pins):
    """A Liberty function as a Python expression over a dict of bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    expression = []
    for token in tokens:
        if token in pins:
            expression.append(f"v[{token!r}]")
        elif token in LIBERTY_OPERATORS:
            expression.append(LIBERTY_OPERATORS[token])
        elif token == "0":
            expression.append("0")
        elif token == "1":
            expression.append("mask")
        elif token in "()":
            expression.append(token)
        else:
            raise ValueError(f"unknown token {token} in {function}")
    return compile("(" + " ".join(expression) + ") & mask", function, "eval")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),.:;=]")


def clean(name):
    """Netlist name without the escape: backslash and trailing space."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate netlist: instances with pin-to-net maps, nets with drivers and loads."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self._read(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin]
        base = pin.split("[")[0]
        return pins.get(base, "unknown")

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                raise ValueError("assign statements are not handled")
            else:
                self._instance(statement)

    def _declare(self, statement):
        words = statement[1:]
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = clean(word)
            if width:
                self.ranges[name] = width
            if statement[0] != "wire":
                self.ports[name] = statement[0]

    def _bits(self, tokens):
        """Bit names of a connection expression, most significant first."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                raise ValueError("constants in connections are not handled")
            name = clean(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
            index += 1
        return bits

    def _instance(self, statement):
        master = statement[0]
        name = clean(statement[1])
        if master not in self.cells:
            raise ValueError(f"cell {master} of {name} has no Liberty view")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self._bits(statement[start:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.instances[name] = (master, pins)
