#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, at a multiple of the virus power."""

import argparse
import json
import math
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
SRAM = "fakeram_256x128"
DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%")


def fail(message):
    print(f"check: FAIL {message}")
    sys.exit(1)


# Drop per rail, in percent of the supply, from the items of sign-off's ir
# check. The check's own figure is the worse rail only, so the items' text
# is read instead.
def rail_drops(path, design):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        fail(f"cannot run, cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"cannot run, {path} is not JSON: {error}")
    if not isinstance(report, dict) or report.get("top") != design:
        fail(f"cannot run, {path} is not a sign-off report of {design}")
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict):
        fail(f"cannot run, {path} holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"cannot run, the ir check in {path} did not run (status {check.get('status')!r})")

    if not isinstance(check.get("items"), list):
        fail(f"cannot run, the ir check in {path} lists no items")
    items = {item.get("name"): item for item in check["items"] if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"cannot run, the ir check in {path} has no drop for {rail}")
        match = DROP.match(str(item.get("text", "")))
        if not match:
            fail(f"cannot run, no drop in percent in {path}, {rail}: {item.get('text')!r}")
        drops[rail] = float(match.group(1))
        if not math.isfinite(drops[rail]):
            fail(f"cannot run, drop {match.group(1)} for {rail} in {path}")
    return drops


def sram_power(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        fail(f"cannot run, cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot run, {path} is not TOML: {error}")
    power = limits.get("power", {}).get("macro_mw", {}).get(SRAM)
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"cannot run, {path} gives {SRAM} no power, so sign-off's drop leaves the SRAMs out")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="the partition's sign-off report.json")
    parser.add_argument("top", help="the top's sign-off report.json")
    parser.add_argument("--limits", required=True, help="the top's sign-off limits, for the SRAM power")
    parser.add_argument("--scale", type=float, required=True, help="multiple of the virus power")
    parser.add_argument("--limit", type=float, required=True, help="limit per rail in percent")
    args = parser.parse_args()

    partition = rail_drops(args.partition, "xru_part")
    top = rail_drops(args.top, "xru_top")
    sram = sram_power(args.limits)

    # The partition's drop runs from its M6 pins and the top's ends there,
    # so the two add. Static drop scales with current.
    over = []
    for rail in RAILS:
        unit = args.scale * (partition[rail] + top[rail])
        print(f"check: {rail} partition {partition[rail]:.3f}%, top {top[rail]:.3f}%, "
              f"{unit:.3f}% at {args.scale:g} times the virus power")
        print(f"FIGURE ir_drop_unit_{rail}_pct {unit:.3f}")
        if unit > args.limit:
            over.append(f"{rail} {unit:.3f}%")
    print(f"check: each SRAM counts with its abstract Liberty's power and {sram:g} mW more from the limits, an estimate")

    if over:
        fail(f"IR drop over {args.limit:g}% at {args.scale:g} times the virus power: {', '.join(over)}")
    print(f"check: IR drop at most {args.limit:g}% on every rail at {args.scale:g} times the virus power")


if __name__ == "__main__":
    main()
