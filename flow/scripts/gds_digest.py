#!/usr/bin/env python3
# ============================================================================
# gds_digest.py    SHA-256 of a GDS stream without its dates
# ============================================================================

import argparse
import hashlib
import mmap
import struct
import sys

# ---------------------------------------------------------------- record layouts
# Name and data type of each record type (0 none, 1 bit array, 2 int2,
# 3 int4, 5 real8, 6 ASCII). Types that GDSII reserves or never released
# are refused.
ELEMENT_BODY = ("ELFLAGS PLEX LAYER DATATYPE WIDTH XY SNAME COLROW TEXTTYPE PRESENTATION STRING STRANS "
                "MAG ANGLE PATHTYPE BGNEXTN ENDEXTN NODETYPE BOXTYPE PROPATTR PROPVALUE").split()
LIBRARY_BODY = "LIBDIRSIZE SRFNAME LIBSECUR LIBNAME REFLIBS FONTS ATTRTABLE GENERATIONS FORMAT MASK ENDMASKS UNITS".split()

RECORDS = {
    0x00: ("HEADER", 2), 0x01: ("BGNLIB", 2), 0x02: ("LIBNAME", 6), 0x03: ("UNITS", 5),
    0x04: ("ENDLIB", 0), 0x05: ("BGNSTR", 2), 0x06: ("STRNAME", 6), 0x07: ("ENDSTR", 0),
    0x08: ("BOUNDARY", 0), 0x09: ("PATH", 0), 0x0A: ("SREF", 0), 0x0B: ("AREF", 0),
    0x0C: ("TEXT", 0), 0x0D: ("LAYER", 2), 0x0E: ("DATATYPE", 2), 0x0F: ("WIDTH", 3),
    0x10: ("XY", 3), 0x11: ("ENDEL", 0), 0x12: ("SNAME", 6), 0x13: ("COLROW", 2),
    0x15: ("NODE", 0), 0x16: ("TEXTTYPE", 2), 0x17: ("PRESENTATION", 1), 0x19: ("STRING", 6),
    0x1A: ("STRANS", 1), 0x1B: ("MAG", 5), 0x1C: ("ANGLE", 5), 0x1F: ("REFLIBS", 6),
    0x20: ("FONTS", 6), 0x21: ("PATHTYPE", 2), 0x22: ("GENERATIONS", 2), 0x23: ("ATTRTABLE", 6),
    0x26: ("ELFLAGS", 1), 0x2A: ("NODETYPE", 2), 0x2B: ("PROPATTR", 2), 0x2C: ("PROPVALUE", 6),
    0x2D: ("BOX", 0), 0x2E: ("BOXTYPE", 2), 0x2F: ("PLEX", 3), 0x30: ("BGNEXTN", 3),
    0x31: ("ENDEXTN", 3), 0x32: ("TAPENUM", 2), 0x33: ("TAPECODE", 2), 0x34: ("STRCLASS", 1),
    0x36: ("FORMAT", 2), 0x37: ("MASK", 6), 0x38: ("ENDMASKS", 0), 0x39: ("LIBDIRSIZE", 2),
    0x3A: ("SRFNAME", 6), 0x3B: ("LIBSECUR", 2),
}
ITEM_SIZE = {0: None, 1: 2, 2: 2, 3: 4, 5: 8, 6: 1}
FIXED_SIZE = {"HEADER": 2, "BGNLIB": 24, "BGNSTR": 24, "UNITS": 16, "ENDLIB": 0}
DATED = ("BGNLIB", "BGNSTR")

# Records allowed in each state of the stream, with the state they lead to
TRANSITIONS = {
    "start": {"HEADER": "header"},
    "header": {"BGNLIB": "library"},
    "library": {**{name: "library" for name in LIBRARY_BODY}, "BGNSTR": "structure", "ENDLIB": "end"},
    "structure": {"STRNAME": "structure", "STRCLASS": "structure", "ENDSTR": "library",
                  **{name: "element" for name in ("BOUNDARY", "PATH", "SREF", "AREF", "TEXT", "NODE", "BOX")}},
    "element": {**{name: "element" for name in ELEMENT_BODY}, "ENDEL": "structure"},
}


class StreamError(Exception):
    pass


