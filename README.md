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

The picture (`flow/final_picture.tcl`) shows the routed layout of run 14,
release 1.1: the 20 SRAMs along the north edge and the logic band below
them. The placed design of run 02, coloured by unit, is in `doc/layout.png`
(`make picture`).

## Status

**Release 1.2** (spare cells, no change of function) is **in progress and not
signed off**. The spare cells are built by the scan and clock tree stages and
checked by `make check-spares`; the specification's floorplan section gives
their design. Run 17 (`runs/17-release-1.2-trial.rst`, flow 7e7c2e5) is the
first full build with them. `make check-spares` passed on it, a clean
checkout rebuilt the same base layers (equal `make base-digest` digests), and
a sign-off run passed every check except `clocks`, `rebuilt` and `record`.
Two misses remain: the own `clock_tree` check read 201.6 ps at FF against the
200 ps limit, on a register that the tree builder left 55 um from its leaf
buffer, and sign-off `clocks` read 62.5 ps of clock slew at TT on two spare
flip-flops hung about 100 um from their leaves. The flow now moves such stray
registers to a nearer leaf of their tree and keeps spare flip-flops within 50
to 75 um of their leaves (commit c4413a5 and after). Run 18, the build with
those fixes (commit 8954fe5), reached its final layout: `make check-spares`
passes and the own `clock_tree` check reads 199.9 ps at FF and 295.1 ps at
SS, within the limits but only 0.1 ps under 200 ps (first look in the run 17
record). Its sign-off, the views and record of release 1.2, a clean rebuild
and the whole-die DRC are the next work.

**Release 1.3** (the `STATUS[1]` `DROPPED` flag and `ID` 0x4C544302, made in
the metal layers alone on release 1.2) is **in progress**. The change is
written into the specification and the interface document; `eco/function.patch`
changes the RTL, the reference model and the bench on a copy of the frozen
sources, and `make eco-bench` passes bench, coverage (100% lines, 99.4%
branches) and mutants (29 of 30, 18 of 20 in control) on the patched copy,
with nine planted faults of the new logic each caught (`make eco-faults`). A
trial on run 17's layout mapped the change onto 19 spare cells
(`flow/eco_function.tcl`), routed its 48 nets with every other wire held
(`make eco-route`), and passed sign-off `equiv`, `frozen` and `slack` with 0
cells added, removed or moved.

**Release 1.1** is tag `v1.1` and is **signed off**. It is built from RTL
e4f3ecf (frozen since release 1.0) and the flow of commit be8faf5, on the
same outline. `make signoff SIGNOFF_RECORD=--record` on run 14
(`runs/14-release-1.1.rst`) gave **SIGNOFF PASS** with an empty pending list
and every own check passing; its figures are `runs/signoff.csv` (commit
aa48edb) and its views are in `views/` (commit bb49ab1). A full rebuild from a
clean checkout (run 15, `runs/15-clean-checkout-release.rst`) passed `make
signoff`, whose record check compared it with run 14, and `signoff run
--release`.
Run 16 (`runs/16-drc-whole-die.rst`) read every window of run 14's GDS with
sign-off drc: the run's draw and 42 seeds, each run passing with no marker
of a judged rule.

Release 1.1 takes back the hold repair and area of release 1.0: 1,616 hold
buffers in place of 5,998, and 4,078.6 um2 of standard cells in place of
4,375, with hold at +10.8 ps. Run 10 (`runs/10-hold-cause.rst`) found what
release 1.0's hold buffers were for: the 20 ps repair margin, not skew, set
those on the scan links, and postcard inputs needed about 36 ps at +10 ps,
24 ps of it from the 5% derate. The back end now repairs hold to 12 ps with
the kit's RVT hold cells at the clock tree and global route stages, and to
11 ps on the routed, extracted wires inside the router's session, in rounds
until the fast hold WNS is at least 10 ps (runs 11 to 14). It splits nets of
many loads as trees and takes out the delay buffers ahead of the clock
gates. The findings of the release 1.0 review are rows H1 to H5 of the
design review, and H6 is the calibration finding of run 13.

