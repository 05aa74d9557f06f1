#!/usr/bin/env python3
"""Idle standard-cell power against the workload's, from the top testbench's
+test=idle and +test=workload runs on the flat netlists."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
SCOPE = "power_trace/bench/dut"

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
FIELDS = ("T0", "T1", "TZ", "TX", "TC")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL idle_power_ratio: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")
    with open(log) as handle:
        return handle.read()


# SAIF

def parse_saif(path):
    """Duration, time unit in ps, and tree of instances and nets of a SAIF file."""
    def tokens():
        with open(path) as handle:
            for line in handle:
                yield from TOKEN.findall(line)

    stream = tokens()
    duration = None
    unit_ps = None
    root = {"nets": {}, "inst": {}}
    stack = []
    node = root
    depth = 0
    section = None
    for token in stream:
        if token == "(":
            depth += 1
            key = next(stream)
            if key == "DURATION":
                duration = int(next(stream))
            elif key == "TIMESCALE":
                text = ""
                item = next(stream)
                while item != ")":
                    text += item
                    item = next(stream)
                depth -= 1
                found = re.fullmatch(r"(1|10|100)(fs|ps|ns|us)", text)
                if not found:
                    raise CheckError(f"{path}: TIMESCALE {text} not understood")
                unit_ps = int(found.group(1)) * UNITS_PS[found.group(2)]
            elif key == "INSTANCE":
                name = next(stream).replace("\\", "")
                child = node["inst"].setdefault(name, {"nets": {}, "inst": {}})
                stack.append((node, depth))
                node = child
            elif key in ("NET", "PORT"):
                section = depth
            elif section is not None and depth == section + 1:
                values = dict.fromkeys(FIELDS, 0)
                inner = 1
                field = None
                while inner:
                    item = next(stream)
                    if item == "(":
                        inner += 1
                        field = next(stream)
                    elif item == ")":
                        inner -= 1
                    elif field in values:
                        values[field] = int(item)
                depth -= 1
                node["nets"][key.replace("\\", "")] = [values[f] for f in FIELDS]
        elif token == ")":
            if section is not None and depth == section:
                section = None
            if stack and stack[-1][1] == depth:
                node, _ = stack.pop()
            depth -= 1
    if duration is None or unit_ps is None:
        raise CheckError(f"{path}: no DURATION or TIMESCALE")
    return duration, unit_ps, root


def flatten(node, prefix, out):
    for name, values in node["nets"].items():
        out[prefix + name] = values
    for name, child in node["inst"].items():
        flatten(child, prefix + name + "/", out)


def window_activity(start_file, end_file):
    """Density (per ns) and duty of every net over the window between two SAIF
    files that the same run wrote from time 0."""
    start_time, start_unit, start_tree = parse_saif(start_file)
    end_time, end_unit, end_tree = parse_saif(end_file)
    if start_unit != end_unit:
        raise CheckError("the two SAIF files have different time units")
    window = end_time - start_time
    if window <= 0:
        raise CheckError(f"empty window between {start_file} and {end_file}")
    early, late = {}, {}
    for tree, out in ((start_tree, early), (end_tree, late)):
        node = tree
        for name in SCOPE.split("/"):
            if name not in node["inst"]:
                raise CheckError(f"no scope {SCOPE} in the SAIF files")
            node = node["inst"][name]
        flatten(node, "", out)
    window_ns = window * end_unit / 1000.0
    activity = {}
    for name, values in late.items():
        before = early.get(name, [0] * len(FIELDS))
        t0, t1, tz, tx, tc = (values[i] - before[i] for i in range(len(FIELDS)))
        if min(t0, t1, tz, tx, tc) < 0:
            raise CheckError(f"net {name} counts less at the window's end than at its start")
        known = t0 + t1
        activity[name] = (tc / window_ns, t1 / known if known else 0.0)
    return window_ns, activity


# Annotation

def sequential_cells(liberty_files):
    cells = set()
    for path in liberty_files:
        current = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    current = found.group(1)
                elif current and re.match(r'\s*(ff|latch|ff_bank|latch_bank)\s*\(', line):
                    cells.add(current)
    return cells


def annotate(activity, nets_file, sequential, clocks, partitions, out_file):
    """Write set_power_activity for every driver whose net has a name in the
    simulation, and count what was matched."""
    # Synthesis flattens an unpacked array into one vector, element after element.
    # Each of its bits takes the mean activity of that bit position over the
    # elements, which holds whichever way round the elements were laid out.
    arrays = {}
    for name, values in activity.items():
        found = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", name)
        if found:
            arrays.setdefault(found.group(1), {})[(int(found.group(2)), int(found.group(3)))] = values
    array_bits = {}
    for base, bits in arrays.items():
        elements = sorted({element for element, _ in bits})
        width = max(bit for _, bit in bits) + 1
        if len(bits) != len(elements) * width:
            continue
        for bit in range(width):
            column = [bits[(element, bit)] for element in elements]
            mean = (sum(v[0] for v in column) / len(column), sum(v[1] for v in column) / len(column))
            for index in range(len(elements)):
                array_bits[f"{base}[{index * width + bit}]"] = mean

    def lookup(net):
        name = net.replace("\\", "").replace(".", "/")
        values = activity.get(name)
        return values if values is not None else array_bits.get(name)

    drivers = {}
    ports = {}
    with open(nets_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "PORT":
                if fields[1] not in clocks:
                    ports[fields[1]] = activity.get(fields[1].replace("\\", ""))
            elif len(fields) == 3:
                net, pin, cell = fields
                entry = drivers.setdefault(pin, [cell, None])
                # generate blocks and flattened instances are scopes in the
                # simulation and dotted names in the netlist
                if entry[1] is None:
                    entry[1] = lookup(net)
    if not drivers:
        raise CheckError(f"no driven nets in {nets_file}")

    groups = {}
    for pin, (cell, values) in drivers.items():
        if cell not in sequential:
            continue
        head = pin.split("/")[0]
        group = groups.setdefault(head if head in partitions else "top", [0, 0])
        group[1] += 1
        if values is not None:
            group[0] += 1

    with open(out_file, "w") as handle:
        for port, values in ports.items():
            if values is not None:
                handle.write(f"set_power_activity -input_ports {{{port}}} -density {values[0]:.6g} -duty {values[1]:.6g}\n")
        for pin, (_, values) in drivers.items():
            if values is not None:
                handle.write(f"set_power_activity -pins {{{pin}}} -density {values[0]:.6g} -duty {values[1]:.6g}\n")

    levels = {}
    for pin in drivers:
        head = pin.split("/")[0]
        levels[head if head in partitions else "top"] = levels.get(head if head in partitions else "top", 0) + 1

    matched = sum(1 for _, values in drivers.values() if values is not None)
    matched_ports = sum(1 for values in ports.values() if values is not None)
    return {"nets": (matched, len(drivers)), "inputs": (matched_ports, len(ports)), "registers": groups,
            "drivers": levels, "driver_pins": {pin.replace("\\", "") for pin in drivers}}


def check_parasitics(report, drivers, driver_pins, partitions, top_spef, channel_spef, limit_pct):
    """Drivers without full parasitics, by level, from report_parasitic_annotation.
    Outputs left open (dummy clock loads) and the top's inputs are not counted."""
    missing = {}
    with open(report) as handle:
        text = handle.read()
    if not re.search(r"^Found \d+ unannotated drivers", text, re.MULTILINE):
        raise CheckError(f"no parasitic annotation report in {report}")
    for line in text.splitlines():
        # driver pins are indented once, their loads twice
        found = re.match(r"^ (\S+)$", line)
        if found and found.group(1).replace("\\", "") in driver_pins:
            head = found.group(1).split("/")[0]
            level = head if head in partitions else "top"
            missing[level] = missing.get(level, 0) + 1
    lines = []
    for level, total in sorted(drivers.items()):
        given = channel_spef if level in partitions else top_spef
        share = 100.0 * missing.get(level, 0) / total
        lines.append(f"{level} {share:.1f}%" if given else f"{level} none given")
        if given and share > limit_pct:
            raise CheckError(f"{share:.1f}% of the drivers of {level} lack parasitics, at most {limit_pct:.0f}% allowed")
    return "drivers without full parasitics: " + ", ".join(lines)


