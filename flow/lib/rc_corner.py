#!/usr/bin/env python3
"""Write the SPEF of one RC corner from the nominal extraction.

The kit's rules for the extractor are nominal only. Its other rule sets, written for another extractor, lie
about 12% above and below them, so a corner's SPEF is the nominal one with every resistance and capacitance
scaled by that corner's factor.
"""
import sys


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {scaled(fields[2], factor)}\n"
                section = keyword if keyword in ("*CAP", "*RES") else None
            elif section and len(fields) >= 3 and fields[0].isdigit():
                line = " ".join(fields[:-1] + [scaled(fields[-1], factor)]) + "\n"
            out.write(line)


if __name__ == "__main__":
    main()
