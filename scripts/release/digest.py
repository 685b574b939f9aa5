#!/usr/bin/env python3
# Content digest of a release file
#
# A GDS stream carries the time it was written in each library and structure
# header, and a SPEF its date line. Both are left out, so that a file that the
# flow writes again from the same database gives the same digest.

import hashlib
import struct
import sys

STAMPED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def raw_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def content_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return raw_digest(path)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: digest.py FILE...")
    for name in sys.argv[1:]:
        print(content_digest(name), name)
