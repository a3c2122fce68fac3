#!/usr/bin/env python3
"""Clears the modification and access dates in a GDSII file's BGNLIB and BGNSTR records.

def2stream writes the time of writing into every library and structure header, so two builds of
one layout differed in those bytes alone. The dates carry no layout data; with them at zero, as
KLayout writes them when it is told to leave them out, equal layouts give equal files.
usage: gds_dates.py FILE (rewritten in place)
"""
import sys
from pathlib import Path

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04
path = Path(sys.argv[1])
data = bytearray(path.read_bytes())
position = 0
cleared = 0
ended = False
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"FAIL {path}: truncated record header at byte {position}")
    length = int.from_bytes(data[position:position + 2], "big")
    kind = data[position + 2]
    if length < 4 or position + length > len(data):
        sys.exit(f"FAIL {path}: record of length {length} at byte {position} does not fit the file")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"FAIL {path}: date record of length {length} at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if kind == ENDLIB:
        ended = True
        break
if not ended or not cleared:
    sys.exit(f"FAIL {path}: no ENDLIB record or no header found")
# Bytes after ENDLIB are padding only.
if any(data[position:]):
    sys.exit(f"FAIL {path}: data after ENDLIB")
path.write_bytes(data)
print(f"{path}: dates cleared in {cleared} headers")
