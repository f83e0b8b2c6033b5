#!/usr/bin/env python3
"""Clear the dates in a GDSII stream, in place, so that a layout written again gives the same bytes.

KLayout writes the time of writing into the library header (BGNLIB) and into every structure header (BGNSTR). This
sets each of those 24-byte date fields to zero, which is what KLayout itself writes with timestamps turned off, and
leaves every other byte as it is. The whole stream is walked record by record, so that a date is changed only where a
header record stands. A stream that does not parse (a record that runs past the end, a header record of the wrong
length, no ENDLIB at the end, bytes after it) stops the script with an error and leaves the file untouched.

usage: scripts/gds_dates.py FILE.gds
"""
import os
import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x0002, 0x0102, 0x0502, 0x0400
DATES = 24


def fail(message):
    sys.exit(f"gds_dates: {message}")


def clear_dates(data):
    """Return the stream with its dates cleared and the number of date fields found."""
    out = bytearray(data)
    offset = 0
    count = 0
    first = True
    while True:
        if offset + 4 > len(data):
            fail(f"record header runs past the end at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            fail(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            fail(f"record of length {length} at byte {offset} runs past the end ({len(data)} bytes)")
        if first and kind != HEADER:
            fail("the stream does not start with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                fail(f"date record of length {length} at byte {offset}")
            out[offset + 4:offset + 4 + DATES] = bytes(DATES)
            count += 1
        offset += length
        if kind == ENDLIB:
            break
    # KLayout pads nothing after ENDLIB; some writers pad to a block with zeros, which is kept
    if any(data[offset:]):
        fail(f"{len(data) - offset} bytes after ENDLIB that are not padding")
    return bytes(out), count


def main():
    if len(sys.argv) != 2:
        fail("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        fail(str(error))
    cleared, count = clear_dates(data)
    if count < 2:
        fail(f"{count} date records in {path}; a library header and a structure are expected")
    if cleared != data:
        temporary = path + ".dates"
        with open(temporary, "wb") as stream:
            stream.write(cleared)
        os.replace(temporary, path)
    print(f"gds_dates: {path}: {count} date fields cleared")


if __name__ == "__main__":
    main()
