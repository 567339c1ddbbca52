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

The picture (`flow/final_picture.tcl`) shows the routed layout of run 05: the
20 SRAMs along the north edge and the logic band below them. The placed
design of run 02, coloured by unit, is in `doc/layout.png` (`make picture`).

## Status

The design is **not signed off**. The last full `make signoff` (run 05,
`runs/05-closure.rst`) gave **SIGNOFF OPEN**: 27 checks passed, and one,
electrical, is open in `signoff/pending`. Its 25 misses are the loads of one
107-pin net in the batch buffer, whose routed slew at the fast corner is
331 ps against a limit of 320 ps. Every other check passed in both modes at
the slow, typical and fast corners: timing, clocks, crossings, equivalence
with the synthesized netlist and with the RTL, gate-level simulation, drc on
the 40 windows that the run drew, LVS (metal traced to the cells' pins; the
kit has no LVS deck), routing, power and IR drop. Every own check passed on
the final layout, and failed on its bad input.

**RTL freeze** is declared at commit e4f3ecf. From here on, an RTL change
needs a reason from a report, a review or a failing test. The outline,
278.64 x 69.66 um, is fixed.

The figures below come from run 05: RTL of commit e4f3ecf, flow scripts of
commit 3cfb445, sign-off configuration and pending list of commit d274db7,
unless a row names another source.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | setup WNS +36.9 ps SS, +167.3 TT, +237.9 FF (func); +179.9 ps SS (shift) | run 05, sign-off |
| Hold, 8 ps uncertainty | 0 ps | +8.1 ps FF, +25.0 TT, +36.1 SS, both modes | run 05, sign-off |
| Throughput | 2 postcards per cycle | 2.0 | run 05, sign-off bench `test=workload` |
| Postcards lost | 0 | 0 | run 05, sign-off bench |
| Records dropped with the export ready | 0 | 0 | run 05, sign-off bench |
| Postcard to table write | at most 8 cycles | 6 (by design) | interface document |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | run 05, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | run 05, sign-off mutants |
| Static IR drop, SRAMs at 1.5 mW | at most 3% | 2.77% (19.4 mV) | run 05, sign-off ir |
| Power on the workload | none | 48.6 mW (SRAMs 30.4, clock 5.4) | run 05, sign-off power |
| Slew, capacitance | Liberty limits | 25 pins over the FF slew limit, 331 ps against 320 | run 05, sign-off electrical (open) |
| Starting utilization | 50% | 49.7% at the floorplan; 53.8% routed | run 05, own floorplan check; sign-off |
| Outline | 4:1, at most 19,411 um2 | 278.64 x 69.66 um, 19,410 um2 | run 05, sign-off goals |
| DRC | none | 0 markers of judged rules in the 40 windows of the run and in the 22 seeds 2 to 15, 18, 20, 21, 23, 34, 35, 42 and 50 (156 of 196 windows read) | run 05, sign-off drc |
| SLVT share of cells | at most 35% | 13.17% | run 05, own check `vt_share` |
| Routing layers | M1 to M7 | nothing above M7 in GDS and DEF | run 05, own check `top_layer` |
| M6 strap share | at most 20% of tracks | 14.40% | run 05, own check `strap_share` |
| M7 strap share | at most 25% of tracks | 24.44% | run 05, own check `strap_share` |
| Clock insertion delay (integration notes) | 350 ps slow, 200 ps fast | max 299.7 / mean 256.2 ps slow, max 197.2 / mean 168.9 ps fast | run 05, own check `clock_tree` |
| Clock skew | none | 64.9 ps (sign-off), port skew 42.2 ps, clock pin slew 38.2 ps | run 05, sign-off clocks |
| Size | 48,000 cells planned | 25,337 at synthesis (plan corrected) | run 05 |

### Closed

- Specification, interface, integration notes and design review (`doc/`),
  with the findings of the full passes (rows L1 to L6) and a table of the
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
- Routing on M2 to M7 with the kit's V1 corner spacing given to the router;
  supply stacks complete from the grid step, checked by the `eco` stage;
  final views and GDS; hand-off views (`make views`).
- Sign-off drc, ir and the clock insertion delay, open after run 04.
- `make signoff`: the sign-off run and the own checks, each own check also on
  its bad input, including the floorplan check's `stack` rule.
- `runs/signoff.csv` holds run 05's figures (`SIGNOFF_RECORD=--record`).

### Open

- Sign-off electrical: 25 pins over the fast corner's slew limit, on one
  107-pin net in the batch buffer (331 ps against 320 ps). The drivers of
  nets with 100 or more loads take SLVT in the `eco` stage, which gained
  3 ps. The fix is to split such nets before detailed routing, which needs
  a new route; a split on the routed database made the router start over.
- The drc deck has read 156 of the die's 196 windows over the run's
  draw and the seeds above; the windows over the SRAM row are drawn rarely,
  and 40 have never been read.
- Margins are thin: clock insertion 197.2 ps at FF against 200 ps, and hold
  +8.1 ps at FF.
- Scan links between flip-flops on one leaf still carry hold buffers (6,018
  in all, against 8,536 in run 04): the repair margin, not skew, sets them.
- The `record` check has compared nothing yet: it compares a later clean run
  with `runs/signoff.csv`.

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
| `make scan cts route eco final` | the back end: scan, clock tree, routing, ECO stage, final views |
| `make scan-shift-final` | scan shift simulation on the final netlist |
| `make timing-groups hold-buffers exception-endpoints` | worst path of each timing group, hold buffers by endpoint, endpoints of each exception, on the final layout |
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
