# Karlovac-LTC postcard latency telemetry correlator

This block correlates egress postcards of two switch pipelines. Each lane
takes one 224-bit postcard per cycle, hashes the flow key with CRC-32, bins
the queueing latency on a log scale, and keeps an 8-way set-associative table
of 1,024 flows. A postcard that starts a flow, or moves its path or its
latency bin by a programmed threshold, emits a 128-bit record. Records of both
lanes collect in a 256-record batch buffer and leave over a 512-bit
AXI4-Stream export, four per beat. A 32-bit request/acknowledge register port
on its own 100 MHz clock configures the block and reads its counters. The
block is built on ASAP7 with the metal stack cut to M7, at 1.0 GHz, with 20
SRAM macros.

![Routed layout](doc/layout_routed.png)

The picture (`flow/final_picture.tcl`) shows the routed layout of run 07: the
20 SRAMs along the north edge and the logic band below them. The placed
design of run 02, coloured by unit, is in `doc/layout.png` (`make picture`).

## Status

**Release 1.0** is tag `v1.0` (commit 384ea08) and is **signed off**:
`make signoff SIGNOFF_RECORD=--record` on run 07 (`runs/07-signoff-pass.rst`)
gave **SIGNOFF PASS** with an empty pending list and every own check passing,
a full rebuild from a clean checkout repeated it exactly (run 08,
`runs/08-clean-checkout-release.rst`) and passed `signoff run --release`, and
run 09 (`runs/09-drc-whole-die.rst`) read every window of its GDS with sign-off
drc. Release 1.0 is built from its tag: the flow on main now makes another
layout.

**Release 1.1 is in progress on main and is not signed off.** It takes the
hold repair and area of release 1.0 back on the frozen RTL and outline, and
fixes the findings of the release 1.0 review (rows H1 to H5 of the design
review). Main's back end repairs hold to 12 ps with the kit's RVT hold cells
at the clock tree and global route stages and to 10 ps on the routed,
extracted wires inside the router's session, splits nets of many loads as
trees, and takes out the delay buffers ahead of the clock gates. Run 10
(`runs/10-hold-cause.rst`) found what the hold buffers of release 1.0 were
for, run 11 (`runs/11-hold-repair-trials.rst`) records the trials, and run 12
(`runs/12-first-release-1.1-run.rst`) is the first layout of this flow.
Run 13 (`runs/13-release-1.1-candidate.rst`, flow of commit ca6aac8) is the
current layout: every sign-off group of the layout passes on it, and it meets
the hold buffer, area, power and setup targets of release 1.1, but not the
hold and fast insertion targets. Its routed picture is
`doc/layout_routed_run13.png`.
The committed views and `runs/signoff.csv` are still release 1.0's; the
timing models in `views/` were written again from run 07's final files with
the new calibration (commit 2d52493). `make signoff` on main builds the
current layout, whose views differ from the committed ones, so its `rebuilt`
check fails until the views of the release 1.1 layout are committed.

### Targets of release 1.1

These targets are the project's, not the specification's limits. Each
figure names its run; run 12 is the first layout of the release 1.1 flow and
run 13 the current one.

| Figure | Release 1.0 (run 07) | Release 1.1 target | Release 1.1 work | Run |
|---|---|---|---|---|
| Hold buffers (`make hold-buffers`) | 5,998 | at most 2,000 | 1,597 | run 13, own check |
| Standard-cell area (sign-off `cell_area_um2`) | 4,375 um2 | at most 4,100 um2 | 4,076.6 um2 | run 13, sign-off |
| Logic power on the workload (`power_mw` minus `macro_power_mw`) | 18.2 mW | at most 17.3 mW | 17.1 mW (47.48 minus 30.39) | run 13, sign-off power |
| Clock insertion maximum FF / SS (own `clock_tree`) | 198.3 / 300.4 ps | at most 190 / 340 ps | 198.9 / 301.0 ps (missed at FF) | run 13, own check |
| Hold WNS at FF, both modes | +10.4 ps | at least +10 ps | +7.6 ps (missed) | run 13, sign-off |
| Setup WNS at SS, `func` / `shift` | +37.4 / +180.6 ps | at least +30 / +150 ps | +31.0 / +185.1 ps | run 13, sign-off |
| Every other row of the table below | within its limit | within its limit | every sign-off group of the layout passes; views, bench and whole-die DRC not run | run 13, sign-off groups |

### Targets of release 1.0

