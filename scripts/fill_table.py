#!/usr/bin/env python3
"""Table of the fill's bound: each figure without and with the grounded fill.

Reads the figure files that scripts/fill_bound.tcl wrote for both
extractions ("corner mode figure value" lines) and prints each figure with
the fill's effect. The flow's timing session and the sign-off command's
read different figures on the same layout, so a target is judged on the
sign-off run's own figure (report.json) plus the fill's effect. Every
figure must be present in all three: a missing one fails.
"""

import json

import argparse
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def signoff_name(corner, mode, name):
    if name == "power_mw":
        return "power_mw"
    if name == "clock_pin_slew_ps":
        return "clock_slew_ps"
    kind = name.split("_")[0]
    return f"{kind}_slack_{mode}_{CORNERS[corner]}_ns"

# Targets: (corner, mode, figure) -> (kind, bound)
TARGETS = {
    ("slow", "func", "setup_ns"): ("min", 0.8),
    ("slow", "shift", "setup_ns"): ("min", 0.1),
    ("slow", "func", "hold_ns"): ("min", 0.0),
    ("slow", "shift", "hold_ns"): ("min", 0.0),
    ("typ", "func", "hold_ns"): ("min", 0.0),
    ("typ", "shift", "hold_ns"): ("min", 0.0),
    ("fast", "func", "hold_ns"): ("min", 0.0),
    ("fast", "shift", "hold_ns"): ("min", 0.0),
    ("typ", "func", "power_mw"): ("max", 29.2),
    ("typ", "func", "clock_pin_slew_ps"): ("max", 150.0),
}


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"ERROR: {path}:{number}: unparsed line: {line.strip()}")
            corner, mode, name, value = fields
            figures[(corner, mode, name)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="figures without the fill")
    parser.add_argument("--fill", required=True, help="figures with the fill as grounded metal")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--run", required=True, help="run name for the table's heading")
    args = parser.parse_args()
    base = read(args.base)
    fill = read(args.fill)
    with open(args.signoff) as handle:
        signed = json.load(handle).get("figures", {})

    print(f"# Fill bound of run {args.run}: the flow's extraction of the final database without")
    print("# the fill and with every metal filler shape as grounded metal; scripts/fill_bound.tcl")
    print("# A target is judged on the sign-off figure plus the effect (bound).")
    print(f"{'corner':6s} {'mode':6s} {'figure':20s} {'no fill':>9s} {'fill':>9s} {'effect':>9s} "
          f"{'sign-off':>9s} {'bound':>9s}  target")
    passed = failed = 0
    keys = sorted(set(base) | set(fill) | set(TARGETS))
    for key in keys:
        if key not in base or key not in fill:
            print(f"FAIL {' '.join(key)}: missing in {'the base' if key not in base else 'the fill'} figures")
            failed += 1
            continue
        corner, mode, name = key
        effect = fill[key] - base[key]
        line = f"{corner:6s} {mode:6s} {name:20s} {base[key]:9.3f} {fill[key]:9.3f} {effect:+9.3f}"
        if key in TARGETS:
            figure = signoff_name(*key)
            if figure not in signed:
                print(line + f"  FAIL: {figure} missing in {args.signoff}")
                failed += 1
                continue
            value = signed[figure] + effect
            kind, limit = TARGETS[key]
            ok = value >= limit if kind == "min" else value <= limit
            line += f" {signed[figure]:9.3f} {value:9.3f}  {'>=' if kind == 'min' else '<='} {limit}: {'PASS' if ok else 'FAIL'}"
            passed += ok
            failed += not ok
        print(line)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
