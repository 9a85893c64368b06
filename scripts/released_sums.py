#!/usr/bin/env python3
"""Checksums of built layouts: write them, or check a build against them.

A GDS file is summed with the dates of its library and cell headers set to zero, since the stream
writer puts the time of writing there. Every other file is summed as it is.
"""

import argparse
import hashlib
import struct
import sys

GDS_DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut short at byte {position}")
        length, = struct.unpack(">H", data[position:position + 2])
        kind, = struct.unpack(">H", data[position + 2:position + 4])
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                break
            raise ValueError(f"{path}: a record of {length} bytes at byte {position} doesn't fit")
        record = data[position:position + length]
        if kind in GDS_DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sums", help="file of sums, one 'SUM  PATH' line a file")
    parser.add_argument("files", nargs="*", help="files to write sums of; without them the sums are checked")
    parser.add_argument("--header", default="", help="comment line for a written file")
    arguments = parser.parse_args()

    if arguments.files:
        with open(arguments.sums, "w") as out:
            if arguments.header:
                out.write(f"# {arguments.header}\n")
            for path in arguments.files:
                out.write(f"{file_sum(path)}  {path}\n")
        print(f"released sums: wrote {len(arguments.files)} sums to {arguments.sums}")
        return

    failed = 0
    checked = 0
    same = 0
    for number, line in enumerate(open(arguments.sums), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"FAIL {arguments.sums}:{number}: not a 'SUM  PATH' line")
            failed += 1
            continue
        expected, path = fields
        try:
            found = file_sum(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        checked += 1
        if found != expected:
            print(f"FAIL {path}: sum {found[:16]}, the released build has {expected[:16]}")
            failed += 1
        else:
            same += 1
            print(f"same {path}")
    if not checked:
        print(f"FAIL {arguments.sums} names no file")
        failed += 1
    print(f"released sums: {same} of {checked} files as released, {failed} failures")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
