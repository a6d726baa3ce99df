#!/usr/bin/env python3
# ============================================================================
# lane_power.py : lane power counted by the top against the lane's run
# ============================================================================

"""Block power counted by the top's sign-off, against the block's own run."""

import argparse
import json
import math
import sys
import tomllib


class FigureError(Exception):
    pass


def figure(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise FigureError(f"{where} reads {value!r}, not a power in mW")
    return float(value)


def configured(path, block):
    with open(path, "rb") as stream:
        try:
            config = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise FigureError(f"{path}: {error}")
    figures = config.get("power", {})
    figures = figures.get("macro_mw") if isinstance(figures, dict) else None
    value = figures.get(block) if isinstance(figures, dict) else None
    if value is None:
        raise FigureError(f"{path} sets no macro_mw.{block} under [power]")
    return figure(value, f"{path}: macro_mw.{block}")


def drawn(path, block):
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise FigureError(f"{path}: {error}")
    name = report.get("name") if isinstance(report, dict) else None
    if name != block:
        raise FigureError(f"{path} is the run of {name}, not of {block}")
    figures = report.get("figures")
    value = figures.get("power_mw") if isinstance(figures, dict) else None
    if value is None:
        raise FigureError(f"{path} gives no power_mw")
    return figure(value, f"{path}: power_mw")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, metavar="TOML")
    parser.add_argument("--report", required=True, metavar="JSON")
    parser.add_argument("--block", required=True)
    args = parser.parse_args()

    try:
        counted = configured(args.config, args.block)
        own = drawn(args.report, args.block)
    except (OSError, FigureError) as error:
        print(f"FAIL lane power: cannot run, {error}")
        return 1

    if counted >= own:
        print(f"PASS lane power {args.block}: counted at {counted:g} mW, "
              f"at least the {own:.7g} mW of its own run")
        return 0
    print(f"FAIL lane power {args.block}: counted at {counted:g} mW, "
          f"below the {own:.7g} mW of its own run")
    return 1


if __name__ == "__main__":
    sys.exit(main())
