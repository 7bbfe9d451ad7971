#!/usr/bin/env python3
"""Power during a memory test, and the IR drop and current density it implies, scaled from the sign-off run."""

import argparse
import json
import re
import sys
from pathlib import Path


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True, help="report.json of signoff/ceq_test_power.toml")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--current", required=True, help="the current density check's report")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    test = json.loads(Path(args.test).read_text())
    signoff = json.loads(Path(args.signoff).read_text())
    current = Path(args.current).read_text()
    missing = []
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns")
    test_figures = {name: figure(test, "power", name) for name in names}
    functional = figure(signoff, "power", "power_mw")
    drops = {}
    for item in signoff["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) % .*?([\d.]+) mV", item["text"])
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    density = {rail: float(ratio) for rail, ratio in re.findall(r"^PASS (\w+) density: worst ratio ([\d.]+)", current, re.M)}
    missing += [f"test {name}" for name, value in test_figures.items() if value is None]
    if functional is None:
        missing.append("sign-off power_mw")
    if sorted(drops) != ["VDD", "VSS"]:
        missing.append(f"sign-off IR drops (found {sorted(drops)})")
    if sorted(density) != ["VDD", "VSS"]:
        missing.append(f"current density ratios (found {sorted(density)})")
    if missing:
        print("FAIL test_power: missing " + ", ".join(missing))
        return 1

    scale = test_figures["power_mw"] / functional
    lines = [
        f"# Power during a memory test, run {args.run}, typical corner, final layout",
        f"# test: {args.test}; functional: {args.signoff}; current density: {args.current}",
        "",
        f"test window {test_figures['workload_ns']:.0f} ns",
        f"power during the test {test_figures['power_mw']:.2f} mW: SRAMs {test_figures['macro_power_mw']:.2f}, "
        f"clock network {test_figures['clock_power_mw']:.2f}, flops {test_figures['sequential_power_mw']:.2f}, "
        f"other logic {test_figures['combinational_power_mw']:.2f}",
        f"functional workload {functional:.2f} mW, ratio {scale:.3f}",
        "",
        "scaled by that ratio from the sign-off run (not analysed at the test's own current map):",
    ]
    for rail in ("VDD", "VSS"):
        percent, millivolts = drops[rail]
        lines.append(f"  static IR drop {rail} {percent * scale:.3f}% ({millivolts * scale:.2f} mV), scaled from {percent:.4f}%")
    for rail in ("VDD", "VSS"):
        lines.append(f"  current density {rail} worst {density[rail] * scale:.3f} of the kit's limit, scaled from {density[rail]:.4f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
