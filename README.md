# Pitchstone-REM

Pitchstone-REM is the downlink resource-element mapper of a 5G baseband SoC, for
one 100 MHz carrier at 30 kHz subcarrier spacing. For every OFDM symbol it sorts
up to 16 layers of allocation descriptors by start subcarrier, sweeps each
layer's 3,276 subcarriers four per cycle, and sends each subcarrier the next RE of
the highest-priority stream that covers it, or zero. It is one flat block on
ASAP7 at 1105.92 MHz with 20 SRAM macros, 65,840 placed cells (run 36) and a
die of 260.28 x 130.14 um.

![Routed layout](runs/layout.png)

The picture is the routed block of run 36 (release 1.1.3): descriptor macros along the north
edge of the west third, stream FIFO macros in two rows in the east 40%, and the
15 x 15 um keep-out at 40% of the width, with the monitor's corridor on M6 and
M7 running from it to the south edge.

**Status: not signed off.** The current release is 1.1.3 (commit 0224083,
runs 36, 39 and 40). Run 36 built the flow from a clean checkout on a new
machine in 125 minutes; run 39 is the whole sign-off of a5ff83e in the same
clone and build folder, where every flow stage was up to date by the content
of its inputs, and run 40 the own checks of 0224083 there, which differs from
a5ff83e in one check's parser (runs/r36_release_flow.rst,
runs/r39_signoff.rst). Its sign-off gives
SIGNOFF OPEN with 27 checks passed and only `rtl` open under its `tool:` row,
as releases 1.0.1 to 1.1.2 did, with setup +23.1 ps at SS, hold +8.0 ps at FF
and 162.92 mW. Release 1.1.3 has release 1.1.2's flow inputs, and run 36
gives every figure that run 33 recorded. It changes the shift constraints,
which now time every register in OpenSTA (the shift SDC held `test_mode` at
1, which left the 12,243 registers behind the clock gates without a clock
edge), and the delay-correlation check, which now judges the wire delay with
the placement and clock-tree estimate, as the statement of work asks: 22.0%
of the nets within 10%, against 90%, a miss. The own slack-loss and
wire-delay checks fail, so make ends with an error and `--release` was not
run. The clock tree and the hold-cell count are missed as well. See Open
items.

**RTL freeze** is at commit c248910, with one change since (832d260, the
behavioural synchronizer), listed in the specification with its reason. The
outline is fixed at 260.28 x 130.14 um (2:1).

## Targets and results

