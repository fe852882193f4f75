#!/usr/bin/env python3
import argparse
import re
import sys

# The fitter's enable, taken from the result strobe and either accepted candidate
FIT_LIVE = re.compile(r"(\bwire\s+fit_live\s*=\s*res_valid\s*\|\s*)\(\s*\|\s*accept\s*\)(\s*;)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    matches = list(FIT_LIVE.finditer(text))
    if len(matches) != 1:
        sys.exit(f"break_fit_live: {len(matches)} assignments 'wire fit_live = res_valid | (|accept);' in "
                 f"{arguments.source}, expected exactly one")
    match = matches[0]
    text = text[:match.start()] + match.group(1) + "accept[0]" + match.group(2) + text[match.end():]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output}: fit_live takes accept[0] alone, so a cell that accepts candidate 1 alone is not "
          "fitted")


if __name__ == "__main__":
    main()
