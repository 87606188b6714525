"""Section digests, wire length and via count of a DEF, for comparing two runs of one stage.

Usage: def_digest.py FILE.def

Prints, for each of COMPONENTS, PINS, SPECIALNETS and NETS, the section's line count and MD5 digest, then
the wire length of the NETS section in microns (sum of the segment lengths between route points) and its
via count. Exits non-zero if the file has no NETS section or no UNITS line.
"""
import hashlib
import re
import sys


def main(path):
    sections = {}
    current = None
    units = None
    wire = 0
    vias = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+", line)
            if match:
                current = match.group(1)
                sections[current] = [hashlib.md5(), 0]
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current:
                sections[current][0].update(line.encode())
                sections[current][1] += 1
            if current == "NETS" and re.search(r"(^\s*NEW\s|\+ (ROUTED|FIXED|COVER)\s)", line):
                # A routed segment: ( x y [ext] ) ( x|* y|* [ext] ) [VIA]; a patch's RECT ( ... ) is no wire
                body = re.sub(r"RECT\s*\([^)]*\)", "", line).replace(";", " ")
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
                previous = None
                for x, y in points:
                    if previous is not None:
                        px, py = previous
                        nx = px if x == "*" else int(x)
                        ny = py if y == "*" else int(y)
                        wire += abs(nx - px) + abs(ny - py)
                        previous = (nx, ny)
                    else:
                        previous = (int(x), int(y))
                tokens = body.split()
                if points and tokens and re.match(r"^[A-Za-z]", tokens[-1]):
                    vias += 1
    if units is None or "NETS" not in sections:
        sys.exit("def_digest: no UNITS line or no NETS section in " + path)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name in sections:
            digest, count = sections[name]
            print(f"{name:12s} {count:9d} lines  md5 {digest.hexdigest()}")
    print(f"NETS wire length {wire / units:.1f} um, vias {vias}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
