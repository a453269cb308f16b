#!/usr/bin/env python3
"""Power of a sign-off run split by group, kind and unit, optionally beside a base run."""

import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LIMITS = Path(os.environ.get("LIMITS", REPOSITORY / "signoff" / "txdpd_lp.limits.toml"))

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUP_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
KIND_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
FIGURES = GROUP_FIGURES + KIND_FIGURES + ["power_mw", "workload_ns"]

UNITS = ["u_rx_decode", "u_regs", "u_basis", "u_taps", "u_filter", "u_sat", "u_coef", "u_capture",
         "u_est_seq", "u_est_lane0", "u_est_lane1", "u_est_vec", "u_recip"]
ESTIMATOR_UNITS = {"u_est_seq", "u_est_lane0", "u_est_lane1", "u_est_vec", "u_recip"}
MACRO_PATH = re.compile(r"^(u_est\.g_bank\[\d+\]\.u_cov_\w+|u_capture\.g_macro\[\d+\])\.")

# Top-level cells by the names the layout stages give them
TOP_ROWS = [
    ("top (clock tree)", re.compile(r"^(clkbuf|clkload|clkinv|clock_)")),
    ("top (hold and repair buffers)",
     re.compile(r"^(hold|rebuffer|remap|split|wire|max_cap|max_length|load_slew|fanout|clone)\d")),
    ("top (scan and port buffers)", re.compile(r"^(input|output|scan_)")),
]
FILLER_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
GATE_CELL = re.compile(r"^ICG")

verdicts = []


def verdict(name, ok, detail):
    verdicts.append((ok, f"{name:<18} {'PASS' if ok else 'FAIL'}  {detail}"))


class InputError(Exception):
    pass


def read_figures(run):
    report = run / "report.json"
    if not report.is_file():
        raise InputError(f"cannot read {report}")
    try:
        content = json.loads(report.read_text())
        figures = content["checks"]["power"]["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{report} has no checks/power/figures ({error})")
    values = {}
    for name in FIGURES:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{report} lacks the figure {name}")
        values[name] = float(value)
    return content.get("name") or run.name, values


def read_instances(run):
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        raise InputError(f"cannot read {table}")
    rows = []
    with table.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{table} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{table} lacks the column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields")
                instance, cell, *powers = (fields[i] for i in index)
                if not instance or not cell:
                    raise ValueError("empty name")
                rows.append((instance, cell, *(float(value) * 1e3 for value in powers)))
            except ValueError as error:
                text = " ".join(fields)[:80]
                raise InputError(f"{table} line {number} unparsed ({error}): {text}")
    if not rows:
        raise InputError(f"{table} has no instances")
    return rows


def macro_powers():
    try:
        with LIMITS.open("rb") as stream:
            table = tomllib.load(stream)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no power.macro_mw in {LIMITS} ({error})")
    return {master: float(value) for master, value in table.items()}


def row_of(instance, cell):
    """Row name and whether the instance is a macro."""
    if cell.startswith("fakeram"):
        match = MACRO_PATH.match(instance)
        return (match.group(1) if match else instance), True
    parts = instance.split(".")
    if len(parts) > 1:
        if parts[0] == "u_est":
            return (parts[1] if parts[1] in ESTIMATOR_UNITS else "u_est (other)"), False
        return (parts[0] if parts[0] in UNITS else "top (other)"), False
    if FILLER_CELL.match(cell):
        return "top (fillers and taps)", False
    for name, pattern in TOP_ROWS:
        if pattern.match(instance):
            return name, False
    return "top (other)", False


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macro_power_mw"
    if GATE_CELL.match(cell) or (("." not in instance) and TOP_ROWS[0][1].match(instance)):
        return "clock_power_mw"
    if FLOP_CELL.match(cell):
        return "sequential_power_mw"
    return "combinational_power_mw"


def empty_row():
    return dict(cells=0, flops=0, gates=0, total=0.0, flops_mw=0.0, gates_mw=0.0, comb_mw=0.0,
                macro_mw=0.0, leakage=0.0, master="")


