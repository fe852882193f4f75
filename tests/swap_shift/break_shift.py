#!/usr/bin/env python3
import argparse
import re
import sys

# The load of c1_shift from the side read of word 62
SIDE_LOAD = re.compile(r"\bif\s*\(\s*return_side\s*\)(\s*begin\s*c1_shift\s*<=)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    matches = list(SIDE_LOAD.finditer(text))
    if len(matches) != 1:
        sys.exit(f"break_shift: {len(matches)} loads of c1_shift on return_side in {arguments.source}, "
                 "expected exactly one")
    match = matches[0]
    text = text[:match.start()] + "if (1'b0)" + match.group(1) + text[match.end():]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output}: c1_shift no longer loads from the side read, so the first cell of a new "
          "network takes the old bank's shift")


if __name__ == "__main__":
    main()
