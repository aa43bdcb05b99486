#!/usr/bin/env python3
# ======================================================================
# handoff_ir.py  IR map of one net with its power
# ======================================================================

import argparse
import json
import os
import re
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402


def log_figure(text, label):
    found = re.search(rf"^{label}\s*:\s*([-+.\deE]+)", text, re.M)
    return float(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description="Draws a sign-off IR map and notes its power")
    parser.add_argument("signoff", help="sign-off run folder of the level")
    parser.add_argument("net")
    parser.add_argument("png")
    parser.add_argument("--supply-net", help="net whose IR report gives the rail voltage; default: this net")
    parser.add_argument("--die-plan", required=True, help="floorplan JSON of the level")
    parser.add_argument("--plan", help="top floorplan JSON, to draw each partition's point over its outline")
    parser.add_argument("--table", required=True, help="text table that gets one row for this map")
    args = parser.parse_args()

    csv_path = os.path.join(args.signoff, "ir", f"{args.net}.voltage.csv")
    log_path = os.path.join(args.signoff, "ir", f"{args.net}.log")
    supply_path = os.path.join(args.signoff, "ir", f"{args.supply_net or args.net}.log")
    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(log_path) as handle:
            log = handle.read()
        with open(supply_path) as handle:
            supply = log_figure(handle.read(), "Supply voltage")
        with open(report_path) as handle:
            level_mw = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"handoff_ir: {error}")
    net_watts = log_figure(log, "Total power")
    worst_volts = log_figure(log, "Worstcase IR drop")
    if net_watts is None or worst_volts is None:
        sys.exit(f"handoff_ir: {log_path} has no IR report")
    if not supply:
        sys.exit(f"handoff_ir: {supply_path} gives no supply voltage, so the rail's net must be named by --supply-net")
    ground = log_figure(log, "Supply voltage") == 0.0

    # ir_map.py draws the map. Its page gets a line below with the power.
    caption = f"DRAWN AT {net_watts * 1e3:.1f} mW ON {args.net}, LEVEL {level_mw:.1f} mW (SIGN-OFF)"
    drawn = []
    write_page = ir_map.write_png

    def write_with_caption(path, page):
        strip = np.full((30, page.shape[1], 3), ir_map.PAPER, dtype=np.uint8)
        ir_map.draw_text(strip, 10, 8, caption)
        write_page(path, np.concatenate([page, strip]))
        drawn.append(path)

    ir_map.write_png = write_with_caption
    sys.argv = ["ir_map.py", csv_path, args.png, "--net", args.net, "--supply", str(supply),
                "--die-plan", args.die_plan] + (["--ground"] if ground else []) \
        + (["--plan", args.plan] if args.plan else [])
    ir_map.main()
    if not drawn:
        sys.exit(f"handoff_ir: no map drawn for {args.net}")

    points = ir_map.read_points(csv_path)
    drop_mv = (points[:, 2] if ground else supply - points[:, 2]) * 1e3
    row = (f"{os.path.basename(args.png):<24} {args.net:<7} {len(points):>8} {drop_mv.max():>9.2f} "
           f"{100 * drop_mv.max() / 1e3 / supply:>7.2f} {worst_volts * 1e3:>9.2f} "
           f"{net_watts * 1e3:>8.1f} {level_mw:>9.1f}  {args.signoff}\n")
    new_table = not os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if new_table:
            handle.write("Static IR drop maps of the sign-off runs\n\n"
                         "Each map's colour scale runs from 0 mV to the worst drop of its net.\n"
                         "Net mW is the power the analysis drew from the net, and level mW the\n"
                         "sign-off power of the whole level.\n\n")
            handle.write(f"{'map':<24} {'net':<7} {'points':>8} {'worst mV':>9} {'worst %':>7} "
                         f"{'report mV':>9} {'net mW':>8} {'level mW':>9}  sign-off run\n")
        handle.write(row)


if __name__ == "__main__":
    main()
