import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 12  # two dates of six two-byte fields


# The streamer stamps BGNLIB and BGNSTR with the time of writing, so two
# streams of one layout would differ. Every date becomes zero, as KLayout
# writes them with its time stamps off, and nothing else is touched.
def clear_dates(data):
    data = bytearray(data)
    offset = 0
    cleared = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length, kind, _ = struct.unpack_from(">HBB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + 2 * DATES:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            struct.pack_into(f">{DATES}h", data, offset + 4, *([0] * DATES))
            cleared += 1
        offset += length
        if kind == ENDLIB:
            break
    if not cleared:
        raise ValueError("no library or structure dates found")
    return bytes(data), cleared


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as handle:
        original = handle.read()
    try:
        cleared_data, cleared = clear_dates(original)
    except ValueError as error:
        sys.exit(f"gds_dates: {path}: {error}")
    with open(path, "wb") as handle:
        handle.write(cleared_data)
    print(f"gds_dates: {path}: {cleared} dates cleared")


if __name__ == "__main__":
    main()
