#!/usr/bin/env python3
# ============================================================================
# power_summary.py : idle and partial-load cell power against full load
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import saif_pins  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ENABLE_PINS = ("A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN")
FE_PERIOD_NS = 20.0

# Photon rates in Mcps that each window must carry, per detector: the
# specification's full load, one detector at 5 Mcps, and no photons.
RATES = {
    "full":    ((16.0, 24.0), (16.0, 24.0)),
    "idle":    ((0.0, 0.0), (0.0, 0.0)),
    "partial": ((4.0, 6.0), (0.0, 0.0)),
}


def read_power_log(path):
    """Group totals in mW, pin coverage and the kind of parasitics."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    groups = {}
    for group in GROUPS:
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
        if not match:
            raise ValueError("%s has no %s row in its power report" % (path, group))
        groups[group] = float(match.group(4)) * 1000.0
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise ValueError("%s does not report the activity annotation" % path)
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    coverage = 100.0 * int(annotated.group(1)) / max(pins, 1)
    extracted = "POWER parasitics extracted" in text
    if not extracted and "POWER parasitics estimated" not in text:
        raise ValueError("%s does not say how its parasitics were found" % path)
    return groups, coverage, extracted


def photon_rates(saif, scope):
    """Photons per microsecond on each detector input, from the time that
    fe_valid was high in the window."""
    header, nets = saif_pins.read_scope(saif, scope)
    duration = [int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION")]
    if not duration or duration[0] <= 0:
        raise ValueError("%s gives no duration" % saif)
    rates = []
    for detector in (0, 1):
        entry = nets.get("fe_valid[%d]" % detector)
        if entry is None:
            raise ValueError("%s has no fe_valid[%d] in %s" % (saif, detector, scope))
        time_high = int(re.search(r"\(T1 (\d+)\)", entry).group(1))
        rates.append(time_high / (FE_PERIOD_NS * 1000.0) / (duration[0] / 1.0e6))
    return rates


def enabled_cycles(saif, scope, netlist_path, period_ns):
    """Clock cycles in which any macro enable was high, from net activity."""
    _, nets = saif_pins.read_scope(saif, scope)
    design = netlist.Design(netlist_path)
    activity = {}
    for name, entry in nets.items():
        activity.setdefault(design.find(name), entry)
    high_ps = 0
    macros = 0
    for cell, name, pins in design.instances:
        if not cell.startswith("RM_IHPSG13"):
            continue
        macros += 1
        for pin in ENABLE_PINS:
            for net in pins.get(pin, []):
                if net.startswith("'"):
                    if net == "'1":
                        raise ValueError("%s/%s is tied high" % (name, pin))
                    continue
                entry = activity.get(net)
                if entry is None:
                    raise ValueError("no activity for %s/%s" % (name, pin))
                time_high = int(re.search(r"\(T1 (\d+)\)", entry).group(1))
                time_unknown = int(re.search(r"\(TX (\d+)\)", entry).group(1))
                high_ps += time_high + time_unknown
    if macros == 0:
        raise ValueError("%s holds no SRAM macro" % netlist_path)
    return high_ps / (period_ns * 1000.0), macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="power log of the workload window")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--windows", nargs=3, metavar=("FULL", "IDLE", "PARTIAL"),
                        help="window files of the three runs, with their bench status")
    parser.add_argument("--saifs", nargs=3, metavar=("FULL", "IDLE", "PARTIAL"),
                        help="net activity of the three windows")
    parser.add_argument("--scope", default="flcs_tb/dut")
    parser.add_argument("--bench-scope", default="flcs_tb")
    parser.add_argument("--netlist")
    parser.add_argument("--period-ns", type=float, default=8.333)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=50.0)
    parser.add_argument("--coverage-limit", type=float, default=95.0)
    parser.add_argument("--source", default="", help="database and windows, for the report")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        runs = {name: read_power_log(path) for name, path in
                (("full", args.full), ("idle", args.idle), ("partial", args.partial))}
        rates = {}
        memory_cycles, macros = None, 0
        if args.saifs:
            for name, path in zip(("full", "idle", "partial"), args.saifs):
                rates[name] = photon_rates(path, args.bench_scope)
            memory_cycles, macros = enabled_cycles(args.saifs[1], args.scope, args.netlist, args.period_ns)
        windows = {}
        for name, path in zip(("full", "idle", "partial"), args.windows or []):
            with open(path) as handle:
                start_ps, end_ps, status = handle.read().split()
            windows[name] = ((int(end_ps) - int(start_ps)) / 1.0e6, status)
    except (OSError, ValueError) as error:
        print("MEASURE power FAIL: cannot read the runs: %s" % error)
        return 1

    cell_mw = {name: groups["Total"] - groups["Macro"] - groups["Pad"] for name, (groups, _, _) in runs.items()}
    problems = []
    if cell_mw["full"] <= 0.0:
        problems.append("full-load cell power is %.3f mW" % cell_mw["full"])
        ratio = {"idle": float("inf"), "partial": float("inf")}
    else:
        ratio = {name: 100.0 * cell_mw[name] / cell_mw["full"] for name in ("idle", "partial")}
    if ratio["idle"] > args.idle_limit:
        problems.append("idle %.1f %% > %.0f %%" % (ratio["idle"], args.idle_limit))
    if ratio["partial"] > args.partial_limit:
        problems.append("partial %.1f %% > %.0f %%" % (ratio["partial"], args.partial_limit))
    for name, (_, coverage, _) in runs.items():
        if coverage < args.coverage_limit:
            problems.append("%s activity covers %.1f %% of pins" % (name, coverage))
    for name, (_, status) in windows.items():
        if status != "PASS":
            problems.append("the %s bench run fails on the netlist" % name)
    if not windows:
        problems.append("bench status of the runs not given")
    for name, measured in rates.items():
        for detector, (rate, (low, high)) in enumerate(zip(measured, RATES[name])):
            if not low - 0.05 <= rate <= high + 0.05:
                problems.append("%s window carries %.2f Mcps on detector %d, not %g to %g"
                                % (name, rate, detector, low, high))
    if not rates:
        problems.append("photon rates not checked")
    if memory_cycles is None:
        problems.append("idle memory accesses not counted")
    elif memory_cycles > 0.5:
        problems.append("macros enabled in %.0f idle cycles" % memory_cycles)

    estimate = not all(extracted for _, _, extracted in runs.values())
    if args.report:
        with open(args.report, "w") as report:
            report.write("source  %s\n" % args.source)
            report.write("parasitics  %s\n\n" % ("estimated (figures are estimates)" if estimate else "extracted"))
            report.write("%-10s" % "run" + "".join("%15s" % group for group in GROUPS) + "%15s%10s%10s\n"
                         % ("cells mW", "share", "pins"))
            for name, (groups, coverage, _) in runs.items():
                share = 100.0 if name == "full" else ratio[name]
                report.write("%-10s" % name + "".join("%15.4f" % groups[group] for group in GROUPS)
                             + "%15.4f%9.1f%%%9.1f%%\n" % (cell_mw[name], share, coverage))
            for name, (length_us, status) in windows.items():
                report.write("\n%-10s window %8.1f us, bench %s" % (name, length_us, status))
                if name in rates:
                    report.write(", photons %.2f and %.2f Mcps" % tuple(rates[name]))
            report.write("\n")
            if memory_cycles is not None:
                report.write("\nidle macro enable cycles  %.1f over %d macros\n" % (memory_cycles, macros))

    verdict = "FAIL" if problems else "PASS"
    detail = "idle %.1f %%, partial %.1f %% of full load" % (ratio["idle"], ratio["partial"])
    if problems:
        detail += "; " + "; ".join(problems)
    print("MEASURE power %s: %s (cells %.3f / %.3f / %.3f mW full / idle / partial, idle macro cycles %s%s)"
          % (verdict, detail, cell_mw["full"], cell_mw["idle"], cell_mw["partial"],
             "not counted" if memory_cycles is None else "%.0f" % memory_cycles,
             ", estimate" if estimate else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