# Steps

def design_sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = []
    for pattern in design["files"]:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise CheckError(f"design.json names {pattern}, which matches no file")
        sources += found
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    return design, sources, bench


def build_bench(work, threads, sram_models):
    design, sources, bench = design_sources()
    models = [os.path.join(CHECKS, "power_cells.sv")] + sram_models
    trace = os.path.join(CHECKS, "power_trace.sv")
    binary = os.path.join(work, "obj", "Vpower_trace")
    inputs = models + sources + bench + [trace]
    if os.path.exists(binary) and os.path.getmtime(binary) > max(os.path.getmtime(path) for path in inputs):
        return design, binary
    run(["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-DFUNCTIONAL", "--top-module", "power_trace", "-Mdir", os.path.join(work, "obj"),
         "-j", str(threads)] + inputs, os.path.join(work, "build.log"), 1800)
    if not os.path.exists(binary):
        raise CheckError("the bench did not build")
    return design, binary


def simulate(design, binary, work, name, test, start_ns, end_ns):
    """SAIF files up to the window's start and end, from the bench run named test."""
    plusargs = None
    for entry in design["bench"]["plusargs"]:
        if f"+test={test}" in entry.split():
            plusargs = entry.split()
    if plusargs is None:
        raise CheckError(f"design.json has no bench run +test={test}")
    period = design["clocks"][0]["period_ns"]
    files = []
    for stop in (start_ns, end_ns):
        saif = os.path.join(work, f"{name}_{stop:.0f}.saif")
        log = os.path.join(work, f"{name}_{stop:.0f}.log")
        text = run([binary, "+verilator+seed+1"] + plusargs
                   + [f"+period_ns={period}", f"+trace_ns={stop}", f"+trace_file={saif}"], log, 600)
        if "POWER_TRACE saved" not in text:
            raise CheckError(f"the {test} run ended before {stop} ns (log {log})")
        if re.search(r"^(ERROR|BENCH FAIL|%Error)", text, re.MULTILINE):
            raise CheckError(f"the {test} run reported an error before {stop} ns (log {log})")
        files.append(saif)
    return files


