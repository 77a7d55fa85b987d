#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_fixed_time.py  copy a GDS with fixed time stamps
# ----------------------------------------------------------------------------
"""Copy a GDS file, setting the time stamps of its library and structures.

The stream writer records the time of writing in every BGNLIB and BGNSTR
record, so a layout rebuilt from the same inputs would differ in those bytes
from the one that sign-off judged. Every other record is copied unchanged.
"""

import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
FIXED_TIME = (2000, 1, 1, 0, 0, 0) * 2


def copy(source, target):
    with open(source, "rb") as reader:
        data = bytearray(reader.read())
    header = struct.Struct(">HB")
    stamp = struct.pack(">12H", *FIXED_TIME)
    size = len(data)
    stamped = 0
    at = 0
    while True:
        if at + 4 > size:
            raise ValueError(f"{source}: no ENDLIB record")
        length, kind = header.unpack_from(data, at)
        if length < 4:
            raise ValueError(f"{source}: record of length {length} at byte {at}")
        if at + length > size:
            raise ValueError(f"{source}: record cut short at byte {at}")
        if kind == BGNLIB or kind == BGNSTR:
            if length != 28:
                raise ValueError(f"{source}: time record of length {length} at byte {at}")
            data[at + 4:at + 28] = stamp
            stamped += 1
        elif kind == ENDLIB:
            break
        at += length
    with open(target + ".tmp", "wb") as writer:
        writer.write(data)
    os.replace(target + ".tmp", target)
    return stamped


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_time.py SOURCE.gds TARGET.gds")
    try:
        stamped = copy(sys.argv[1], sys.argv[2])
    except (OSError, ValueError) as error:
        sys.exit(f"gds_fixed_time: {error}")
    print(f"gds_fixed_time: {sys.argv[2]} written, {stamped} time stamps set")


if __name__ == "__main__":
    main()
