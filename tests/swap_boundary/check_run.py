#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(HERE, "..", "cases")
POSITIONS = ["50", "51", "52"]
COUNT_LINE = "EVENT_COUNT: 6 reads, 3 taken right after a double strobe, 3 taken in one"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("log")
    arguments = parser.parse_args()

    expected = [line.strip() for line in open(os.path.join(CASES_DIR, arguments.case, "swaps.txt"))
                if line.strip() and not line.startswith("//")]
    lines = [line.strip() for line in open(arguments.log)]
    seen = [line for line in lines if line.startswith("SWAP ")]
    requests = [re.sub(r".* ", "", line) for line in seen if line.startswith("SWAP REQUEST")]

    failures = []
    if "simulator exit 0" not in lines:
        failures.append("the simulator did not exit with 0")
    if "BENCH PASS" not in lines:
        verdicts = [line for line in lines if line.startswith("BENCH FAIL")]
        failures.append(verdicts[-1] if verdicts else "no bench verdict")
    if [re.sub(r".* ", "", line) for line in expected if line.startswith("SWAP REQUEST")] != POSITIONS:
        failures.append("the case does not plan requests in period cycles 50, 51 and 52")
    if requests != POSITIONS:
        failures.append("requests reached the engine in period cycles %s" % (", ".join(requests) or "none"))
    if seen != expected:
        wrong = [line for line in seen if line not in expected] + [f"missing {line}" for line in expected
                                                                  if line not in seen]
        failures.append("swaps other than the generator's: %s" % "; ".join(wrong))
    if COUNT_LINE not in lines:
        failures.append(next((line for line in lines if line.startswith("EVENT_COUNT: ")), "no EVENT_COUNT line"))

    if failures:
        for failure in failures:
            print(f"FAIL  {arguments.case}: {failure}")
        sys.exit(1)
    print(f"PASS  {arguments.case}: requests in period cycles 50, 51 and 52 taken in the generator's cycles, "
          "3 EVENT_COUNT reads taken after a double strobe and 3 in one")


if __name__ == "__main__":
    main()
