#!/usr/bin/env python3
"""Write a digest of the inputs' contents, touching the file only when it changes.

Usage: stamp.py STAMP FILE... [-- NAME=VALUE...]
"""
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
words = sys.argv[2:]
settings = []
if "--" in words:
    cut = words.index("--")
    words, settings = words[:cut], words[cut + 1:]

digest = hashlib.sha256()
for name in sorted(set(words)):
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: {name} is missing")
    file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
    digest.update(f"{name} {file_digest}\n".encode())
for setting in settings:
    digest.update(f"{setting}\n".encode())

text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
