#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

RTL = pathlib.Path(__file__).resolve().parents[2] / "rtl"
FITTER = RTL / "pur_fitter.v"
VALIDATOR = RTL / "pur_validator.v"
EVENT_OUT = RTL / "pur_event_out.v"
STORE = RTL / "pur_sram_128x64.v"

# The sign-off's mutant: the condition on the one line with this text, in the logic of operand_round_q only
MUTANT_TEXT = "    end else if (load_taps) begin"
CONDITIONS = {"stuck-at-1": "1'b1", "held-at-0": "1'b0"}

GATE = re.compile(
    r"^  pur_clock_gate \w+ \(\s*\.clk\s+\(clk\),\s*\.enable\s+\((?P<enable>.*?)\),\s*"
    r"\.test_enable\s+\(scan_en\),\s*\.gated_clk\s+\((?P<gated>\w+)\)\s*\);\n",
    re.M | re.S,
)
STORE_INSTANCE = re.compile(r"^  pur_sram_128x64 u_template \((?P<body>.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)", re.M)


def fail(message):
    sys.exit(f"make_copies: {message}")


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{what}: {count} matches instead of one")
    return text.replace(old, new)


# CLOCK GATES
# A gated clock becomes the enable of the registers behind it, with the gate's test enable ORed in.
def gates_to_enables(text, what):
    gated = []

    def enable_wire(match):
        gated.append(match["gated"])
        return f"  wire {match['gated']}_enable = ({match['enable']}) | scan_en;\n"

    text = GATE.sub(enable_wire, text)
    if not gated or "pur_clock_gate" in text:
        fail(f"{what}: clock gates not all recognized")
    for clock in gated:
        text = text.replace(f"  wire {clock};\n", "")
        text, count = re.subn(rf"always @\(posedge {clock}\) begin",
                              f"always @(posedge clk) if ({clock}_enable) begin", text)
        if count == 0 or re.search(rf"\b{clock}\b(?!_enable)", text):
            fail(f"{what}: {clock} still in use")
    return text


# TEMPLATE STORE
# The read data becomes a free input, and every other connection of the store becomes an output.
def store_to_ports(text, widths):
    match = STORE_INSTANCE.search(text)
    if not match:
        fail("template store not found")
    ports, assigns = [], []
    for line in match["body"].strip().splitlines():
        connection = CONNECTION.match(line.strip())
        if not connection:
            fail(f"template store connection not understood: {line.strip()}")
        port, signal = connection.groups()
        if port == "rdata":
            assigns.append(f"  assign {signal} = template_free;\n")
        elif port not in ("clk", "scan_en"):
            ports.append(f"  output {widths[port]:<10}store_{port},\n")
            assigns.append(f"  assign store_{port} = {signal};\n")
    return text[:match.start()] + "".join(assigns) + text[match.end():], ports


def store_widths():
    text = STORE.read_text()
    header = text[:text.index(");")]
    return {name: width or "" for _, width, name in PORT.findall(header)}


# MUTANT
# The always block of operand_b_q and operand_round_q is split in two, in every copy, so that the mutant's
# condition can change for operand_round_q alone.
def split_round_block(text, condition):
    lines = text.splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if line.rstrip("\n") == MUTANT_TEXT]
    if len(found) != 1:
        fail(f"{len(found)} lines of {FITTER.name} hold the mutant's condition")
    mutant = found[0]
    start = mutant
    while not lines[start].startswith("  always @("):
        start -= 1
    end = mutant
    while lines[end] != "  end\n":
        end += 1
    block = lines[start:end + 1]
    if sum("operand_round_q <=" in line for line in block) != 2:
        fail("operand_round_q block not as expected")

    operands = [line for line in block if "operand_round_q <=" not in line]
    rounding = [line for line in block if "<=" not in line or "operand_round_q <=" in line]
    if condition:
        rounding[rounding.index(lines[mutant])] = MUTANT_TEXT.replace("load_taps", condition) + "\n"
    return "".join(lines[:start] + operands + ["\n"] + rounding + lines[end + 1:])


