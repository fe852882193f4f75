import argparse
import os
import sys

# name: (file, line as the ECO wrote it, broken line)
BREAKS = {
    "double_strobe": (
        "pur_regs.v",
        "wire [1:0]  event_words = {event_strobe[1] & event_strobe[0], event_strobe[1] ^ event_strobe[0]};",
        "wire [1:0]  event_words = {1'b0, event_strobe[1] | event_strobe[0]};",
    ),
    "refused_event_count": (
        "pur_ahb_slave.v",
        "(ahb_haddr[11:10] == 2'b11 && ahb_haddr[9:2] > 8'd9)",
        "(ahb_haddr[11:10] == 2'b11 && ahb_haddr[9:2] > 8'd8)",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Write copies of the ECO's RTL files with one known fault each.")
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("out", help="folder for the copies, one folder for each fault")
    args = parser.parse_args()

    for name, (file_name, line, broken) in BREAKS.items():
        with open(os.path.join(args.rtl, file_name)) as handle:
            text = handle.read()
        if text.count(line) != 1:
            sys.exit("%s: %s does not hold the line to break exactly once" % (name, file_name))

        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text.replace(line, broken))
        print(os.path.join(folder, file_name))


if __name__ == "__main__":
    main()
