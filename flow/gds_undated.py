#!/usr/bin/env python3
"""Copy a GDS with the dates of its library and structures set to zero."""
import sys

# The writer puts the time of writing into every BGNLIB (0x01) and BGNSTR
# (0x05) record, so two streams of one layout differ there alone.
data = bytearray(open(sys.argv[1], "rb").read())
position = 0
dated = 0
while position < len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if length < 4:
        sys.exit(f"gds_undated: bad record at byte {position} of {sys.argv[1]}")
    if data[position + 2] in (0x01, 0x05):
        data[position + 4:position + length] = bytes(length - 4)
        dated += 1
    if data[position + 2] == 0x04:
        break
    position += length
open(sys.argv[2], "wb").write(data)
print(f"gds_undated: {dated} dates cleared in {sys.argv[1]}")
