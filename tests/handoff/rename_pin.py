#!/usr/bin/env python3
"""Write a copy of a block LEF with one pin renamed, as a bad input for the hand-off check.

Usage: rename_pin.py LEF PIN OUTPUT   (the pin becomes PIN_renamed)
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, pin, output = sys.argv[1:]
    text = open(source).read()
    new = f"{pin}_renamed"
    text, count = re.subn(rf"^(\s*(?:PIN|END) ){re.escape(pin)}\s*$", rf"\g<1>{new}", text, flags=re.MULTILINE)
    if count != 2:
        sys.exit(f"rename_pin: FAIL, found {count} PIN and END lines of {pin} in {source}, not 2")
    with open(output, "w") as stream:
        stream.write(text)
    print(f"rename_pin: {output} is {source} with pin {pin} renamed {new}")


if __name__ == "__main__":
    main()
