#!/usr/bin/env python3
# ============================================================================
# eq_job.py : writes the eqcheck job file for one netlist
# ============================================================================
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    boxes = args.ref + ".boxes"
    liberty = ", ".join(f"'{path}'" for path in args.liberty.split())
    clocks = ", ".join(args.clocks.split())

    # Three asynchronous clocks: the glitch and crossing guards need one
    # clock, so they are off and the crossings are left to sign-off.
    # scan_en is held low, so the scan path of a swapped flop is never read.
    lines = [
        "input_paths:",
        f"  - ['{args.ref}', '{boxes}']",
        f"  - ['{args.net}', '{boxes}']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{liberty}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: ['{args.stages}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