# ---------------------------------------------------------------- digest
def digest(path, layers=None):
    """Hash every byte, with the 24 date bytes of BGNLIB and BGNSTR zeroed.

    With a dictionary in layers, each element's records are also hashed,
    behind the name of its structure, into an entry for its layer and data
    type ("text" for a TEXT's text type, "refs" for SREF and AREF), so that
    two streams can be compared layer by layer."""
    with open(path, "rb") as stream:
        if stream.seek(0, 2) == 0:
            raise StreamError("empty file")
        data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)

    hasher = hashlib.sha256()
    size = len(data)
    state = "start"
    offset = 0
    hashed = 0
    structure = b""
    element = None
    while state != "end":
        if offset + 4 > size:
            raise StreamError(f"stream ends at byte {size} inside the {state}, before ENDLIB")
        length, code, data_type = struct.unpack_from(">HBB", data, offset)
        if code not in RECORDS:
            raise StreamError(f"record at byte {offset}: unknown record type 0x{code:02X}")
        name, expected_type = RECORDS[code]
        if data_type != expected_type:
            raise StreamError(f"record at byte {offset}: {name} has data type {data_type}, expected {expected_type}")
        if length < 4 or length % 2:
            raise StreamError(f"record at byte {offset}: {name} has length {length}")
        body = length - 4
        item = ITEM_SIZE[expected_type]
        if (item is None and body) or (item and body % item) or FIXED_SIZE.get(name, body) != body:
            raise StreamError(f"record at byte {offset}: {name} has {body} data bytes")
        if offset + length > size:
            raise StreamError(f"record at byte {offset}: {name} runs past the end of the file at byte {size}")
        if name not in TRANSITIONS[state]:
            raise StreamError(f"record at byte {offset}: {name} is out of place in the {state}")
        state = TRANSITIONS[state][name]

        if layers is not None:
            if name == "STRNAME":
                structure = bytes(data[offset + 4:offset + length])
            elif state == "element" and element is None:
                element = {"kind": name, "start": offset, "layer": None, "type": None}
            elif element is not None and name == "LAYER":
                element["layer"] = struct.unpack_from(">h", data, offset + 4)[0]
            elif element is not None and name in ("DATATYPE", "TEXTTYPE", "BOXTYPE", "NODETYPE"):
                element["type"] = struct.unpack_from(">h", data, offset + 4)[0]
            elif element is not None and name == "ENDEL":
                if element["kind"] in ("SREF", "AREF"):
                    key = "refs"
                else:
                    key = f"{element['layer']}/{element['type']}" + (" text" if element["kind"] == "TEXT" else "")
                entry = layers.setdefault(key, [hashlib.sha256(), 0])
                entry[0].update(len(structure).to_bytes(2, "big") + structure)
                entry[0].update(data[element["start"]:offset + length])
                entry[1] += 1
                element = None

        if name in DATED:
            hasher.update(data[hashed:offset + 4])
            hasher.update(bytes(24))
            hashed = offset + length
        offset += length

    # Padding after ENDLIB to a tape block is allowed, but only as zeros
    if data[offset:].count(0) != size - offset:
        raise StreamError(f"bytes other than zero padding follow ENDLIB at byte {offset}")
    hasher.update(data[hashed:])
    data.close()
    return hasher.hexdigest()


# ---------------------------------------------------------------- main
def layer_order(key):
    """Layers and data types by number, text after shapes, references last."""
    if key == "refs":
        return (1, 0, 0, 0)
    numbers = key.split()[0].split("/")
    return (0, int(numbers[0]), int(numbers[1]), len(key.split()))


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of GDS files with the BGNLIB and BGNSTR dates zeroed")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--by-layer", action="store_true",
                        help="also one line a layer and data type: key, SHA-256 of its elements, element count")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.gds:
        try:
            layers = {} if arguments.by_layer else None
            print(f"{digest(path, layers)}  {path}", flush=True)
            for key in sorted(layers or {}, key=layer_order):
                print(f"  {key} {layers[key][0].hexdigest()} {layers[key][1]}")
        except OSError as error:
            print(f"gds_digest: {path}: {error.strerror}", file=sys.stderr)
            failed = True
        except StreamError as error:
            print(f"gds_digest: {path}: {error}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
