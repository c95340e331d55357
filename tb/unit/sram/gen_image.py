#!/usr/bin/env python3
# ===========================================================================
# gen_image.py
# SRAM image for the controller and arbiter testbenches
# ===========================================================================
"""Writes 524,288 lines of 18 hex digits. The word at an address is
{address[7:0], ~address, address, 0x5A, address ^ 0x2AAAA}, which the
testbenches compute again to check a read."""

import sys


def image_word(address):
    inverted = ~address & 0x7FFFF
    return ((address & 0xFF) << 64) | (inverted << 45) | (address << 26) | (0x5A << 19) | (address ^ 0x2AAAA)


def main():
    with open(sys.argv[1], "w") as handle:
        handle.writelines(f"{image_word(address):018x}\n" for address in range(1 << 19))


if __name__ == "__main__":
    main()