def fitter_copy(name, condition, widths):
    text = FITTER.read_text()
    text = split_round_block(text, condition)
    text, store_ports = store_to_ports(text, widths)
    text = gates_to_enables(text, name)

    # Products as a shared free input
    text = replace_once(text, "factor_a * factor_b + round", "$signed(product_free[33*i +: 33]) + round",
                        "multiplier")

    ports = ["  input      [63:0]  template_free,\n", "  input      [527:0] product_free,\n",
             "  output     [255:0] operand_a,\n", "  output     [255:0] operand_b,\n",
             "  output     [17:1]  fit_step,\n"] + store_ports
    text = replace_once(text, "module pur_fitter (\n", f"module {name} (\n" + "".join(ports), "module name")
    end = text.rindex("endmodule")
    return (text[:end] + "  assign operand_a = operand_a_q;\n  assign operand_b = operand_b_q;\n"
            + "  assign fit_step = step_q;\n\n" + text[end:])


def validator_copy():
    text = VALIDATOR.read_text()
    text = replace_once(text, "module pur_validator (\n", "module validator_copy (\n", "module name")
    return gates_to_enables(text, "validator")


def event_out_copy():
    text = EVENT_OUT.read_text()
    text = replace_once(text, "module pur_event_out (\n",
                        "module event_out_copy (\n  output     [4:0]   fire_delay,\n", "module name")
    end = text.rindex("endmodule")
    text = text[:end] + "  assign fire_delay = delay_q;\n\n" + text[end:]
    return gates_to_enables(text, "event output")


