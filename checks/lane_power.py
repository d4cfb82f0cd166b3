#!/usr/bin/env python3
"""Compare the lane power that the top's IR-drop analysis assumes with the lane's own sign-off figure."""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--lane-report", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--block", default="demod_lane")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    assumed = config.get("power", {}).get("macro_mw", {}).get(args.block)
    if not isinstance(assumed, (int, float)):
        sys.exit(f"lane power: {args.config} gives no [power] macro_mw.{args.block}")

    with open(args.lane_report) as handle:
        report = json.load(handle)
    measured = report.get("figures", {}).get("power_mw")
    if not isinstance(measured, (int, float)):
        sys.exit(f"lane power: {args.lane_report} holds no power_mw figure")
    if report.get("verdict") != "PASS":
        sys.exit(f"lane power: the lane's run reads {report.get('verdict')!r}, not PASS")

    print(f"lane power: {args.block} draws {measured:.3f} mW in its sign-off run, the top assumes {assumed} mW")
    if measured > assumed:
        sys.exit(f"lane power: raise macro_mw.{args.block} in {args.config} to at least {measured:.1f} mW "
                 "and run the top's sign-off again")


if __name__ == "__main__":
    main()
