"""Signal wire of a routed DEF that lies over each placed hardened block.

Clips every routed segment of the DEF's NETS section to the outline of each
instance of the block, sums the length by layer and by net, and prints both.
The block's size comes from its abstract LEF.

    wire_over_blocks.py TOP.def BLOCK.lef BLOCK_NAME
"""

import collections
import re
import sys


def block_size(lef_text, name):
    found = re.search(r"MACRO %s\b.*?SIZE ([0-9.]+) BY ([0-9.]+)" % re.escape(name), lef_text, re.S)
    if not found:
        sys.exit("wire_over_blocks: no MACRO %s with a SIZE in the LEF" % name)
    return float(found.group(1)), float(found.group(2))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, lef_path, name = sys.argv[1:]
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("wire_over_blocks: no UNITS line in the DEF")
    dbu = int(units.group(1))
    width, height = block_size(open(lef_path).read(), name)
    boxes = {}
    for place in re.finditer(r"- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % re.escape(name), text):
        x, y = int(place.group(2)), int(place.group(3))
        w, h = round(width * dbu), round(height * dbu)
        if place.group(4) in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[place.group(1)] = (x, y, x + w, y + h)
    if not boxes:
        sys.exit("wire_over_blocks: no placed instance of %s in the DEF" % name)
    if "\nNETS " not in text or "END NETS" not in text:
        sys.exit("wire_over_blocks: no NETS section in the DEF")
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    by_layer = collections.defaultdict(float)
    by_net = collections.defaultdict(float)
    segment = re.compile(r"(?:ROUTED|NEW) (\w+)(?: TAPER| STYLE \d+)?\s*\( (-?\d+) (-?\d+)(?: -?\d+)? \)\s*"
                         r"(?:\( (\S+) (\S+)(?: -?\d+)? \))?")
    for net in nets.split(";\n"):
        head = re.match(r"\s*- (\S+)", net)
        if not head:
            continue
        for part in segment.finditer(net):
            layer = part.group(1)
            x1, y1 = int(part.group(2)), int(part.group(3))
            if part.group(4) is None:
                continue
            x2 = x1 if part.group(4) == "*" else int(part.group(4))
            y2 = y1 if part.group(5) == "*" else int(part.group(5))
            for inst, (bx1, by1, bx2, by2) in boxes.items():
                lx1, lx2 = max(min(x1, x2), bx1), min(max(x1, x2), bx2)
                ly1, ly2 = max(min(y1, y2), by1), min(max(y1, y2), by2)
                if lx1 <= lx2 and ly1 <= ly2:
                    length = ((lx2 - lx1) + (ly2 - ly1)) / dbu
                    by_layer[(inst, layer)] += length
                    by_net[(inst, layer, head.group(1))] += length
    for inst in sorted(boxes):
        layers = sorted(layer for i, layer in by_layer if i == inst)
        parts = ["%s %.2f um" % (layer, by_layer[(inst, layer)]) for layer in layers]
        print("%s: %s" % (inst, ", ".join(parts) if parts else "no wire"))
    upper = sorted(((length, key) for key, length in by_net.items() if key[1] not in ("M1", "M2", "M3", "M4", "M5")),
                   reverse=True)
    print("nets above M5 over a block: %d" % len(upper))
    for length, (inst, layer, net) in upper[:20]:
        print("  %s %s %s %.2f um" % (inst, layer, net, length))


if __name__ == "__main__":
    main()