**Release 1.0** is tag `v1.0` (commit 384ea08) and is signed off (runs 07 to
09). It is built from its tag.

### Targets of release 1.2

These targets are the project's. Run 17 is a trial build, not the release;
its figures come from its own checks and its sign-off run
(`runs/17-release-1.2-trial.rst`).

| Figure | Release 1.1 (run 14) | Release 1.2 target | Run 17 (trial) | Source |
|---|---|---|---|---|
| Spare cell area | none | 82 to 122 um2, at most 64 flip-flops | 101.4 um2, 40 flip-flops | own check `check-spares` |
| Largest distance from a logic cell to a spare of each gate kind, and from a register to a spare flip-flop of its clock | none | at most 25 um | 21.8 um; 19.4 um (`clk`), 9.7 um (`reg_clk`) | own check `check-spares` |
| Clock insertion maximum FF / SS | 198.9 / 301.0 ps | at most 200 / 350 ps | 201.6 / 303.2 ps (**missed at FF**) | own check `clock_tree` |
| Setup WNS at SS, `func` / `shift` | +30.8 / +184.9 ps | at least +30 / +150 ps | +38.4 / +187.0 ps | sign-off |
| Hold WNS at FF, both modes | +10.8 ps | at least +10 ps | +11.3 ps | sign-off |
| Hold buffers (`make hold-buffers`) | 1,616 | at most 2,000 | 1,599 | own check |
| Standard-cell area less the spares | 4,078.6 um2 | at most 4,100 um2 | 4,077.3 um2 (4,178.7 minus 101.4) | sign-off |
| Logic power on the workload | 17.09 mW | at most 17.3 mW | 17.18 mW (47.58 minus 30.39) | sign-off power |
| Every other row of the table below | within its limit | within its limit | clock pin slew 62.5 ps at TT (**over 60 ps**); the rest within | sign-off |

### Targets of release 1.1

These targets are the project's, not the specification's limits.

| Figure | Release 1.0 (run 07) | Release 1.1 target | Release 1.1 (run 14) | Source |
|---|---|---|---|---|
| Hold buffers (`make hold-buffers`) | 5,998 | at most 2,000 | 1,616 | own check |
| Standard-cell area (sign-off `cell_area_um2`) | 4,375 um2 | at most 4,100 um2 | 4,078.6 um2 | sign-off |
| Logic power on the workload (`power_mw` minus `macro_power_mw`) | 18.2 mW | at most 17.3 mW | 17.09 mW (47.49 minus 30.39) | sign-off power |
| Clock insertion maximum FF / SS (own `clock_tree`) | 198.3 / 300.4 ps | at most 190 / 340 ps | 198.9 / 301.0 ps (**missed at FF**) | own check |
| Hold WNS at FF, both modes | +10.4 ps | at least +10 ps | +10.8 ps | sign-off |
| Setup WNS at SS, `func` / `shift` | +37.4 / +180.6 ps | at least +30 / +150 ps | +30.8 / +184.9 ps | sign-off |
| Every other row of the table below | within its limit | within its limit | within its limit | as below |

### Targets

The release 1.0 column comes from run 07 (RTL e4f3ecf, flow 9b06779, record
513919a; run 08 gave the same figures), the release 1.1 column from run 14
(RTL e4f3ecf, flow be8faf5, views bb49ab1, record aa48edb), unless a cell
names another source.

