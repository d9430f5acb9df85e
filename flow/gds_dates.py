#!/usr/bin/env python3
# ==============================================================================
# gds_dates.py  Copies a GDS with its date stamps cleared
# ==============================================================================
#
# The GDS merge stamps the library and every structure with the time of the
# run, so two builds of one layout differ in those bytes alone. The hand-off
# copy has them set to zero, which keeps its checksum the same on every
# rebuild.

import sys

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24


def main(source, target):
    try:
        data = bytearray(open(source, "rb").read())
    except OSError as error:
        sys.exit(f"gds_dates: can't read {source}: {error.strerror}")

    offset = 0
    cleared = 0
    ended = False
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_dates: {source} has a broken record at byte {offset}")
        if kind in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                sys.exit(f"gds_dates: {DATED_RECORDS[kind]} at byte {offset} of {source} "
                         f"holds {length - 4} bytes, not {DATE_BYTES}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            cleared += 1
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        sys.exit(f"gds_dates: {source} has no ENDLIB record")

    open(target, "wb").write(data)
    print(f"gds_dates: {cleared} date stamps cleared in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_dates.py IN.gds OUT.gds")
    main(sys.argv[1], sys.argv[2])
