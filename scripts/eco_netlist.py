# Gate-level netlists and cell functions for the metal-only ECO

import re

WIDTH = 2048


def read_liberty(paths):
    """Pins and output functions of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = _block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body):
                cell["sequential"] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = _block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = _block(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1)] = None
                elif direction:
                    cell["inputs"].append(bus.group(1))
            cells[name] = cell
    return cells


def _block(text, start):
    """The text inside the braces that open at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def python_function(function):
    """A Liberty function as a Python expression over pin names."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return expression


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def _tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in _TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: ports, vector widths, instances and assigns."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        tokens = list(_tokens(open(path).read()))
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                position = self._declaration(tokens, position)
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self._bits(tokens[position + 1:equal])
                right = self._bits(tokens[equal + 1:end])
                self.assigns.extend(zip(left, right))
                position = end + 1
            elif token in ("module", "endmodule"):
                position = tokens.index(";", position) + 1 if token == "module" else position + 1
            elif position + 2 < len(tokens) and tokens[position + 2] == "(":
                position = self._instance(tokens, position)
            else:
                position += 1

    def _declaration(self, tokens, position):
        kind = tokens[position]
        end = tokens.index(";", position)
        body = tokens[position + 1:end]
        width = None
        if body and body[0] == "[":
            width = (int(body[1]), int(body[3]))
            body = body[5:]
        for name in body:
            if name == ",":
                continue
            if width:
                self.vectors[name] = width
            bits = self._expand(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
        return end + 1

    def _expand(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _bits(self, tokens):
        """Bit nets of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)", token)
            if constant:
                digits = constant.group(2).replace("_", "")
                width = int(constant.group(1))
                digits = digits.rjust(width, "0")[-width:]
                bits.extend("1'b" + digit for digit in digits)
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                bits.append(f"{token}[{tokens[index + 2]}]")
                index += 4
                continue
            bits.extend(self._expand(token))
            index += 1
        return bits

    def _instance(self, tokens, position):
        cell, name = tokens[position], tokens[position + 1]
        end = position + 2
        depth = 0
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins = {}
        index = position + 3
        while index < end:
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 2
                close = start
                while True:
                    if tokens[close] == "(":
                        depth += 1
                    elif tokens[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                bits = self._bits(tokens[start + 1:close])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = close + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        return tokens.index(";", end) + 1


def register_name(instance):
    """A register's RTL name: the instance name without synthesis's suffix."""
    return instance.split("$")[0]