| Target | Limit | Release 1.0 (run 07) | Release 1.1 (run 14) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup WNS +37.4 ps SS, +167.6 TT, +238.3 FF (func); +180.6 ps SS (shift) | setup WNS +30.8 ps SS, +163.6 TT, +237.6 FF (func); +184.9 ps SS (shift) | sign-off |
| Hold, 8 ps uncertainty | 0 ps | +10.4 ps FF, +24.2 TT, +35.2 SS, both modes | +10.8 ps FF, +13.3 TT, +16.9 SS, both modes | sign-off |
| Throughput | 2 postcards per cycle | 2.0 | 2.0 | sign-off bench `test=workload` |
| Postcards lost | 0 | 0 | 0 | sign-off bench |
| Records dropped with the export ready | 0 | 0 | 0 | sign-off bench |
| Postcard to table write | at most 8 cycles | 6 (by design) | 6 (by design) | interface document |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 96.7%, 90.0% | sign-off mutants |
| Static IR drop, SRAMs at 1.5 mW | at most 3% | 2.77% (19.4 mV) | 2.76% (19.3 mV) | sign-off ir |
| Power on the workload | none | 48.6 mW (SRAMs 30.4, clock 5.4) | 47.5 mW (SRAMs 30.4, clock 5.4) | sign-off power |
| Slew, capacitance | Liberty limits | worst slew 231.6 ps SS against 320 ps, worst load 16.98 fF against 23.04 fF | worst slew 226.6 ps SS against 320 ps, worst load 15.08 fF against 23.04 fF | sign-off electrical |
| Starting utilization | 50% | 49.7% at the floorplan; 54.1% routed | 49.7% at the floorplan; 52.5% routed | own floorplan check; sign-off |
| Outline | 4:1, at most 19,411 um2 | 278.64 x 69.66 um, 19,410 um2 | 278.64 x 69.66 um, 19,410 um2 | sign-off goals |
| DRC | none | 0 markers of judged rules in the run's 40 windows; all 196 windows read with 42 seeds, each run with 0 judged markers (run 09) | 0 markers of judged rules in the run's 40 windows; all 196 windows read with 42 seeds, each run with 0 judged markers (run 16) | sign-off drc |
| SLVT share of cells | at most 35% | 13.11% | 14.92% | own check `vt_share` |
| Routing layers | M1 to M7 | nothing above M7 in GDS, DEF and abstract | nothing above M7 in GDS, DEF and abstract | own checks `top_layer`, `abstract_gds` |
| M6 strap share | at most 20% of tracks | 14.40% | 14.40% | own check `strap_share` |
| M7 strap share | at most 25% of tracks | 24.44% | 24.44% | own check `strap_share` |
| Clock insertion delay (integration notes) | 350 ps slow, 200 ps fast | max 300.4 / mean 255.8 ps slow, max 198.3 / mean 168.6 ps fast | max 301.0 / mean 250.4 ps slow, max 198.9 / mean 164.8 ps fast | own check `clock_tree` |
| Clock skew | none | 65.8 ps (sign-off), port skew 42.1 ps, clock pin slew 34.2 ps | 67.6 ps (sign-off), port skew 36.9 ps, clock pin slew 38.5 ps | sign-off clocks |
| Abstract against GDS | match | outline, 1,317 pin shapes and every other M1 to M7 shape under obstructions | the same abstract file; outline, 1,317 pin shapes and every other M1 to M7 shape under obstructions | own check `abstract_gds` |
| Timing models against the block | at most 3 ps optimistic | at most 0.6 ps optimistic in any port group with `BUFx2`, `BUFx4` and `BUFx8` drivers and 2, 5 and 15 fF loads, 2.4 ps with a `BUFx2` on the clock pins, SS and FF (models of commit 2d52493) | at most 0.7 ps optimistic in those conditions, 2.4 ps with a `BUFx2` on the clock pins | own check `model_compare` |
| Size | 48,000 cells planned | 25,337 at synthesis, 34,386 placed (plan corrected) | 25,337 at synthesis, 30,040 placed | sign-off |

### Closed

- Spare cells (release 1.2 design): 984 cells, 101.4 um2, 40 scan
  flip-flops in 44 clusters that follow the logic's density, every logic
  cell within 21.8 um of a spare of each gate kind and every register within
  19.4 um of a spare flip-flop of its clock (run 17, `make check-spares`,
  which fails on a planted fault for each of its nine rules). The picture
  `doc/layout_spares.png` (`make picture-spares`) marks them on run 17's
  layout.
