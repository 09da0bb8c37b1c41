#!/usr/bin/env python3
"""pod flash of a made-up image, read back from the flash model's own array."""

import argparse
import os
import sys

import e2e

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "host"))
import bitstream_image  # noqa: E402

IMAGE_BYTES = 5000
SECTOR = 4096


def made_up_image():
    """A bitstream header for the LFE5U-85F that pod flash accepts, then filler with
    page 5 left all 0xFF so that the program step skips it."""
    return bitstream_image.build(size=IMAGE_BYTES)


def read_dump(path):
    with open(path) as file:
        return bytes.fromhex("".join(file.read().split()))


def compare(run, image, dump, span):
    want = image + b"\xff" * (span - len(image))
    differ = [address for address in range(span) if address >= len(dump) or dump[address] != want[address]]
    for address in differ[:8]:
        got = f"{dump[address]:02x}" if address < len(dump) else "none"
        print(f"  flash byte {address:06x}: read {got}, expected {want[address]:02x}")
    return run.check(not differ, f"flash bytes 0 to {span - 1:x} equal to the image and erased after it "
                     f"({len(differ)} differ)")


def body(run, arguments):
    image = made_up_image()
    path = os.path.join(run.out_dir, "image.bin")
    with open(path, "wb") as file:
        file.write(image)

    e2e.wait_ready(run)
    result = run.pod("flash", path)
    print(f"  {result.stdout.strip()}")
    span = -(-IMAGE_BYTES // SECTOR) * SECTOR
    dump = os.path.join(run.out_dir, "flash.hex")
    run.control(f"flash {dump} {span}")
    compare(run, image, read_dump(dump), span)


def recheck(arguments):
    image = bytearray(made_up_image())
    image[100] ^= 1
    print("image byte 100 changed")

    class Checks(e2e.Run):
        def __init__(self):
            self.failures, self.passes = [], 0

    checks = Checks()
    span = -(-IMAGE_BYTES // SECTOR) * SECTOR
    compare(checks, bytes(image), read_dump(os.path.join(arguments.recheck, "flash.hex")), span)
    print(f"flash recheck: {checks.passes} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    e2e.add_common(parser)
    parser.add_argument("--recheck", metavar="DIR", help="compare the flash kept in DIR with a changed image")
    arguments = parser.parse_args()
    if arguments.recheck:
        return recheck(arguments)
    return e2e.run_main("flash", body, arguments)


if __name__ == "__main__":
    sys.exit(main())