# TOP OF EACH DESIGN
# The top drives res_valid and accept as the engine and the picker do, and the event output compares the
# residual flags only where a word leaves.
def top(name, fitter, widths):
    store = ("ce", "we", "addr", "wdata")
    store_outputs = ",\n".join(f"  output {widths[port]:<8}store_{port}" for port in store)
    store_connections = ", ".join(f".store_{port}(store_{port})" for port in store)
    return f"""module {name} (
  input          clk,
  input          rst,
  input          res_request,
  input  [5:0]   res_cell,
  input  [9:0]   res_off0,
  input  [9:0]   res_off1,
  input  [1:0]   decision,
  input  [44:0]  stamp0,
  input  [44:0]  stamp1,
  input          transition,
  input  [4:0]   fit_shift,
  input  [4:0]   rebuild_shift,
  input  [63:0]  rd_even_data,
  input  [63:0]  rd_odd_data,
  input          tp_req,
  input          tp_write,
  input  [6:0]   tp_addr,
  input  [63:0]  tp_wdata,
  input  [15:0]  res_thresh,
  input  [527:0] product_free,
  input  [63:0]  template_free,
  output         rd_en,
  output         rd_live,
  output [7:0]   rd_even_addr,
  output [7:0]   rd_odd_addr,
  output         tp_ack,
  output [63:0]  tp_rdata,
  output [15:0]  amp0,
  output [15:0]  amp1,
  output [1:0]   amp_sat,
  output [1:0]   ev_valid,
  output [127:0] ev_data,
  output [255:0] operand_a,
  output [255:0] operand_b,
{store_outputs}
);

  wire         scan_en = 1'b0;
  wire [303:0] residual_diff;
  wire [1:0]   residual_strobe;
  wire [1:0]   residual_flag;
  wire [17:1]  fit_step;
  wire [4:0]   fire_delay;

  // ENGINE AND PICKER
  // The engine takes a result only in cycle 5 of its 64-cycle period, so results come at least 64 cycles
  // apart and never while a fit runs. The picker registers its decision with the result and clears it in
  // reset, so accept changes only then. tests/formal/environment_check.sv checks both in every bench run.
  reg  [5:0]   result_wait;
  reg  [1:0]   accept;

  wire         res_valid = res_request & ~(|fit_step) & (result_wait == 6'd0);

  always @(posedge clk) begin
    if (rst) begin
      result_wait <= 6'd0;
      accept <= 2'b00;
    end else begin
      if (res_valid) begin
        result_wait <= 6'd63;
        accept <= decision;
      end else if (result_wait != 6'd0) begin
        result_wait <= result_wait - 6'd1;
      end
    end
  end

  // CONTROL INVARIANTS
  // The fit's steps, the event delay and the result wait all move on from the same result. The induction
  // step starts from free states, so it takes these as assumptions, and load_taps_control.sby proves them
  // on each design from the zero state.
  always @* begin
    assert (fire_delay <= 5'd19);
    assert (fire_delay == 5'd0 || result_wait == {{1'b0, fire_delay}} + 6'd44);
  end

  genvar step;

  generate
    for (step = 1; step <= 17; step = step + 1) begin : g_step
      always @* assert (fit_step[step] == (fire_delay == 20 - step));
    end
  endgenerate

  // UNITS
  {fitter} u_fitter (
    .template_free(template_free), .product_free(product_free), .operand_a(operand_a), .operand_b(operand_b),
    .fit_step(fit_step), {store_connections},
    .clk(clk), .rst(rst), .scan_en(scan_en), .res_valid(res_valid), .res_cell(res_cell), .res_off0(res_off0),
    .res_off1(res_off1), .accept(accept), .fit_shift(fit_shift), .rebuild_shift(rebuild_shift), .rd_en(rd_en),
    .rd_live(rd_live), .rd_even_addr(rd_even_addr), .rd_odd_addr(rd_odd_addr), .rd_even_data(rd_even_data),
    .rd_odd_data(rd_odd_data), .tp_req(tp_req), .tp_write(tp_write), .tp_addr(tp_addr), .tp_wdata(tp_wdata),
    .tp_ack(tp_ack), .tp_rdata(tp_rdata), .amp0(amp0), .amp1(amp1), .amp_sat(amp_sat),
    .residual_diff(residual_diff), .residual_strobe(residual_strobe)
  );

  validator_copy u_validator (
    .clk(clk), .rst(rst), .scan_en(scan_en), .res_valid(res_valid), .res_thresh(res_thresh),
    .residual_diff(residual_diff), .residual_strobe(residual_strobe), .residual_flag(residual_flag)
  );

  event_out_copy u_event_out (
    .fire_delay(fire_delay), .clk(clk), .scan_en(scan_en), .rst(rst), .res_valid(res_valid), .accept(accept),
    .stamp0(stamp0), .stamp1(stamp1), .transition(transition), .amp0(amp0), .amp1(amp1), .amp_sat(amp_sat),
    .residual_flag(residual_flag), .ev_valid(ev_valid), .ev_data(ev_data)
  );

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", choices=sorted(CONDITIONS), required=True,
                        help="what load_taps becomes in the logic of operand_round_q")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    widths = store_widths()
    if sorted(widths) != ["addr", "ce", "clk", "rdata", "scan_en", "wdata", "we"]:
        fail(f"ports of {STORE.name} not as expected")

    gold = fitter_copy("fitter_gold", None, widths)
    mutant = fitter_copy("fitter_mutant", CONDITIONS[arguments.change], widths)
    renamed = mutant.replace("module fitter_mutant (", "module fitter_gold (").splitlines()
    if len(renamed) != len(gold.splitlines()) or sum(a != b for a, b in zip(gold.splitlines(), renamed)) != 1:
        fail("the copies differ in more than the mutant's line")

    (out / "fitter_gold.v").write_text(gold)
    (out / "fitter_mutant.v").write_text(mutant)
    (out / "validator_copy.v").write_text(validator_copy())
    (out / "event_out_copy.v").write_text(event_out_copy())
    (out / "top_gold.v").write_text(top("top_gold", "fitter_gold", widths))
    (out / "top_mutant.v").write_text(top("top_mutant", "fitter_mutant", widths))
    print(f"make_copies: load_taps {arguments.change} in the logic of operand_round_q, copies in {out}")


if __name__ == "__main__":
    main()