| Target | Limit | Release 1.1.2 (runs 33, 34) | Release 1.1.3 (runs 36, 39) | Where |
| --- | --- | --- | --- | --- |
| setup, func, SS / TT / FF, extracted | 0 ps at 904 ps; release 1.1: +20.6 ps at SS | +23.1 / +128.2 / +178.0 ps | +23.1 / +128.2 / +178.0 ps | sign-off, slack |
| hold, func, SS / TT / FF | 0 ps; release 1.1: +5 ps | +20.4 / +14.2 / +8.0 ps | +20.4 / +14.2 / +8.0 ps | sign-off, slack |
| setup and hold, shift, every corner | 0 ps; release 1.1: hold +5 ps | setup +744.5 ps, hold +8.0 ps worst | setup +744.5 ps, hold +8.0 ps worst | sign-off, slack |
| every register clocked and every endpoint constrained, each mode, hand-off SDC in OpenSTA | every register, every endpoint | shift: 3,906 of 16,149 registers with a clock edge, 17,957 endpoints unconstrained (its SDC, on run 36's database) | both modes: 16,149 of 16,149 registers, 0 unconstrained (func 3, shift 64 endpoints bounded by `set_max_delay`) | checks/mode_sdc.tcl |
| slew, capacitance | Liberty limits | 0 pins over; worst slew 286 ps of 320 | 0 pins over; worst slew 286 ps of 320 | sign-off, electrical |
| clock slew at TT, port registers from the mean | 60 ps; 45.2 ps | 30.8 ps; 19.0 ps at SS | 30.8 ps; 19.0 ps at SS | sign-off, clocks |
| `clk` skew at SS, routed | 40 ps | 45.8 ps (37.2 ps at FF), missed | 45.8 ps (37.2 ps at FF), missed | flow report, 9_eco |
| `clk` latest insertion at SS, routed | 300 ps | 321.0 ps, missed | 321.0 ps, missed | flow report, 9_eco |
| hold cells in the final netlist | 1,200 | 2,330 (1,590 HB1xp67, 426 HB2xp67, 183 HB3xp67, 130 HB4xp67, 1 BUFx2), missed; 56 removed and 2,113 made smaller by the hold-trim stage | 2,330 (1,590 HB1xp67, 426 HB2xp67, 183 HB3xp67, 130 HB4xp67, 1 BUFx2), missed; 56 removed and 2,113 made smaller by the hold-trim stage | checks/hold_census.tcl |
| ECO round | one router session, at most one HB1xp67 per endpoint | two rounds, one router session each; one per pin, 85 on 85 (checks/eco_cells.tcl) | two rounds, one router session each; one per pin, 85 on 85 (checks/eco_cells.tcl) | flow log, 9_eco |
| static IR drop | at most 2% per rail | 0.82% VDD, 0.65% VSS (5.7 mV) | 0.82% VDD, 0.65% VSS (5.7 mV) | sign-off, ir |
| routing, DRC, LVS | clean | 0 router violations; DRC pass; LVS pass | 0 router violations; DRC pass; LVS pass | sign-off |
| final netlist against the RTL | match | sign-off `rtl` open (`tool:` row, the same points differ); `checks/rtl_equiv` pass, 35,093 points | sign-off `rtl` open (`tool:` row, the same points differ); `checks/rtl_equiv` pass, 35,093 points | sign-off, own check |
| netlist against synthesis, gate-level bench | match | pass | pass | sign-off, equiv and gatesim |
| die area | 33,872 to 33,873 um2 | 33,872.8 um2 | 33,872.8 um2 | sign-off, goals |
| symbol cycles, workload | at most 13,616 | 13,239 | 13,239 | sign-off, bench |
| bench runs; lines and branches covered | 12 of 12; 90% each | 12 of 12; pass | 12 of 12; pass | sign-off |
| mutants caught | 26 of 30, 14 of 20 | pass | pass | sign-off |
| synthesized cells | at most 100,000 (about 50,000 planned) | 57,098; 65,840 placed, 473 of them spare cells | 57,098; 65,840 placed, 473 of them spare cells | sign-off, size |
| power, workload at TT | reported; release 1.1: below 163.0 mW | 162.92 mW (met) | 162.92 mW (met) | sign-off, power |
| starting utilization | 53% | 52.85% (56.26% routed) | 52.85% (56.26% routed) | floorplan check |
| SLVT share | at most 32% of instances | 2.8% | 2.8% | checks/slvt_share.tcl |
| estimated against extracted delay | 90% of nets over 20 um within 10%, placement and clock-tree estimate | stage delay, global-route estimate: 90.3% of 6,381 (the measure judged then; placement 84.6%) | wire delay: 22.0% of 6,389, missed (run 9: 22.2%); beside it, stage delay 84.6% (placement), 90.3% (global route) | checks/wire_delay |
| slack lost from clock tree to routing | at most 60 ps per endpoint, each mode | 3 endpoints over in each mode, worst 77.6 ps, the same as releases 1.1 and 1.1.1, missed | 3 endpoints over in each mode, worst 77.6 ps, the same as releases 1.1 and 1.1.1, missed | checks/slack_loss.py |
| scan shift through all chains | 17 of 17 | 17 of 17 | 17 of 17 | checks/scan_shift |
| no unknown control output after reset | none | none, RTL and final netlist | none, RTL and final netlist | checks/reset_x |
| floorplan and scan targets | every check | 34 of 34 on the final database | 34 of 34 on the final database | checks/floorplan_check.tcl |
| hand-off views against the database | pins, size, timing within 1 and 3 ps | pass, worst 1.10 ps | pass, worst 1.10 ps | checks/view_check.tcl |

Power is an estimate that rests on the macros' typical-only models. The sign-off
check's instance table gives 130.92 mW for runs 34 and 39 (131.45 mW for run
31, 131.0 mW for run 16), and the command adds 32.0 mW, the statement of work's
allowance for the macros (16 x 1.5 mW per 1R1W and 4 x 2.0 mW per 256x64
macro): 130.92 + 32.00 = 162.92 mW. The breakdown is in the specification
(run 34). The figures of release 1.0.1 are those of runs 15 and 16
(runs/r15_release_flow.rst, runs/r16_signoff.rst); the sign-offs from release
1.1 on ran with `--record`, so `runs/signoff.csv` now holds run 39's figures.

