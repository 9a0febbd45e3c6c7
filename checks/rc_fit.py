#!/usr/bin/env python3
"""Fit per-layer wire RC to the extracted nets and write the estimator's table."""
import argparse
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

# A layer or via needs this much routing among the fitted nets, or it keeps
# the platform's value.
MIN_LAYER_UM = 200.0
MIN_LAYER_NETS = 20
MIN_VIAS = 200


def fail(message):
    print(f"rc_fit: {message}")
    sys.exit(1)


def read_nets(path):
    nets = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 2 + len(LAYERS) + len(VIAS) + 2:
                    fail(f"{path}: unexpected line: {line.strip()}")
                values = [float(value) for value in fields[2:]]
                nets.append((fields[1], values[:7], values[7:14], values[14], values[15]))
    except OSError as error:
        fail(str(error))
    return nets


def read_platform(path):
    layer = {}
    via = {}
    wire = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layer[match[1]] = (float(match[2]), float(match[3]))
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                via[match[1]] = float(match[2])
            match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wire[match[1]] = (float(match[2]), float(match[3]))
    return layer, via, wire


def fit(matrix, target, fallback, usable):
    """Least squares of the relative error of each net. Columns that are not
    usable, or that come out negative, are held at their fallback value."""
    scaled = matrix / target[:, None]
    free = list(usable)
    while True:
        coefficients = numpy.array(fallback, dtype=float)
        coefficients[free] = 0.0
        if free:
            rest = 1.0 - scaled @ coefficients
            solution, *_ = numpy.linalg.lstsq(scaled[:, free], rest, rcond=None)
            coefficients[free] = solution
        negative = [column for column in free if coefficients[column] <= 0]
        if not negative:
            return coefficients, free
        free.remove(min(negative, key=lambda column: coefficients[column]))


