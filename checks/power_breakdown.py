#!/usr/bin/env python3
"""Standard-cell power of the workload and idle runs by group and region, on the
idle-power check's design, corner and activity."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402

GROUPS = [
    ("trunk", "Clock trunk (planned buffers)"),
    ("gate_regional", "Regional gates (6)"),
    ("gate_leaf_top", "Leaf clock gates, top"),
    ("gate_leaf_partition", "Leaf clock gates, partitions"),
    ("tree_partition_lines", "Regional tree, top lines to the partitions"),
    ("tree_maps", "Regional tree, maps"),
    ("tree_est", "Regional tree, estimator and loop"),
    ("tree_ungated", "Tree, ungated core_clk branch"),
    ("tree_other_clocks", "Trees of l1_clk, l5_clk and host_clk"),
    ("tree_partition", "Regional tree, inside the partitions"),
    ("padding_delay", "Padding, delay stages"),
    ("padding_end", "Padding, chain end buffers"),
    ("flop_clock_pins", "Flop clock pins"),
    ("registers", "Registers (rest of sequential)"),
    ("combinational", "Combinational"),
]
CLOCK_GROUPS = [key for key, _ in GROUPS[:12]]
REGIONS = [
    ("u_ch0", "Partition u_ch0"),
    ("u_ch1", "Partition u_ch1"),
    ("u_ch2", "Partition u_ch2"),
    ("u_ch3", "Partition u_ch3"),
    ("maps", "Maps (map_unit, skid stage, readout core side)"),
    ("est", "Estimator and loop"),
    ("ungated", "Ungated top (trunk included)"),
]


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_breakdown(path):
    """Design totals and per-group, per-region sums in mW from the sta report."""
    design = None
    count = 0
    groups = dict.fromkeys([key for key, _ in GROUPS] + ["sram"], 0.0)
    regions = {key: 0.0 for key, _ in REGIONS}
    partition_sram = dict.fromkeys(["u_ch0", "u_ch1", "u_ch2", "u_ch3"], 0.0)
    partition_inner = dict.fromkeys(partition_sram, 0.0)
    cells = dict.fromkeys(groups, 0)
    clock_drift = 0.0
    clock_excess = 0.0
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "design":
                design = [float(value) * 1e3 for value in fields[1:]]
                if len(design) != 24:
                    raise idle_power.CheckError(f"{path}:{number}: design line has {len(design)} figures")
            elif fields[0] == "held":
                continue
            elif fields[0] == "cell":
                if len(fields) not in (10, 11):
                    raise idle_power.CheckError(f"{path}:{number}: cell line not understood")
                name, _, group, region = fields[1:5]
                internal, switching, leakage, total, clock_pin = (float(v) * 1e3 for v in fields[5:10])
                if group not in groups and group != "register":
                    raise idle_power.CheckError(f"{path}:{number}: {name} in no group ({group})")
                if region not in regions:
                    raise idle_power.CheckError(f"{path}:{number}: {name} in no region ({region})")
                count += 1
                if group == "sram":
                    groups["sram"] += total
                    cells["sram"] += 1
                    if region in partition_sram:
                        partition_sram[region] += total
                    continue
                if group == "register":
                    # duties are read back at three decimals, which moves a quiet
                    # register's clock-pin figure slightly above its whole internal power (at most 10 nW)
                    if clock_pin > internal * 1.001 + 1e-5:
                        raise idle_power.CheckError(f"{path}:{number}: {name} clock pin above its internal power")
                    clock_excess += max(0.0, clock_pin - internal)
                    groups["flop_clock_pins"] += clock_pin
                    groups["registers"] += total - clock_pin
                    cells["registers"] += 1
                else:
                    groups[group] += total
                    cells[group] += 1
                if len(fields) == 11:
                    clock_drift += abs(float(fields[10]) * 1e3 - total)
                regions[region] += total
                if name.startswith(region + "/"):
                    partition_inner[region] += total
            elif fields[0] == "end":
                end = int(fields[1])
            else:
                raise idle_power.CheckError(f"{path}:{number}: line not understood")
    if design is None:
        raise idle_power.CheckError(f"{path}: no design totals")
    if end is None:
        raise idle_power.CheckError(f"{path}: no end line, the report is cut short")
    if end != count:
        raise idle_power.CheckError(f"{path}: {count} cells read, {end} reported")
    return design, groups, regions, (partition_sram, partition_inner), cells, (clock_drift, clock_excess)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--channel-spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "ACTIVITY"))
    parser.add_argument("--reports", action="store_true", help="read the sta reports already in --work")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    results = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        for name, activity in args.run:
            report = os.path.join(os.path.abspath(args.work), f"{name}_breakdown.txt")
            log = os.path.join(args.work, f"{name}_breakdown.log")
            if not args.reports:
                for path in [args.top_netlist, args.channel_netlist, args.sdc, args.top_spef,
                             args.channel_spef, activity] + args.liberty:
                    if not os.path.isfile(path):
                        raise idle_power.CheckError(f"cannot read {path}")
                environment = dict(os.environ)
                environment.update({
                    "POWER_LIBERTY": " ".join(os.path.abspath(path) for path in args.liberty),
                    "POWER_TOP_NETLIST": os.path.abspath(args.top_netlist),
                    "POWER_CHANNEL_NETLIST": os.path.abspath(args.channel_netlist),
                    "POWER_SDC": os.path.abspath(args.sdc),
                    "POWER_TOP_SPEF": os.path.abspath(args.top_spef),
                    "POWER_CHANNEL_SPEF": os.path.abspath(args.channel_spef),
                    "POWER_ACTIVITY": os.path.abspath(activity),
                    "POWER_PARASITICS": os.path.join(os.path.abspath(args.work), f"{name}_parasitics.txt"),
                    "POWER_BREAKDOWN": report,
                })
                if os.path.exists(report):
                    os.remove(report)
                idle_power.run(["sta", "-threads", str(args.threads), "-exit",
                                os.path.join(idle_power.CHECKS, "power_breakdown.tcl")],
                               log, 3600, env=environment)
            with open(log) as handle:
                text = handle.read()

            # the idle-power check's own figure, parsed by its own code from this session
            check_figure, _ = idle_power.standard_cell_power(text, log)
            design, groups, regions, partition_sram, cells, drift = read_breakdown(report)
            total, macro, pad = design[3], design[19], design[23]
            cells_total = total - macro - pad
            # the check's json has six significant digits
            if abs(cells_total - check_figure) > 0.002:
                raise idle_power.CheckError(f"{name}: the check's figure {check_figure:.3f} mW is not "
                                            f"the design total {cells_total:.3f} mW")
            summed = sum(value for key, value in groups.items() if key != "sram")
            error = 100.0 * (summed - cells_total) / cells_total
            print(f"{name}: {sum(cells.values())} cells, groups sum to {summed:.3f} mW, design {cells_total:.3f} mW "
                  f"({error:+.3f}%), idle-power check figure {check_figure:.3f} mW")
            if abs(error) > args.tolerance_pct:
                raise idle_power.CheckError(f"{name}: groups sum to {summed:.3f} mW against {cells_total:.3f} mW, "
                                            f"{error:+.3f}%, at most {args.tolerance_pct}% allowed")
            region_sum = sum(regions.values())
            if abs(region_sum - summed) > 1e-6 * summed:
                raise idle_power.CheckError(f"{name}: regions sum to {region_sum:.3f} mW, groups to {summed:.3f} mW")
            clock = sum(groups[key] for key in CLOCK_GROUPS)
            sequential = groups["flop_clock_pins"] + groups["registers"]
            print(f"{name}: against OpenSTA's groups: clock network {clock:.3f} / {design[15]:.3f} mW, "
                  f"sequential {sequential:.3f} / {design[7]:.3f} mW, combinational "
                  f"{groups['combinational']:.3f} / {design[11]:.3f} mW, SRAM {groups['sram']:.3f} / {macro:.3f} mW")
            print(f"{name}: in the held pass, clock-network cells move by {drift[0]:.4f} mW, and registers' "
                  f"clock pins exceed their internal power by {drift[1]:.4f} mW in all")
            results[name] = (cells_total, groups, regions, partition_sram, cells)
    except idle_power.CheckError as error:
        fail(str(error))

    names = [name for name, _ in args.run]
    base = results[names[0]][0]
    header = "".join(f"  {name:>9} mW  {'%':>5}" for name in names)
    print(f"\n{'group':<44}{header}")
    for key, label in GROUPS + [("sram", "SRAM macros (aside)")]:
        row = "".join(f"  {results[name][1][key]:12.3f}  {100 * results[name][1][key] / base:5.1f}" for name in names)
        print(f"{label:<44}{row}")
    print(f"{'Standard cells':<44}" + "".join(f"  {results[name][0]:12.3f}  {100 * results[name][0] / base:5.1f}"
                                             for name in names))
    print(f"\n{'region':<44}{header}")
    for key, label in REGIONS:
        row = "".join(f"  {results[name][2][key]:12.3f}  {100 * results[name][2][key] / base:5.1f}" for name in names)
        print(f"{label:<44}{row}")
    print()
    for key in ("u_ch0", "u_ch1", "u_ch2", "u_ch3"):
        row = ", ".join(f"{name} {results[name][3][1][key]:.3f} + {results[name][3][0][key]:.3f} SRAM = "
                        f"{results[name][3][1][key] + results[name][3][0][key]:.3f} mW" for name in names)
        print(f"{key} inside the partition, with its own SRAMs: {row}")
    print(f"PASS power_breakdown: every cell in one group and one region, groups within "
          f"{args.tolerance_pct}% of the design total in each run")


if __name__ == "__main__":
    main()