def analyse(run, prefix):
    """Checks and tables of one run; None if its inputs are unusable."""
    try:
        run_name, figures = read_figures(run)
        rows = read_instances(run)
        powers = macro_powers()
    except InputError as error:
        verdict(f"{prefix}inputs", False, str(error))
        return None
    verdict(f"{prefix}inputs", True, f"{run}: {len(rows)} instances, {len(FIGURES)} figures")

    units = {name: empty_row() for name in UNITS + ["u_est (other)"]}
    macros = {}
    top = {name: empty_row() for name, _ in TOP_ROWS}
    top["top (fillers and taps)"] = empty_row()
    top["top (other)"] = empty_row()
    groups = dict.fromkeys(GROUP_FIGURES, 0.0)
    kinds = dict.fromkeys(KIND_FIGURES, 0.0)
    other_hierarchies = {}
    unknown_macros = set()
    specified = 0.0

    for instance, cell, internal, switching, leakage, total in rows:
        name, is_macro = row_of(instance, cell)
        if is_macro:
            row = macros.setdefault(name, empty_row())
            row["master"] = cell
            added = powers.get(cell)
            if added is None:
                unknown_macros.add(cell)
                added = 0.0
            specified += added
            row["macro_mw"] += total + added
            total += added
        else:
            row = units.get(name) or top[name]
            if "." in instance and name == "top (other)":
                hierarchy = instance.split(".")[0]
                other_hierarchies[hierarchy] = other_hierarchies.get(hierarchy, 0) + 1
            if FLOP_CELL.match(cell):
                row["flops"] += 1
                row["flops_mw"] += total
            elif GATE_CELL.match(cell):
                row["gates"] += 1
                row["gates_mw"] += total
            else:
                row["comb_mw"] += total
        row["cells"] += 1
        row["total"] += total
        row["leakage"] += leakage
        groups[group_of(instance, cell)] += total
        kinds["internal_power_mw"] += internal
        kinds["switching_power_mw"] += switching
        kinds["leakage_power_mw"] += leakage

    # Reconciliation with the sign-off figures
    instance_sum = sum(row[-1] for row in rows)
    expected = instance_sum + specified
    verdict(f"{prefix}macro_powers", not unknown_macros,
            f"{len(macros)} macros, {specified:.3f} mW from the specification's macro powers"
            + (f", none given for {', '.join(sorted(unknown_macros))}" if unknown_macros else ""))
    error = abs(expected - figures["power_mw"]) / figures["power_mw"] if figures["power_mw"] else 1.0
    verdict(f"{prefix}reconcile", error <= 1e-3,
            f"instances {instance_sum:.3f} + macros {specified:.3f} = {expected:.3f} mW against "
            f"power_mw {figures['power_mw']:.3f} mW ({100 * error:.4f}%, limit 0.1%)")
    worst = max(abs(kinds[name] - figures[name]) for name in KIND_FIGURES)
    verdict(f"{prefix}kinds", worst <= 1e-3 * figures["power_mw"],
            f"instance sums of internal, switching and leakage against the figures, worst {worst:.4f} mW")
    # Each group is held to 0.1% of its own figure, because a misnamed clock buffer moves only microwatts.
    errors = {name: abs(groups[name] - figures[name]) / max(abs(figures[name]), 1e-3) for name in GROUP_FIGURES}
    worst_group = max(errors, key=errors.get)
    verdict(f"{prefix}groups", errors[worst_group] <= 1e-3,
            f"cells classed by name against the figures, worst {worst_group} by "
            f"{groups[worst_group] - figures[worst_group]:+.4f} mW ({100 * errors[worst_group]:.3f}%, limit 0.1%)")

    table = [(name, units[name]) for name in UNITS + ["u_est (other)"]]
    table += sorted(macros.items())
    table += list(top.items())
    return dict(name=run_name, figures=figures, groups=groups, kinds=kinds, table=table,
                specified=specified, other_hierarchies=other_hierarchies)


