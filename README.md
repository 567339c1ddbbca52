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

The picture (`flow/final_picture.tcl`) shows the routed layout of run 04: the
20 SRAMs along the north edge and the logic band below them. The placed
design of run 02, coloured by unit, is in `doc/layout.png` (`make picture`).

## Status

The design is **not signed off**. A full `make signoff` run has been made
(run 04, `runs/04-first-full-pass.rst`): the sign-off command gave
**SIGNOFF FAIL** with 27 checks passed and one failed, drc (118 markers of
one rule, V1.S.3, on signal vias). Every other check passed in both modes at
the slow, typical and fast corners: timing, clocks, electrical, crossings,
equivalence with the synthesized netlist and with the RTL, gate-level
simulation, LVS (metal traced to the cells' pins; the kit has no LVS deck),
routing, power and IR drop. Of the project's own checks, the clock insertion
delay is over its limits at its maximum (the SRAM clock pins). The open items
stand in `signoff/pending`.

**RTL freeze** is declared at commit e4f3ecf. From here on, an RTL change
needs a reason from a report, a review or a failing test.

The figures below come from run 04: RTL of commit e4f3ecf, flow scripts and
sign-off configuration of commit 0187dd5, and the own checks' scripts as
fixed at commit aea73b6, run on the same final views, unless a row names
another source.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup WNS +26.2 ps SS, +154.6 TT, +223.7 FF (func); +139.3 ps SS (shift) | run 04, sign-off |
| Hold, 8 ps uncertainty | 0 ps | +13.0 ps FF, +20.4 TT, +30.0 SS, both modes | run 04, sign-off |
| Throughput | 2 postcards per cycle | 2.0 | run 04, sign-off bench `test=workload` |
| Postcards lost | 0 | 0 | run 04, sign-off bench |
| Records dropped with the export ready | 0 | 0 | run 04, sign-off bench |
| Postcard to table write | at most 8 cycles | 6 (by design) | interface document |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | run 04, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | run 04, sign-off mutants |
| Static IR drop, SRAMs at 1.5 mW | at most 3% | 2.50% (17.5 mV) | run 04, sign-off ir |
| Power on the workload | none | 47.9 mW (SRAMs 30.4, clock 4.5) | run 04, sign-off power |
| Starting utilization | 50% | 49.7% at the floorplan; 54.8% routed | run 04, own floorplan check; sign-off |
| Outline | 4:1 | 278.64 x 69.66 um | run 04 |
| DRC | none | 118 markers of V1.S.3 in the 40 windows read | run 04, sign-off drc (open) |
| SLVT share of cells | at most 35% | 10.79% | run 04, own check `vt_share` |
| Routing layers | M1 to M7 | nothing above M7 in GDS and DEF | run 04, own check `top_layer` |
| M6 strap share | at most 20% of tracks | 14.40% | run 04, own check `strap_share` |
| M7 strap share | at most 25% of tracks | 24.44% | run 04, own check `strap_share` |
| Clock insertion delay (integration notes) | 350 ps slow, 200 ps fast | max 354.7 / mean 295.0 ps slow, max 225.7 / mean 181.3 ps fast (max at the SRAM clock pins) | run 04, own check `clock_tree` (open) |
| Clock skew | none | 46.8 ps (sign-off), port skew 29.5 ps | run 04, sign-off clocks |
| Size | 48,000 cells planned | 25,337 at synthesis (plan corrected) | run 04 |

### Closed

- Specification, interface, integration notes and design review (`doc/`),
  with the review findings of the first full pass (rows L1 to L5).
- Register port and lane pipeline models (`make model`).
- RTL of every unit at full size, `WAYS` = 8; RTL freeze at e4f3ecf.
- Testbench and reference model; coverage and mutants pass their bars, and
  run in CI. Three mutants survive, and none can be shown by a short legal
  sequence: two ways holding one signature (the table never creates them),
  a command load while `reg_rst_n` is low (no access can be made then), and
  bit 27 of a 32-bit counter (2^27 events).
- Constraints for `func` and `shift`, crossings listed in the sign-off
  configuration.
- Scan: eight chains stitched by location, the scan shift simulation on the
  final netlist (`make scan-shift-final`) and its broken case.
- Clock tree with the SRAMs on the register tree, trunk on a non-default
  rule, the own clock tree report at both corners and in both modes.
- Routing on M2 to M7, the supply-via ECO stage, final views and GDS;
  hand-off views (`make views`: abstract and a timing model per corner).
- `make signoff`: the sign-off run and the own checks, each own check also on
  its bad input.

### Open

- Sign-off drc: 118 markers of V1.S.3 (corner-to-corner spacing of V1 pairs
  on signal nets), which the router's technology LEF does not state.
- Clock insertion delay over the integration notes' limits at its maximum,
  the SRAM clock pins (354.7 ps slow, 225.7 ps fast).
- The grid script still builds rail stacks that the ECO stage has to mend
  (design review L5); the next floorplan should split V3 and V4 on a common
  144 nm pitch and put each V5 on a V4 landing itself.
- The clock tree script names the SRAM branch buffers and their nets alike;
  the ECO stage renames the nets, and the tree script should name them apart
  at its next run.
- The drc deck ran on 40 of the die's 196 windows only, as the sign-off
  command draws them; the other windows have not been read.
- The sign-off `record` check compares nothing yet: run 04 wrote the first
  `runs/signoff.csv`.
- The `stack` rule of the floorplan check has no bad input of its own; the
  `top_layer` check covers the same ground and fails on its bad inputs.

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
| `make views` | the abstract and a timing model for each corner |
| `make model` | the Murphi models (outside CI) |
| `make scan cts route eco final` | the back end: scan, clock tree, routing, supply-via ECO, final views |
| `make scan-shift-final` | scan shift simulation on the final netlist |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model, testbench, SRAM and clock-gate simulation models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS settings, Tcl hooks and the platform script |
| `murphi/` | protocol models |
| `scripts/checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
| `tests/cases/` | bad inputs on which each own check must fail |
