#!/usr/bin/env python3
"""Write the die outline and the pins of a routed DEF as a small DEF of their own.

The result serves as the start of the sign-off comparison of ports and pin order with an earlier
release, without rebuilding that release's layout.
"""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the earlier release")
    parser.add_argument("--sha256", help="expected SHA-256 of the routed DEF")
    parser.add_argument("--release", required=True, help="release name for the title line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if args.sha256 and digest.hexdigest() != args.sha256:
        sys.exit(f"FAIL {args.def_file}: SHA-256 {digest.hexdigest()}, expected {args.sha256}")

    header = []
    pins = []
    nets = []
    special = []
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if section is None:
                if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line):
                    header.append(line)
                elif line.startswith("PINS "):
                    section = "pins"
                    pins.append(line)
                continue
            pins.append(line)
            match = re.match(r"\s+- (\S+) \+ NET (\S+)( \+ SPECIAL)?", line)
            if match:
                (special if match.group(3) else nets).append((match.group(1), match.group(2)))
            if line.startswith("END PINS"):
                break
    if not header or not pins or not pins[-1].startswith("END PINS"):
        sys.exit(f"FAIL {args.def_file}: no outline or no complete PINS section")

    with open(args.out, "w") as out:
        out.write(f"# outline and pins of release {args.release}, written by scripts/frozen_extract.py from its\n")
        out.write(f"# routed DEF, SHA-256 {digest.hexdigest()}\n")
        out.writelines(header)
        out.writelines(pins)
        out.write(f"SPECIALNETS {len(special)} ;\n")
        for pin, net in special:
            out.write(f"    - {net} ( PIN {pin} ) + USE {'GROUND' if net.startswith('VSS') else 'POWER'} ;\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for pin, net in nets:
            out.write(f"    - {net} ( PIN {pin} ) + USE SIGNAL ;\n")
        out.write("END NETS\n")
        out.write("END DESIGN\n")
    print(f"frozen_extract: {len(nets)} signal pins and {len(special)} supply pins from {args.def_file}")


if __name__ == "__main__":
    main()
