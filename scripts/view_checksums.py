#!/usr/bin/env python3
# ============================================================================
# view_checksums.py : SHA-256 table of the hand-off views, as RST
# ============================================================================
#
# Prints a table of every view that 'make handoff' writes into a folder,
# with its size, its SHA-256, and for the two views that carry the time they
# were written, the SHA-256 of their content with those dates taken out:
#
#   GDS   the 12 date words of the BGNLIB record and of every BGNSTR record
#         are set to zero before hashing;
#   SPEF  the *DATE line is left out.
#
# With a second folder it also says, for each view, whether the two copies
# are equal byte for byte and equal without the dates. It fails when a view
# is missing or a GDS record can't be read, so that a table is never short.
#
# Usage: python3 scripts/view_checksums.py HANDOFF_DIR [OTHER_HANDOFF_DIR]

import hashlib
import os
import struct
import sys

VIEWS = [
    "ipm.gds", "ipm.lef",
    "ipm_func_slow.lib", "ipm_func_typical.lib", "ipm_func_fast.lib",
    "ipm_shift_slow.lib", "ipm_shift_fast.lib",
    "ipm.v", "ipm_pg.v",
    "ipm_slow.spef", "ipm_typical.spef", "ipm_fast.spef",
    "ipm_func_slow.sdc", "ipm_func_typical.sdc", "ipm_func_fast.sdc",
    "ipm_shift_slow.sdc", "ipm_shift_fast.sdc",
    "hold_cells.rst", "pins.rst",
]
BGNLIB, BGNSTR = 0x01, 0x05


def fail(message):
    print("view_checksums: " + message, file=sys.stderr)
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_content_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position, dated = 0, 0
    while position < len(data):
        if position + 4 > len(data):
            fail("%s: record header cut off at byte %d" % (path, position))
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            fail("%s: record of length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail("%s: date record of length %d at byte %d" % (path, length, position))
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == 0x04:  # ENDLIB
            digest.update(data[position:])
            break
    if dated == 0:
        fail("%s: no BGNLIB record" % path)
    return digest.hexdigest()


def spef_content_hash(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE "):
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        fail("%s: %d *DATE lines, expected 1" % (path, dates))
    return digest.hexdigest()


def content_hash(path):
    if path.endswith(".gds"):
        return gds_content_hash(path)
    if path.endswith(".spef"):
        return spef_content_hash(path)
    return None


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: python3 scripts/view_checksums.py HANDOFF_DIR [OTHER_HANDOFF_DIR]")
    folders = sys.argv[1:]
    for folder in folders:
        for view in VIEWS:
            if not os.path.isfile(os.path.join(folder, view)):
                fail("%s missing" % os.path.join(folder, view))

    rows = []
    for view in VIEWS:
        path = os.path.join(folders[0], view)
        rows.append(("``%s``" % view, file_hash(path), str(os.path.getsize(path))))
    widths = [max(len(row[i]) for row in rows + [("View", "SHA-256", "Bytes")]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(name.ljust(width) for name, width in zip(("View", "SHA-256", "Bytes"), widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for view in VIEWS:
        path = os.path.join(folders[0], view)
        content = content_hash(path)
        if content:
            print("%s without dates: %s" % (view, content))

    if len(folders) == 2:
        print()
        for view in VIEWS:
            first, second = (os.path.join(folder, view) for folder in folders)
            if file_hash(first) == file_hash(second):
                verdict = "equal"
            elif content_hash(first) and content_hash(first) == content_hash(second):
                verdict = "differs, equal without dates"
            else:
                verdict = "differs"
            print("%s: %s" % (view, verdict))


main()
