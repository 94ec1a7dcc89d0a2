"""Reader for the flat gate-level Verilog that synthesis and layout write."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0

    def expression():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            result = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                result += expression()
            position += 1
            return result
        position += 1
        if word[0].isdigit():
            width = int(word.split("'")[0])
            return [None] * width
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return [f"{word}[{high}]"]
        return module.bits(word)

    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if words[position] == "[":
                span = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position]
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            module.assigns += list(zip(left, right))
            position += 1
        else:
            master, name = word, words[position + 1]
            position += 2
            if words[position] == "#":
                raise ValueError(f"parameterized instance {name} in {path}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1]
                position += 3
                pins[pin] = [] if words[position] == ")" else expression()
                position += 1
            position += 2
            module.instances.append((master, name, pins))
    return modules
