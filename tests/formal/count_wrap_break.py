#!/usr/bin/env python3
import argparse
import pathlib
import sys

WRAP_PRIORITY = """      if (count_wraps) begin
        count_wrap <= 1'b1;
      end else if (status_write && req_wdata[5]) begin
        count_wrap <= 1'b0;
      end
"""

CLEAR_PRIORITY = """      if (status_write && req_wdata[5]) begin
        count_wrap <= 1'b0;
      end else if (count_wraps) begin
        count_wrap <= 1'b1;
      end
"""

REGS_RESET = """  pur_regs u_regs (
    .clk           (clk),
    .rst           (rst),
"""

# change: (file, text of the patched RTL, replacement, effect)
CHANGES = {
    "zero-only": ("pur_regs.v",
                  "  assign count_wraps = event_sum[32];\n",
                  "  assign count_wraps = event_words != 2'd0 && event_sum[31:0] == 32'd0;\n",
                  "COUNT_WRAP sets only when the count steps to exactly 0, so 0xFFFFFFFF + 2 is missed"),
    "clear-wins": ("pur_regs.v", WRAP_PRIORITY, CLEAR_PRIORITY,
                   "a write of 1 to bit 5 in the cycle of a wrap clears COUNT_WRAP"),
    "reads-one": ("pur_regs.v",
                  "{count_wrap, sample_gap, run_open, started, swap_busy, active_bank}",
                  "{1'b1, sample_gap, run_open, started, swap_busy, active_bank}",
                  "STATUS bit 5 always reads 1"),
    "clear-takes-gap": ("pur_regs.v",
                        "end else if (status_write && req_wdata[4]) begin",
                        "end else if (status_write && (req_wdata[4] || req_wdata[5])) begin",
                        "a write of 1 to bit 5 clears SAMPLE_GAP too"),
    "fabric-reset": ("gigha_pur.v", REGS_RESET, REGS_RESET.replace("(rst),", "(rst || !hresetn),"),
                     "the fabric reset also resets the register block"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source", type=pathlib.Path, help="the patched RTL file that the change names")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    file_name, original, replacement, effect = CHANGES[arguments.change]
    if arguments.source.name != file_name:
        sys.exit(f"count_wrap_break: {arguments.change} changes {file_name}, not {arguments.source}")
    text = arguments.source.read_text()
    if text.count(original) != 1:
        sys.exit(f"count_wrap_break: {arguments.source} holds the text of {arguments.change} "
                 f"{text.count(original)} times, expected exactly once")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(original, replacement))
    print(f"{arguments.output}: {effect}")


if __name__ == "__main__":
    main()
