#!/usr/bin/env python3
"""Estimated against extracted wire delay of the nets longer than 20 um.

The target (within 10% for 90% of the nets) is judged on the wire delay from
the driver to the load with the placement and clock-tree estimate, the
estimate on which the flow's placement and clock-tree stages rest. A net is
judged at its slowest load by extraction. Stage delays and the global-route
estimate are reported beside it and judge nothing."""
import argparse
import collections
import re
import sys

import numpy

EDGES = [0.0, 0.5, 0.8, 0.9, 0.95, 1.05, 1.1, 1.2, 1.5, 2.0, numpy.inf]
LENGTHS = [(20, 40), (40, 80), (80, 160), (160, numpy.inf)]
LAYERS = [f"M{index}_um" for index in range(1, 10)]


def fail(message):
    print(f"wire_delay: FAIL {message}")
    sys.exit(1)


def read_delays(path):
    """{(net, load): (kind, length, stage delay, wire delay, driver cell)} in ps.
    The stage delay adds the driver's slowest arc to the wire delay, rising and
    falling apart, and takes the worse; the wire delay is the worse of the two."""
    loads = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 9:
                    fail(f"{path}: unexpected line: {line.strip()}")
                net, kind, length, _, load = fields[:5]
                arc_rise, arc_fall, wire_rise, wire_fall = (float(value) for value in fields[5:])
                loads[(net, load)] = (kind, float(length), max(arc_rise + wire_rise, arc_fall + wire_fall),
                                      max(wire_rise, wire_fall), fields[3])
    except (OSError, ValueError) as error:
        fail(str(error))
    if not loads:
        fail(f"{path} holds no load")
    return loads


def read_table_rc(path):
    """The placement estimate's values per um from the RC table: (R in ohm, C in
    fF) for signal nets (set_wire_rc -signal) and for clock nets, which the flow
    estimates with M5's layer values (set_wire_rc -clock -layer M5)."""
    signal = m5 = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
                if match:
                    signal = (1e3 * float(match[1]), float(match[2]))
                match = re.match(r"set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)", line)
                if match:
                    m5 = (1e3 * float(match[1]), float(match[2]))
    except (OSError, ValueError) as error:
        fail(str(error))
    if signal is None or m5 is None:
        fail(f"{path} sets no set_wire_rc -signal or no M5 layer values")
    return {"signal": signal, "clock": m5}


def read_lengths(path):
    """{net: (routed length, Steiner length, pins, share of the route on M4
    and above, extracted R in ohm, extracted C in fF)} from the RC fit's net list."""
    lengths = {}
    try:
        with open(path) as handle:
            header = handle.readline().lstrip("# ").split()
            columns = {name: index for index, name in enumerate(header)}
            needed = ["net", "pins", "steiner_h_um", "steiner_v_um", "cap_ff", "res_ohm"]
            if any(name not in columns for name in needed) or not any(name in columns for name in LAYERS):
                fail(f"{path}: header without net, layer lengths or Steiner lengths")
            layers = [columns[name] for name in LAYERS if name in columns]
            upper = [columns[name] for name in LAYERS[3:] if name in columns]
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != len(header):
                    fail(f"{path}: unexpected line: {line.strip()}")
                routed = sum(float(fields[index]) for index in layers)
                steiner = float(fields[columns["steiner_h_um"]]) + float(fields[columns["steiner_v_um"]])
                high = sum(float(fields[index]) for index in upper)
                lengths[fields[columns["net"]]] = (routed, steiner, int(fields[columns["pins"]]),
                                                   high / max(routed, 1e-9), float(fields[columns["res_ohm"]]),
                                                   float(fields[columns["cap_ff"]]))
    except (OSError, ValueError) as error:
        fail(str(error))
    if not lengths:
        fail(f"{path} holds no net")
    return lengths


def read_macros(tech_path):
    try:
        with open(tech_path) as handle:
            for line in handle:
                match = re.match(r"set macros \{(.*)\}", line)
                if match:
                    return set(match[1].split())
    except OSError as error:
        fail(str(error))
    fail(f"{tech_path} names no macros")


def slowest_loads(extracted, keys):
    """The load of each net with the largest extracted wire delay."""
    worst = {}
    for key in keys:
        net = key[0]
        if net not in worst or extracted[key][3] > extracted[worst[net]][3]:
            worst[net] = key
    return worst


def judged_wire(estimated, extracted, tolerance):
    """Wire delay at each net's slowest load by extraction."""
    keys = sorted(estimated.keys() & extracted.keys())
    worst = slowest_loads(extracted, keys)
    nets = sorted(worst)
    est = numpy.array([estimated[worst[net]][3] for net in nets])
    ext = numpy.array([extracted[worst[net]][3] for net in nets])
    ratio = est / numpy.maximum(ext, 1e-6)
    load_ratio = numpy.array([estimated[key][3] / max(extracted[key][3], 1e-6) for key in keys])
    return {"nets": nets, "worst": worst, "estimated": est, "extracted": ext, "ratio": ratio,
            "within": numpy.abs(ratio - 1) <= tolerance, "keys": keys,
            "share": float(numpy.mean(numpy.abs(ratio - 1) <= tolerance)),
            "load_share": float(numpy.mean(numpy.abs(load_ratio - 1) <= tolerance))}


