#!/usr/bin/env python3
import re
import sys


LOAD_PF = 0.01


def tables(lib, port):
    # first row of each table (zero slew at the clock port); delays at the constraints' load
    text = open(lib).read()
    templates = {name: [float(v) for v in second.split(",")] if second else None
                 for name, second in re.findall(r"lu_table_template\((\w+)\) \{[^}]*?index_1\(\"[^\"]*\"\);\s*(?:index_2\(\"([^\"]*)\"\);)?", text)}
    start = text.index(f'pin("{port}")')
    body = text[start:text.index("\n    }\n", start)]
    # the timer adds the output pin's own capacitance to the load
    load = LOAD_PF + float(re.search(r"capacitance : ([0-9.]+);", body)[1])
    found = {}
    for group in re.split(r"timing\(\) \{", body)[1:]:
        kind = re.search(r"timing_type : (\w+);", group)[1]
        if "sdf_cond" in group:
            kind += "_early"
        for name, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\(\"([^\"]*)\"", group):
            row = [float(v) for v in values.split(",")]
            loads = templates.get(template)
            if kind.startswith("rising_edge") and loads:
                slope = (row[1] - row[0]) / (loads[1] - loads[0])
                found[(kind, name)] = row[0] + slope * (load - loads[0])
            else:
                found[(kind, name)] = row[0]
    return found


def main():
    lib_pattern, layout_log = sys.argv[1], sys.argv[2]
    print(f"{'corner':<6} {'port':<14} {'arc':<16} {'model':>8} {'layout':>8} {'model - layout':>15}")
    for line in open(layout_log):
        match = re.match(r"layout (\S+) (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)", line)
        if not match:
            continue
        corner, port, direction, first, first_value, second, second_value = match.groups()
        model = tables(lib_pattern.replace("CORNER", corner), port)
        if direction == "input":
            pairs = [("setup", max(model[("setup_rising", "rise_constraint")], model[("setup_rising", "fall_constraint")]), first_value),
                     ("hold", max(model[("hold_rising", "rise_constraint")], model[("hold_rising", "fall_constraint")]), second_value)]
        else:
            pairs = [("clock-to-output", max(model[("rising_edge", "cell_rise")], model[("rising_edge", "cell_fall")]), first_value),
                     ("early", min(model[("rising_edge_early", "cell_rise")], model[("rising_edge_early", "cell_fall")]), second_value)]
        for arc, value, layout in pairs:
            print(f"{corner:<6} {port:<14} {arc:<16} {value:8.3f} {float(layout):8.3f} {value - float(layout):+15.3f}")


if __name__ == "__main__":
    main()
