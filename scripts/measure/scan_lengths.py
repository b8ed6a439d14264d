#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : chain lengths for the scan shift simulation
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain record written by the stitching step")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="plusargs file for the simulator")
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            lines = handle.readlines()
        headers = [re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line.strip())
                   for line in lines if line.startswith("chain")]
        # A rising-edge flop that feeds a falling-edge one hands its bit on half
        # a shift cycle early. The stitching puts falling-edge flops at the
        # tail of a chain, where that one link shortens the shift count by one.
        half_cycles = {}
        chain = None
        for line in lines:
            if line.startswith("chain"):
                chain = int(line.split()[1])
                half_cycles[chain] = 0
            elif line.split()[:1] == ["half_cycle"] and chain is not None:
                half_cycles[chain] += 1
        cells = netlist.read_liberty(args.liberty)
        design = netlist.Design(args.netlist)
    except (OSError, ValueError) as error:
        print("MEASURE scan FAIL: cannot read the inputs: %s" % error)
        return 1

    if None in headers or len(headers) != CHAINS:
        print("MEASURE scan FAIL: %s does not list %d chains" % (args.chains, CHAINS))
        return 1
    lengths = {int(match.group(1)): int(match.group(4)) for match in headers}
    for k, match in enumerate(headers):
        if match.group(2) != "scan_in[%d]" % k or match.group(3) != "scan_out[%d]" % k:
            print("MEASURE scan FAIL: chain %d runs from %s to %s" % (k, match.group(2), match.group(3)))
            return 1

    # Spare flops are on no chain until an ECO uses them, so they are
    # counted apart.
    all_flops = [(cell, name) for cell, name, _ in design.instances if cell in cells and cells[cell].kind == "flop"]
    spares = sum(1 for _, name in all_flops if name.lstrip("\\").startswith("spare_"))
    flops = len(all_flops) - spares
    scan_flops = sum(1 for cell, name in all_flops
                     if "SCD" in cells[cell].inputs() and not name.lstrip("\\").startswith("spare_"))
    problems = []
    if sum(lengths.values()) != flops:
        problems.append("the chains hold %d flops, the netlist %d" % (sum(lengths.values()), flops))
    if scan_flops != flops:
        problems.append("%d of %d flops have no scan input" % (flops - scan_flops, flops))
    if max(lengths.values()) - min(lengths.values()) > 1:
        problems.append("chains differ by more than one flop: %s" % sorted(lengths.values()))
    if problems:
        print("MEASURE scan FAIL: " + "; ".join(problems))
        return 1

    with open(args.output, "w") as handle:
        for k in range(CHAINS):
            handle.write("+chain%d=%d\n" % (k, lengths[k] - half_cycles.get(k, 0)))
    print("scan_lengths: %d flops on %d chains of %s, %d spare flops on no chain counted apart"
          % (flops, CHAINS, " ".join(str(lengths[k]) for k in range(CHAINS)), spares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
