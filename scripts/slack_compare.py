#!/usr/bin/env python3
# =============================================================================
# slack_compare.py
# Flow and sign-off endpoint slacks of one database
# =============================================================================

import argparse
import os
import signal
import statistics
import sys


class ParseError(Exception):
    pass


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"{where}: not a number: {word}") from None


# Flow scene and sign-off corner of each comparison
VIEWS = [
    ("func", "slow", "max", "ss_100C_1v60"),
    ("func", "fast", "min", "ff_n40C_1v95"),
    ("shift", "shift_slow", "max", "ss_100C_1v60"),
    ("shift", "shift_fast", "min", "ff_n40C_1v95"),
]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_flow(path):
    """Slack by (mode, side) and endpoint, from slack_report.tcl."""
    slacks = {}
    complete = False
    with open(path) as report:
        for number_of_line, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end_of_report"]:
                complete = True
                continue
            if complete or fields[0] != "end" or len(fields) != 7:
                raise ParseError(f"{path}:{number_of_line}: unparsed line: {line.strip()}")
            _, mode, scene, side, role, pin, slack = fields
            # An endpoint reached from two groups (a port and a register)
            # comes once for each, and the worse slack stands.
            value = number(slack, f"{path}:{number_of_line}")
            ends = slacks.setdefault((mode, side), {})
            ends[(role, pin)] = min(value, ends.get((role, pin), value))
    if not complete:
        raise ParseError(f"{path}: no end_of_report line, so the report is cut short")
    return slacks


def read_signoff(path, side):
    """Slack by endpoint on one side, the worst slack and the clock periods."""
    slacks = {}
    worst = None
    periods = {}
    complete = False
    with open(path) as report:
        for number_of_line, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number_of_line}"
            if kind == "end":
                complete = True
            elif kind == "slack":
                if len(fields) != 7:
                    raise ParseError(f"{where}: unparsed slack line: {line.strip()}")
                if fields[1] == side:
                    value = number(fields[4], where)
                    key = (fields[2], fields[5])
                    slacks[key] = min(value, slacks.get(key, value))
            elif kind == "worst":
                if len(fields) != 3:
                    raise ParseError(f"{where}: unparsed worst line: {line.strip()}")
                if fields[1] == side:
                    worst = number(fields[2], where)
            elif kind == "clock":
                periods[fields[1]] = number(fields[2], where)
    if not complete:
        raise ParseError(f"{path}: no closing 'end' record, so the run is cut short")
    if not slacks or worst is None:
        raise ParseError(f"{path}: no {side} slacks")
    return slacks, worst, periods


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the flow's endpoint slacks with sign-off's.")
    parser.add_argument("--flow", required=True, help="TSV of slack_report.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--count", type=int, default=1000, help="worst setup endpoints compared")
    parser.add_argument("--worst-bound", type=float, default=0.020, help="ns")
    parser.add_argument("--endpoint-bound", type=float, default=2.0, help="percent of the period")
    parser.add_argument("--list", type=int, default=15, help="endpoints listed with the largest difference")
    parser.add_argument("--tsv", help="per-endpoint table of the compared setup endpoints")
    parser.add_argument("--report-only", action="store_true", help="exit 0 when a bound is missed")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        signoff = {}
        period = None
        for mode, scene, side, corner in VIEWS:
            path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
            signoff[(mode, side)] = read_signoff(path, side)
            periods = signoff[(mode, side)][2]
            if mode == "func" and args.clock in periods:
                period = periods[args.clock]
            if (mode, side) not in flow:
                raise ParseError(f"{args.flow}: no endpoints of mode {mode} on the {side} side")
        if period is None:
            raise ParseError(f"no period of clock {args.clock} in the functional sign-off reports")
    except (ParseError, OSError, ValueError) as error:
        print(f"slack_compare: FAIL: {error}", file=sys.stderr)
        return 1

    # Endpoint sets
    faults = []
    for mode, scene, side, corner in VIEWS:
        ours = set(flow[(mode, side)])
        theirs = set(signoff[(mode, side)][0])
        if ours != theirs:
            faults.append(f"{mode} {side}: {len(theirs - ours)} endpoints only in sign-off, "
                          f"{len(ours - theirs)} only in the flow, e.g. {sorted(ours ^ theirs)[:3]}")
    if faults:
        for fault in faults:
            print(f"slack_compare: FAIL: {fault}", file=sys.stderr)
        return 1

    # Worst slacks
    missed = []
    print(f"Worst slack (ns), flow against sign-off, bound {args.worst_bound * 1e3:.0f} ps")
    print(f"  {'mode':<6s} {'check':<6s} {'corner':<14s} {'flow':>8s} {'signoff':>8s} {'diff ps':>8s}")
    for mode, scene, side, corner in VIEWS:
        ours = min(flow[(mode, side)].values())
        theirs = signoff[(mode, side)][1]
        difference = ours - theirs
        label = "setup" if side == "max" else "hold"
        verdict = "" if abs(difference) <= args.worst_bound + 1e-9 else "  over bound"
        if verdict:
            missed.append(f"worst {label} of {mode}")
        print(f"  {mode:<6s} {label:<6s} {corner:<14s} {ours:8.3f} {theirs:8.3f} {difference * 1e3:8.1f}{verdict}")

    # Worst setup endpoints of the functional mode
    ours = flow[("func", "max")]
    theirs = signoff[("func", "max")][0]
    chosen = sorted(theirs, key=lambda key: theirs[key])[:args.count]
    share = {key: 100.0 * (ours[key] - theirs[key]) / period for key in chosen}
    magnitudes = [abs(value) for value in share.values()]
    over = [key for key in chosen if abs(share[key]) > args.endpoint_bound]
    flow_worst = set(sorted(ours, key=lambda key: ours[key])[:args.count])
    print(f"\n{len(chosen)} worst setup endpoints by sign-off (func, ss), flow less sign-off, "
          f"period {period:.3f} ns")
    print(f"  mean {statistics.mean(share.values()):+.2f}%  median {statistics.median(share.values()):+.2f}%  "
          f"largest |diff| {max(magnitudes):.2f}% ({max(magnitudes) * period * 10:.0f} ps)  "
          f"flow optimistic on {sum(1 for value in share.values() if value > 0)}")
    print(f"  over {args.endpoint_bound:g}% of the period: {len(over)}")
    print(f"  sign-off's {args.count} worst also among the flow's {args.count} worst: "
          f"{len(flow_worst & set(chosen))}")
    if over:
        missed.append(f"{len(over)} of the {len(chosen)} worst setup endpoints")
    print(f"\n  {'signoff':>8s} {'flow':>8s} {'diff ps':>8s} {'%':>6s}  endpoint")
    for key in sorted(chosen, key=lambda key: -abs(share[key]))[:args.list]:
        print(f"  {theirs[key]:8.3f} {ours[key]:8.3f} {(ours[key] - theirs[key]) * 1e3:8.1f} {share[key]:6.2f}  "
              f"{key[1]} ({key[0]})")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("role\tendpoint\tsignoff\tflow\tdiff_pct\n")
            for key in chosen:
                out.write(f"{key[0]}\t{key[1]}\t{theirs[key]:.6f}\t{ours[key]:.6f}\t{share[key]:.3f}\n")

    if missed:
        print(f"\nslack_compare: {'MISS' if args.report_only else 'FAIL'}: " + "; ".join(missed),
              file=sys.stderr)
        return 0 if args.report_only else 1
    print("\nslack_compare: PASS")
    return 0


if __name__ == "__main__":
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    sys.exit(main())
