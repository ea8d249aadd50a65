#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
FIGURES = {
    "input": ("setup", "hold"),
    "output": ("setup", "hold", "out_max", "out_min"),
}


class CheckError(Exception):
    pass


def read_ports(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in FIGURES or fields[2] not in FIGURES[fields[1]]:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        port, direction, figure, value = fields
        if value == "none":
            value = None
        else:
            try:
                value = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'") from None
        figures[(port, figure)] = (direction, value)
    if not figures:
        raise CheckError(f"{path}: no ports")
    return figures


def check_model(path, clocks):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = path.read_text()
    problems = []
    cell = re.search(r'\bcell\s*\(\s*"?lohr_ddp"?\s*\)\s*\{', text)
    if not cell:
        return [f"{path}: no cell lohr_ddp"]
    area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[cell.end():])
    if not area or float(area.group(1)) <= 0:
        problems.append(f"{path}: no cell area")
    for clock in clocks:
        pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
        if not pin:
            problems.append(f"{path}: no pin {clock}")
            continue
        body = text[pin.end():]
        body = body[:re.search(r"\btiming\s*\(|\bpin\s*\(", body).start()]
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
        if not re.search(r"\bclock\s*:\s*true", body):
            problems.append(f"{path}: pin {clock} is not a clock")
        if not capacitance or float(capacitance.group(1)) <= 0:
            problems.append(f"{path}: no input capacitance on {clock}")
    return problems


def read_sdc(sdc):
    if not sdc.is_file():
        raise CheckError(f"{sdc}: missing")
    text = sdc.read_text().replace("\\\n", " ")
    clocks = re.findall(r"^create_clock .*\[get_ports \{?([^\]}]+)\}?\]", text, re.M)
    if not clocks:
        raise CheckError(f"{sdc}: no clock on a port")
    budgets = []
    for line in re.findall(r"^set_max_delay .*$", text, re.M):
        budgets += re.findall(r"\[get_ports \{?([^\]}]+)\}?\]", line.split(" -to ")[0])
    return clocks, budgets


def compare(flat, model, tolerance, budgets):
    rows = {}
    problems = []
    for key in sorted(set(flat) | set(model)):
        port, figure = key
        if port in budgets and figure == "setup" and key in flat and key in model:
            continue
        if key not in flat or key not in model:
            side = "flat timing" if key not in flat else "model"
            problems.append(f"{port} {figure}: missing from the {side}")
            continue
        direction, reference = flat[key]
        value = model[key][1]
        if (reference is None) != (value is None):
            problems.append(f"{port} {figure}: flat {reference}, model {value}")
            continue
        row = rows.setdefault((direction, figure), [0, 0.0, "", None, None])
        row[0] += 1
        if reference is None:
            continue
        difference = value - reference
        if abs(difference) > abs(row[1]) or not row[2]:
            row[1:] = [difference, port, reference, value]
        if abs(difference) > tolerance:
            problems.append(f"{port} {figure}: flat {reference:.4f}, model {value:.4f} ns")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()

    lines = [f"tolerance {arguments.tolerance * 1000:.0f} ps, model minus flat, slack and delay in ns", ""]
    lines.append(f"{'corner':<6} {'ports':<6} {'figure':<8} {'count':>5} {'worst':>8}  {'flat':>8} {'model':>8}  port")
    failures = []
    skipped = []
    try:
        clocks, budgets = read_sdc(arguments.sdc)
    except CheckError as error:
        print(f"liberty check: FAIL {error}")
        return 1
    for corner in arguments.corners:
        try:
            failures += check_model(arguments.models / f"lohr_ddp_{corner}.lib", clocks)
            failures += check_model(arguments.models / f"lohr_ddp_{corner}_early.lib", clocks)
            flat = read_ports(arguments.folder / f"flat_{corner}.txt")
            model = read_ports(arguments.folder / f"model_{corner}.txt")
        except CheckError as error:
            failures.append(str(error))
            continue
        rows, problems = compare(flat, model, arguments.tolerance, budgets)
        failures += [f"{corner}: {problem}" for problem in problems]
        for port in budgets:
            if (port, "setup") in flat and (port, "setup") in model:
                reference, value = flat[(port, "setup")][1], model[(port, "setup")][1]
                skipped.append(f"{corner:<6} {port:<12} flat {reference}, model {value}")
        for (direction, figure), (count, difference, port, reference, value) in sorted(rows.items()):
            if port:
                lines.append(f"{corner:<6} {direction:<6} {figure:<8} {count:>5} {difference:>8.4f}  "
                             f"{reference:>8.4f} {value:>8.4f}  {port}")
            else:
                lines.append(f"{corner:<6} {direction:<6} {figure:<8} {count:>5} {'none':>8}")

    if skipped:
        lines += ["", "Setup slack not compared at ports whose budget is a maximum delay without clock",
                  "latency, because the model's setup arc there counts the block's clock latency:"]
        lines += skipped
    verdict = "PASS" if not failures else f"FAIL {len(failures)} problems"
    lines += ["", f"liberty check: {verdict}"] + failures
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(lines) - len(failures)]))
    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {arguments.out}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