The figures below come from run 07: RTL of commit e4f3ecf, flow scripts and
sign-off configuration of commit 9b06779, pending list and `runs/signoff.csv`
of commit 513919a, unless a row names another source. Run 08 gave the same
figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup WNS +37.4 ps SS, +167.6 TT, +238.3 FF (func); +180.6 ps SS (shift) | run 07, sign-off |
| Hold, 8 ps uncertainty | 0 ps | +10.4 ps FF, +24.2 TT, +35.2 SS, both modes | run 07, sign-off |
| Throughput | 2 postcards per cycle | 2.0 | run 07, sign-off bench `test=workload` |
| Postcards lost | 0 | 0 | run 07, sign-off bench |
| Records dropped with the export ready | 0 | 0 | run 07, sign-off bench |
| Postcard to table write | at most 8 cycles | 6 (by design) | interface document |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | run 07, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | run 07, sign-off mutants |
| Static IR drop, SRAMs at 1.5 mW | at most 3% | 2.77% (19.4 mV) | run 07, sign-off ir |
| Power on the workload | none | 48.6 mW (SRAMs 30.4, clock 5.4) | run 07, sign-off power |
| Slew, capacitance | Liberty limits | worst slew 231.6 ps SS against 320 ps, worst load 16.98 fF against 23.04 fF | run 07, sign-off electrical |
| Starting utilization | 50% | 49.7% at the floorplan; 54.1% routed | run 07, own floorplan check; sign-off |
| Outline | 4:1, at most 19,411 um2 | 278.64 x 69.66 um, 19,410 um2 | run 07, sign-off goals |
| DRC | none | 0 markers of judged rules in the 40 windows of the run; over the run's draw and 42 seeds all 196 windows of the die read, each run with 0 judged markers | run 07's GDS; run 09, sign-off drc |
| SLVT share of cells | at most 35% | 13.11% | run 07, own check `vt_share` |
| Routing layers | M1 to M7 | nothing above M7 in GDS, DEF and abstract | run 07, own checks `top_layer`, `abstract_gds` |
| M6 strap share | at most 20% of tracks | 14.40% | run 07, own check `strap_share` |
| M7 strap share | at most 25% of tracks | 24.44% | run 07, own check `strap_share` |
| Clock insertion delay (integration notes) | 350 ps slow, 200 ps fast | max 300.4 / mean 255.8 ps slow, max 198.3 / mean 168.6 ps fast | run 07, own check `clock_tree` |
| Clock skew | none | 65.8 ps (sign-off), port skew 42.1 ps, clock pin slew 34.2 ps | run 07, sign-off clocks |
| Abstract against GDS | match | outline, 1,317 pin shapes and every other M1 to M7 shape under obstructions | run 07, own check `abstract_gds` |
| Timing models against the block | at most 3 ps optimistic | at most 0.6 ps optimistic in any port group with `BUFx2`, `BUFx4` and `BUFx8` drivers on the data inputs and 2, 5 and 15 fF loads, 2.4 ps with a `BUFx2` on the clock pins, at SS and FF | run 07's final files, models of commit 2d52493, own check `model_compare` |
| Size | 48,000 cells planned | 25,337 at synthesis, 34,386 placed (plan corrected) | run 07 |

### Closed

- Specification, interface, integration notes and design review (`doc/`),
  with the findings of the full passes (rows L1 to L7) and a table of the
  13 timing exceptions with the endpoints they cover.
- Register port and lane pipeline models (`make model`).
- RTL of every unit at full size, `WAYS` = 8; RTL freeze at e4f3ecf.
- Testbench and reference model; coverage and mutants pass their bars, and
  run in CI. Three mutants survive, and none can be shown by a short legal
  sequence: two ways holding one signature (the table never creates them),
  a command load while `reg_rst_n` is low (no access can be made then), and
  bit 27 of a 32-bit counter (2^27 events).
- Constraints for `func` and `shift`, crossings listed in the sign-off
  configuration.
- Scan: eight chains stitched by location and reordered by clock-tree leaf
  after the tree, the scan shift simulation on the final netlist
  (`make scan-shift-final`) and its broken case.
- Clock tree within the integration notes' insertion limits at both corners
  and in both modes, with the SRAMs on the register tree.
- Routing on M2 to M7 with the kit's V1 corner spacing given to the router,
  and nets held to 40 loads before global routing; supply stacks complete
  from the grid step, checked by the `eco` stage.
- Sign-off electrical: the slew misses of runs 05 and 06 are gone.
- DRC over the whole die, run 09 (`runs/09-drc-whole-die.rst`): the run's
  draw and 42 more sign-off drc runs, each with its own seed and output
  folder, read all 196 windows of run 07's GDS. Every run passed drc, with
  no marker of a judged rule; `make drc-seeds drc-windows` repeats it.
- Hand-off views (`make views`): GDS, abstract, a late and an early timing
  model for each corner, netlist, SPEF for each corner and SDC for each mode.
  The models are calibrated against the block over input slew and output
  load, and give `VDD` and `VSS` as supply pins. The abstract and the models
  are committed in `views/` and held equal to the rebuilt ones by sign-off.
- Own checks of the abstract against the GDS and of the timing models against
  the block, each with bad inputs in `tests/cases/`.
- `make signoff`: the sign-off run and the own checks, each own check also on
  its bad input. `runs/signoff.csv` holds run 07's figures.
