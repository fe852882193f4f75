#!/usr/bin/env python3
import argparse
import re
import sys

# The engine's take of a pending request, in period cycle 51
SAMPLING = re.compile(r"(wire swap_take = started && swap_pending && !swap_running && \(period_cycle == )6'd51\);")
# The read of EVENT_COUNT, which returns the words that left before the take cycle
COUNT_READ = "REG_EVENT_COUNT: register_value = event_count;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=("sampling", "count-take"))
    parser.add_argument("source")
    parser.add_argument("--cycle", type=int, help="period cycle in which the copy takes a pending request")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.change == "sampling":
        if arguments.cycle is None or arguments.cycle == 51:
            parser.error("sampling needs --cycle other than 51")
        matches = SAMPLING.findall(text)
        if len(matches) != 1:
            sys.exit(f"break_copy: {len(matches)} takes of the swap request in {arguments.source}, expected one")
        text = SAMPLING.sub(lambda match: f"{match.group(1)}6'd{arguments.cycle});", text)
        what = f"a pending swap request is taken in period cycle {arguments.cycle}"
    else:
        if text.count(COUNT_READ) != 1:
            sys.exit(f"break_copy: the read of EVENT_COUNT is not in {arguments.source} exactly once")
        text = text.replace(COUNT_READ, "REG_EVENT_COUNT: register_value = event_sum[31:0];")
        what = "a read of EVENT_COUNT also counts the words of its take cycle"

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output}: {what}")


if __name__ == "__main__":
    main()
