import re
import sys

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "group_path",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_max_delay", "set_max_time_borrow", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_min_capacitance",
    "set_operating_conditions", "set_port_fanout_number", "set_resistance", "set_timing_derate",
    "set_min_pulse_width", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_min_block_size",
    "set_wire_load_selection_group", "set_hierarchy_separator",
}
QUERY = re.compile(r"\[get_(ports|pins|clocks|cells|nets|lib_cells)(\s+-\w+)*\s+(\{[^{}]*\}|[^\s\[\]{}$;]+)\]")


def problems(line):
    rest = QUERY.sub("OBJECT", line)
    word = rest.split()[0]
    found = []
    if word not in COMMANDS:
        found.append(f"'{word}' is no SDC command")
    for mark, what in (("$", "a variable"), ("[", "command substitution"), (";", "a second command"),
                       ("\\", "a continued line")):
        if mark in rest:
            found.append(what)
    if rest.count("{") != rest.count("}"):
        found.append("unbalanced braces")
    return found


status = 0
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        status = 1
        continue
    count = 0
    failed = 0
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        count += 1
        for problem in problems(line):
            print(f"FAIL {path}:{number}: {problem}: {line[:100]}")
            failed += 1
    if not count:
        print(f"FAIL {path}: no commands")
        failed += 1
    if failed:
        status = 1
    else:
        print(f"PASS {path}: {count} commands, plain SDC")
sys.exit(status)
