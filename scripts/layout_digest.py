#!/usr/bin/env python3
"""SHA-256 of a layout's DEF and netlist, and of its GDS with the library and cell dates zeroed."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    """Digest of every GDS record, with the dates of BGNLIB and BGNSTR set to zero."""
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_digest: {path} ends inside a record header")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest: {path} has a bad record at byte {offset}")
        chunk = bytearray(data[offset:offset + length])
        if record in DATED_RECORDS:
            chunk[4:28] = bytes(24)
        digest.update(chunk)
        offset += length
        if record == 0x0400:
            break
    else:
        sys.exit(f"layout_digest: {path} has no ENDLIB record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()
    for path in (args.def_file, args.netlist, args.gds):
        if not Path(path).is_file():
            sys.exit(f"layout_digest: {path} is missing")
    print(f"def {hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()}")
    print(f"netlist {hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()}")
    print(f"gds {gds_digest(args.gds)}")


if __name__ == "__main__":
    main()
