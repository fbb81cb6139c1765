#!/usr/bin/env python3
# ==============================================================================
# gds_digest.py : SHA-256 of a GDS with its write dates cleared
# ==============================================================================
"""Each library and structure header of a GDS holds the time it was written,
so two builds of the same layout differ there alone. The digest clears those
dates and hashes the rest, record by record."""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    kind = None
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        records += 1
        if kind == 0x04:
            break
    if records == 0 or kind != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...", file=sys.stderr)
        sys.exit(2)
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL {error}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
