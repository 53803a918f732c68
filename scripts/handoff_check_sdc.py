#!/usr/bin/env python3
"""Plain SDC check of the hand-off constraints"""

import argparse
import re
import sys

# Commands that write_sdc emits and an integrator's timer reads
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_propagated_clock", "set_sense", "set_input_delay", "set_output_delay", "set_false_path",
    "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing", "set_case_analysis",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_timing_derate", "set_driving_cell",
    "set_drive", "set_input_transition", "set_load", "set_fanout_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "set_max_time_borrow",
    "set_ideal_network", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
    "set_port_fanout_number", "set_resistance", "set_max_area", "set_voltage", "set_units",
}

# Object queries that may stand inside brackets
QUERIES = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def faults_of(path):
    faults = []
    try:
        text = open(path).read()
    except OSError as error:
        return [f"cannot read: {error}"]
    if not text.strip():
        return ["empty file"]

    # Join continued lines
    lines = re.sub(r"\\\n", " ", text).split("\n")
    commands = 0
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        word = line.split()[0]
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if word not in SDC_COMMANDS:
            faults.append(f"line {number}: {word} is no SDC command")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                faults.append(f"line {number}: [{query} ...] is no object query")
        if re.search(r"(^|[\s{\"'])/(opt|usr|home|tmp|var|work)/", line) or "$" in bare:
            faults.append(f"line {number}: names a path or a variable")
        if re.search(r"_(SS|TT|FF)_nldm", line):
            faults.append(f"line {number}: names a library of one corner")
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival|source|expr)\b", line):
            faults.append(f"line {number}: calls a procedure")
    if commands == 0:
        faults.append("no commands")
    if not re.search(r"^create_clock ", text, re.M):
        faults.append("no clock")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.files:
        faults = faults_of(path)
        for fault in faults[:10]:
            print(f"handoff sdc: {path}: {fault}")
        if faults:
            failed += 1
            print(f"handoff sdc: FAIL {path}, {len(faults)} faults")
        else:
            print(f"handoff sdc: PASS {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
