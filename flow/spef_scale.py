#!/usr/bin/env python3
"""Scales the capacitance of a SPEF file, for a corner of the RC process spread."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float, help="factor on every capacitance")
    args = parser.parse_args()

    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
                if keyword == "*CAP":
                    section = keyword
                elif keyword != "*D_NET":
                    section = None
            elif section and words:
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)


if __name__ == "__main__":
    main()