- `make base-digest`: digests of the final DEF's components and of the final
  netlist, compared with a release's by `BASE_DIGEST_EXPECT`, with its bad
  inputs (`base-digest-test`).
- Views are a stage of their own, written again only when their inputs
  change.
- The ECO route of a metal-only change (`doc/eco_route.rst`): only the
  listed nets are routed, every other net is held as special wires, and the
  result is compared net by net with the layout before the change.

- Specification, interface, integration notes and design review (`doc/`),
  with the findings of the full passes (rows L1 to L7), of the release 1.0
  review (rows H1 to H5) and of run 13 (row H6), and a table of the 13
  timing exceptions with the endpoints they cover.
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
  and nets of more than 40 loads split as trees before global routing;
  supply stacks complete from the grid step, checked by the `eco` stage.
- Hold: the hold need check (`make hold-need`, run 10); repair with the
  kit's RVT hold cells to 12 ps on estimated wires and to 11 ps on the
  routed, extracted wires, in rounds until the fast hold WNS is 10 ps
  (run 14: two rounds, +10.8 ps at sign-off); `make hold-buffers` counts
  the cells by class.
- Hand-off views (`make views`): GDS, abstract, a late and an early timing
  model for each corner, netlist, SPEF for each corner and SDC for each mode,
  from run 14's layout. The models are calibrated against the block over
  input slew and output load, and give `VDD` and `VSS` as supply pins. Where
  two calibration drivers give the same slew, the merged point's pessimism
  is listed and allowed, and `views-residual-test` shows the residual check
  failing on bad inputs. The abstract and the models are committed in
  `views/` and held equal to the rebuilt ones by sign-off.
- Own checks of the abstract against the GDS and of the timing models against
  the block, each with bad inputs in `tests/cases/`; the models are checked
  at drivers and loads that their calibration does not use.
- `make signoff`: the sign-off run and the own checks, each own check also on
  its bad input. `runs/signoff.csv` holds run 14's figures.
- DRC over the whole die by sign-off drc with seeds: seed look-ups
  (`make drc-draws drc-cover`), each seed run in its own output folder and
  tabulated (`make drc-seeds drc-windows`). Run 09 read all 196 windows of
  release 1.0's GDS and run 16 all 196 of release 1.1's, with no marker of
  a judged rule.

### Open

- Release 1.2 is not signed off: run 17 missed the 200 ps insertion limit at
  FF (201.6 ps) and the 60 ps clock slew limit at TT (62.5 ps, two spare
  flip-flops). Run 18 with the fixes reads 199.9 ps at FF, 0.1 ps inside
  the limit, and has not been through sign-off. The views, pin map
  and integration notes are still release 1.1's.
- Four spare flip-flops of cluster 09, at the south edge under the export
  logic, hang 39 to 69 um from their leaves in run 18's clock tree, because
  the free leaves near them are among the tree's latest.
- Release 1.3 has only a trial on run 17's layout; its own run, records,
  views and integration notes depend on release 1.2.