def stage_share(estimated, extracted, tolerance):
    """Stage delay, a net's largest over its loads in each view."""
    keys = estimated.keys() & extracted.keys()
    est, ext = collections.defaultdict(float), collections.defaultdict(float)
    for key in keys:
        est[key[0]] = max(est[key[0]], estimated[key][2])
        ext[key[0]] = max(ext[key[0]], extracted[key][2])
    ratio = numpy.array([est[net] / max(ext[net], 1e-6) for net in est])
    return float(numpy.mean(numpy.abs(ratio - 1) <= tolerance)), len(ratio)


def percentiles(values, points=(5, 25, 50, 75, 95)):
    return " ".join(f"{numpy.percentile(values, p):6.3f}" for p in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True, help="placement and clock-tree estimate, on which the target is judged")
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--global-route", required=True, help="global-route estimate, reported beside")
    parser.add_argument("--nets", required=True, help="the RC fit's net list: routed and Steiner lengths")
    parser.add_argument("--table", required=True, help="RC table that the estimates used")
    parser.add_argument("--tech", required=True, help="the flow's technology set-up, which names the macros")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimated = read_delays(args.estimated)
    extracted = read_delays(args.extracted)
    unmatched = len(estimated.keys() ^ extracted.keys())
    if unmatched:
        fail(f"{unmatched} loads are in one file only")
    lengths = read_lengths(args.nets)
    macros = read_macros(args.tech)
    judged = judged_wire(estimated, extracted, args.tolerance)
    nets, worst, ratio, within = judged["nets"], judged["worst"], judged["ratio"], judged["within"]
    missing = [net for net in nets if net not in lengths]
    if missing:
        fail(f"{len(missing)} judged nets are not in {args.nets}, first {missing[0]}")
    tolerance = f"{100 * args.tolerance:.0f}%"

    with open(args.table) as handle:
        table_line = handle.readline().strip().lstrip("# ")
    kinds = numpy.array([estimated[worst[net]][0] for net in nets])
    routed = numpy.array([lengths[net][0] for net in nets])
    steiner = numpy.array([lengths[net][1] for net in nets])
    length_ratio = steiner / numpy.maximum(routed, 1e-6)
    from_macro = numpy.array([estimated[worst[net]][4] in macros for net in nets])

    lines = ["Wire delay, estimated against extracted, nets longer than 20 um routed, SS",
             f"Estimate: placement and clock-tree estimate (estimate_parasitics -placement) with the",
             f"flow's values: {args.table} ({table_line}), signal nets at",
             "its set_wire_rc -signal value, clock nets at M5's layer values (set_wire_rc -clock -layer M5).",
             "Measure: the delay calculator's wire delay from the driver to the load, worse of rise",
             "and fall, at each net's slowest load by extraction. Both views time the routed netlist.",
             "Nets driven by a port are left out.",
             "",
             f"nets                             {len(nets)}",
             f"loads                            {len(judged['keys'])}",
             f"nets within {tolerance:4}                 {100 * judged['share']:.1f}% (target {100 * args.share:.0f}%)",
             f"loads within {tolerance:4}                {100 * judged['load_share']:.1f}%",
             f"extracted wire delay, median     {numpy.median(judged['extracted']):.2f} ps",
             f"estimated wire delay, median     {numpy.median(judged['estimated']):.2f} ps",
             "",
             "estimated / extracted by net, percentiles",
             "  " + " ".join(f"{p:>6}" for p in ("5", "25", "50", "75", "95")),
             "  " + percentiles(ratio),
             "",
             f"  {'ratio':>17} {'nets':>7} {'share':>7}"]
    for low, high in zip(EDGES, EDGES[1:]):
        count = int(((ratio >= low) & (ratio < high)).sum())
        lines.append(f"  {low:7.2f} to {high:7.2f} {count:7d} {100.0 * count / len(nets):6.1f}%")

    lines += ["", "by routed length, kind and driver",
              f"  {'':16} {'nets':>7} {'within':>7} {'median':>7}"]
    groups = [(f"{low:g} to {high:g} um", (routed > low) & (routed <= high)) for low, high in LENGTHS]
    groups += [(f"{kind} nets", kinds == kind) for kind in ("signal", "clock")]
    groups += [("SRAM driver", from_macro), ("other driver", ~from_macro)]
    for name, mask in groups:
        if mask.any():
            lines.append(f"  {name:16} {int(mask.sum()):7d} {100 * within[mask].mean():6.1f}% "
                         f"{numpy.median(ratio[mask]):7.3f}")

    # What the estimate cannot know: the placement estimate takes the Steiner
    # length, the route is longer, and the wire delay grows faster than the
    # length (the resistance and the capacitance behind it both grow).
    close = numpy.abs(length_ratio - 1) <= 0.05
    lines += ["", "Steiner length against routed length of the judged nets",
              "  Steiner / routed, percentiles " + percentiles(length_ratio),
              f"  nets routed within 5% of their Steiner length: {100 * close.mean():.1f}%",
              f"  wire delay within {tolerance} where the route is within 5%: "
              f"{100 * within[close].mean() if close.any() else float('nan'):.1f}% of {int(close.sum())} nets",
              f"  wire delay within {tolerance} where it is not: "
              f"{100 * within[~close].mean() if (~close).any() else float('nan'):.1f}% of {int((~close).sum())} nets"]

    # Where the error comes from. Scaling each net's estimate by the ratio of
    # its extracted total resistance and capacitance to the estimate's totals
    # (value per um times Steiner length) removes the error of the values per
    # um and of the length; what is left is how R and C are spread along the
    # routed tree against the Steiner tree.
    table_rc = read_table_rc(args.table)
    pins = numpy.array([lengths[net][2] for net in nets])
    high = numpy.array([lengths[net][3] for net in nets])
    scale = numpy.array([lengths[net][4] / max(table_rc[kind][0] * lengths[net][1], 1e-9)
                         * lengths[net][5] / max(table_rc[kind][1] * lengths[net][1], 1e-9)
                         for net, kind in zip(nets, kinds)])
    scaled = ratio * scale
    scaled_within = numpy.abs(scaled - 1) <= args.tolerance
    lines += ["", "Where the error comes from",
              f"  each net's estimate scaled to its extracted total R and C: {100 * scaled_within.mean():.1f}% within "
              f"{tolerance}, percentiles " + percentiles(scaled),
              f"  {'':30} {'nets':>7} {'within':>7} {'median':>7} {'scaled':>7}"]
    groups = [(name, (pins >= low) & (pins <= top))
              for name, low, top in (("2 pins", 2, 2), ("3 or 4 pins", 3, 4), ("5 to 8 pins", 5, 8),
                                     ("9 pins or more", 9, 10 ** 6))]
    groups += [(f"{name} of route on M4 and up", (high >= low) & (high < top))
               for name, low, top in (("under 25%", 0, 0.25), ("25 to 50%", 0.25, 0.5), ("50 to 75%", 0.5, 0.75),
                                      ("75% or more", 0.75, 1.01))]
    for name, mask in groups:
        if mask.any():
            lines.append(f"  {name:30} {int(mask.sum()):7d} {100 * within[mask].mean():6.1f}% "
                         f"{numpy.median(ratio[mask]):7.3f} {100 * scaled_within[mask].mean():6.1f}%")

    # beside the target, judging nothing
    global_delays = read_delays(args.global_route)
    shared = global_delays.keys() & extracted.keys()
    changed = len(global_delays.keys() ^ extracted.keys())
    if changed > 0.01 * len(extracted):
        fail(f"{changed} loads are in the global-route or extracted file only, over 1 % of {len(extracted)}")
    global_wire = judged_wire({key: global_delays[key] for key in shared}, {key: extracted[key] for key in shared},
                              args.tolerance)
    placement_stage, placement_nets = stage_share(estimated, extracted, args.tolerance)
    global_stage, global_nets = stage_share({key: global_delays[key] for key in shared},
                                            {key: extracted[key] for key in shared}, args.tolerance)
    lines += ["", "Beside the target, judging nothing: nets within " + tolerance,
              f"  wire delay, global-route estimate (7_grt.odb; {changed} loads that the",
              f"    stages after detailed routing changed left out)         {100 * global_wire['share']:5.1f}% "
              f"of {len(global_wire['nets'])}",
              f"  stage delay (driver's slowest arc plus wire), placement    {100 * placement_stage:5.1f}% "
              f"of {placement_nets}",
              f"  stage delay, global-route estimate                         {100 * global_stage:5.1f}% "
              f"of {global_nets}"]

    order = numpy.argsort(ratio)
    lines += ["", "lowest and highest ratios",
              f"  {'net':40} {'routed':>7} {'steiner':>7} {'est ps':>7} {'ext ps':>7} {'ratio':>6}"]
    for index in list(order[:5]) + list(order[-5:]):
        net = nets[index]
        lines.append(f"  {net[:40]:40} {routed[index]:7.1f} {steiner[index]:7.1f} {judged['estimated'][index]:7.2f} "
                     f"{judged['extracted'][index]:7.2f} {ratio[index]:6.3f}")

    passed = judged["share"] >= args.share
    lines += ["", f"wire delay correlation, placement and clock-tree estimate: {'pass' if passed else 'FAIL'} "
              f"({100 * judged['share']:.1f}% of {len(nets)} nets within {tolerance}, target {100 * args.share:.0f}%)"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
