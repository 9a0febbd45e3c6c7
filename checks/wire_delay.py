#!/usr/bin/env python3
"""Estimated against extracted wire delay of the nets longer than 20 um."""
import argparse
import sys

import numpy


def fail(message):
    print(f"wire_delay: {message}")
    sys.exit(1)


def read_delays(path):
    delays = {}
    lengths = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unexpected line: {line.strip()}")
                net, length, load, delay = fields
                delays[(net, load)] = float(delay)
                lengths[net] = float(length)
    except OSError as error:
        fail(str(error))
    if not delays:
        fail(f"{path} holds no sink")
    return delays, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimated, lengths = read_delays(args.estimated)
    extracted, _ = read_delays(args.extracted)
    common = estimated.keys() & extracted.keys()
    unmatched = len(estimated.keys() ^ extracted.keys())
    if unmatched > 0.01 * len(common):
        fail(f"{unmatched} sinks are in one file only, against {len(common)} in both")

    # Each net is judged at its slowest sink by extraction.
    worst = {}
    for net, load in common:
        if net not in worst or extracted[(net, load)] > extracted[worst[net]]:
            worst[net] = (net, load)
    nets = sorted(worst)
    extracted_net = numpy.array([extracted[worst[net]] for net in nets])
    estimated_net = numpy.array([estimated[worst[net]] for net in nets])
    ratio = estimated_net / numpy.maximum(extracted_net, 1e-6)
    within = numpy.abs(ratio - 1.0) <= args.tolerance
    share = float(within.mean())

    sink_keys = sorted(common)
    sink_ratio = numpy.array([estimated[key] / max(extracted[key], 1e-6) for key in sink_keys])
    sink_share = float((numpy.abs(sink_ratio - 1.0) <= args.tolerance).mean())

    lines = ["Wire delay, estimated against extracted, nets longer than 20 um, SS",
             "Measure: the delay calculator's driver-to-load wire delay (worst of rise and fall)",
             "at the net's slowest sink by extraction.",
             "",
             f"nets                       {len(nets)}",
             f"sinks                      {len(common)} ({unmatched} in one file only)",
             f"nets within {100 * args.tolerance:.0f} %            {100 * share:.1f} % (target at least {100 * args.share:.0f} %)",
             f"sinks within {100 * args.tolerance:.0f} %           {100 * sink_share:.1f} %",
             f"extracted delay, median    {numpy.median(extracted_net):.2f} ps",
             "",
             "estimated / extracted, by net",
             "  percentile  " + " ".join(f"{p:>6}" for p in ("1", "5", "25", "50", "75", "95", "99")),
             "  ratio       " + " ".join(f"{numpy.percentile(ratio, p):6.3f}" for p in (1, 5, 25, 50, 75, 95, 99)),
             "",
             f"  {'ratio':>17} {'nets':>8} {'share':>8}"]
    edges = [0.0, 0.5, 0.8, 0.9, 0.95, 1.05, 1.1, 1.2, 1.5, numpy.inf]
    for low, high in zip(edges, edges[1:]):
        count = int(((ratio >= low) & (ratio < high)).sum())
        lines.append(f"  {low:7.2f} to {high:7.2f} {count:8d} {100.0 * count / len(nets):7.1f}%")

    # worst nets both ways, for a look at their routes
    order = numpy.argsort(ratio)
    lines += ["", "lowest and highest ratios", f"  {'net':40} {'um':>7} {'est ps':>8} {'ext ps':>8} {'ratio':>6}"]
    for index in list(order[:5]) + list(order[-5:]):
        net = nets[index]
        lines.append(f"  {net[:40]:40} {lengths[net]:7.1f} {estimated_net[index]:8.2f} "
                     f"{extracted_net[index]:8.2f} {ratio[index]:6.3f}")
    verdict = "pass" if share >= args.share else "FAIL"
    lines += ["", f"wire delay correlation: {verdict}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if share < args.share:
        sys.exit(1)


if __name__ == "__main__":
    main()
