#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per supply net, against the unit's 3%."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# The specification's limit for the whole unit, section Power. The levels'
# shares in the limits files add up to it.
UNIT_LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")

FIELDS = {
    "Net": r"(\S+)",
    "Corner": r"(\S+)",
    "Total power": r"(\S+) W",
    "Supply voltage": r"(\S+) V",
    "Worstcase voltage": r"(\S+) V",
    "Average voltage": r"(\S+) V",
    "Average IR drop": r"(\S+) V",
    "Worstcase IR drop": r"(\S+) V",
    "Percentage drop": r"(\S+) %",
    "Maximum current": r"(\S+) A",
    "Average current": r"(\S+) A",
    "Number of resistors": r"(\d+)",
}
BANNERS = {"IR report", "EM analysis", ""}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_log(path, net):
    """Worst drop and supply of one net from the analysis log, every line accounted for."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    sections = {}
    section = None
    finished = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        text = line.strip()
        if not text:
            continue
        if finished:
            raise Unreadable(f"{where}: text after the end of the analysis: {text}")
        if re.fullmatch(r"\[INFO [A-Z]+-\d+\] .*", text):
            continue
        banner = re.fullmatch(r"#+ ?(.*?) ?#+", text)
        if banner and banner.group(1) in BANNERS:
            section = banner.group(1) or None
            continue
        if text == "SCRIPT FINISHED":
            finished = True
            continue
        field = re.fullmatch(r"([A-Za-z ]+?)\s*: (.*)", text)
        if section and field and field.group(1) in FIELDS:
            name, value = field.groups()
            match = re.fullmatch(FIELDS[name], value)
            if not match:
                raise Unreadable(f"{where}: unreadable {name}: {value}")
            if name in sections.setdefault(section, {}):
                raise Unreadable(f"{where}: {name} given twice")
            sections[section][name] = match.group(1)
            continue
        raise Unreadable(f"{where}: unexpected line: {text}")
    if not finished:
        raise Unreadable(f"{path}: the analysis did not finish")
    report = sections.get("IR report", {})
    for name in ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if name not in report:
            raise Unreadable(f"{path}: no {name} in the IR report")
    if report["Net"] != net:
        raise Unreadable(f"{path}: reports net {report['Net']}, not {net}")
    return {
        "supply": number(report["Supply voltage"], path),
        "drop": number(report["Worstcase IR drop"], path),
        "drop_step": last_digit(report["Worstcase IR drop"]),
        "percent": number(report["Percentage drop"], path),
        "percent_step": last_digit(report["Percentage drop"]),
    }


def last_digit(text):
    """The value of one unit in the last printed digit of a number such as 1.59e-02."""
    mantissa, _, exponent = text.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 10.0 ** (int(exponent or 0) - decimals)


def read_level(folder):
    results = {net: read_log(folder / f"{net}.log", net) for net in NETS}
    nominal = results["VDD"]["supply"]
    if nominal <= 0:
        raise Unreadable(f"{folder}: VDD supply of {nominal} V")
    for net, result in results.items():
        # The tool gives each net's drop as a share of the power net's supply.
        # The log prints both figures rounded, the drop to three digits, so
        # they agree within half a unit of each one's last digit.
        percent = 100 * result["drop"] / nominal
        allowed = 100 * result["drop_step"] / 2 / nominal + result["percent_step"] / 2 + 1e-9
        if abs(percent - result["percent"]) > allowed:
            raise Unreadable(f"{folder}/{net}.log: drop {result['drop']} V is {percent:.3f}%, "
                             f"but the log says {result['percent']}%")
        result["share_of_supply"] = percent
    return nominal, results


def read_share(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no [limits] ir_drop_pct ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--head", type=Path, required=True, help="the partition's signoff ir folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's signoff ir folder")
    parser.add_argument("--head-limits", type=Path, default=Path("signoff/sau_head.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path("signoff/sau_top.limits.toml"))
    arguments = parser.parse_args()

    try:
        levels = {
            "sau_head": (read_share(arguments.head_limits), *read_level(arguments.head)),
            "sau_top": (read_share(arguments.top_limits), *read_level(arguments.top)),
        }
    except Unreadable as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    supplies = {level: nominal for level, (_, nominal, _) in levels.items()}
    if len(set(supplies.values())) != 1:
        print(f"IR SUM FAIL: the levels were analysed at different supplies: {supplies}")
        return 1
    nominal = supplies["sau_head"]

    print(f"Static IR drop at {nominal:g} V, worst point of each level ({arguments.head}, {arguments.top})")
    print(f"{'level':<10}{'share %':>9}{'VDD mV':>9}{'VDD %':>8}{'VSS mV':>9}{'VSS %':>8}")
    totals = {net: 0.0 for net in NETS}
    for level, (share, _, results) in levels.items():
        row = f"{level:<10}{share:>9.2f}"
        for net in NETS:
            row += f"{1000 * results[net]['drop']:>9.2f}{results[net]['share_of_supply']:>8.3f}"
            totals[net] += results[net]["drop"]
        print(row)
    share_total = sum(share for share, _, _ in levels.values())
    row = f"{'sum':<10}{share_total:>9.2f}"
    for net in NETS:
        row += f"{1000 * totals[net]:>9.2f}{100 * totals[net] / nominal:>8.3f}"
    print(row)

    over = [net for net in NETS if 100 * totals[net] / nominal > UNIT_LIMIT_PCT]
    if share_total > UNIT_LIMIT_PCT:
        print(f"IR SUM FAIL: the levels' shares add up to {share_total:g}%, over {UNIT_LIMIT_PCT:g}%")
        return 1
    if over:
        print(f"IR SUM FAIL: {' and '.join(over)} over {UNIT_LIMIT_PCT:g}% of {nominal:g} V")
        return 1
    print(f"IR SUM PASS: both nets within {UNIT_LIMIT_PCT:g}% of {nominal:g} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
