"""SHA-256 of a file, read in blocks, for the hand-off's checks and manifest."""
import hashlib


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()
