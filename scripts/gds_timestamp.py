"""Fixed GDS time stamps"""
import struct
import sys

# Record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
TWO_BYTE_INTEGER = 0x02

# Every date field is set to zero, which is what KLayout writes when it is told to write no time
# stamps. A layout stamped here is then byte for byte the same as one written that way.
DATE_LENGTH = 24
FIXED_DATE = bytes(DATE_LENGTH)


def fail(path, message):
    sys.exit(f"gds_timestamp: {path}: {message}")


def date_offsets(path, data):
    """Offsets of the date fields of every BGNLIB and BGNSTR record."""
    if len(data) < 4 or data[2:4] != bytes((HEADER, TWO_BYTE_INTEGER)):
        fail(path, "does not begin with a GDSII HEADER record")

    # Walk the records
    offsets = []
    position = 0
    record_type = None
    while position < len(data):
        if record_type == ENDLIB:
            fail(path, f"{len(data) - position} bytes follow ENDLIB at byte {position}")
        if position + 4 > len(data):
            fail(path, f"record header cut off at byte {position}")
        length, record_type, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            fail(path, f"record length {length} at byte {position} is not valid")
        if position + length > len(data):
            fail(path, f"record of {length} bytes at byte {position} runs past the end of the file")
        if record_type in (BGNLIB, BGNSTR):
            if length != 4 + DATE_LENGTH or data_type != TWO_BYTE_INTEGER:
                fail(path, f"date record at byte {position} has length {length} and data type {data_type}")
            offsets.append(position + 4)
        position += length

    # Check the end
    if record_type != ENDLIB:
        fail(path, "the last record is not ENDLIB")
    if position != len(data):
        fail(path, f"the record walk ends at byte {position} of {len(data)}")
    if not offsets or data[offsets[0] - 2] != BGNLIB:
        fail(path, "has no BGNLIB record")
    return offsets


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_timestamp.py FILE.gds ...")
    for path in sys.argv[1:]:
        try:
            with open(path, "rb") as stream:
                data = stream.read()
        except OSError as error:
            fail(path, error.strerror)
        offsets = date_offsets(path, data)

        # Patch only the date fields, after the whole file has been walked
        changed = [offset for offset in offsets if data[offset:offset + DATE_LENGTH] != FIXED_DATE]
        with open(path, "r+b") as stream:
            for offset in changed:
                stream.seek(offset)
                stream.write(FIXED_DATE)
        print(f"gds_timestamp: {path}: {len(offsets)} date records "
              f"(1 BGNLIB, {len(offsets) - 1} BGNSTR), {len(changed)} rewritten")


if __name__ == "__main__":
    main()
