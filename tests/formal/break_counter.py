#!/usr/bin/env python3
import argparse
import pathlib
import sys

COUNT_LINE = "      event_count <= event_count + {30'd0, event_words};"

# change: (replacement of the count line, effect)
CHANGES = {
    "carry-at-8": ("      event_count[7:0] <= event_count[7:0] + {6'd0, event_words};",
                   "the carry stops at bit 8, so bits 8 to 31 never count"),
    "saturate": ("      event_count <= event_count > 32'hFFFFFFFF - {30'd0, event_words} ? 32'hFFFFFFFF\n"
                 "                                                                    : event_count + {30'd0, event_words};",
                 "the count saturates at 0xFFFFFFFF instead of wrapping"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source", type=pathlib.Path, help="pur_regs.v")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    replacement, effect = CHANGES[arguments.change]
    text = arguments.source.read_text()
    if text.count(COUNT_LINE) != 1:
        sys.exit(f"break_counter: {text.count(COUNT_LINE)} count lines in {arguments.source}, expected exactly one")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(COUNT_LINE, replacement))
    print(f"{arguments.output}: {effect}")


if __name__ == "__main__":
    main()
