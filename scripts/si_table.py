#!/usr/bin/env python3
"""Table of the crosstalk bound: each timing figure nominal, under the bound,
and under the bound with the fill as grounded metal.

Reads the figure files that scripts/fill_bound.tcl wrote ("corner mode
figure value" lines). A target is judged on the sign-off run's own figure
(report.json) plus the difference between the bound with the fill and the
nominal timing of the same layout, both from the flow's extraction, and the
flow's own figure under the bound with the fill must meet it as well. Every
judged figure must be present in all four inputs: a missing one fails.
"""

import argparse
import json
import sys

from fill_table import read, signoff_name

# Targets under the bound with the fill: (corner, mode, figure) -> least slack
TARGETS = {
    ("slow", "func", "setup_ns"): 0.0,
    ("slow", "shift", "setup_ns"): 0.0,
    ("slow", "func", "hold_ns"): 0.0,
    ("slow", "shift", "hold_ns"): 0.0,
    ("typ", "func", "hold_ns"): 0.0,
    ("typ", "shift", "hold_ns"): 0.0,
    ("fast", "func", "hold_ns"): 0.0,
    ("fast", "shift", "hold_ns"): 0.0,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True, help="figures with coupling at its extracted value")
    parser.add_argument("--bound", required=True, help="figures under the bound, without the fill")
    parser.add_argument("--bound-fill", required=True, help="figures under the bound, with the fill")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--run", required=True, help="run name for the table's heading")
    args = parser.parse_args()
    nominal = read(args.nominal)
    bound = read(args.bound)
    bound_fill = read(args.bound_fill)
    with open(args.signoff) as handle:
        signed = json.load(handle).get("figures", {})

    print(f"# Crosstalk bound of run {args.run}: late paths with every coupling capacitor doubled,")
    print("# early paths without coupling, and a share of each clock net's capacitance taken as")
    print("# coupling, from the flow's extraction of the final database; scripts/fill_bound.tcl.")
    print("# A target is judged on the sign-off figure plus the effect of the bound with the fill")
    print("# as grounded metal, and the flow's own figure under the bound with the fill must meet it too.")
    print(f"{'corner':6s} {'mode':6s} {'figure':9s} {'nominal':>8s} {'bound':>8s} {'+fill':>8s} {'effect':>8s} "
          f"{'sign-off':>8s} {'judged':>8s}  target")
    passed = failed = 0
    for key in sorted(TARGETS):
        corner, mode, name = key
        missing = [label for label, figures in (("nominal", nominal), ("bound", bound), ("bound with fill", bound_fill))
                   if key not in figures]
        figure = signoff_name(*key)
        if figure not in signed:
            missing.append(f"sign-off ({figure})")
        if missing:
            print(f"FAIL {corner} {mode} {name}: missing in the {', '.join(missing)} figures")
            failed += 1
            continue
        effect = bound_fill[key] - nominal[key]
        value = signed[figure] + effect
        ok = value >= TARGETS[key] and bound_fill[key] >= TARGETS[key]
        print(f"{corner:6s} {mode:6s} {name:9s} {nominal[key]:8.3f} {bound[key]:8.3f} {bound_fill[key]:8.3f} "
              f"{effect:+8.3f} {signed[figure]:8.3f} {value:8.3f}  >= {TARGETS[key]}: {'PASS' if ok else 'FAIL'}")
        if not ok:
            print(f"FAIL {corner} {mode} {name}: {value:.3f} ns judged and {bound_fill[key]:.3f} ns in the flow's reading "
                  f"under the bound with the fill, {TARGETS[key]} wanted")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
