#!/usr/bin/env python3
# ===========================================================================
# check_image_size.py
# Packed image against its 2 MB flash slot
# ===========================================================================
"""Usage: check_image_size.py BITSTREAM

Fails when the file is missing, empty, or larger than the 2,097,152 bytes of
its half of the flash."""

import os
import sys

SLOT = 2 * 1024 * 1024


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"check_image_size: {path} does not exist")
        return 1
    size = os.path.getsize(path)
    if size == 0:
        print(f"check_image_size: {path} is empty")
        return 1
    verdict = "fits" if size <= SLOT else "does NOT fit"
    print(f"check_image_size: {path} is {size:,} bytes, {verdict} the {SLOT:,}-byte slot")
    return 0 if size <= SLOT else 1


if __name__ == "__main__":
    sys.exit(main())
