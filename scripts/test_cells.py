#!/usr/bin/env python3
"""Cells and area of the memory test at synthesis, from a hierarchical stat."""
import json
import sys

TEST_MODULES = ("ceq_mbist", "ceq_mbist_collar")


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def main(stat_path, report_path, cell_budget, area_budget):
    with open(stat_path) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("{"):])
    modules = {name.lstrip("\\"): value for name, value in stat["modules"].items()}

    # instances of each module under the top
    def count_instances(module, times, counts):
        for cell_type, number in modules[module].get("num_cells_by_type", {}).items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in modules:
                counts[cell_type] = counts.get(cell_type, 0) + times * number
                count_instances(cell_type, times * number, counts)
        return counts

    tops = [name for name in modules if base_name(name) == "ceq"]
    if len(tops) != 1:
        sys.exit(f"FAIL test_cells: expected one top module ceq, found {len(tops)}")
    counts = count_instances(tops[0], 1, {})

    # leaf cells and their area, with the clock gates inside each module
    def leaf_totals(module):
        cells = 0
        area = modules[module]["area"]
        for cell_type, number in modules[module].get("num_cells_by_type", {}).items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in modules:
                sub_cells, sub_area = leaf_totals(cell_type)
                cells += number * sub_cells
                area += number * sub_area
            else:
                cells += number
        return cells, area

    rows = []
    total_cells = 0
    total_area = 0.0
    for module, instances in sorted(counts.items()):
        if base_name(module) not in TEST_MODULES:
            continue
        cells, area = leaf_totals(module)
        rows.append((module, instances, cells, area))
        total_cells += instances * cells
        total_area += instances * area
    if not rows:
        sys.exit("FAIL test_cells: no memory-test module in the stat")

    lines = ["module instances cells_each area_each_um2"]
    for module, instances, cells, area in rows:
        lines.append(f"{module} {instances} {cells} {area:.1f}")
    lines.append(f"total cells {total_cells} (budget {cell_budget})")
    lines.append(f"total area {total_area:.1f} um2 (budget {area_budget})")
    verdict = total_cells <= cell_budget and total_area <= area_budget
    lines.append(f"{'PASS' if verdict else 'FAIL'} test_cells")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])))
