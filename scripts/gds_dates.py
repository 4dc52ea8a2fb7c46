#!/usr/bin/env python3
# ==============================================================================
# gds_dates.py
# Copy of a GDSII stream with fixed record dates
# ==============================================================================
"""Copy a GDSII stream and set the dates of its library and of every
structure (the BGNLIB and BGNSTR records) to one fixed date.

The stream writer stamps each structure with the time of the run, so two
builds of the same layout differ only in those dates. With the dates fixed,
the hand-off copy is equal byte for byte between builds and can be compared
with the committed one. Every other record is copied unchanged; the script
fails on a stream that ends inside a record or lacks its ENDLIB.
"""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# 2000-01-01 00:00:00, twice (modification and access)
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    data = open(args.source, "rb").read()
    out = bytearray(data)
    position = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_dates: stream ends inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: record of {length} bytes at byte {position} runs past the stream")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates: date record of {length} bytes at byte {position}")
            out[position + 4:position + 28] = FIXED_DATE
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit("gds_dates: no ENDLIB record")
    open(args.target, "wb").write(bytes(out[:position]))
    print(f"gds_dates: {dated} dates fixed in {position} bytes")


if __name__ == "__main__":
    main()