- Release 1.1 work on main: the hold need check (`make hold-need`, run 10);
  the back end's hold repair with the kit's hold cells and a routed repair;
  the fanout split as trees, which took the SRAM write group from +69.0 to
  +143.2 ps of setup (run 12); timing models that follow input slew and
  output load, with supply pins, checked at drivers and loads that their
  calibration does not use; the whole-die DRC reading without the
  flow-deck stand-in, each seed folder tabulated and removed (rows H1 to H5
  of the design review).

### Open

- Release 1.1 is not signed off. Its current layout (run 13) passes every
  sign-off group of the layout, but `make views`, `make signoff` with the
  own checks, `runs/signoff.csv`, the clean-checkout rebuild, `signoff run
  --release`, the whole-die DRC reading of its GDS (`make drc-seeds
  drc-windows`, with seeds chosen for that GDS) and the tag are still to do.
  The views in `views/` and the integration notes' figures are release 1.0's.
- `make views` fails on run 13's layout: three hold values of the timing
  models' calibration lie 1.13 to 1.14 ps below the block (pessimistic),
  against the residual tolerance of 1 ps. The calibration keeps the larger
  constraint where two drivers give nearly the same slew.
- Hold at FF is +7.6 ps (run 13) against the release 1.1 target of +10 ps.
  The routed repair reaches 10 ps on its own extraction, and the reroute of
  its new cells moves some endpoints back (runs 12 and 13).
- Clock insertion at FF is 198.9 ps (run 13) against the release 1.1 target
  of 190 ps and the integration notes' 200 ps. Four tree trials missed it
  (runs 11 and 13); several branches end within a few ps of the maximum.
  Setup at SS is +31.0 ps, 1 ps over the release 1.1 target.
- The routed hold repair runs in the router's session because a router
  started on a routed database routes every net again; the repair therefore
  sits in the route stage, not in the `eco` stage.
- The timing models follow the slew of the data pins but not that of the
  clock pins, which the calibration drives with the `BUFx4` alone. With a
  `BUFx2` on the clock pins they are up to 2.4 ps optimistic, close to the
  check's 3 ps.
- The abstract check reads rectangles only and does not compare the cut
  layers V1 to V6. The abstract's obstructions end at x = 277.56 um, 1.08 um
  short of the east edge. The GDS has no metal in that strip, and the east
  edge carries no pins.
- The drc seed list of `scripts/checks/drc.mk` reads every window of run
  07's GDS only: the draws follow the layout, so a new GDS needs its seeds
  chosen again.

## Using the repository

Tools: the `signoff` command of this machine (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout with its Python module, and Rumur (Debian package
`rumur`) for `make model`. The ASAP7 kit is used as installed; the cut-stack
platform is made from it into `build/` at run time.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
bench, lock and design checks, the flow through placement, `signoff --early`
on the placed database and the floorplan check.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make platform synth floorplan place` | the flow, stage by stage, each redone when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | outline, SRAM row, keep-outs, pin sides and layers, routing layers |
| `make checks` | own checks on the final files: layers, strap share, Vt share, clock tree, X after reset |
| `make checks-selftest` | each own check on its bad input, where it must fail |
| `make views` | every hand-off view from the final layout into `build/views`; the integration notes list them. `views-residual-test` runs the calibration's residual check on bad inputs |
| `make check-abstract check-models` | the abstract against the GDS, the timing models against the block; `-test` targets run them on bad inputs |
| `make pin-map` | the pin table of the integration notes, from `views/correlator.lef` |
| `make model` | the Murphi models (outside CI) |
| `make scan cts route eco final` | the back end: scan, clock tree, routing, ECO stage, final views |
| `make scan-shift-final` | scan shift simulation on the final netlist |
| `make timing-groups hold-buffers exception-endpoints` | worst path of each timing group, hold buffers by endpoint, endpoints of each exception, on the final layout |
| `make hold-need` | the hold delay that each endpoint behind hold buffers needs at FF, its parts, and its slack at the clock tree and global route stages; `hold-need-test` runs it on bad inputs |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make release` | the sign-off run with the release bars, on the full build |
| `make drc-seeds drc-windows` | sign-off drc with each seed of `scripts/checks/drc.mk`, each in its own folder, which is tabulated and removed; then the windows read and the markers by rule over the run's folder and the tables. `drc-windows-test` runs the tabulator and the seed cover on bad inputs |
| `make drc-draws drc-cover` | seed look-ups: each starts sign-off drc with a seed, stops it once its windows are cut and places them on the die's grid, judging nothing; then the seeds that read every window that the run of `make signoff` did not |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model, testbench, SRAM and clock-gate simulation models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS settings, Tcl hooks and the platform script |
| `murphi/` | protocol models |
| `scripts/checks/` | the project's own checks |
| `scripts/docs/` | generators of document tables |
| `views/` | committed hand-off views: abstract and timing models of run 07 |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
| `tests/cases/` | bad inputs on which each own check must fail |