def sta(step, work, log, environment, threads):
    env = dict(os.environ)
    env.update(environment)
    env["POWER_STEP"] = step
    return run(["sta", "-threads", str(threads), "-exit", os.path.join(CHECKS, "idle_power.tcl")],
               log, 1800, env=env)


def standard_cell_power(text, log):
    """Total less macros and pads from report_power -format json, in mW."""
    found = re.search(r"^\{\s*\"Sequential\".*?^\}", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise CheckError(f"no power report in {log}")
    groups = json.loads(found.group(0))
    for group in ("Total", "Macro", "Pad", "Sequential", "Combinational", "Clock"):
        if group not in groups:
            raise CheckError(f"no {group} group in the power report of {log}")
    total = groups["Total"]["total"] * 1e3
    macro = groups["Macro"]["total"] * 1e3
    cells = total - macro - groups["Pad"]["total"] * 1e3
    if not cells > 0.0:
        raise CheckError(f"standard-cell power {cells} mW in {log}")
    return cells, macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef", default="", help="parasitics of the top netlist, if any")
    parser.add_argument("--channel-spef", default="", help="parasitics of the channel netlist, if any")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical corner, standard cells first")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--workload", nargs=3, required=True, metavar=("TEST", "FROM_NS", "TO_NS"))
    parser.add_argument("--idle", nargs=3, required=True, metavar=("TEST", "FROM_NS", "TO_NS"))
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-registers-pct", type=float, required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        spefs = [path for path in (args.top_spef, args.channel_spef) if path]
        for path in [args.top_netlist, args.channel_netlist, args.sdc] + spefs + args.liberty + args.sram_models:
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
        os.makedirs(args.work, exist_ok=True)
        design, binary = build_bench(args.work, args.threads, args.sram_models)
        clocks = [clock["port"] for clock in design["clocks"]]

        environment = {
            "POWER_LIBERTY": " ".join(os.path.abspath(path) for path in args.liberty),
            "POWER_TOP_NETLIST": os.path.abspath(args.top_netlist),
            "POWER_CHANNEL_NETLIST": os.path.abspath(args.channel_netlist),
            "POWER_SDC": os.path.abspath(args.sdc),
            "POWER_TOP_SPEF": os.path.abspath(args.top_spef) if args.top_spef else "",
            "POWER_CHANNEL_SPEF": os.path.abspath(args.channel_spef) if args.channel_spef else "",
            "POWER_NETS": os.path.join(os.path.abspath(args.work), "nets.txt"),
        }
        sta("nets", args.work, os.path.join(args.work, "nets.log"), environment, args.threads)
        sequential = sequential_cells(args.liberty)

        power = {}
        for name, (test, start, end) in (("workload", args.workload), ("idle", args.idle)):
            start_ns, end_ns = float(start), float(end)
            saif_start, saif_end = simulate(design, binary, args.work, name, test, start_ns, end_ns)
            window_ns, activity = window_activity(saif_start, saif_end)
            activity_file = os.path.join(os.path.abspath(args.work), f"{name}_activity.tcl")
            counts = annotate(activity, environment["POWER_NETS"], sequential, clocks, args.partitions, activity_file)

            nets, nets_total = counts["nets"]
            inputs, inputs_total = counts["inputs"]
            print(f"{name}: +test={test} from {start_ns / 1000:.1f} to {end_ns / 1000:.1f} us ({window_ns / 1000:.1f} us)")
            print(f"{name}: inputs {inputs} of {inputs_total}, nets {nets} of {nets_total} "
                  f"({100.0 * nets / nets_total:.1f}%) with activity from the run, the rest propagated")
            if inputs != inputs_total:
                raise CheckError(f"{name}: {inputs_total - inputs} inputs without activity from the run")
            if set(counts["registers"]) != set(args.partitions) | {"top"}:
                raise CheckError(f"{name}: registers found in {sorted(counts['registers'])}, "
                                 f"expected top and {' '.join(args.partitions)}")
            for group, (matched, total) in sorted(counts["registers"].items()):
                share = 100.0 * matched / total
                print(f"{name}: registers of {group} {matched} of {total} ({share:.1f}%) with activity from the run")
                if share < args.min_registers_pct:
                    raise CheckError(f"{name}: {share:.1f}% of the registers of {group} have activity from the run, "
                                     f"at least {args.min_registers_pct:.0f}% needed")

            environment["POWER_ACTIVITY"] = activity_file
            environment["POWER_PARASITICS"] = os.path.join(os.path.abspath(args.work), f"{name}_parasitics.txt")
            log = os.path.join(args.work, f"{name}_power.log")
            text = sta("power", args.work, log, environment, args.threads)
            origins = dict(re.findall(r"^([a-z]+)\s+(\d+)$", text, re.MULTILINE))
            if "unannotated" not in origins:
                raise CheckError(f"no activity annotation report in {log}")
            print(f"{name}: pins by origin of their activity: "
                  + ", ".join(f"{origin} {count}" for origin, count in origins.items()))
            print(f"{name}: " + check_parasitics(environment["POWER_PARASITICS"], counts["drivers"], counts["driver_pins"], args.partitions,
                                                  args.top_spef, args.channel_spef, 2.0))
            cells, macro = standard_cell_power(text, log)
            print(f"{name}: standard cells {cells:.3f} mW, SRAM macros {macro:.3f} mW aside")
            power[name] = cells
    except CheckError as error:
        fail(str(error))

    ratio = 100.0 * power["idle"] / power["workload"]
    figure = (f"idle {power['idle']:.3f} mW is {ratio:.1f}% of the workload's {power['workload']:.3f} mW, "
              f"limit {args.limit_pct:.0f}%")
    if ratio > args.limit_pct:
        fail(figure)
    print(f"PASS idle_power_ratio: {figure}")


if __name__ == "__main__":
    main()