- Clock insertion at FF is 198.9 ps against the release 1.1 target of
  190 ps (within the integration notes' 200 ps). Four tree trials missed it
  (runs 11 and 13, the tree of runs 13 and 14). Several branches end within
  a few ps of the maximum, so a lower maximum needs a shorter tree as a
  whole; the SRAM branch is at about 193 ps.
- Setup at SS in `func` is +30.8 ps, 0.8 ps over the release 1.1 target of
  +30 ps, on the path from `export_tready` to the output slice's clock gate.
- The routed hold repair runs in the router's session, because a router
  started on a routed database routes every net again; the repair therefore
  sits in the route stage, not in the `eco` stage.
- The router's result is not repeated exactly from build to build: the clean
  checkout of run 15 routed the same placement to a DEF that differs from
  run 14's in 3,782 lines, and its timing models differ from the committed
  ones by up to 0.04 ps. Sign-off's record and rebuilt checks hold such a
  rebuild within 2% and 1%.
- The timing models follow the slew of the data pins but not that of the
  clock pins, which the calibration drives with the `BUFx4` alone. With a
  `BUFx2` on the clock pins they are up to 2.4 ps optimistic, close to the
  check's 3 ps.
- The abstract check reads rectangles only and does not compare the cut
  layers V1 to V6. The abstract's obstructions end at x = 277.56 um, 1.08 um
  short of the east edge. The GDS has no metal in that strip, and the east
  edge carries no pins.
- The drc seed list of `scripts/checks/drc.mk` is chosen for run 14's GDS.
  The draws follow the layout, so a new GDS needs its seeds chosen again
  (`make drc-draws drc-cover`).
- `power/instances.tsv` of sign-off power lists each SRAM at its Liberty
  pin power only (15 to 26 uW). The report's macro power (30.4 mW) and the
  drop analysis (about 1.5 mW per SRAM) carry the integration notes' 1.5 mW.
- The floorplan check's `stack` rule has no bad input of its own; the
  `top_layer` check covers the same and fails on its bad inputs.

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
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants`; `BENCH_JOBS=4` runs it on four cores |
| `make eco-sources eco-bench eco-faults` | release 1.3: the frozen sources with `eco/function.patch` in `build/eco/src`, then the same sign-off groups on them with `signoff/correlator_eco.toml`, then the planted faults of the new logic; `eco-sources-test` runs the patching on bad copies |
| `make platform synth floorplan place` | the flow, stage by stage, each redone when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | outline, SRAM row, keep-outs, pin sides and layers, routing layers |
| `make checks` | own checks on the final files: layers, strap share, Vt share, clock tree, X after reset, spare cells |
| `make checks-selftest` | each own check on its bad input, where it must fail |
| `make check-spares` | the spare cells of the final layout against the scan stage's record: kinds, area, ties, open outputs, clock leaves, scan chains, fixed places, and the reach of every logic cell; `check-spares-test` plants a fault for each rule |
| `make views` | every hand-off view from the final layout into `build/views`; the integration notes list them. `views-residual-test` runs the calibration's residual check on bad inputs |
| `make check-abstract check-models` | the abstract against the GDS, the timing models against the block; `-test` targets run them on bad inputs |
| `make pin-map` | the pin table of the integration notes, from `views/correlator.lef` |
| `make model` | the Murphi models (outside CI) |
| `make scan cts route eco final` | the back end: scan, clock tree, routing, ECO stage, final views |
| `make scan-shift-final` | scan shift simulation on the final netlist |
| `make eco-route eco-route-compare eco-route-views eco-route-xor` | a metal-only change: only the listed nets routed, every other net held as it was, the result compared net by net with the layout before the change, extracted, streamed to GDS and XORed with the release's GDS (`doc/eco_route.rst`); `eco-route-demo` makes a trial change, `eco-route-compare-test` and `eco-route-xor-test` run the checks on a bad input |
| `make eco13` | release 1.3 on release 1.2's final layout: the change mapped onto the spare cells (`flow/eco_function.tcl`), its nets routed with every other wire held, extracted and streamed into `build/eco13`, hold repaired from spare hold cells alone (`flow/eco_hold.tcl`, `ECO13_HOLD_TARGET`), and the changed RTL synthesized for the equivalence check of `signoff/correlator_eco.toml` |
| `make base-digest` | digests of the final DEF's components and of the final netlist; `BASE_DIGEST_EXPECT` names a release's digest file to compare with, and `base-digest-test` runs the comparison on bad inputs |
| `make picture-spares` | `doc/layout_spares.png`, the final layout with the spare cells marked and their clusters framed |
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
| `views/` | committed hand-off views: abstract and timing models of run 14 (release 1.1) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
| `tests/cases/` | bad inputs on which each own check must fail |
