#!/usr/bin/env python3
"""Self-contained constraints check."""

import argparse
import re
import sys

REASON = ("chip integration reads these constraints without the sign-off installation, so they may "
          "source no file, refer to nothing under /opt, run no script of their own, and give every "
          "port budget as a number")

# Commands of SDC 2.1 that a written constraint file may hold
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_porosity", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
HELPERS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b")
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class ParseError(Exception):
    pass


def commands(text):
    """Top-level commands as (line, text), split at newlines and semicolons outside braces and brackets."""
    text = text.replace("\\\n", " ")
    found = []
    depth = 0
    start = 0
    line = 1
    start_line = 1
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise ParseError(f"line {line}: unbalanced '{char}'")
        elif char in "\n;" and depth == 0:
            found.append((start_line, text[start:index]))
            start = index + 1
            start_line = line + (char == "\n")
        if char == "\n":
            line += 1
        index += 1
    if depth != 0:
        raise ParseError("unbalanced braces or brackets at the end of the file")
    found.append((start_line, text[start:]))
    return [(number, command.strip()) for number, command in found
            if command.strip() and not command.strip().startswith("#")]


def words(command):
    """Tcl words of one command, braces, brackets and quotes kept whole."""
    result = []
    index = 0
    while index < len(command):
        while index < len(command) and command[index].isspace():
            index += 1
        if index >= len(command):
            break
        start = index
        depth = 0
        quoted = False
        while index < len(command):
            char = command[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and depth == 0:
                quoted = not quoted
            elif char in "{[" and not quoted:
                depth += 1
            elif char in "}]" and not quoted:
                depth -= 1
            elif char.isspace() and depth == 0 and not quoted:
                break
            index += 1
        result.append(command[start:index])
    return result


def substitutions(command):
    """Variable references outside braces, which the file would need a script to resolve."""
    found = []
    depth = 0
    index = 0
    while index < len(command):
        char = command[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "$" and depth == 0:
            found.append(re.match(r"\$[\w:{}]*", command[index:]).group(0))
        index += 1
    return found


def delay_value(command_words):
    """The delay of a set_input_delay or set_output_delay command, as written."""
    rest = command_words[1:]
    index = 0
    while index < len(rest):
        word = rest[index]
        if word in DELAY_OPTIONS:
            index += 2
        elif word in DELAY_FLAGS:
            index += 1
        else:
            return word
    return None


def check(path):
    failures = []

    def fail(section, message):
        failures.append(section)
        print(f"FAIL {section}: {message}")

    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: cannot read {path}: {error}")
        return 1
    print(f"SDC check of {path}")
    print(f"Reason: {REASON}")

    # Look for the installation's path anywhere, comments included
    for number, line in enumerate(text.splitlines(), 1):
        if "/opt" in line:
            fail("path", f"line {number} refers to /opt: {line.strip()[:120]}")

    try:
        parsed = commands(text)
    except ParseError as error:
        fail("parse", str(error))
        parsed = []

    clocks = 0
    delays = 0
    for number, command in parsed:
        command_words = words(command)
        name = command_words[0]
        if name == "source":
            fail("source", f"line {number} sources a file: {command[:120]}")
            continue
        if name == "set" and len(command_words) == 3 and command_words[1] == "sdc_version":
            continue
        if name not in SDC_COMMANDS:
            fail("commands", f"line {number} runs {name}, which is no SDC command")
        for reference in substitutions(command):
            fail("commands", f"line {number} needs the variable {reference}")
        if HELPERS.search(command) or "[expr" in command:
            fail("commands", f"line {number} calls a helper or expr: {command[:120]}")
        if name == "create_clock":
            clocks += 1
        if name in ("set_input_delay", "set_output_delay"):
            delays += 1
            value = delay_value(command_words)
            if value is None or not NUMBER.match(value):
                fail("budgets", f"line {number} gives the delay as {value}, not as a number")

    # Report the sections without a failure; a file without commands fails
    if not parsed and "parse" not in failures:
        fail("parse", "no command")
    if clocks == 0:
        fail("clocks", "no create_clock")
    if delays == 0:
        fail("budgets", "no set_input_delay or set_output_delay")
    for section, message in (
            ("source", "no command sources a file"),
            ("path", "nothing refers to /opt"),
            ("commands", f"{len(parsed)} commands, all SDC with no variable, helper or expr"),
            ("budgets", f"{delays} port delays, each a number"),
            ("clocks", f"{clocks} clocks")):
        if section not in failures:
            print(f"pass {section}: {message}")
    if failures:
        print(f"SDC check: {len(failures)} failures in {path}")
        return 1
    print(f"SDC check: passed, {path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="constraint files")
    args = parser.parse_args()
    status = 0
    for path in args.sdc:
        status |= check(path)
    sys.exit(status)


if __name__ == "__main__":
    main()