def residuals(matrix, coefficients, target):
    error = matrix @ coefficients / target - 1.0
    return (float(numpy.sqrt(numpy.mean(error ** 2))), float(numpy.mean(numpy.abs(error) <= 0.05)),
            float(numpy.mean(numpy.abs(error) <= 0.10)), float(numpy.max(numpy.abs(error))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--min-length", type=float, default=10.0)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"\d+", args.run):
        fail(f"run number '{args.run}' is not a number")
    nets = read_nets(args.nets)
    try:
        platform_layer, platform_via, platform_wire = read_platform(args.platform_rc)
    except OSError as error:
        fail(str(error))
    if len(platform_layer) != len(LAYERS):
        fail(f"{args.platform_rc}: expected set_layer_rc for {' '.join(LAYERS)}")

    lengths = numpy.array([net[1] for net in nets])
    vias = numpy.array([net[2] for net in nets])
    cap = numpy.array([net[3] for net in nets])
    res = numpy.array([net[4] for net in nets])
    clock = numpy.array([net[0] == "CLOCK" for net in nets])
    total = lengths.sum(axis=1) if len(nets) else numpy.zeros(0)
    chosen = (total >= args.min_length) & (cap > 0) & (res > 0)
    if chosen.sum() < 100:
        fail(f"only {int(chosen.sum())} nets of at least {args.min_length} um with extracted R and C")

    # per-layer fit: capacitance on length, resistance on length and via count
    length_fit = lengths[chosen]
    via_fit = vias[chosen]
    layer_ok = [j for j in range(len(LAYERS))
                if length_fit[:, j].sum() >= MIN_LAYER_UM and (length_fit[:, j] > 0).sum() >= MIN_LAYER_NETS]
    via_ok = [j for j in range(len(VIAS)) if via_fit[:, j].sum() >= MIN_VIAS]
    platform_cap = [platform_layer[layer][1] for layer in LAYERS]
    platform_res = [platform_layer[layer][0] * 1e3 for layer in LAYERS] + \
        [platform_via.get(via, 0.0) * 1e3 for via in VIAS]
    fitted_cap, cap_free = fit(length_fit, cap[chosen], platform_cap, layer_ok)
    res_matrix = numpy.hstack([length_fit, via_fit])
    res_coefficients, res_free = fit(res_matrix, res[chosen], platform_res,
                                     layer_ok + [len(LAYERS) + j for j in via_ok])
    fitted_res = res_coefficients[:len(LAYERS)]
    fitted_via = res_coefficients[len(LAYERS):]

    # one value for all layers, for the placement estimate, by net kind
    wire_fit = {}
    for kind, mask in (("signal", chosen & ~clock), ("clock", chosen & clock)):
        if mask.sum() < 10:
            if kind not in platform_wire:
                fail(f"too few {kind} nets and no platform value")
            wire_fit[kind] = (platform_wire[kind][0] * 1e3, platform_wire[kind][1], int(mask.sum()), None, None)
            continue
        column = total[mask][:, None]
        wire_c = fit(column, cap[mask], [0.0], [0])[0][0]
        wire_r = fit(column, res[mask], [0.0], [0])[0][0]
        wire_fit[kind] = (wire_r, wire_c, int(mask.sum()),
                          residuals(column, numpy.array([wire_r]), res[mask]),
                          residuals(column, numpy.array([wire_c]), cap[mask]))
        if wire_r <= 0 or wire_c <= 0:
            fail(f"{kind} wire fit is not positive")

    cap_residual = residuals(length_fit, fitted_cap, cap[chosen])
    res_residual = residuals(res_matrix, numpy.concatenate([fitted_res, fitted_via]), res[chosen])
    long_nets = chosen & (total > 20.0)
    long_cap = residuals(lengths[long_nets], fitted_cap, cap[long_nets])
    long_res = residuals(numpy.hstack([lengths[long_nets], vias[long_nets]]),
                         numpy.concatenate([fitted_res, fitted_via]), res[long_nets])

    # table for the estimator, in the Liberty units of kohm and fF
    with open(args.table, "w") as table:
        table.write(f"# Generated by checks/rc_fit.py from run {args.run}: OpenRCX extraction of {args.source}\n")
        table.write("# per-layer wires, for global-route estimates\n")
        for j, layer in enumerate(LAYERS):
            table.write(f"set_layer_rc -layer {layer} -resistance {fitted_res[j] / 1e3:.5E} "
                        f"-capacitance {fitted_cap[j]:.5E}\n")
        table.write("\n# vias\n")
        for j, via in enumerate(VIAS):
            table.write(f"set_layer_rc -via {via} -resistance {fitted_via[j] / 1e3:.5E}\n")
        table.write("\n# one layer-blind value, for placement estimates\n")
        for kind in ("signal", "clock"):
            wire_r, wire_c = wire_fit[kind][:2]
            table.write(f"set_wire_rc -{kind} -resistance {wire_r / 1e3:.5E} -capacitance {wire_c:.5E}\n")

    # report
    lines = [f"RC fit of run {args.run}: OpenRCX extraction of {args.source}",
             f"nets fitted: {int(chosen.sum())} of {len(nets)} (routed length at least {args.min_length:g} um)",
             "",
             f"{'layer':6} {'ohm/um':>8} {'fF/um':>8} {'nets':>7} {'length um':>11} "
             f"{'platform ohm/um':>16} {'platform fF/um':>15}  source"]
    for j, layer in enumerate(LAYERS):
        source = f"R {'fit' if j in res_free else 'platform'}, C {'fit' if j in cap_free else 'platform'}"
        platform_r, platform_c = platform_layer[layer]
        lines.append(f"{layer:6} {fitted_res[j]:8.2f} {fitted_cap[j]:8.4f} {int((length_fit[:, j] > 0).sum()):7d} "
                     f"{length_fit[:, j].sum():11.1f} {platform_r * 1e3:16.2f} {platform_c:15.4f}  {source}")
    lines += ["", f"{'via':6} {'ohm':>8} {'count':>9} {'platform ohm':>13}  source"]
    for j, via in enumerate(VIAS):
        source = "fit" if len(LAYERS) + j in res_free else "platform"
        lines.append(f"{via:6} {fitted_via[j]:8.2f} {int(via_fit[:, j].sum()):9d} "
                     f"{platform_via.get(via, 0.0) * 1e3:13.2f}  {source}")
    lines += ["", f"{'wire':6} {'ohm/um':>8} {'fF/um':>8} {'nets':>7}"]
    for kind in ("signal", "clock"):
        wire_r, wire_c, count = wire_fit[kind][:3]
        lines.append(f"{kind:6} {wire_r:8.2f} {wire_c:8.4f} {count:7d}")
    lines += ["", "Residuals of the net totals (fitted over extracted, less one)",
              f"{'fit':34} {'rms':>7} {'<=5%':>7} {'<=10%':>7} {'worst':>7}"]
    rows = [("capacitance by layer", cap_residual), ("resistance by layer and via", res_residual),
            ("capacitance by layer, nets > 20 um", long_cap), ("resistance by layer, nets > 20 um", long_res)]
    for kind in ("signal", "clock"):
        if wire_fit[kind][3] is not None:
            rows += [(f"{kind} capacitance, one value", wire_fit[kind][4]),
                     (f"{kind} resistance, one value", wire_fit[kind][3])]
    for name, (rms, within5, within10, worst) in rows:
        lines.append(f"{name:34} {100 * rms:6.1f}% {100 * within5:6.1f}% {100 * within10:6.1f}% {100 * worst:6.0f}%")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
