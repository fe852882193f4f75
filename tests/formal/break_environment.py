#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Each change breaks one input that the mutant proof's harness assumes: (file, text, replacement, effect)
CHANGES = {
    "double-result": ("pur_conv_engine.v",
                      "wire result_take = started && (period_cycle == 6'd5) && (warmup == 3'd6);",
                      "wire result_take = started && (period_cycle[4:0] == 5'd5) && (warmup == 3'd6);",
                      "the engine takes a result in cycles 5 and 37 of each period"),
    "free-decision": ("pur_peak_picker.v",
                      "    end else if (res_valid) begin\n      wanted_q <= wanted;",
                      "    end else begin\n      wanted_q <= wanted;",
                      "the picker's wanted flags follow the engine's outputs in every cycle"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the RTL")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    name, text, replacement, effect = CHANGES[arguments.change]
    source = (arguments.rtl / name).read_text()
    if source.count(text) != 1:
        sys.exit(f"break_environment: {source.count(text)} matches of the text to change in {name}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(source.replace(text, replacement))
    print(f"{arguments.output}: {effect}")


if __name__ == "__main__":
    main()
