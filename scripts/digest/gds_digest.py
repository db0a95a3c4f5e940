#!/usr/bin/env python3
"""Checksum of a GDS file with its time stamps left out."""

import hashlib
import struct
import sys

# Records whose data are modification and access times
TIME_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    offset = 0
    stamps = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"error: {path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"error: {path}: record of {length} bytes at byte {offset} does not fit")
        record = data[offset:offset + length]
        if kind in TIME_RECORDS:
            if length != 28:
                sys.exit(f"error: {path}: {TIME_RECORDS[kind]} of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            stamps += 1
        md5.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"error: {path}: no ENDLIB record")
    return md5.hexdigest(), stamps


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        value, stamps = digest(path)
        print(f"{value}  {path}  ({stamps} time stamps left out)")
