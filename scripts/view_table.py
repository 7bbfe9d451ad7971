#!/usr/bin/env python3
"""Port timing of the Liberty views set against the port budgets of the functional SDC."""

import argparse
import os
import re
import sys
import tkinter
from pathlib import Path

GROUPS = [
    ("in_*", "stream in"),
    ("out_*", "stream out"),
    ("s_axi_*", "AXI4-Lite"),
    ("irq", "interrupt"),
    ("scan_*", "scan"),
]


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!]+|[(){}:;,]', text)


def parse_group(tokens, position):
    """Reads the statements of a group up to its closing brace; returns (statements, position)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            while tokens[position] != ";":
                position += 1
            statements.append((name, "attribute", value, None))
            position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            statements.append((name, "group", arguments, body))
            position += 1
        else:
            if tokens[position] == ";":
                position += 1
            statements.append((name, "complex", arguments, None))
    return statements, position


def read_liberty(path):
    """Returns {pin: {"direction": d, "arcs": [arc]}} for the library's one cell."""
    tokens = liberty_tokens(Path(path).read_text())
    statements, _ = parse_group(tokens, 0)
    library = statements[0][3]
    cells = [body for name, kind, _, body in library if name == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(body):
        for name, kind, arguments, inner in body:
            if kind != "group":
                continue
            if name == "bus":
                collect(inner)
            elif name == "pin":
                pins[arguments[0]] = read_pin(inner)

    collect(cells[0])
    return pins


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def read_pin(body):
    pin = {"direction": "", "arcs": []}
    for name, kind, value, inner in body:
        if name == "direction":
            pin["direction"] = value
        if name != "timing":
            continue
        arc = {"related_pin": "", "timing_type": "", "tables": {}}
        for key, arc_kind, arc_value, table in inner:
            if arc_kind == "attribute":
                arc[key] = arc_value
            elif arc_kind == "group":
                index = []
                values = []
                for entry, _, arguments, _ in table:
                    if entry == "index_1":
                        index = numbers(",".join(arguments))
                    elif entry == "values":
                        values = numbers(",".join(arguments))
                arc["tables"][key] = (index, values)
        pin["arcs"].append(arc)
    return pin


def table_at(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(position for position, point in enumerate(index) if point <= load)
    fraction = (load - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


# SDC
# The SDC is evaluated in a Tcl interpreter whose SDC commands only record
# their arguments. Budgets come from the constraints as written, with their
# variables and expressions, and no number is typed in here.
RECORDER = r"""
set ::budgets {}
set ::loads {}
set ::periods {}
proc get_ports {patterns} { return [list ports $patterns] }
proc get_clocks {names} { return $names }
proc all_clocks {} { return [dict keys $::periods] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc ports_of {objects} {
  if {[lindex $objects 0] ne "ports"} { error "not a port list: $objects" }
  return [lindex $objects 1]
}
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  dict set ::periods $name $period
}
proc port_delay {direction arguments} {
  set clock ""
  set sides {max min}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { incr index }
      -max { set sides max }
      -min { set sides min }
      -add_delay - -rise - -fall - -clock_fall {}
      default { lappend positional $word }
    }
  }
  lassign $positional value objects
  foreach port [ports_of $objects] {
    foreach side $sides {
      lappend ::budgets [list $direction $port $clock $side $value]
    }
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_load {value objects} {
  foreach port [ports_of $objects] { lappend ::loads [list $port $value] }
}
foreach command {set_clock_uncertainty set_driving_cell set_timing_derate set_case_analysis set_max_delay set_false_path} {
  proc $command {args} {}
}
# An unbraced bus index such as scan_in[7] runs a command named 7, which
# OpenSTA answers with the index itself.
rename unknown tcl_unknown
proc unknown {args} {
  if {[llength $args] == 1 && [string is digit -strict [lindex $args 0]]} {
    return "\[[lindex $args 0]\]"
  }
  uplevel 1 [list tcl_unknown {*}$args]
}
# The helpers that the SDC sources from the sign-off command need a timer,
# so they are skipped and at_mean_arrival above only names the clock.
rename source real_source
proc source {file} {
  if {[file pathtype $file] eq "absolute"} return
  uplevel #0 [list real_source $file]
}
"""


def read_budgets(sdc):
    tcl = tkinter.Tcl()
    tcl.eval(RECORDER)
    tcl.eval(f"source {{{sdc}}}")
    periods = {}
    for name, period in zip(*[iter(tcl.splitlist(tcl.eval("set ::periods")))] * 2):
        periods[name] = float(period)
    budgets = []
    for entry in tcl.splitlist(tcl.eval("set ::budgets")):
        direction, port, clock, side, value = tcl.splitlist(entry)
        budgets.append((direction, port, clock, side, float(value)))
    loads = [(port, float(value)) for port, value in (tcl.splitlist(entry) for entry in tcl.splitlist(tcl.eval("set ::loads")))]
    return periods, budgets, loads


def sdc_pattern(pattern):
    """A port pattern as OpenSTA reads it, with brackets taken literally."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def budget_for(port, budgets):
    found = {}
    for direction, pattern, clock, side, value in budgets:
        if sdc_pattern(pattern).match(port):
            found.setdefault((clock, side), []).append(value)
    return found


def load_for(port, loads):
    value = None
    for pattern, load in loads:
        if sdc_pattern(pattern).match(port):
            value = load
    return value


# Tables
def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def port_list(names):
    """Names with bus bits folded into ranges, such as in_data[47:0]."""
    bits = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, []).append(bit)
    parts = []
    for base, found in bits.items():
        if found == [None]:
            parts.append(base)
            continue
        found.sort()
        runs = []
        for bit in found:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts += [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in reversed(runs)]
    return parts


def figure(value):
    return "" if value is None else f"{value:.3f}"


def corner_tables(corner, path, periods, budgets, loads):
    pins = read_liberty(path)
    lines = []

    # Clock pins
    insertion = {}
    rows = [["Clock pin", "Period (ns)", "Insertion min (ns)", "Insertion max (ns)"]]
    for clock in sorted(periods):
        if clock not in pins:
            raise ValueError(f"{path} has no pin {clock}")
        found = {}
        for arc in pins[clock]["arcs"]:
            if arc["timing_type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc["tables"]:
                found[arc["timing_type"][:3]] = table_at(arc["tables"]["cell_rise"], 0.0)
        if len(found) != 2:
            raise ValueError(f"{path} gives no insertion delay for {clock}")
        insertion[clock] = (found["min"], found["max"])
        rows.append([clock, f"{periods[clock]:.1f}", figure(found["min"]), figure(found["max"])])
    lines += ["", f".. table:: Clock pins at the {corner} corner ({Path(path).name})", ""]
    lines += simple_table(rows)

    # Port groups, by direction and clock
    grouped = {}
    for pattern, title in GROUPS:
        for name in sorted(pins):
            pin = pins[name]
            if not sdc_pattern(pattern).match(name) or pin["direction"] not in ("input", "output"):
                continue
            budget = budget_for(name, budgets)
            clocks = sorted({clock for clock, _ in budget})
            if not clocks:
                raise ValueError(f"{name} has no budget in the SDC")
            for clock in clocks:
                grouped.setdefault((pattern, title, pin["direction"], clock), []).append(name)
    unlinked = []

    rows = [["Ports", "Clock", "Pins", "Budget max (ns)", "Budget min (ns)",
             "Setup or clock to output max (ns)", "Hold or clock to output min (ns)", "Setup margin (ns)", "Hold margin (ns)"]]
    for (pattern, title, direction, clock), names in grouped.items():
        timed = [name for name in names if any(arc["related_pin"] == clock for arc in pins[name]["arcs"])]
        unlinked += [f"{name} ({clock})" for name in names if name not in timed]
        if not timed:
            continue
        names = timed
        period = periods[clock]
        late, early = None, None
        budget_max = max(value for name in names for value in budget_for(name, budgets).get((clock, "max"), []))
        budget_min = min(value for name in names for value in budget_for(name, budgets).get((clock, "min"), []))
        insertion_min, insertion_max = insertion[clock]
        setup_margin, hold_margin = None, None
        if direction == "input":
            setups, holds = [], []
            for name in names:
                for arc in pins[name]["arcs"]:
                    if arc["related_pin"] != clock:
                        continue
                    values = [table_at(table, 0.0) for key, table in arc["tables"].items() if key.endswith("_constraint")]
                    if arc["timing_type"] == "setup_rising":
                        setups += values
                    elif arc["timing_type"] == "hold_rising":
                        holds += values
            if setups:
                late = max(setups)
                setup_margin = period - late - (budget_max + insertion_max)
            if holds:
                early = max(holds)
                hold_margin = budget_min + insertion_min - early
        else:
            latest, earliest = [], []
            for name in names:
                load = load_for(name, loads)
                if load is None:
                    raise ValueError(f"{name} has no load in the SDC")
                for arc in pins[name]["arcs"]:
                    if arc["related_pin"] != clock or arc["timing_type"] != "rising_edge":
                        continue
                    values = [table_at(arc["tables"][key], load) for key in ("cell_rise", "cell_fall") if key in arc["tables"]]
                    latest += values
                    earliest += values
            if latest:
                late = max(latest)
                early = min(earliest)
                setup_margin = period + insertion_min - budget_max - late
                hold_margin = early - insertion_max + budget_min
        parts = port_list(names)
        label = ", ".join(parts) if len(parts) <= 3 else f"{pattern} {direction}s"
        rows.append([f"{label} ({title})", clock, str(len(names)), figure(budget_max), figure(budget_min),
                     figure(late), figure(early), figure(setup_margin), figure(hold_margin)])
    lines += ["", f".. table:: Port groups at the {corner} corner ({Path(path).name})", ""]
    lines += simple_table(rows)
    if unlinked:
        lines += ["", f"Ports with a budget but no arc to that clock in the {corner} view: {', '.join(unlinked)}."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/ceq_func.sdc")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    periods, budgets, loads = read_budgets(arguments.sdc)
    run = os.environ.get("RUN_NAME", "unrecorded")
    lines = [f".. Written by scripts/view_table.py from {' and '.join(entry.split('=', 1)[1] for entry in arguments.lib)}"
             f" of run {run}, against the budgets of {arguments.sdc}", ""]
    lines += [
        "Budgets are the SDC's port delays, counted from the mean clock arrival at the registers. "
        "Liberty figures are counted from the clock pin, the setup and hold of the worst input and the "
        "clock to output of the slowest and fastest output at its SDC load. "
        "Margins bracket the mean arrival by the clock pin's insertion delay: setup margins take the later "
        "end for inputs and the earlier end for outputs, hold margins the other way round. They leave out "
        "clock uncertainty and derates, so they are no substitute for timing the block in place.",
    ]
    for entry in arguments.lib:
        corner, path = entry.split("=", 1)
        if not Path(path).exists():
            sys.exit(f"{path} is missing")
        lines += corner_tables(corner, path, periods, budgets, loads)
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"view table written to {output}")


if __name__ == "__main__":
    main()
