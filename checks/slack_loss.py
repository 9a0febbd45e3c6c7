#!/usr/bin/env python3
"""Setup slack lost by each endpoint from the clock-tree stage to extracted
routing in each mode, and the loss from every stage, from which the stage
margins are derived."""
import argparse
import collections
import math
import re
import sys

import numpy

STAGES = ("place", "cts", "grt")
MARGIN_NAMES = {"place": "PLACE_SETUP_MARGIN_PS", "cts": "CTS_SETUP_MARGIN_PS", "grt": "GRT_SETUP_MARGIN_PS"}
STAGE_TITLES = {"place": "placement", "cts": "clock tree", "grt": "global route",
                "estimate": "routed netlist, clock-tree estimate"}

Timing = collections.namedtuple("Timing", "slack arrival required start_arrival startpoint changes")


def fail(message):
    print(f"slack_loss: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """{endpoint: Timing, or the kind of pin when it is untimed}"""
    endpoints = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) == 3 and fields[1] == "untimed":
                    endpoints[fields[0]] = fields[2]
                elif len(fields) == 7:
                    changes = {} if fields[6] == "-" else dict(item.rsplit(":", 1) for item in fields[6].split(","))
                    endpoints[fields[0]] = Timing(*(float(value) for value in fields[1:5]), fields[5], changes)
                else:
                    fail(f"{path}: unexpected line: {line.strip()}")
    except (OSError, ValueError) as error:
        fail(str(error))
    if not any(isinstance(value, Timing) for value in endpoints.values()):
        fail(f"{path} holds no timed endpoint")
    return endpoints


def flow_margins(makefile):
    try:
        with open(makefile) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    margins = {}
    for stage, name in MARGIN_NAMES.items():
        match = re.search(rf"^{name}\s*\??=\s*([0-9.]+)\s*$", text, re.MULTILINE)
        if not match:
            fail(f"no {name} in {makefile}")
        margins[stage] = float(match[1])
    return margins


def pin_kind(endpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else ""
    if not pin:
        return "output port"
    if pin in ("D", "SI", "SE", "ENA"):
        return pin
    return "macro or other pin"


def losses(stage, routed):
    """Endpoints timed at both, with the loss in ps; untimed and unmatched."""
    timed = sorted(name for name in stage if isinstance(stage[name], Timing) and isinstance(routed.get(name), Timing))
    untimed = collections.Counter()
    unmatched = []
    for name in sorted(stage.keys() | routed.keys()):
        here, there = stage.get(name), routed.get(name)
        if isinstance(here, Timing) and isinstance(there, Timing):
            continue
        if isinstance(here, str) and isinstance(there, str) and here == there:
            untimed[here] += 1
        else:
            unmatched.append(name)
    loss = numpy.array([stage[name].slack - routed[name].slack for name in timed])
    return timed, loss, untimed, unmatched


def origin(before, after):
    """Where the loss of one endpoint comes from, as far as the paths tell."""
    added = [cell for cell, change in after.changes.items() if change == "new"]
    hold = [cell for cell in added if cell.startswith("hold")]
    resized = [cell for cell, change in after.changes.items() if change == "resized"]
    if hold:
        return f"{len(hold)} hold cell{'s' if len(hold) > 1 else ''} added after the clock tree ({hold[0]})"
    if added:
        return f"{len(added)} cell{'s' if len(added) > 1 else ''} added after the clock tree ({added[0]})"
    if resized:
        return f"{len(resized)} cell{'s' if len(resized) > 1 else ''} resized after the clock tree ({resized[0]})"
    data = (after.arrival - after.start_arrival) - (before.arrival - before.start_arrival)
    clock = (before.slack - after.slack) - data
    return "wire, no new or resized cell on the path" if data >= clock else "clock arrival"


def read_macros(cells_path, tech_path):
    """Instances of the SRAM macros, whose timing has a typical view only."""
    masters = set()
    try:
        with open(tech_path) as handle:
            for line in handle:
                match = re.match(r"set macros \{(.*)\}", line)
                if match:
                    masters = set(match[1].split())
        with open(cells_path) as handle:
            return {fields[0].replace("\\", "") for fields in (line.split() for line in handle)
                    if len(fields) == 2 and fields[1] in masters}
    except OSError as error:
        fail(str(error))


def on_macro(name, timing, macros):
    return name.rsplit("/", 1)[0] in macros or timing.startpoint.rsplit("/", 1)[0] in macros


def origin_group(text):
    """The origin without its count, example cell and plural, so that "1 hold
    cell added ..." and "2 hold cells added ..." fall in one group."""
    text = re.sub(r" \(.*\)$", "", text)
    text = re.sub(r"^\d+ ", "", text)
    return re.sub(r"\bcells\b", "cell", text)


def mode_lines(mode, before, routed, margin, top, macros):
    timed, loss, untimed, unmatched = losses(before, routed)
    order = numpy.argsort(-loss)
    over = [timed[index] for index in order if loss[index] > margin]
    lines = [f"Mode {mode}: clock-tree stage against extracted routing",
             f"  endpoints                {len(before.keys() | routed.keys())}",
             f"  timed at both            {len(timed)}"]
    for kind, count in sorted(untimed.items()):
        note = {"unloaded": "outputs without loads, no check",
                "clock": "clock pins, no data check",
                "data": "data pins that no clock reaches in this mode"}.get(kind, kind)
        lines.append(f"  untimed at both          {count} ({note})")
    lines += [f"  timed at one stage only  {len(unmatched)}",
              f"  worst loss               {loss[order[0]]:.1f} ps at {timed[order[0]]}",
              f"  losing more than {margin:g} ps  {len(over)}",
              f"  worst slack, clock tree  {min(before[name].slack for name in timed):.1f} ps",
              f"  worst slack, routed      {min(routed[name].slack for name in timed):.1f} ps",
              "  loss in ps by percentile (negative is a gain)",
              "    " + " ".join(f"{p:>7}" for p in ("1", "50", "99", "99.9", "100")),
              "    " + " ".join(f"{numpy.percentile(loss, p):7.1f}" for p in (1, 50, 99, 99.9, 100))]
    if over:
        kinds = collections.Counter(pin_kind(name) for name in over)
        lines.append("  over the margin by pin:  " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
        lines.append(f"  over the margin on a macro path (estimates): "
                     f"{sum(on_macro(name, routed[name], macros) for name in over)}")
        groups = collections.Counter(origin_group(origin(before[name], routed[name])) for name in over)
        lines.append("  over the margin by origin:")
        lines += [f"    {count:6d}  {group}" for group, count in groups.most_common()]
    lines += ["", f"  {'endpoint':58} {'cts':>7} {'routed':>7} {'loss':>6} {'launch':>6} {'data':>6} "
              f"{'capture':>7}  origin"]
    for name in [timed[index] for index in order[:top]]:
        early, late = before[name], routed[name]
        data = (late.arrival - late.start_arrival) - (early.arrival - early.start_arrival)
        launch = late.start_arrival - early.start_arrival
        capture = early.required - late.required
        same = early.startpoint == late.startpoint
        lines.append(f"  {name[-58:]:58} {early.slack:7.1f} {late.slack:7.1f} {early.slack - late.slack:6.1f} "
                     f"{launch if same else math.nan:6.1f} {data if same else math.nan:6.1f} {capture:7.1f}  "
                     f"{origin(early, late)}{' [macro, estimate]' if on_macro(name, late, macros) else ''}")
    missing = untimed.get("data", 0) + len(unmatched)
    passed = not over and not missing
    verdict = "pass" if passed else "FAIL"
    reasons = []
    if over:
        reasons.append(f"{len(over)} endpoints lose more than {margin:g} ps")
    if missing:
        reasons.append(f"{missing} endpoints not compared")
    lines += ["", f"  mode {mode}: {verdict}{' (' + ', '.join(reasons) + ')' if reasons else ''}", ""]
    return lines, passed


def worst(timed, loss, mask, routed, macros):
    """The largest loss among the chosen endpoints, marked when it rests on a macro."""
    index = int(numpy.argmax(numpy.where(mask, loss, -numpy.inf)))
    mark = "*" if on_macro(timed[index], routed[timed[index]], macros) else " "
    return f"{loss[index]:5.1f}{mark}"


def margin_lines(slacks, margins, near, macros):
    routed = slacks[("routed", "func")]
    lines = ["Stage margins in func, from the loss of each stage to extracted routing",
             f"Near-critical endpoints have less than {near:g} ps of slack at the stage. Derived margin:",
             "the 99.9th percentile of their loss, rounded up to 5 ps. A * marks a worst",
             "endpoint on a macro path, whose figure is an estimate.",
             "",
             f"  {'from':36} {'margin':>6} {'endpoints':>9} {'p99':>6} {'p99.9':>6} {'max':>6} {'within':>7} "
             f"{'near':>6} {'p99.9':>6} {'max':>6} {'derived':>7}"]
    for stage in STAGES + ("estimate",):
        if (stage, "func") not in slacks:
            continue
        before = slacks[(stage, "func")]
        timed, loss, _, _ = losses(before, routed)
        slack = numpy.array([before[name].slack for name in timed])
        critical = loss[slack < near]
        margin = margins.get(stage)
        within = f"{100 * numpy.mean(loss <= margin):6.1f}%" if margin is not None else f"{'':7}"
        if len(critical):
            derived = 5 * math.ceil(numpy.percentile(critical, 99.9) / 5)
            near_text = (f"{len(critical):6d} {numpy.percentile(critical, 99.9):6.1f} "
                         f"{worst(timed, loss, slack < near, routed, macros)} {derived if stage != 'estimate' else '':>7}")
        else:
            near_text = f"{0:6d}"
        lines.append(f"  {STAGE_TITLES[stage]:36} {margin if margin is not None else '':>6} {len(timed):9d} "
                     f"{numpy.percentile(loss, 99):6.1f} {numpy.percentile(loss, 99.9):6.1f} "
                     f"{worst(timed, loss, slack == slack, routed, macros)} {within} {near_text}")
    steps = [stage for stage in STAGES + ("routed",) if (stage, "func") in slacks]
    if len(steps) > 1:
        lines += ["", "  Steps between stages, loss from one to the next",
                  f"  {'':36} {'':6} {'endpoints':>9} {'p99':>6} {'p99.9':>6} {'max':>6} {'':7} {'near':>6} "
                  f"{'p99.9':>6} {'max':>6}"]
    for first, second in zip(steps, steps[1:]):
        before = slacks[(first, "func")]
        timed, loss, _, _ = losses(before, slacks[(second, "func")])
        slack = numpy.array([before[name].slack for name in timed])
        critical = loss[slack < near]
        title = f"{STAGE_TITLES[first]} to {STAGE_TITLES.get(second, 'extracted routing')}"
        near_text = f"{len(critical):6d} {numpy.percentile(critical, 99.9):6.1f} " \
            f"{worst(timed, loss, slack < near, routed, macros)}" if len(critical) else f"{0:6d}"
        lines.append(f"  {title:36} {'':6} {len(timed):9d} {numpy.percentile(loss, 99):6.1f} "
                     f"{numpy.percentile(loss, 99.9):6.1f} {worst(timed, loss, slack == slack, routed, macros)} "
                     f"{'':7} {near_text}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slacks", action="append", required=True, metavar="STAGE:MODE=PATH")
    parser.add_argument("--flow-makefile", required=True)
    parser.add_argument("--margin", type=float, help="overrides the flow's CTS_SETUP_MARGIN_PS")
    parser.add_argument("--near-critical", type=float, default=150.0)
    parser.add_argument("--cells", required=True, help="instances and masters of the clock-tree database")
    parser.add_argument("--tech", required=True, help="the flow's technology set-up, which names the macros")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    slacks = {}
    for item in args.slacks:
        match = re.fullmatch(r"(\w+):(\w+)=(.+)", item)
        if not match:
            fail(f"--slacks {item}: expected STAGE:MODE=PATH")
        slacks[(match[1], match[2])] = read_slacks(match[3])
    margins = flow_margins(args.flow_makefile)
    macros = read_macros(args.cells, args.tech)
    if not macros:
        fail(f"no macro instance found in {args.cells}")
    margin = args.margin if args.margin is not None else margins["cts"]
    modes = [mode for (stage, mode) in slacks if stage == "cts" and ("routed", mode) in slacks]
    if not modes:
        fail("no mode has both clock-tree and routed slacks")

    lines = ["Setup slack lost from the clock-tree stage to extracted routing",
             f"Margin: {margin:g} ps (CTS_SETUP_MARGIN_PS). Loss is the clock-tree slack less the routed",
             "slack. Launch, data and capture split it where both stages time the same startpoint.",
             ""]
    verdicts = {}
    for mode in modes:
        mode_text, verdicts[mode] = mode_lines(mode, slacks[("cts", mode)], slacks[("routed", mode)], margin, args.top,
                                                 macros)
        lines += mode_text
    if ("routed", "func") in slacks:
        lines += margin_lines(slacks, margins, args.near_critical, macros)
    passed = all(verdicts.values())
    lines.append(f"slack loss from the clock tree: {'pass' if passed else 'FAIL'} ("
                 + ", ".join(f"{mode} {'pass' if verdicts[mode] else 'FAIL'}" for mode in modes) + ")")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