## Open items

Each stands in `signoff/pending` with its figure and cause.

- `rtl` (sign-off, `tool:`). The check compares registers from equal start
  states, and every flop of this flow holds the complement of its RTL register
  (the kit's scan flops have only an inverted output). It finds 179 of 179
  outputs and 15,223 of 17,875 next states different, all but the pure copy
  registers, while `equiv` and `gatesim` pass. `checks/rtl_equiv` proves the RTL
  against the final netlist with each flop in the RTL's phase: all 16,043
  next states and clocks, 179 outputs, 2,636 macro inputs and 192 clock-gate
  inputs. It does not cover shift mode or the start state of registers without
  reset. The inversion is the flow's choice: the kit's scan flops have only an
  inverted output, and synthesis stores each register inverted so that the
  inversion folds into the logic ahead of it instead of leaving an inverter on
  each output. Stored in the RTL's phase, the flat synthesis of commit 2abc795
  has 72,440 cells instead of 57,098, and 15,253 of the 15,342 more are
  inverters. Sign-off 1.6d, tried again in runs 14, 16, 20, 26, 29 (the check
  alone), 31 and 34, gives the same result.
- Slack lost from the clock tree to routing (own check). In release 1.1.3
  (run 39), as in releases 1.1 to 1.1.2 (runs 26, 31 and 34), 3 endpoints in
  each mode lose more than the 60 ps clock-tree margin, worst 77.6 ps: two
  scan inputs behind one HB1xp67 from the ECO round, each with over 590 ps of
  routed slack, and one FIFO macro write-data pin on its wire, timed on the
  macro's estimate (run 20: 29; release 1.0.1: 1). Both modes are timed as
  their SDCs stand. The check proves, pin by pin, that the 64 clock-gate
  test-enable pins, which are constant in func, are held there by `test_mode`
  and timed in shift, and that 6 reset pins are held in shift by the case on
  `rst_n` and `reg_rst_n`, and it fails on any other endpoint that the two
  modes do not share.
- Estimated against extracted delay (own check, `wire_delay` row): 22.0% of
  6,389 nets over 20 um are within 10% in wire delay with the placement and
  clock-tree estimate, against 90% (run 39; run 9: 22.2%). Until release
  1.1.2 the check judged the stage delay (driver arc plus wire) with the
  global-route estimate, which gave 90.3%; the statement of work names the
  placement and clock-tree estimates, and the driver arc, which both views
  take from the same Liberty tables, dilutes the wire's error. The check's
  report shows three causes: one resistance per micron for all layers (nets
  mostly on M4 and up come out at a median of 1.15 of extraction, nets mostly
  on M2 and M3 at 0.61); the Steiner tree against the routed tree (with each
  net scaled to its own extracted total R and C, 36.6% are within 10%); and
  nets of 9 pins or more, routed through their loads in turn (median 0.52).
  The global-route estimate gives 23.8% on wire delay. No refit was tried,
  since even each net's own totals leave the figure at 36.6%.
- Hold at sign-off is met since release 1.1.1: +8.0 ps at FF in both modes
  (runs 31, 34 and 39), against +4.45 ps in release 1.1. The ECO stage's second
  round puts one HB1xp67 at each endpoint pin under its 8 ps margin on its own
  extraction, where `repair_timing` reached only what its estimate showed
  (runs 24 to 27); `checks/eco_cells.tcl` finds one ECO cell per pin (85 on
  85 in runs 34 and 39). The figure rests on two ECO rounds, each a full router pass.
- Clock tree (own figures, `clock_tree` row). Release 1.1's `clk` tree spreads
  45.2 ps at SS after routing, against 40 ps, and its latest register is at
  321.0 ps, against 300 ps (run 15: 64.7 ps and 361.7 ps). The specification
  shows that the tree's structure gives a mean near 300 ps, so the latest
  register needs one stage less on every path. Releases 1.1.1 to 1.1.3 have
  the same tree (runs 30, 33 and 36); since 1.1.2 the INVx1 dummy loads move
  its earliest register by 0.6 ps, so it spreads 45.8 ps. Three attempts: the macro
  buffers taken off the leaves' parent nets and the gates resized to ICGx4
  (kept, run 20), a stage taken out under the gates (run 19, dropped), and taps
  moved up the tree for the macro offsets (run 19, dropped).
- Hold cells (own figure, `hold_cells` row): 2,330 in releases 1.1.2 and
  1.1.3 (runs 33 and 36; release 1.1.1: 2,374) against 1,200 (run 20: 2,668; run 15: 2,851). The
  tree stage repairs on its own global-route estimate with HB4xp67 alone, and
  the census of release 1.1.1 found 1,349 chains not needed at 0 ps on the
  routed extraction. The hold-trim stage of release 1.1.2 removes a chain only
  where every endpoint behind it keeps 13 ps (the ECO round's 8 ps and 5 ps
  for its estimate), and that holds for 56 of 2,295 chains; it makes 2,113
  HB4xp67 smaller instead (1,590 HB1xp67 in the final netlist), which saves
  area and a little power but not count. The macro offsets of 70 ps at SS
  that would remove most of the macro-input cells were not reached: the tap
  and macro buffers take 80 to 110 ps, not the 60 ps planned, and moving the
  taps up the register tree made the registers under them late (run 19).
  Attempts: hold repaired on the global-route estimate alone (run 20), macro
  taps (runs 19 and 20), chain heads beside the mean (run 20), the hold-trim
  stage on the routed extraction (runs 32 and 33, kept).
- Power is met in releases 1.1.2 and 1.1.3: 162.92 mW (runs 34 and 39) against the aim of less
  than 163.0 mW (release 1.1.1: 163.45 mW). Of the 0.53 mW saved, 0.50 mW is
  the tree builder's 352 BUFx8 dummy loads, which the hold-trim stage makes
  INVx1 after routing, where no repair reacts to them any more (made INVx1 in
  the tree stage, run 28, the stage's repair took another course and the swap
  was taken out), and about 0.01 mW the smaller hold cells (run 32 without
  them: 162.93 mW). The margin is 0.08 mW, and the figure rests on the macros'
  typical-only models.

Weaknesses found and left as they are in release 1.1.3: from global placement
on, run 36's databases are other files than run 33's from the same inputs,
while every figure that both runs report is equal, and what differs was not
found (run 33's databases were not at hand on the new machine); the shift
SDC's bound of 10 ns on `test_mode`, without a hold check, rests on the test
program setting it a shift period ahead and holding it, which no bench here
shows; `checks/mode_sdc.tcl` counts an endpoint that `check_setup` calls
unconstrained as bounded when it has a path with a finite slack, without
naming the exception that bounds it; the
hold-trim stage routes about 4,500 nets again, so that the ECO rounds and the
trim each cost a router pass; the tree stage's setup
and hold repair is sensitive to small changes upstream, so that a 0.1 ps change
of the tree (run 28's dummy loads) changed its hold cells by 358 and its setup
at the tree from +10.2 to -35.6 ps; the tree stage takes 17 to 35
minutes, because its hold repair on the global-route estimate stalls for
hundreds of iterations on macro inputs that it cannot repair; the ECO stage's
second round runs a router pass over the whole block even for one cell, and
holds the first round's 16 GB while it runs, so two flows cannot run their ECO
stages side by side on this machine (run 25's first start was stopped so);
four FIFO macros are clocked up to 16.6 ps after the registers' mean at SS, so
their inputs need more delay cells; the hold repair after the snapshot puts
its HB1xp67 at the driver, so that one cell drives the whole net (run 20's
descriptor write-data pins lost up to 90 ps that way).

## Release

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | 53912ba | 9 (flow) and 10 (sign-off) | SIGNOFF OPEN (26 checks passed, `rtl` open under its `tool:` row), and the own slack-loss check failed with 317 endpoints over 60 ps |
| 1.0.1 | 2abc795 | 15 (flow) and 16 (sign-off) | SIGNOFF OPEN (27 checks passed, `rtl` open under its `tool:` row), and the own slack-loss check failed with 1 endpoint over 60 ps in each mode |
| 1.1 | f16e76c | 25 (flow) and 26 (sign-off), from a clean checkout; run 27 a second build | SIGNOFF OPEN (27 checks passed, `rtl` open under its `tool:` row); hold +4.45 ps against +5 ps; own slack-loss check failed with 3 endpoints over 60 ps |
| 1.1.1 | 6c60ad0 | 30 (flow) and 31 (sign-off), from a clean checkout on a new machine | SIGNOFF OPEN (27 checks passed, `rtl` open under its `tool:` row); hold +8.0 ps; own slack-loss check failed with 3 endpoints over 60 ps |
| 1.1.2 | 59bdd85 | 33 (flow) and 34 (sign-off), from a clean checkout on a new machine; run 32 a trial of the trim stage | SIGNOFF OPEN (27 checks passed, `rtl` open under its `tool:` row); hold +8.0 ps; 162.92 mW; own slack-loss check failed with 3 endpoints over 60 ps |
| 1.1.3 | 0224083 | 36 (flow, from a clean checkout on a new machine), 39 (sign-off of a5ff83e) and 40 (own checks); runs 37 and 38 signed off earlier commits of the same build | SIGNOFF OPEN (27 checks passed, `rtl` open under its `tool:` row); hold +8.0 ps; 162.92 mW; own slack-loss check failed with 3 endpoints over 60 ps, own wire-delay check failed at 22.0% |

Release 1.1.3 is the current one, commit 0224083. Run 36 built a clean clone of
commit ca47dc8 with `make final NUM_THREADS=8` on a new machine, in an empty
environment with an empty build folder, beside the specification's lock. The
commits after ca47dc8 change the shift SDC and the own checks and no input of
the flow. The same clone was then checked out at each of them, and each
`make signoff` found every flow stage up to date by content: run 37 signed off
641f1d7, where the shift SDC bounded `test_mode` to 904 ps and shift setup
missed by 51.2 ps on its fanout through the reset bypass (SIGNOFF FAIL);
run 38 signed off d5a659c, with the bound at one shift period (SIGNOFF OPEN,
only `rtl`), where the own slack-loss check counted the 64 clock-gate test
pins as differences between the modes; run 39 signed off a5ff83e, which
fixes that. 0224083 then mends the slack-loss check's reading of driver cones
through instance names with a colon, which only a shift SDC with unclocked
registers reaches; it changes no input of the sign-off command, and run 40 ran
`make checks` on it in the same clone (runs/r36_release_flow.rst,
runs/r37_signoff.rst, runs/r39_signoff.rst). The commit after 0224083 adds
the records and documents and the figures of `signoff/pending`'s rows; it
changes no input of the flow or of the own checks.

Release 1.1.2 is commit 59bdd85. Run 33 built a clean clone of commit 59bdd85
with `make signoff NUM_THREADS=8` on a new machine, in an empty environment
with an empty build folder, beside the specification's lock, in one start of
124 minutes; every stage ran on that one commit, and run 34 is the sign-off
part of the same command (runs/r33_release_flow.rst, runs/r34_signoff.rst).
Its databases equal those of runs 25, 27, 30 and 32 file for file from
synthesis through detailed routing, and run 35, a second build of its trim and
ECO stages, wrote the same files from there to the final database
(runs/r35_second_build.rst). It differs from release 1.1.1 in the
hold-trim stage after detailed routing. Run 32 tried the stage's first version
(without the resizing) on the same routed database in a working copy. The
commit after 59bdd85 adds the records and documents and the figures of
`signoff/pending`'s rows; it changes no input of the flow or of the own
checks.

Release 1.1.1 is commit 6c60ad0. Run 30 built a clean clone of commit 6c60ad0
with `make signoff NUM_THREADS=8` on a new machine, in an empty environment
with an empty build folder, beside the specification's lock, in one start of
98 minutes; every stage ran on that one commit, and run 31 is the sign-off
part of the same command (runs/r30_release_flow.rst, runs/r31_signoff.rst).
Its databases equal those of runs 25 and 27 file for file from synthesis
through the ECO stage's first round, a third build of the same flow inputs on
a third machine. It differs from release 1.1 in the ECO stage's second round
alone, which repairs hold pin by pin. A build of commit e6d3b2b before it (run
28, with INVx1 dummy loads) was cut off when its machine was shut down, and
its files are gone; that change was taken out in 6c60ad0. The commit after
6c60ad0 adds the records and documents and the figures of `signoff/pending`'s
rows; it changes no input of the flow or of the own checks.

Release 1.1 is commit f16e76c. Run 25 built a clean clone of commit f16e76c
with `make signoff NUM_THREADS=8`, in an empty environment with an empty build
folder, beside the specification's lock, and every stage ran on that one
commit. The first start was stopped by the kernel for want of memory in the
ECO stage, while a second build (run 27) ran its ECO stage beside it; the
same command, started again in the same clone, found every earlier stage up to
date by content and rebuilt from the ECO stage, whose first round wrote the
same database as before. Run 26 is the sign-off part of that command
(runs/r25_release_flow.rst, runs/r26_signoff.rst). Run 27 is a second clean
build of the same commit: its databases equal run 25's file for file from
synthesis through the ECO stage's first round, so the flow repeats at 8
threads. Commit 5918a32 after it adds the records and documents; the next ones
lead to release 1.1.1 (the pin-level ECO round of run 27 is also kept as a
patch in `runs/`). Make fails on the own slack-loss check, so `--release` was not run.

Release 1.0.1 is commit 2abc795. Run 15 built a clean clone of it
with `make signoff NUM_THREADS=8`, in an empty environment on a machine with an
empty build folder, and every stage ran on that one commit. Run 16 is the
sign-off part of the same command (runs/r15_release_flow.rst,
runs/r16_signoff.rst). Of the commits after it, 373e8e9 changes the grouping of
the slack-loss summary (same verdict and endpoint list on run 16's files) and
27266f3 adds the records of runs 15 and 16. Neither changes an input of the
flow.

Release 1.0 is commit 53912ba. Run 9 built a clean clone of commit 297c0d4 to
GDS, with the ECO script of aef9821 pulled in before its stage, and run 10
signed that build off in the same clone on commits 1e626b3 and 4ed1eae
(runs/r09_closure_flow.rst, runs/r10_signoff.rst). Commit 53912ba has the flow
inputs of that build and the checks of the second sign-off, with the records of
both runs.

Runs 13 and 14 (runs/r13_release_flow.rst, runs/r14_signoff.rst), whose build
ended on commit 349ba2e, came between the two releases and carry no release
number.

## Tools

The project needs the machine's installed tools and nothing else:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off;
  the project writes no copy, wrapper or test of its checks. Where the command
  cannot serve the design, the item stays open in `signoff/pending` with a
  reason that starts with `tool:`, and an own check stands in. This is the case
  for the `rtl` check (registers stored in inverted phase), for which
  `checks/rtl_equiv` proves the RTL against the final netlist.
- Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
  Verilog 13, KLayout with its Python module, Python 3 with numpy.
- The ASAP7 platform of OpenROAD-flow-scripts as installed under `$FLOW_HOME`.
  No kit file is copied into this repository; the flow generates its technology
  set-up from the installed platform at build time.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` with the tools checked first |
| `make ci` | bench, coverage and mutants on the RTL beside the flow through detailed placement; the floorplan and scan check; `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make final` | the flow to GDS, the hold-trim and ECO stages included |
| `make views` | the hand-off views in `build/flow/views` |
| `make checks` | the project's own checks on the final layout and views |
| `make signoff` | everything from a clean checkout: the flow, the views, the own checks beside `signoff run signoff/rem.toml --record` |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the RE-level reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `sim/` | simulation models of the 1R1W macro and the kit clock gate for the project's own simulations |
| `constraints/` | SDCs for the `func` and `shift` modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile`, and the fitted RC table |
| `checks/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, RTL against netlist in inverted phase, view models, each mode's SDC in OpenSTA, RC fit, delay correlation, slack lost from the clock tree, SLVT share, the ECO round's cells per pin; and the hold-cell census and power breakdown, run by hand |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, RC table report, design review, verification |
| `runs/` | the run table and a record of each run that decided something |
