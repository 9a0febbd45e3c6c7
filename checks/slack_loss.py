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

MODES = ("func", "shift")
TEST_MODE = "test_mode"
RESET_PORTS = ("rst_n", "reg_rst_n")
HELD_BY_RESET = "held by a reset port"

Timing = collections.namedtuple("Timing", "slack arrival required start_arrival startpoint changes")
Untimed = collections.namedtuple("Untimed", "kind master cone")
Dropped = collections.namedtuple("Dropped", "master value cone")
Added = collections.namedtuple("Added", "master cone")
# An instance name may hold a colon (Yosys names some after their source line);
# a master never does.
CONE_ITEM = r"cell:.+:[^:]+|(port|undriven):.+|more"


def fail(message):
    print(f"slack_loss: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    """{endpoint: Timing or Untimed}, the case values that the session's SDC
    set on ports, {pin: Dropped} for the func endpoints that the session
    does not time, and {pin: Added} for its endpoints that func does not have"""
    endpoints = {}
    cases = {}
    dropped = {}
    added = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:2] == ["#", "case"]:
                    if len(fields) != 4:
                        fail(f"{path}: unexpected line: {line.strip()}")
                    cases[fields[2]] = fields[3]
                    continue
                if line.startswith("#") or not line.strip():
                    continue
                if len(fields) == 3 and fields[1] == "untimed" and fields[2] != "data":
                    endpoints[fields[0]] = Untimed(fields[2], None, ())
                elif len(fields) == 5 and fields[1:3] == ["untimed", "data"] and all(
                        re.fullmatch(CONE_ITEM, item) for item in fields[4].split(",")):
                    endpoints[fields[0]] = Untimed("data", fields[3], tuple(fields[4].split(",")))
                elif len(fields) == 5 and fields[1] == "dropped" and (fields[4] == "missing" or all(
                        re.fullmatch(CONE_ITEM, item) for item in fields[4].split(","))):
                    dropped[fields[0]] = Dropped(fields[2], fields[3], tuple(fields[4].split(",")))
                elif len(fields) == 4 and fields[1] == "added" and all(
                        re.fullmatch(CONE_ITEM, item) for item in fields[3].split(",")):
                    added[fields[0]] = Added(fields[2], tuple(fields[3].split(",")))
                elif len(fields) == 7:
                    changes = {} if fields[6] == "-" else dict(item.rsplit(":", 1) for item in fields[6].split(","))
                    endpoints[fields[0]] = Timing(*(float(value) for value in fields[1:5]), fields[5], changes)
                else:
                    fail(f"{path}: unexpected line: {line.strip()}")
    except (OSError, ValueError) as error:
        fail(str(error))
    if not any(isinstance(value, Timing) for value in endpoints.values()):
        fail(f"{path} holds no timed endpoint")
    if dropped.keys() & endpoints.keys():
        fail(f"{path} writes {min(dropped.keys() & endpoints.keys())} both as an endpoint and as dropped")
    if added.keys() - endpoints.keys():
        fail(f"{path} writes {min(added.keys() - endpoints.keys())} as added but not as an endpoint")
    return endpoints, cases, dropped, added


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
    """Endpoints timed at both, with the loss in ps; untimed at both by kind,
    and unmatched."""
    timed = sorted(name for name in stage if isinstance(stage[name], Timing) and isinstance(routed.get(name), Timing))
    untimed = collections.defaultdict(list)
    unmatched = []
    for name in sorted(stage.keys() | routed.keys()):
        here, there = stage.get(name), routed.get(name)
        if isinstance(here, Timing) and isinstance(there, Timing):
            continue
        if isinstance(here, Untimed) and isinstance(there, Untimed) and here.kind == there.kind:
            untimed[here.kind].append(name)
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


def tech_list(tech_path, name):
    try:
        with open(tech_path) as handle:
            for line in handle:
                match = re.match(rf"set {name} \{{(.*)\}}", line)
                if match:
                    return match[1].split()
    except OSError as error:
        fail(str(error))
    fail(f"{tech_path} sets no {name}")


def read_macros(cells_path, tech_path):
    """Instances of the SRAM macros, whose timing has a typical view only."""
    masters = set(tech_list(tech_path, "macros"))
    try:
        with open(cells_path) as handle:
            return {fields[0].replace("\\", "") for fields in (line.split() for line in handle)
                    if len(fields) == 2 and fields[1] in masters}
    except OSError as error:
        fail(str(error))


def liberty_cell(text, start):
    """Pins of the cell whose group opens at start: direction, function and
    the clock-gate attributes, and whether it is an integrated clock gate."""
    cell = {"gate": False, "pins": {}}
    depth = 0
    pin = None
    for match in re.finditer(r"[^\n]*\n?", text[start:start + 4_000_000]):
        line = match[0].strip()
        if depth == 1:
            group = re.match(r'pin\s*\(\s*"?([^"\s)]+)"?\s*\)', line)
            if group:
                pin = cell["pins"].setdefault(group[1], {})
            elif line.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
        elif depth == 2 and pin is not None:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                pin[attribute[1]] = attribute[2].strip()
        depth += line.count("{") - line.count("}")
        if depth == 1:
            pin = None
        if depth <= 0 and match.start() > 0:
            return cell
    fail(f"unterminated Liberty cell at {text[start:start + 60]!r}")


def read_liberty(tech_path, masters):
    """The named cells of the flow's slow-corner Liberty, as the kit writes
    them; a master that none of the files holds is left out."""
    cells = {}
    for path in tech_list(tech_path, "libs_ss"):
        if not masters - cells.keys():
            break
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(str(error))
        for master in sorted(masters - cells.keys()):
            start = max(text.find(f"cell ({master})"), text.find(f'cell ("{master}")'))
            if start >= 0:
                cells[master] = liberty_cell(text, start)
    return cells


def gate_function(cell):
    """buffer or inverter for a cell with one input and one output that
    passes or inverts it, otherwise None"""
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


def cone_masters(slacks, dropped, added):
    masters = set()
    records = [record for endpoints in slacks.values() for record in endpoints.values()
               if isinstance(record, Untimed) and record.kind == "data"]
    records += [record for pins in dropped.values() for record in pins.values()]
    records += [record for pins in added.values() for record in pins.values()]
    for record in records:
        masters.add(record.master)
        masters.update(item.rsplit(":", 1)[1] for item in record.cone if item.startswith("cell:"))
    return masters - {"-"}


def buffer_chain(cone, cells):
    """The single port that drives a cone through buffers and inverters only,
    with the count of each, or None and why not."""
    if "missing" in cone:
        return None, "not in the database"
    if any(item == "more" or item.startswith("undriven:") for item in cone):
        return None, "driver cone undriven or longer than 16 cells"
    ports = [item.split(":", 1)[1] for item in cone if item.startswith("port:")]
    if len(ports) != 1:
        return None, f"driven by {', '.join(ports) or 'no port'}"
    kinds = collections.Counter()
    for item in cone:
        if item.startswith("cell:"):
            instance, master = item[len("cell:"):].rsplit(":", 1)
            kind = gate_function(cells[master]) if master in cells else None
            if kind is None:
                return None, f"driven through {instance} ({master}), not a buffer or inverter"
            kinds[kind] += 1
    return (ports[0], kinds), None


def chain_text(kinds):
    return ", ".join(f"{count} {kind}{'s' if count > 1 else ''}" for kind, count in sorted(kinds.items())) or "a wire"


def held_by_test_mode(name, mode, slacks, cases, cells):
    """How test_mode holds a pin that is untimed at both stages of a mode, or
    why it cannot be shown to: the pin must be a clock gate's test pin, driven
    only by the test_mode port through buffers and inverters, at both stages;
    the mode's SDC must set a case on test_mode, and another mode must time the
    pin at both stages. Returns (True, description) or (False, reason)."""
    for stage in ("cts", "routed"):
        if cases[(stage, mode)].get(TEST_MODE) not in ("0", "1"):
            return False, f"{mode} sets no case on {TEST_MODE} ({stage} slacks)"
    pin = name.rsplit("/", 1)[-1] if "/" in name else ""
    chains = set()
    for stage in ("cts", "routed"):
        record = slacks[(stage, mode)][name]
        if record.master == "-":
            return False, "a port, not a clock-gate pin"
        cell = cells.get(record.master)
        if cell is None:
            return False, f"{record.master} is not in the Liberty"
        if not (cell["gate"] and cell["pins"].get(pin, {}).get("clock_gate_test_pin") == "true"):
            return False, f"not a clock-gate test pin ({record.master}/{pin or 'port'})"
        chain, reason = buffer_chain(record.cone, cells)
        if chain is None:
            return False, f"{reason} ({stage})"
        port, kinds = chain
        if port != TEST_MODE:
            return False, f"driven by {port} ({stage})"
        chains.add(chain_text(kinds))
    timing = [other for other in MODES if other != mode and all(
        isinstance(slacks[(stage, other)].get(name), Timing) for stage in ("cts", "routed"))]
    if not timing:
        return False, "timed in no other mode"
    return True, (f"{slacks[('cts', mode)][name].master:20} {TEST_MODE} through {' or '.join(sorted(chains))}, "
                  f"timed in {' and '.join(timing)}")


def held_in_reference(name, reference, mode, slacks, cases, added, cells):
    """How test_mode holds, in the reference mode, a pin that is no endpoint
    there and compared in the mode, or why it cannot be shown to: at both
    stages the pin must be compared in the mode and written there as added, a
    clock gate's test pin driven only by the test_mode port through buffers
    and inverters, and the reference mode's SDC must set a case on test_mode.
    Returns (True, description) or (False, reason)."""
    chains = set()
    for stage in ("cts", "routed"):
        if cases[(stage, reference)].get(TEST_MODE) not in ("0", "1"):
            return False, f"{reference} sets no case on {TEST_MODE} ({stage} slacks)"
        if name in slacks[(stage, reference)]:
            return False, f"an endpoint in {reference} ({stage})"
        if not isinstance(slacks[(stage, mode)].get(name), Timing):
            return False, f"not compared in {mode} ({stage})"
        record = added[(stage, mode)].get(name)
        if record is None:
            return False, f"not written as added in {mode} ({stage})"
        pin = name.rsplit("/", 1)[-1] if "/" in name else ""
        cell = cells.get(record.master)
        if cell is None:
            return False, f"{record.master} is not in the Liberty"
        if not (cell["gate"] and cell["pins"].get(pin, {}).get("clock_gate_test_pin") == "true"):
            return False, f"not a clock-gate test pin ({record.master}/{pin or 'port'})"
        chain, reason = buffer_chain(record.cone, cells)
        if chain is None:
            return False, f"{reason} ({stage})"
        port, kinds = chain
        if port != TEST_MODE:
            return False, f"driven by {port} ({stage})"
        chains.add(chain_text(kinds))
    return True, f"{TEST_MODE} {cases[('cts', reference)][TEST_MODE]} through {' or '.join(sorted(chains))}"


def held_by_reset_port(name, mode, slacks, cases, dropped, cells):
    """How a reset port holds a func endpoint that a mode does not time, or why
    it cannot be shown to: at both stages the mode's session writes the pin as
    dropped, driven only by one reset port through buffers and inverters, the
    mode's SDC sets a case on that port, and OpenSTA gives the pin the value
    that the case and the inverters make. Func must compare the pin, whose loss
    there is judged with every other. Returns (True, description) or (False,
    reason)."""
    reference = MODES[0]
    if not all(isinstance(slacks[(stage, reference)].get(name), Timing) for stage in ("cts", "routed")):
        return False, f"not compared in {reference}"
    chains = set()
    for stage in ("cts", "routed"):
        record = dropped[(stage, mode)].get(name)
        if record is None:
            return False, f"no driver cone written in {mode} ({stage})"
        chain, reason = buffer_chain(record.cone, cells)
        if chain is None:
            return False, f"{reason} ({stage})"
        port, kinds = chain
        if port not in RESET_PORTS:
            return False, f"driven by {port}, not a reset port ({stage})"
        case = cases[(stage, mode)].get(port)
        if case not in ("0", "1"):
            return False, f"{mode} sets no case on {port} ({stage} slacks)"
        value = str(int(case) ^ (kinds["inverter"] % 2))
        if record.value != value:
            return False, f"OpenSTA puts {record.value} on the pin, the case on {port} gives {value} ({stage})"
        chains.add(f"{port} {case} through {chain_text(kinds)}, pin at {value}")
    loss = slacks[("cts", reference)][name].slack - slacks[("routed", reference)][name].slack
    return True, f"{dropped[('cts', mode)][name].master:20} {' or '.join(sorted(chains))}, {reference} loss {loss:.1f} ps"


def reset_held_pins(mode, slacks, cases, dropped, cells):
    """The func endpoints that a mode writes as dropped, split into those that
    a reset port holds, with how, and the others, with why not."""
    held, others = {}, {}
    if mode == MODES[0]:
        return held, others
    for name in sorted(dropped[("cts", mode)].keys() | dropped[("routed", mode)].keys()):
        proven, text = held_by_reset_port(name, mode, slacks, cases, dropped, cells)
        (held if proven else others)[name] = text
    return held, others


def on_macro(name, timing, macros):
    return name.rsplit("/", 1)[0] in macros or timing.startpoint.rsplit("/", 1)[0] in macros


def origin_group(text):
    """The origin without its count, example cell and plural, so that "1 hold
    cell added ..." and "2 hold cells added ..." fall in one group."""
    text = re.sub(r" \(.*\)$", "", text)
    text = re.sub(r"^\d+ ", "", text)
    return re.sub(r"\bcells\b", "cell", text)


def held_pins(mode, slacks, cases, cells):
    """The data pins that no clock reaches at either stage of a mode, split into
    those that test_mode holds, with how, and the others, with why not."""
    _, _, untimed, _ = losses(slacks[("cts", mode)], slacks[("routed", mode)])
    held, others = {}, {}
    for name in untimed.get("data", []):
        proven, text = held_by_test_mode(name, mode, slacks, cases, cells)
        (held if proven else others)[name] = text
    return held, others


def pin_state(name, mode, slacks, held, reset_held):
    before, routed = slacks[("cts", mode)].get(name), slacks[("routed", mode)].get(name)
    if before is None and routed is None:
        return HELD_BY_RESET if name in reset_held[mode] else "not an endpoint"
    if isinstance(before, Timing) and isinstance(routed, Timing):
        return "compared"
    if name in held[mode]:
        return f"held by {TEST_MODE}"
    if isinstance(before, Untimed) and isinstance(routed, Untimed) and before.kind == routed.kind:
        return f"untimed {before.kind}"
    return "timed at one stage only"


def against_reference(mode, reference, slacks, held, reset_held, reset_others, cases, added, cells, top):
    """Endpoints of a mode against the reference mode. Only a pin held by
    test_mode in one and compared in the other (held and no endpoint in the
    reference, shown from the mode's driver cone), or compared in the reference
    and held by a reset port in the mode, may differ."""
    names = {item: slacks[("cts", item)].keys() | slacks[("routed", item)].keys() for item in (reference, mode)}
    compared = {item: sum(pin_state(name, item, slacks, held, reset_held) == "compared" for name in names[item])
                for item in (reference, mode)}
    allowed, by_reset, others = [], [], []
    for name in sorted(names[reference] ^ names[mode] | {name for name in names[reference] & names[mode]
                                                          if pin_state(name, reference, slacks, held, reset_held)
                                                          != pin_state(name, mode, slacks, held, reset_held)}):
        states = {item: pin_state(name, item, slacks, held, reset_held) for item in (reference, mode)}
        if sorted(states.values()) == sorted([f"held by {TEST_MODE}", "compared"]):
            allowed.append(name)
        elif states == {reference: "not an endpoint", mode: "compared"} and held_in_reference(
                name, reference, mode, slacks, cases, added, cells)[0]:
            allowed.append(name)
        elif states == {reference: "compared", mode: HELD_BY_RESET}:
            by_reset.append(name)
        else:
            others.append((name, states))
    lines = [f"  Endpoints of {mode} against {reference}",
             f"    {'':30} {reference:>7} {mode:>7}",
             f"    {'endpoints':30} {len(names[reference]):7d} {len(names[mode]):7d}",
             f"    {'compared':30} {compared[reference]:7d} {compared[mode]:7d}",
             f"    {'held by ' + TEST_MODE:30} {len(held[reference]):7d} {len(held[mode]):7d}",
             f"    {HELD_BY_RESET:30} {len(reset_held[reference]):7d} {len(reset_held[mode]):7d}",
             f"    {'endpoints of this mode only':30} {len(names[reference] - names[mode]):7d} "
             f"{len(names[mode] - names[reference]):7d}",
             f"    differences: {len(allowed)} pins held by {TEST_MODE} in one mode and compared in the other,",
             f"    and {len(by_reset)} compared in {reference} and held by a reset port in {mode};",
             f"    other differences: {len(others)}"]
    for name, states in others[:max(top, 50)]:
        text = {item: states[item] + (f" from {slacks[('cts', item)][name].startpoint}"
                                      if states[item] == "compared" else "") for item in states}
        if name in reset_others[mode]:
            text[mode] += f", not held: {reset_others[mode][name]}"
        if states == {reference: "not an endpoint", mode: "compared"}:
            text[reference] += f", not held: {held_in_reference(name, reference, mode, slacks, cases, added, cells)[1]}"
        lines.append(f"    {name[-58:]:58} {reference} {text[reference]}, {mode} {text[mode]}")
    if len(others) > max(top, 50):
        lines.append(f"    and {len(others) - max(top, 50)} more")
    return lines, len(others)


def mode_lines(mode, before, routed, margin, top, macros, held, others, reset_held, difference, cases):
    timed, loss, untimed, unmatched = losses(before, routed)
    order = numpy.argsort(-loss)
    over = [timed[index] for index in order if loss[index] > margin]
    lines = [f"Mode {mode}: clock-tree stage against extracted routing",
             f"  endpoints                {len(before.keys() | routed.keys())}",
             f"  timed at both            {len(timed)}"]
    for kind, names in sorted(untimed.items()):
        if kind == "data":
            continue
        note = {"unloaded": "outputs without loads, no check",
                "clock": "clock pins, no data check"}.get(kind, kind)
        lines.append(f"  untimed at both          {len(names)} ({note})")
    lines.append(f"  held by {TEST_MODE}        {len(held)} (clock-gate test-enable pins, timed in another mode)")
    if mode != MODES[0]:
        lines.append(f"  held by reset ports      {len(reset_held)} ({MODES[0]} endpoints, constant in {mode})")
    lines += [f"  untimed data pins        {len(others)} (no clock reaches them, not compared)",
              f"  timed at one stage only  {len(unmatched)}",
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
    if held:
        lines += ["", f"  Held constant by {TEST_MODE} in {mode}, timed in another mode: {len(held)}",
                  f"  Each is a clock gate's test-enable pin, driven only by the {TEST_MODE} port through",
                  f"  buffers and inverters at both stages; the {mode} SDC sets a case on {TEST_MODE}",
                  f"  ({cases[('cts', mode)][TEST_MODE]}), and another mode times the pin at both stages.",
                  f"    {'pin':58} {'master':20} driver cone"]
        lines += [f"    {name[-58:]:58} {text}" for name, text in sorted(held.items())]
    if reset_held:
        ports = sorted({port for stage in ("cts", "routed") for port in RESET_PORTS if port in cases[(stage, mode)]})
        lines += ["", f"  Held constant in {mode} by its SDC's case on a reset port, compared in {MODES[0]}: "
                  f"{len(reset_held)}",
                  f"  Each is an endpoint in {MODES[0]} and none in {mode}. At both stages its only driver is",
                  "  one reset port through buffers and inverters, the SDC sets a case on that port",
                  "  (" + ", ".join(f"{port} {cases[('cts', mode)].get(port, 'none')}" for port in ports)
                  + "), and OpenSTA gives the pin the value that the case",
                  f"  makes. Its loss in {MODES[0]} counts against the margin with every other endpoint.",
                  f"    {'pin':58} {'master':20} driver cone"]
        lines += [f"    {name[-58:]:58} {text}" for name, text in sorted(reset_held.items())]
    if others:
        lines += ["", f"  Data pins that no clock reaches, not compared: {len(others)}"]
        lines += [f"    {name[-58:]:58} {text}" for name, text in sorted(others.items())[:max(top, 50)]]
        if len(others) > max(top, 50):
            lines.append(f"    and {len(others) - max(top, 50)} more")
    if unmatched:
        lines += ["", f"  Timed at one stage only, not compared: {len(unmatched)}"]
        lines += [f"    {name[-58:]}" for name in unmatched[:top]]
        if len(unmatched) > top:
            lines.append(f"    and {len(unmatched) - top} more")
    differences = 0
    if difference:
        lines.append("")
        lines += difference[0]
        differences = difference[1]
    missing = len(others) + len(unmatched)
    passed = not over and not missing and not differences
    verdict = "pass" if passed else "FAIL"
    reasons = []
    if over:
        reasons.append(f"{len(over)} endpoints lose more than {margin:g} ps")
    if missing:
        reasons.append(f"{missing} endpoints not compared")
    if differences:
        reasons.append(f"{differences} endpoints differ from {MODES[0]}")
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
    cases = {}
    dropped = {}
    added = {}
    for item in args.slacks:
        match = re.fullmatch(r"(\w+):(\w+)=(.+)", item)
        if not match:
            fail(f"--slacks {item}: expected STAGE:MODE=PATH")
        key = (match[1], match[2])
        slacks[key], cases[key], dropped[key], added[key] = read_slacks(match[3])
    margins = flow_margins(args.flow_makefile)
    macros = read_macros(args.cells, args.tech)
    if not macros:
        fail(f"no macro instance found in {args.cells}")
    margin = args.margin if args.margin is not None else margins["cts"]
    for mode in MODES:
        if ("cts", mode) not in slacks or ("routed", mode) not in slacks:
            fail(f"no clock-tree and routed slacks for {mode}")
    compared_stages = [key for key in slacks if key[0] in ("cts", "routed")]
    cells = read_liberty(args.tech, cone_masters({key: slacks[key] for key in compared_stages},
                                                 {key: dropped[key] for key in compared_stages},
                                                 {key: added[key] for key in compared_stages}))
    held, others, reset_held, reset_others = {}, {}, {}, {}
    for mode in MODES:
        held[mode], others[mode] = held_pins(mode, slacks, cases, cells)
        reset_held[mode], reset_others[mode] = reset_held_pins(mode, slacks, cases, dropped, cells)

    lines = ["Setup slack lost from the clock-tree stage to extracted routing",
             f"Margin: {margin:g} ps (CTS_SETUP_MARGIN_PS). Loss is the clock-tree slack less the routed",
             "slack. Launch, data and capture split it where both stages time the same startpoint.",
             ""]
    verdicts = {}
    for mode in MODES:
        difference = (against_reference(mode, MODES[0], slacks, held, reset_held, reset_others, cases, added, cells,
                                        args.top)
                      if mode != MODES[0] else None)
        mode_text, verdicts[mode] = mode_lines(mode, slacks[("cts", mode)], slacks[("routed", mode)], margin, args.top,
                                               macros, held[mode], others[mode], reset_held[mode], difference, cases)
        lines += mode_text
    if ("routed", "func") in slacks:
        lines += margin_lines(slacks, margins, args.near_critical, macros)
    passed = all(verdicts.values())
    lines.append(f"slack loss from the clock tree: {'pass' if passed else 'FAIL'} ("
                 + ", ".join(f"{mode} {'pass' if verdicts[mode] else 'FAIL'}" for mode in MODES) + ")")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
