#!/usr/bin/env python3
"""Setup slack lost by each endpoint from the clock-tree stage to extracted routing."""
import argparse
import re
import sys

import numpy


def fail(message):
    print(f"slack_loss: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}: unexpected line: {line.strip()}")
                slacks[fields[0]] = float(fields[1])
    except (OSError, ValueError) as error:
        fail(str(error))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def cts_margin(makefile):
    """The clock-tree stage's setup margin, as the flow's Makefile sets it."""
    try:
        with open(makefile) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^CTS_SETUP_MARGIN_PS\s*\??=\s*([0-9.]+)\s*$", text, re.MULTILINE)
    if not match:
        fail(f"no CTS_SETUP_MARGIN_PS in {makefile}")
    return float(match[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cts", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--flow-makefile", required=True)
    parser.add_argument("--margin", type=float, help="overrides the flow's CTS_SETUP_MARGIN_PS")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    margin = args.margin if args.margin is not None else cts_margin(args.flow_makefile)
    cts = read_slacks(args.cts)
    routed = read_slacks(args.routed)
    common = sorted(cts.keys() & routed.keys())
    if len(common) < 0.95 * len(routed):
        fail(f"only {len(common)} of {len(routed)} routed endpoints are timed at the clock-tree stage")

    loss = numpy.array([cts[pin] - routed[pin] for pin in common])
    order = numpy.argsort(-loss)
    over = int((loss > margin).sum())

    lines = ["Setup slack lost from the clock-tree stage to extracted routing",
             f"endpoints compared       {len(common)} (clock tree only {len(cts.keys() - routed.keys())}, "
             f"routed only {len(routed.keys() - cts.keys())})",
             f"clock-tree stage margin  {margin:g} ps (flow's CTS_SETUP_MARGIN_PS)",
             f"worst loss               {loss[order[0]]:.1f} ps at {common[order[0]]}",
             f"endpoints losing more    {over} (target none)",
             f"worst slack, clock tree  {min(cts[pin] for pin in common):.1f} ps",
             f"worst slack, routed      {min(routed[pin] for pin in common):.1f} ps",
             "",
             "loss in ps, by percentile (negative is a gain)",
             "  " + " ".join(f"{p:>7}" for p in ("1", "5", "50", "95", "99", "100")),
             "  " + " ".join(f"{numpy.percentile(loss, p):7.1f}" for p in (1, 5, 50, 95, 99, 100)),
             "",
             f"  {'endpoint':70} {'cts ps':>8} {'routed ps':>9} {'loss ps':>8}"]
    for index in order[:15]:
        pin = common[index]
        lines.append(f"  {pin[:70]:70} {cts[pin]:8.1f} {routed[pin]:9.1f} {loss[index]:8.1f}")
    verdict = "pass" if over == 0 else "FAIL"
    lines += ["", f"slack loss from the clock tree: {verdict}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
