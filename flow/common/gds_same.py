"""Exit 0 when two GDS files differ at most in their library and structure dates."""
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def records_without_dates(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        # BGNLIB and BGNSTR carry the time of writing in their twelve 16-bit fields
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return bytes(data)


if __name__ == "__main__":
    try:
        same = records_without_dates(sys.argv[1]) == records_without_dates(sys.argv[2])
    except OSError:
        same = False
    sys.exit(0 if same else 1)
