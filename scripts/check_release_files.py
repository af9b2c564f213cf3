#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_release_files.py
# Built files held to the digests of a release
# ----------------------------------------------------------------------
"""Usage: check_release_files.py --reference TABLE [--only KIND...]
                                [--file KIND=PATH...] [--root DIR]

Reads a table of rows KIND PATH METHOD DIGEST, computes the digest of
each named file and compares it with the recorded one. METHOD is sha256
(the SHA-256 of the file) or gds-content (the SHA-256 of a GDSII stream
with the 24 date bytes of BGNLIB and of every BGNSTR set to zero, since
the GDS writer stamps the write time there). The table's paths count
from --root, the current folder unless given; --file replaces the path
of one row. --only checks only the rows of the given kinds.

Prints one line per file, pass or FAIL, and a last line; exits 0 when
every checked file matches, 1 when one differs, is missing or cannot be
read, when a GDS is malformed or when a row of the table cannot be read,
and 2 on a wrong command line."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

METHODS = ("sha256", "gds-content")
DIGEST = re.compile(r"[0-9a-f]{64}")
KIND = re.compile(r"[a-z][a-z0-9_-]*")

# GDSII record types
HEADER, BGNLIB, ENDLIB, BGNSTR, ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x07
NAMES = {HEADER: "HEADER", BGNLIB: "BGNLIB", ENDLIB: "ENDLIB", BGNSTR: "BGNSTR", ENDSTR: "ENDSTR"}
DATES = 24          # two dates of six 2-byte integers
INT2 = 0x02         # data type of BGNLIB and BGNSTR


class MalformedGds(Exception):
    pass


# ----------------------------------------------------------------------
# Digests
# ----------------------------------------------------------------------

def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def gds_dates(data):
    """Offsets of the date payloads of BGNLIB and of every BGNSTR.

    Walks the record stream: HEADER, BGNLIB, then structures, each from
    BGNSTR to ENDSTR, and ENDLIB, after which only zero padding may
    follow. Raises MalformedGds at the first record that breaks it."""
    offsets = []
    position, size, count = 0, len(data), 0
    in_structure = False
    while position < size:
        if size - position < 4:
            raise MalformedGds(f"the stream is cut: {size - position} bytes at byte {position}, "
                               "too few for a record header")
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        where = f"record {count} at byte {position}"
        if length < 4 or length % 2:
            raise MalformedGds(f"{where}: length {length}")
        if position + length > size:
            raise MalformedGds(f"the stream is cut: {where} has {length} bytes, "
                               f"the stream ends after {size - position}")
        if count == 0 and record != HEADER:
            raise MalformedGds(f"{where}: type 0x{record:02x}, not HEADER")
        if count == 1 and record != BGNLIB:
            raise MalformedGds(f"{where}: type 0x{record:02x}, not BGNLIB")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATES or data[position + 3] != INT2:
                raise MalformedGds(f"{where}: {NAMES[record]} of {length} bytes, data type "
                                   f"0x{data[position + 3]:02x}, not {4 + DATES} bytes of 2-byte integers")
            if record == BGNLIB and count != 1:
                raise MalformedGds(f"{where}: a second BGNLIB")
            if record == BGNSTR and in_structure:
                raise MalformedGds(f"{where}: BGNSTR inside a structure")
            in_structure = record == BGNSTR
            offsets.append(position + 4)
        elif record == ENDSTR:
            if not in_structure:
                raise MalformedGds(f"{where}: ENDSTR outside a structure")
            in_structure = False
        elif record == HEADER and count:
            raise MalformedGds(f"{where}: a second HEADER")
        elif record == ENDLIB:
            if in_structure:
                raise MalformedGds(f"{where}: ENDLIB inside a structure")
            rest = data[position + length:]
            if rest.strip(b"\0"):
                raise MalformedGds(f"{where}: {len(rest)} bytes after ENDLIB that are not zero padding")
            return offsets
        position += length
        count += 1
    raise MalformedGds(f"the stream ends after {count} records at byte {size} without ENDLIB")


def gds_digests(path):
    """Content digest (dates zeroed), raw digest and number of dates."""
    with open(path, "rb") as handle:
        data = handle.read()
    offsets = gds_dates(data)
    view = memoryview(data)
    content, start = hashlib.sha256(), 0
    for offset in offsets:
        content.update(view[start:offset])
        content.update(bytes(DATES))
        start = offset + DATES
    content.update(view[start:])
    return content.hexdigest(), hashlib.sha256(data).hexdigest(), len(offsets)


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def read_table(path):
    """Rows in table order, the faults of the rows that cannot be read, and
    the kinds of all rows."""
    rows, faults, kinds = [], [], set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {line_number}"
            if len(words) != 4:
                faults.append(f"{where}: {len(words)} fields, not KIND PATH METHOD DIGEST")
                kinds.add(words[0])
                continue
            kind, file_path, method, digest = words
            if not KIND.fullmatch(kind):
                faults.append(f"{where}: kind {kind}")
            elif kind in kinds:
                faults.append(f"{where}: a second row of kind {kind}")
            elif method not in METHODS:
                faults.append(f"{where}: method {method}, not one of {', '.join(METHODS)}")
            elif not DIGEST.fullmatch(digest):
                faults.append(f"{where}: digest {digest}, not 64 lowercase hex digits")
            else:
                rows.append((kind, file_path, method, digest))
            kinds.add(kind)
    return rows, faults, kinds


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def check_row(kind, path, method, recorded):
    """Prints the row's lines; returns True when the file matches."""
    if not path.exists():
        print(f"FAIL  {kind}  {path}  missing")
        return False
    try:
        if method == "gds-content":
            built, raw, dates = gds_digests(path)
        else:
            built = file_digest(path)
    except MalformedGds as error:
        print(f"FAIL  {kind}  {path}  malformed GDS: {error}")
        return False
    except OSError as error:
        print(f"FAIL  {kind}  {path}  unreadable: {error.strerror or error}")
        return False
    if method == "gds-content":
        print(f"note  {kind}  raw sha256 {raw[:16]}, not compared: the GDS writer stamps the write "
              f"time into BGNLIB and every BGNSTR; the content digest zeroes those {dates} records' dates")
    if built == recorded:
        print(f"pass  {kind}  {path}  {built[:16]}")
        return True
    print(f"FAIL  {kind}  {path}  built {built[:16]}, recorded {recorded[:16]}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Built files held to the digests of a release")
    parser.add_argument("--reference", required=True, help="table of KIND PATH METHOD DIGEST rows")
    parser.add_argument("--only", nargs="+", metavar="KIND", help="check only the rows of these kinds")
    parser.add_argument("--file", action="append", default=[], metavar="KIND=PATH",
                        help="check PATH in place of the row's file")
    parser.add_argument("--root", default=".", help="folder the table's paths count from")
    arguments = parser.parse_args()

    replaced = {}
    for item in arguments.file:
        kind, equals, path = item.partition("=")
        if not equals or not kind or not path:
            parser.error(f"--file {item}: not KIND=PATH")
        if kind in replaced:
            parser.error(f"--file {item}: a second path for {kind}")
        replaced[kind] = Path(path)

    try:
        rows, faults, named = read_table(arguments.reference)
    except (OSError, UnicodeDecodeError) as error:
        rows, faults, named = [], [f"{arguments.reference}: {getattr(error, 'strerror', None) or error}"], set()
    for fault in faults:
        print(f"FAIL  table  {fault}")

    kinds = [row[0] for row in rows]
    selected = arguments.only or kinds
    for kind in dict.fromkeys(list(selected) + list(replaced)):
        if kind not in named:
            print(f"FAIL  {kind}  no row of kind {kind} in {arguments.reference}")
            faults.append(kind)
        elif kind not in kinds:
            faults.append(kind)
        elif kind not in selected:
            print(f"FAIL  {kind}  --file {kind}={replaced[kind]} names a row that --only leaves out")
            faults.append(kind)
    if not rows and not faults:
        print(f"FAIL  table  {arguments.reference}: no rows")
        faults.append("no rows")

    failed = bool(faults)
    for kind, path, method, recorded in rows:
        if kind in selected:
            path = replaced.get(kind, Path(arguments.root) / path)
            failed |= not check_row(kind, path, method, recorded)

    print("release files check failed" if failed else "release files check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
