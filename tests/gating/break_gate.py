#!/usr/bin/env python3
import argparse
import re
import sys

CHANGES = {
    "late-enable": "the gate takes its enable one clock late",
    "open": "the gate enable is tied high",
    "late-clock": "the macro clock passes a non-blocking assignment, so the macro samples after the flops update",
    "no-test-enable": "the gate's test enable is tied low",
    "late-condition": "the condition is taken one clock late, so its register samples a cycle after the data",
    "reset-value": "the register's reset value is replaced",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("--instance", help="clock gate, or macro for late-clock")
    parser.add_argument("--condition", help="signal tested by exactly one if, for late-condition")
    parser.add_argument("--register", help="register with exactly one reset assignment, for reset-value")
    parser.add_argument("--value", help="new reset value, for reset-value")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    options = {"late-condition": ["condition"], "reset-value": ["register", "value"]}.get(arguments.change,
                                                                                          ["instance"])
    for option in options:
        if not getattr(arguments, option):
            parser.error(f"{arguments.change} needs --{option}")
    target = getattr(arguments, options[0])

    text = open(arguments.source).read()
    if arguments.change == "late-condition":
        text = late_condition(text, arguments.condition)
    elif arguments.change == "reset-value":
        text = reset_value(text, arguments.register, arguments.value)
    elif arguments.change == "late-enable":
        text = late_enable(text, arguments.instance)
    elif arguments.change == "open":
        text = replace_connection(text, arguments.instance, "enable", "1'b1")[0]
    elif arguments.change == "late-clock":
        text = late_clock(text, arguments.instance)
    else:
        text = replace_connection(text, arguments.instance, "test_enable", "1'b0")[0]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output}: {target} in {arguments.source}, {CHANGES[arguments.change]}")


def instance_span(text, instance):
    matches = list(re.finditer(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(.*?\);", text, re.S | re.M))
    if len(matches) != 1:
        sys.exit(f"break_gate: {len(matches)} instances named {instance}, expected exactly one")
    return matches[0].start(), matches[0].end()


# The connection's expression and the text with it replaced
def replace_connection(text, instance, port, expression):
    start, end = instance_span(text, instance)
    body = text[start:end]
    pattern = re.compile(r"(\.\s*" + port + r"\s*\()\s*([^()]*(?:\([^()]*\)[^()]*)*?)\s*\)")
    matches = list(pattern.finditer(body))
    if len(matches) != 1:
        sys.exit(f"break_gate: {instance} has {len(matches)} connections of {port}")
    old = matches[0].group(2)
    body = body[:matches[0].start()] + matches[0].group(1) + expression + ")" + body[matches[0].end():]
    return text[:start] + body + text[end:], old


def insert_before(text, instance, lines):
    start = instance_span(text, instance)[0]
    line_start = text.rfind("\n", 0, start) + 1
    return text[:line_start] + lines + "\n" + text[line_start:]


def late_enable(text, instance):
    text, old = replace_connection(text, instance, "enable", "enable_late")
    return insert_before(text, instance, f"  reg enable_late;\n\n  always @(posedge clk) enable_late <= {old};\n")


def late_clock(text, instance):
    text, old = replace_connection(text, instance, "clk", "clk_late")
    return insert_before(text, instance, f"  reg clk_late;\n\n  always @({old}) clk_late <= {old};\n")


# The delayed condition is clocked by clk, as in late-enable.
def late_condition(text, condition):
    matches = list(re.finditer(r"\bif\s*\(\s*" + re.escape(condition) + r"\s*\)", text))
    if len(matches) != 1:
        sys.exit(f"break_gate: {len(matches)} ifs test {condition}, expected exactly one")
    block = text.rfind("always", 0, matches[0].start())
    if block < 0:
        sys.exit(f"break_gate: the if on {condition} is in no always block")
    late = condition + "_late"
    text = text[:matches[0].start()] + f"if ({late})" + text[matches[0].end():]
    line_start = text.rfind("\n", 0, block) + 1
    return (text[:line_start] + f"  reg {late};\n\n  always @(posedge clk) {late} <= {condition};\n\n"
            + text[line_start:])


# The assignment must sit in the branch of an if on rst, before its else.
def reset_value(text, register, value):
    assignment = re.compile(r"(\b" + re.escape(register) + r"\s*<=\s*)([^;]+);")
    matches = []
    for branch in re.finditer(r"\bif\s*\(\s*rst\s*\)\s*begin\b(.*?)\bend\b", text, re.S):
        matches += [match for match in assignment.finditer(text, branch.start(1), branch.end(1))]
    if len(matches) != 1:
        sys.exit(f"break_gate: {len(matches)} reset assignments of {register}, expected exactly one")
    match = matches[0]
    if match.group(2).strip() == value:
        sys.exit(f"break_gate: {register} already resets to {value}")
    return text[:match.start()] + match.group(1) + value + ";" + text[match.end():]


if __name__ == "__main__":
    main()
