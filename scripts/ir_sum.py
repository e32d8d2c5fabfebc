#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class SumError(Exception):
    pass


def read_json(path, what):
    path = Path(path)
    if not path.is_file():
        raise SumError(f"{what} {path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SumError(f"{what} {path} cannot be read: {error}")


def ir_section(report, path):
    section = report.get("checks", {}).get("ir")
    if not isinstance(section, dict) or not section.get("items"):
        raise SumError(f"{path} has no ir check with items")
    return section


# UNIT'S OWN DROP

def unit_drops(path, rails):
    report = read_json(path, "the unit's sign-off report")
    items = {item.get("name"): item for item in ir_section(report, path)["items"]}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        found = re.match(r"\s*(\d+(?:\.\d+)?) %", item.get("text", "")) if item else None
        if not found:
            raise SumError(f"{path} gives no drop of {rail} in its ir check")
        drops[rail] = float(found.group(1))
    return report.get("name", "?"), drops


# PAIR'S RUN

# The supply is the one that the run's worst drop was taken from.
def pair_supply(run):
    path = run / "report.json"
    figures = ir_section(read_json(path, "the pair's sign-off report"), path).get("figures", {})
    try:
        millivolts = float(figures["ir_drop_mv"]["value"])
        percent = float(figures["ir_drop_pct"]["value"])
    except (KeyError, TypeError, ValueError):
        raise SumError(f"{path} gives no ir_drop_mv and ir_drop_pct figures")
    if millivolts <= 0 or percent <= 0:
        raise SumError(f"{path} gives a drop of {millivolts} mV, {percent}%, from which no supply follows")
    return millivolts / percent / 10.0


# Every line is read, so that a cut or garbled file fails rather than hides a unit's pin.
def pin_voltages(path, rail, units):
    if not path.is_file():
        raise SumError(f"{path} is missing")
    found = {unit: [] for unit in units}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise SumError(f"{path} does not start with the solver's header {','.join(VOLTAGE_HEADER)}")
        count = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise SumError(f"{path} line {number} has {len(row)} fields: {','.join(row)[:120]}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                x = y = volts = math.nan
            if not all(map(math.isfinite, (x, y, volts))):
                raise SumError(f"{path} line {number} cannot be read: {','.join(row)[:120]}")
            count += 1
            if row[0] in found and row[1] == rail:
                found[row[0]].append((volts, row[2], x, y))
    if count == 0:
        raise SumError(f"{path} holds no pin")
    for unit, pins in found.items():
        if not pins:
            raise SumError(f"{path} has no {rail} pin of {unit}")
    return found


# SUM

def main():
    parser = argparse.ArgumentParser(description="the pair's drop at each unit's supply pins added to the unit's own worst drop")
    parser.add_argument("--pair-run", required=True, help="the pair's sign-off output folder")
    parser.add_argument("--unit-report", required=True, help="report.json of the unit's own whole sign-off run")
    parser.add_argument("--limits", required=True, help="the pair's locked limits, for ir_drop_pct")
    parser.add_argument("--power", nargs="+", default=["VDD"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--units", nargs="+", default=["u_even", "u_odd"])
    args = parser.parse_args()

    name = "ir sum"
    lines, faults, worst = [], [], (-1.0, "")
    try:
        limits_path = Path(args.limits)
        if not limits_path.is_file():
            raise SumError(f"the limits {limits_path} are missing")
        limit = float(tomllib.loads(limits_path.read_text())["limits"]["ir_drop_pct"])
        rails = args.power + args.ground
        unit_name, unit = unit_drops(args.unit_report, rails)
        run = Path(args.pair_run)
        supply = pair_supply(run)
        for rail in rails:
            pins = pin_voltages(run / "ir" / f"{rail}.voltage.csv", rail, args.units)
            for instance in args.units:
                drops = [(abs(volts - supply) if rail in args.power else abs(volts), layer, x, y)
                         for volts, layer, x, y in pins[instance]]
                drop, layer, x, y = max(drops)
                pair_pct = 100.0 * drop / supply
                total = unit[rail] + pair_pct
                nodes = f", worst of {len(drops)} pin nodes" if len(drops) > 1 else ""
                lines.append(f"{rail} {instance}: unit {unit[rail]:.4f}% + pair {pair_pct:.4f}% "
                             f"({1000 * drop:.2f} mV at the unit's pin node on {layer} at ({x:g}, {y:g}) um{nodes}) "
                             f"= {total:.4f}%, limit {limit:g}%")
                if total > limit:
                    faults.append(f"{rail} {instance}: {total:.4f}% is over {limit:g}%")
                worst = max(worst, (total, f"{rail} {instance}"))
    except (SumError, OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    for line in lines:
        print(f"{name}: {line}")
    for fault in faults:
        print(f"{name}: {fault}")
    source = f"{unit_name}'s drops from {args.unit_report}, the pair's from {args.pair_run}"
    if faults:
        print(f"FAIL {name}: {len(faults)} of {len(lines)} rails and units over {limit:g}%, with {source}")
        return 1
    print(f"PASS {name}: every rail and unit within {limit:g}%, largest {worst[0]:.4f}% ({worst[1]}), with {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