def print_split(result):
    figures = result["figures"]
    print(f"\nPower of {result['name']}, workload {figures['workload_ns']:.1f} ns")
    print(f"{'group':<24} {'mW':>9} {'share':>7} {'by name':>9}")
    for name in GROUP_FIGURES:
        print(f"{name:<24} {figures[name]:9.3f} {100 * figures[name] / figures['power_mw']:6.1f}% "
              f"{result['groups'][name]:9.3f}")
    print(f"{'power_mw':<24} {figures['power_mw']:9.3f}")
    print(f"{'kind':<24} {'mW':>9} {'share':>7}")
    for name in KIND_FIGURES:
        print(f"{name:<24} {figures[name]:9.3f} {100 * figures[name] / figures['power_mw']:6.1f}%")
    print(f"{'macro figures, no kind':<24} {result['specified']:9.3f} "
          f"{100 * result['specified'] / figures['power_mw']:6.1f}%")

    print(f"\n{'':<54} {'mW, of which':<12}")
    print(f"{'unit':<34} {'cells':>7} {'flops':>6} {'gates':>5} {'total':>8} {'flops':>8} "
          f"{'gates':>7} {'comb':>8} {'macro':>8} {'leakage':>8}")
    totals = empty_row()
    for name, row in result["table"]:
        label = f"{name} ({row['master'].removeprefix('fakeram7_')})" if row["master"] else name
        print(f"{label:<34} {row['cells']:7d} {row['flops']:6d} {row['gates']:5d} {row['total']:8.3f} "
              f"{row['flops_mw']:8.3f} {row['gates_mw']:7.3f} {row['comb_mw']:8.3f} {row['macro_mw']:8.3f} "
              f"{row['leakage']:8.3f}")
        for key in totals:
            if key != "master":
                totals[key] += row[key]
    print(f"{'total':<34} {totals['cells']:7d} {totals['flops']:6d} {totals['gates']:5d} {totals['total']:8.3f} "
          f"{totals['flops_mw']:8.3f} {totals['gates_mw']:7.3f} {totals['comb_mw']:8.3f} {totals['macro_mw']:8.3f} "
          f"{totals['leakage']:8.3f}")
    print("(mW; gates are clock gates; macro rows add the specification's macro power to their own)")
    if result["other_hierarchies"]:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(result["other_hierarchies"].items()))
        print(f"hierarchies in top (other): {listed}")


def print_comparison(after, before):
    print(f"\n{'figure':<24} {before['name']:>12} {after['name']:>12} {'change':>9}")
    for name in GROUP_FIGURES + ["power_mw"] + KIND_FIGURES + ["workload_ns"]:
        old, new = before["figures"][name], after["figures"][name]
        print(f"{name:<24} {old:12.3f} {new:12.3f} {new - old:+9.3f}")

    print(f"\n{'unit':<30} {'cells':>7} {'cells':>7} {'mW':>8} {'mW':>8} {'change':>8} "
          f"{'leakage':>8} {'leakage':>8}")
    print(f"{'':<30} {'before':>7} {'after':>7} {'before':>8} {'after':>8} {'':>8} {'before':>8} {'after':>8}")
    old_rows, new_rows = dict(before["table"]), dict(after["table"])
    for name in dict.fromkeys([name for name, _ in before["table"]] + [name for name, _ in after["table"]]):
        old, new = old_rows.get(name, empty_row()), new_rows.get(name, empty_row())
        print(f"{name:<30} {old['cells']:7d} {new['cells']:7d} {old['total']:8.3f} {new['total']:8.3f} "
              f"{new['total'] - old['total']:+8.3f} {old['leakage']:8.3f} {new['leakage']:8.3f}")
    old = {key: sum(row[key] for _, row in before["table"]) for key in ("cells", "total", "leakage")}
    new = {key: sum(row[key] for _, row in after["table"]) for key in ("cells", "total", "leakage")}
    print(f"{'total':<30} {old['cells']:7d} {new['cells']:7d} {old['total']:8.3f} {new['total']:8.3f} "
          f"{new['total'] - old['total']:+8.3f} {old['leakage']:8.3f} {new['leakage']:8.3f}")


def main(arguments):
    if len(arguments) not in (1, 2):
        verdict("inputs", False, "usage: power_split.py RUN_FOLDER [BASE_FOLDER]")
        return
    after = analyse(Path(arguments[0]), "")
    before = analyse(Path(arguments[1]), "base_") if len(arguments) == 2 else None
    if after:
        print_split(after)
    if before:
        print_split(before)
    if after and before:
        print_comparison(after, before)


if __name__ == "__main__":
    # A crash counts as a failure.
    try:
        main(sys.argv[1:])
    except Exception as error:
        verdict("run", False, f"the split stopped: {type(error).__name__}: {error}")
    print()
    for _, line in verdicts:
        print(line)
    sys.exit(0 if verdicts and all(ok for ok, _ in verdicts) else 1)
