#!/usr/bin/env python3
# ============================================================================
# check_clock_arrivals.py : macro clock advance and spare flop arrivals
# ============================================================================
import argparse
import sys

# ---------------------------------------------------------------- design
TWO_PORT_PINS = ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK")
ONE_PORT_PINS = ("A_CLK", "A_BIST_CLK")

MACROS = {
    "u_core.u_photon0.u_hist.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_core.u_photon0.u_wgt.u_macro": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_core.u_photon1.u_hist.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_core.u_photon1.u_wgt.u_macro": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_core.u_update.u_pat.u_macro": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_core.u_corr.u_acc0.u_macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_core.u_corr.u_acc1.u_macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_core.u_corr.u_acc2.u_macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_core.u_corr.u_hst.u_macro": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}

MODE = "func"
CLOCK = "clk_core"
GROUPS = ("launch", "capture", "both")
CLOSING = ["CLOCK", "ARRIVALS", "COMPLETE"]

# Figures are written to 1 ps, so a figure recomputed from two others may
# differ from the written one by up to 1 ps.
ROUNDING = 0.0015


class InputError(Exception):
    pass


def clock_pins(cell):
    return TWO_PORT_PINS if "_2P_" in cell else ONE_PORT_PINS


# ---------------------------------------------------------------- parsing
class Report:
    """One corner's report, read line by line. Every line must take its
    expected form at its place, or the report is refused."""

    def __init__(self, path):
        self.path = path
        self.header = None
        self.macros = {}
        self.spares = {}
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read report {path}: {error.strerror}")

        state = "header"
        macro = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            self.number = number
            self.line = line
            if state == "done":
                raise self.unparsed("text after the closing line")
            if state == "header":
                self.read_header(words)
                state = "macros_section"
            elif state == "macros_section":
                self.expect(words == ["section", "macros"], "'section macros'")
                state = "macros"
            elif state == "macros":
                if words[:2] == ["end", "macros"]:
                    if macro is not None:
                        self.finish_macro(macro)
                        macro = None
                    self.read_end(words, len(self.macros))
                    state = "spares_section"
                elif words[0] == "macro":
                    if macro is not None:
                        self.finish_macro(macro)
                    macro = self.read_macro(words)
                elif macro is None:
                    raise self.unparsed("a 'macro' line or 'end macros'")
                elif words[0] == "pin":
                    self.expect(not macro["groups"] and not macro["advance"], "a pin line after the macro line")
                    self.read_pin(macro, words)
                elif words[0] in GROUPS:
                    self.read_group(macro, words)
                elif words[0] == "advance":
                    self.read_advance(macro, words)
                else:
                    raise self.unparsed("a pin, group or advance line")
            elif state == "spares_section":
                self.expect(words == ["section", "spares"], "'section spares'")
                state = "spares"
            elif state == "spares":
                if words[:2] == ["end", "spares"]:
                    self.read_end(words, len(self.spares))
                    state = "closing"
                else:
                    self.read_spare(words)
            elif state == "closing":
                self.expect(words == CLOSING, "the closing line")
                state = "done"

        if state != "done":
            raise InputError(f"{path}: cut off, the report ends before its closing line "
                             f"'{' '.join(CLOSING)}'")

    # ------------------------------------------------------------ helpers
    def unparsed(self, expected):
        return InputError(f"{self.path}:{self.number}: unparsed line (expected {expected}): "
                          f"'{self.line.strip()}'")

    def expect(self, condition, expected):
        if not condition:
            raise self.unparsed(expected)

    def fields(self, words, keys):
        """Values of a line of the form KEY VALUE KEY VALUE ..."""
        self.expect(len(words) == 2 * len(keys) and words[0::2] == list(keys),
                    "fields " + " ".join(keys))
        return words[1::2]

    def figure(self, word, empty=False):
        if empty and word == "-":
            return None
        try:
            value = float(word)
        except ValueError:
            raise self.unparsed("a figure in ns")
        self.expect(value == value and abs(value) < 1.0e6, "a finite figure in ns")
        return value

    def count(self, word):
        self.expect(word.isdigit(), "a count")
        return int(word)

    def read_header(self, words):
        self.expect(words[:2] == ["CLOCK", "ARRIVALS"], "the 'CLOCK ARRIVALS' title line")
        stage, corner, mode, clock, radius = self.fields(words[2:],
                                                         ("stage", "corner", "mode", "clock", "radius_um"))
        self.header = {"stage": stage, "corner": corner, "mode": mode, "clock": clock,
                       "radius": self.figure(radius)}

    def read_end(self, words, found):
        self.expect(len(words) == 3, "'end SECTION COUNT'")
        declared = self.count(words[2])
        if declared != found:
            raise InputError(f"{self.path}:{self.number}: section declares {declared} entries, "
                             f"{found} were read")

    def read_macro(self, words):
        self.expect(len(words) == 4 and words[2] == "cell", "'macro NAME cell CELL'")
        name = words[1]
        if name in self.macros:
            raise InputError(f"{self.path}:{self.number}: macro {name} is listed twice")
        macro = {"cell": words[3], "pins": {}, "groups": {}, "advance": {}, "line": self.number}
        self.macros[name] = macro
        return macro

    def read_pin(self, macro, words):
        self.expect(len(words) >= 2, "'pin NAME late T early T'")
        late, early = self.fields(words[2:], ("late", "early"))
        self.expect(words[1] not in macro["pins"], "each clock pin once")
        macro["pins"][words[1]] = (self.figure(late), self.figure(early))

    def read_group(self, macro, words):
        group = words[0]
        expected = GROUPS[len(macro["groups"])] if len(macro["groups"]) < len(GROUPS) else None
        self.expect(group == expected and macro["pins"] and not macro["advance"],
                    "groups launch, capture and both in that order after the pins")
        count, low, mean, high, other = self.fields(words[1:], ("count", "min", "mean", "max", "other"))
        count = self.count(count)
        values = [self.figure(word, empty=True) for word in (low, mean, high)]
        empty = [value is None for value in values]
        self.expect(empty == [count == 0] * 3, "figures exactly when the count is above zero")
        macro["groups"][group] = {"count": count, "min": values[0], "mean": values[1], "max": values[2],
                                  "other": self.count(other), "line": self.number}

    def read_advance(self, macro, words):
        self.expect(len(macro["groups"]) == len(GROUPS), "advance lines after the three groups")
        self.expect(len(words) >= 2 and words[1] in macro["pins"] and words[1] not in macro["advance"],
                    "one advance line for each clock pin listed")
        values = self.fields(words[2:], GROUPS)
        macro["advance"][words[1]] = {group: self.figure(word, empty=True)
                                      for group, word in zip(GROUPS, values)}
        macro["advance"][words[1]]["line"] = self.number

    def finish_macro(self, macro):
        if len(macro["groups"]) != len(GROUPS) or set(macro["advance"]) != set(macro["pins"]):
            raise InputError(f"{self.path}:{macro['line']}: macro block without its pins, "
                             f"three groups and an advance line for each pin")

    def read_spare(self, words):
        self.expect(len(words) >= 2 and words[0] == "spare",
                    "'spare NAME clock C arrival T near N mean T difference T' or 'end spares'")
        clock, arrival, near, mean, difference = self.fields(
            words[2:], ("clock", "arrival", "near", "mean", "difference"))
        name = words[1]
        self.expect(name not in self.spares, "each spare flop once")
        spare = {"clock": None if clock == "-" else clock,
                 "arrival": self.figure(arrival, empty=True), "near": self.count(near),
                 "mean": self.figure(mean, empty=True), "difference": self.figure(difference, empty=True),
                 "line": self.number}
        self.expect((spare["clock"] is None) == (spare["arrival"] is None), "an arrival exactly with a clock")
        has_mean = spare["near"] > 0 and spare["arrival"] is not None
        self.expect((spare["mean"] is not None) == (spare["near"] > 0)
                    and (spare["difference"] is not None) == has_mean,
                    "a mean exactly with registers near, a difference exactly with both")
        self.spares[name] = spare


# ---------------------------------------------------------------- checks
def consistency(report):
    """Figures that follow from others in the same report."""
    problems = []
    for name, macro in report.macros.items():
        groups = macro["groups"]
        for group, figures in groups.items():
            if figures["count"] and not figures["min"] <= figures["mean"] <= figures["max"]:
                problems.append(f"{report.path}:{figures['line']}: {name} {group} mean outside its min and max")
        launch, capture, both = (groups[group]["count"] for group in GROUPS)
        if not max(launch, capture) <= both <= launch + capture:
            problems.append(f"{report.path}:{groups['both']['line']}: {name} counts both {both} "
                            f"from launch {launch} and capture {capture}")
        for pin, advance in macro["advance"].items():
            late = macro["pins"][pin][0]
            for group in GROUPS:
                mean = groups[group]["mean"]
                value = advance[group]
                if (mean is None) != (value is None) or (
                        value is not None and abs(value - (mean - late)) > ROUNDING):
                    problems.append(f"{report.path}:{advance['line']}: {name}/{pin} {group} advance "
                                    f"is not the registers' mean less the pin's arrival")
    for name, spare in report.spares.items():
        if spare["difference"] is not None and \
                abs(spare["difference"] - (spare["arrival"] - spare["mean"])) > ROUNDING:
            problems.append(f"{report.path}:{spare['line']}: {name} difference is not its arrival "
                            f"less the mean")
    return problems


def check_header(report, corner):
    header = report.header
    problems = []
    if header["corner"] != corner:
        problems.append(f"{report.path}: corner {header['corner']}, given as the {corner} report")
    if header["mode"] != MODE:
        problems.append(f"{report.path}: mode {header['mode']}, expected {MODE}")
    if header["clock"] != CLOCK:
        problems.append(f"{report.path}: clock {header['clock']}, expected {CLOCK}")
    return problems


def check_macros(report, corner, failed):
    problems = []
    for name, cell in MACROS.items():
        before = len(problems)
        macro = report.macros.get(name)
        if macro is None:
            problems.append(f"macro {name} missing from the {corner} report")
        elif macro["cell"] != cell:
            problems.append(f"macro {name} is {macro['cell']} in the {corner} report, expected {cell}")
        else:
            for pin in clock_pins(cell):
                if pin not in macro["pins"]:
                    problems.append(f"clock pin {name}/{pin} missing from the {corner} report")
            for pin in macro["pins"]:
                if pin not in clock_pins(cell):
                    problems.append(f"clock pin {name}/{pin} of the {corner} report is no clock pin of {cell}")
        if len(problems) > before:
            failed.add(name)
    for name in report.macros:
        if name not in MACROS:
            problems.append(f"macro {name} of the {corner} report is not one of the nine")
    return problems


def check_advance(report, corner, band, failed):
    """The advance against both register groups together at every clock pin:
    within the band at the slow corner, above zero at the fast one. A macro
    gives one line, with its worst pin."""
    problems = []
    for name in MACROS:
        macro = report.macros.get(name)
        if macro is None:
            continue
        if macro["groups"]["both"]["count"] == 0:
            problems.append(f"macro {name} has no registers of {CLOCK} in the {corner} report")
            failed.add(name)
            continue
        if band is None:
            outside = {pin: -advance["both"] for pin, advance in macro["advance"].items()
                       if advance["both"] <= 0.0}
            rule = "is not positive"
        else:
            outside = {pin: max(band[0] - advance["both"], advance["both"] - band[1])
                       for pin, advance in macro["advance"].items()
                       if not band[0] <= advance["both"] <= band[1]}
            rule = f"outside {band[0]:.3f} to {band[1]:.3f} ns"
        if outside:
            pin = max(outside, key=outside.get)
            problems.append(f"{corner} advance of {name} {macro['advance'][pin]['both']:.3f} ns at {pin} "
                            f"{rule} ({len(outside)} of {len(macro['advance'])} clock pins)")
            failed.add(name)
    return problems


def check_spares(slow, fast, window, spares_required):
    problems = []
    if not slow.spares and spares_required:
        problems.append("no spare flop in the slow report")
    if set(slow.spares) != set(fast.spares):
        problems.append(f"spare flops differ between the corners ({len(slow.spares)} slow, {len(fast.spares)} fast)")
    radius = slow.header["radius"]
    for name, spare in sorted(slow.spares.items()):
        if spare["clock"] is None:
            problems.append(f"spare flop {name} has no clock")
        elif spare["near"] == 0:
            problems.append(f"spare flop {name} has no register of {spare['clock']} within {radius:.1f} um")
        elif abs(spare["difference"]) > window:
            side = "early" if spare["difference"] < 0 else "late"
            problems.append(f"spare flop {name} {abs(spare['difference']):.3f} ns {side} against "
                            f"{spare['near']} registers within {radius:.1f} um (window +-{window:.3f} ns)")
    return problems


# ---------------------------------------------------------------- table
def advance_range(report, name, index):
    macro = report.macros.get(name)
    if macro is None or macro["groups"]["both"]["count"] == 0:
        return "-"
    values = [advance["both"] for advance in macro["advance"].values()]
    return "%.3f" % (min(values) if index == 0 else max(values))


def table(slow, fast, failed, window):
    lines = ["Advance in ns: the registers' mean clock arrival less the macro clock pin's,",
             "least and largest over the macro's clock pins, both register groups together.",
             "",
             "%-34s %9s %9s %9s %9s  %s" % ("Macro", "Registers", "Slow min", "Slow max", "Fast min", "Result")]
    for name in MACROS:
        macro = slow.macros.get(name)
        registers = macro["groups"]["both"]["count"] if macro else "-"
        lines.append("%-34s %9s %9s %9s %9s  %s" % (
            name, registers, advance_range(slow, name, 0), advance_range(slow, name, 1),
            advance_range(fast, name, 0), "FAIL" if name in failed else "PASS"))
    lines.append("")

    measured = [(name, spare) for name, spare in slow.spares.items() if spare["difference"] is not None]
    outside = [name for name, spare in measured if abs(spare["difference"]) > window]
    if measured:
        name, spare = max(measured, key=lambda item: abs(item[1]["difference"]))
        lines.append("Spare flops at the slow corner: %d, %d outside +-%.3f ns, worst %s %+.3f ns "
                     "against %d registers within %.1f um"
                     % (len(slow.spares), len(outside), window, name, spare["difference"], spare["near"],
                        slow.header["radius"]))
    else:
        lines.append("Spare flops at the slow corner: %d, none measured against registers near it"
                     % len(slow.spares))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Macro clock advance and spare flop arrivals of two corners.")
    parser.add_argument("--slow", required=True, help="report of the slow corner")
    parser.add_argument("--fast", required=True, help="report of the fast corner")
    parser.add_argument("--advance-min", type=float, default=0.6, help="least slow advance, ns")
    parser.add_argument("--advance-max", type=float, default=1.0, help="largest slow advance, ns")
    parser.add_argument("--spare-window", type=float, default=0.4,
                        help="spare flop arrival against the registers near it, +- ns")
    parser.add_argument("--no-spares", action="store_true", help="accept a layout without spare flops")
    parser.add_argument("--table", help="file for a copy of the output")
    args = parser.parse_args()

    lines = []
    try:
        slow = Report(args.slow)
        fast = Report(args.fast)
    except InputError as error:
        problems = [str(error)]
    else:
        problems = consistency(slow) + consistency(fast)
        problems += check_header(slow, "slow") + check_header(fast, "fast")
        if slow.header["stage"] != fast.header["stage"]:
            problems.append(f"stage {slow.header['stage']} at the slow corner, {fast.header['stage']} at the fast")
        failed = set()
        problems += check_macros(slow, "slow", failed) + check_macros(fast, "fast", failed)
        problems += check_advance(slow, "slow", (args.advance_min, args.advance_max), failed)
        problems += check_advance(fast, "fast", None, failed)
        problems += check_spares(slow, fast, args.spare_window, not args.no_spares)
        lines += table(slow, fast, failed, args.spare_window)
        lines.append("")

    lines += ["FAIL " + problem for problem in problems]
    if problems:
        lines.append("CLOCK ARRIVALS FAIL: %d problem%s" % (len(problems), "" if len(problems) == 1 else "s"))
    else:
        lines.append("CLOCK ARRIVALS PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.table:
        with open(args.table, "w") as output:
            output.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
