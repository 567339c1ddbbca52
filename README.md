# Karlovac-LTC postcard latency telemetry correlator

This block correlates egress postcards of two switch pipelines. Each lane
takes one 224-bit postcard per cycle, hashes the flow key with CRC-32, bins
the queueing latency on a log scale, and keeps an 8-way set-associative table
of 1,024 flows. A postcard that starts a flow, or moves its path or its
latency bin by a programmed threshold, emits a 128-bit record. Records of both
lanes collect in a 256-record batch buffer and leave over a 512-bit
AXI4-Stream export, four per beat. A 32-bit request/acknowledge register port
on its own 100 MHz clock configures the block and reads its counters. The
block is built on ASAP7 with the metal stack cut to M7, with 20 SRAM macros,
at 1.11 GHz (`clk` at 0.9 ns) from release 2.0 and at 1.0 GHz in releases 1.0
to 1.3.

![Routed layout](doc/layout_routed.png)

The picture (`flow/final_picture.tcl`) shows the routed layout of run 30,
release 2.1: the 20 SRAMs along the north edge and the logic band below
them. `doc/layout_spares.png` (`make picture-spares`) marks the 984 spare
cells of the same layout and frames their 44 clusters. Release 1.3 changed
only metal on release 1.2's layout: `doc/layout_eco13.png` (made at tag
`v1.3` by `make picture-eco13`) draws its 51 rerouted nets in red over pale
cells and frames in black the 19 spares that it took, all in the west strip
by the register port (run 22).
The placed design of run 02, coloured by unit, is in `doc/layout.png`
(`make picture`).

![Release 1.3's change](doc/layout_eco13.png)

## Status

**Release 2.1** is tag `v2.1` and is **signed off**. It mends the export of
release 2.0, which offered no beat before `export_tready` had been high: the
batch buffer read only in cycles with `export_tready` high, so an
AXI4-Stream receiver that waits for `export_tvalid` before it raises
`export_tready`, as the protocol allows, got no beat, and the buffer filled
and dropped records while no beat was stalled. From release 2.1 the buffer
reads in every cycle in which no beat waits (`export_tready` high or
`export_tvalid` low), so a beat is offered whatever `export_tready` does,
and a record drops only in a cycle in which a beat waits with
`export_tready` low. The interface document states when a read is issued,
when a beat is formed and how long it can wait, and corrects the timing of
the counters, the `tlast` and `BATCH_BEATS` rule, the acknowledge after
`reg_rst_n` and the epoch example at 0.9 ns. Everything else at the ports,
the timing targets, the outline, the pins and the power pins are release
2.0's; the abstract is byte for byte release 2.0's. Release 2.1 is built
from the RTL of commit 3fcdcb0 and the flow of commit 2bd00c1. The bench
has a receiver that waits for `export_tvalid` (at the end of `+test=flush`,
alone as `+test=waiting`), which fails on release 2.0's RTL (run 29,
`runs/29-release-2.1-first-build.rst`). `make signoff
SIGNOFF_RECORD=--record` on run 30 (`runs/30-release-2.1.rst`) gave
**SIGNOFF PASS** with 30 checks and an empty pending list; every own check
passed on the layout and failed on each of its bad inputs, so `make
signoff` ends with no failure. `func` setup +33.5 ps and `shift` +180.9 ps
at SS, hold +10.4 ps at FF, IR drop 2.96%, 4,198.8 um2 of cells, 52.81 mW
on the workload (18.96 mW of logic), FF clock insertion 197.6 ps. Its
figures are `runs/signoff.csv` (commit ed1b724) and its views are in
`views/` (commit d4d48b6). `make release` (`signoff run --release`) on the
same build gave SIGNOFF PASS, 31 checks, release true, nothing left unrun
(`runs/30-release-report.json`). A full rebuild from a clean checkout
(run 31, `runs/31-clean-checkout-release-2.1.rst`) made the same final DEF
and netlist, views byte for byte those of `views/` and equal base digests
(`runs/30-base-digest.txt`), and passed `make signoff` with every own
check, whose record check compared it with run 30 (19 of 19). Release
2.1's GDS has not been read over the whole die: the sign-off run read its
own 40 of the 196 windows (Open, below). Main differs from tag `v2.1` only
in its documents, where the interface document and the specification count
the longest wait of a due partial beat from the edge at which its last
record enters the buffer as well. Release 2.1 is built from its tag or from main:

```
git checkout v2.1
make signoff SIGNOFF_RECORD=   # every stage to GDS, the views, sign-off against runs/signoff.csv and the own checks
make release                   # the release bars
```

**Release 2.0** is tag `v2.0` and is **signed off**. It closes the same
block with `clk` at 0.9 ns (1.11 GHz), under the specification's limits at
that grade (each SRAM at 1.67 mW), with release 1.3's function cycle for
cycle at every port and release 1.3's outline, pins and power pins, built on
every layer again from the tree's sources. It is built from the RTL of
commit 0020f79 and the flow of commit 1827364. `make signoff
SIGNOFF_RECORD=--record` on run 26 (`runs/26-release-2.0.rst`) gave
**SIGNOFF PASS** with an empty pending list, and every own check passed on
the layout; of the own checks' tests on bad inputs, one failed (`flat_slew`
of `check-models-test`, listed under Open), so `make signoff` itself exits
with that failure. `func` setup +13.9 ps and `shift` +191.5 ps at SS, hold +11.0 ps at
FF, IR drop 2.61%, 4,189.8 um2 of cells, 52.73 mW on the workload (18.89 mW
of logic), FF clock insertion 199.7 ps. Its figures are `runs/signoff.csv`
(commit ba25042) and its views are in `views/` (commit ee680df); the abstract
is byte for byte release 1.3's, and `make abstract-compare` holds the
outline, the 1,125 signal pins and the power pins equal to release 1.3's
(`signoff/abstract_v1.3.json`). A full rebuild from a clean checkout (run
27, `runs/27-clean-checkout-release-2.0.rst`) made the same final DEF and
netlist, views byte for byte those of `views/` and equal base digests
(`runs/26-base-digest.txt`), and passed `make signoff`, whose record check
compared it with run 26, and `signoff run --release`. Run 28
(`runs/28-drc-whole-die.rst`) read every window of run 26's GDS with
sign-off drc, the run's draw and 39 seeds chosen for that GDS, each run
passing with no marker of a judged rule, and tabulated every rule's markers
against release 1.3's. Its export waits for `export_tready` before it
offers a beat, which release 2.1 mends. Release 2.0 is built from its tag:

```
git checkout v2.0
make signoff SIGNOFF_RECORD=   # every stage to GDS, the views, sign-off against runs/signoff.csv and the own checks
make release                   # the release bars
make drc-seeds drc-windows     # whole-die DRC with the seeds chosen for release 2.0's GDS
```

Three changes in the design, each found in a report of run 25, meet the
timing and drop targets: `export_tready` now chooses the export output
slice's load and the next state of every export register in the last gate,
from both outcomes prepared from registered state (the clock tree stage had
the path to the output slice's clock gate at -5.8 ps with release 1.3's
logic); the SRAM clock buffers and branches stand next to their rails' M1-M7
stacks where one lies within 6 um (release 1.3's drop map put 16.5 of its
19.3 mV on the far end of one-sided channel rails under those cells); and
the spare flip-flops hang within 30 um of their leaf buffers, on a leaf
buffer of their own where no leaf in reach ends early enough. The flow's
routed hold repair reads the port budgets' reference registers on the
extracted wires, as sign-off does, puts a hold cell of its own at a pin that
`repair_timing` leaves short, and keeps SLVT on an SRAM clock buffer whose
SRAM would otherwise set the block's FF insertion delay (two of 20). The
locked bench and reference model of release 1.3 pass unchanged at 0.9 ns,
and `make bench-period` passes them at release 1.3's 1.0 ns on release
2.0's RTL (run 25, commit 8c8bd40).

The tags of releases 1.0 to 1.3 still build and sign off their releases,
with one exception: sign-off's lock check compares a tag's limits with the
0.9 ns grade's and fails there on the `clk` period and the SRAM power. Every
other check at a tag is the tag's own.

**Release 1.3** is tag `v1.3` and is **signed off**. It adds the
`STATUS[1]` `DROPPED` flag and `ID` 0x4C544302, made in the metal layers
alone on release 1.2's base layers, with pins and outline unchanged. The
change is written into the specification and the interface document. At the
tag, `eco/function.patch` changes the RTL, the reference model and the bench
on a copy of the frozen sources, and `make eco-bench` passes bench, coverage
and mutants on the patched copy, with nine planted faults of the new logic
each caught. Run 21 (`runs/21-release-1.3.rst`) made the change on release 1.2's
final layout as released: 19 spare cells taken by `flow/eco_function.tcl`,
51 nets routed with every other wire held (one of them a held neighbour
released to clear two corner-spacing violations), no spare hold cell needed,
and no cell added, removed, moved or resized. `make signoff-eco13
SIGNOFF_RECORD=--record` gave **SIGNOFF PASS** with
`signoff/correlator_eco.toml`: `frozen` passed with `cells_added`,
`cells_removed`, `cells_moved` and `cells_resized` 0 and `nets_rerouted` 51,
`equiv` against the synthesis of the changed RTL, and `lvs` and `drc` on the
changed GDS; its figures are `runs/signoff.csv` (commit f0d8569; release
1.2's are in tag `v1.2`), and its views are in `views/` (commit 38abf46).
Every own check passed on the changed layout and failed on its bad inputs,
the spare check with the spares in use among them. A full rebuild from a
clean checkout (run 22, `runs/22-clean-checkout-release-1.3.rst`) rebuilt
release 1.2's base with equal digests, made the same change on it (the same
19 spares and 51 nets, and views byte for byte those of `views/`), and
passed `make signoff-eco13`, whose record check compared it with run 21,
and `signoff run --release`. Run 23 (`runs/23-drc-whole-die.rst`) read
every window of run 22's changed GDS with sign-off drc: the run's draw and
40 seeds, each run passing with no marker of a judged rule. Release 1.3 is
built from its tag, whose targets are not on main:

At each of these tags sign-off's lock check now fails on the `clk` period
and the SRAM power, since it compares the tag's limits with the 0.9 ns
grade's; every other check is the tag's own.

```
git checkout v1.3
make eco-bench eco-faults               # bench, coverage, mutants and the nine faults on the patched copy
make signoff-eco13                      # release 1.2's base, the change, its views, sign-off and own checks
make release-eco13                      # the release bars
make drc-eco13-seeds drc-eco13-windows  # whole-die DRC of the changed GDS
```

**Release 1.2** is tag `v1.2` and is signed off. It adds 984 spare cells
(101.4 um2, 40 of them scan flip-flops) to release 1.1 for later changes in
the metal layers, with no change of function, pins or outline. It is built
from RTL e4f3ecf and the flow of commit 8954fe5. `make signoff
SIGNOFF_RECORD=--record` on run 18 (`runs/18-release-1.2.rst`) gave
SIGNOFF PASS with an empty pending list and every own check passing,
`make check-spares` among them; its figures (commit 2cc8745) and views
(commit b553196) are in tag `v1.2`, and its base digests are
`runs/18-base-digest.txt`. A full rebuild from a clean checkout (run 19,
`runs/19-clean-checkout-release.rst`) made the same final DEF and netlist,
with equal base digests, and passed `make signoff`, whose record check
compared it with run 18, and `signoff run --release`. Run 20
(`runs/20-drc-whole-die.rst`) read every window of run 18's GDS with sign-off
drc: the run's draw and 40 seeds, each run passing with no marker of a judged
rule.

**Release 1.1** is tag `v1.1` and is signed off (runs 14 to 16). It is built
from RTL e4f3ecf and the flow of commit be8faf5. Against release 1.0 it takes
back hold repair and area: 1,616 hold buffers in place of 5,998, and 4,078.6
um2 of standard cells in place of 4,375, with hold at +10.8 ps (runs 10 to
14; design review rows H1 to H6).

**Release 1.0** is tag `v1.0` (commit 384ea08) and is signed off (runs 07 to
09). Each release is built from its tag.

### Targets of release 2.1

These targets are the project's: release 2.0's, with the export's handshake
added. The release 2.0 column comes from run 26, the release 2.1 column from
run 30 (RTL 3fcdcb0, flow 2bd00c1, views d4d48b6, record ed1b724).

| Figure | Release 2.0 (run 26) | Release 2.1 target | Release 2.1 (run 30) | Source |
|---|---|---|---|---|
| Export to a receiver that waits for `export_tvalid` | no beat; records dropped with no beat stalled | every beat offered within the interface document's bound, no record dropped while no beat waits | 2, 1 and 75 beats for 8, 1 and 300 records on lane 0, no drop (run 29: fails on release 2.0's RTL) | bench `+test=flush` (`+test=waiting`) |
| Setup WNS at SS, `func` / `shift` | +13.9 / +191.5 ps | at least +10 / +50 ps at 0.9 ns | +33.5 / +180.9 ps (the export group +45.3 ps, `export_tready` to the output slice's clock gate) | sign-off `slack` |
| Hold WNS at FF, both modes | +11.0 ps | at least +10 ps | +10.4 ps | sign-off `slack` |
| Static IR drop | 2.61% | at most 3%, SRAMs at 1.67 mW | 2.96% (20.7 mV on `VDD` at an SRAM clock branch) | sign-off ir |
| Clock insertion maximum FF / SS | 199.7 / 288.1 ps | at most 200 / 350 ps | 197.6 / 298.4 ps | own check `clock_tree` |
| Standard-cell area, spares included | 4,189.8 um2 | at most 4,400 um2 | 4,198.8 um2 | sign-off |
| Logic power on the workload (`power_mw` minus `macro_power_mw`) | 18.89 mW | at most 19.8 mW | 18.96 mW (52.81 minus 33.85) | sign-off power |
| SLVT share of cells | 17.39% | at most 35% | 17.75% | own check `vt_share` |
| Hold buffers (`make hold-buffers`) | 1,535 | at most 2,000 | 1,499 | own check |
| Spare cells | 100.0 um2 (2.39%), 40 flip-flops, 21.6 um reach, at most 29.7 um from the leaf | 2% to 3% of the standard-cell area, at most 64 flip-flops, 25 um reach, each spare flip-flop within 30 um of its leaf | 101.4 um2 (2.41%), 40 flip-flops, 23.7 um reach, spare flip-flops at most 29.8 um from their leaf buffers | own check `check-spares` |
| Abstract against release 1.3's | equal; byte for byte release 1.3's LEF | outline and every pin equal | equal; the LEF is byte for byte release 2.0's | own check `abstract-compare` |
| Every other row of the table below | within its limit | within its limit | within its limit | as below |

### Targets of release 2.0

These targets are the project's. The release 1.3 column comes from run 21,
the release 2.0 column from run 26 (flow 1827364, views ee680df, record
ba25042), and the clean rebuild column from run 27.

| Figure | Release 1.3 (run 21) | Release 2.0 target | Release 2.0 (run 26) | Clean rebuild (run 27) | Source |
|---|---|---|---|---|---|
| Setup WNS at SS, `func` / `shift` | +37.9 / +184.4 ps at 1.0 ns | at least +10 / +50 ps at 0.9 ns | +13.9 / +191.5 ps (`export_tready` to `u_buffer/level[0]`) | the same | sign-off `slack` |
| Hold WNS at FF, both modes | +10.6 ps | at least +10 ps | +11.0 ps | the same | sign-off `slack` |
| Static IR drop | 2.76% (SRAMs at 1.5 mW) | at most 3%, SRAMs at 1.67 mW | 2.61% (18.3 mV on `VSS` at an SRAM clock branch) | the same | sign-off ir |
| Clock insertion maximum FF / SS | 199.9 / 295.1 ps | at most 200 / 350 ps | 199.7 / 288.1 ps (0.3 ps of margin at FF, one leaf: run 26, design review F5) | the same | own check `clock_tree` |
| Standard-cell area, spares included | 4,181.2 um2 | at most 4,400 um2 | 4,189.8 um2 | the same | sign-off |
| Logic power on the workload (`power_mw` minus `macro_power_mw`) | 17.17 mW | at most 19.8 mW | 18.89 mW (52.73 minus 33.85) | the same | sign-off power |
| SLVT share of cells | 14.44% | at most 35% | 17.39% | the same | own check `vt_share` |
| Hold buffers (`make hold-buffers`) | 1,630 | at most 2,000 | 1,535 | the same | own check |
| Spare cells | 101.4 um2, 40 flip-flops, 25 um reach | 2% to 3% of the standard-cell area, at most 64 flip-flops, 25 um reach, each spare flip-flop within 30 um of its leaf | 100.0 um2 (2.39%), 40 flip-flops, 21.6 um reach, spare flip-flops at most 29.7 um from their leaf buffers | the same | own check `check-spares` |
| Abstract against release 1.3's | | outline and every pin equal | equal; the LEF is byte for byte release 1.3's | the same | own check `abstract-compare` |
| Every other row of the table below | within its limit | within its limit | within its limit | the same | as below |

### Targets of release 1.2

These targets are the project's. The release 1.2 column comes from run 18,
the clean rebuild column from run 19, and the release 1.3 column from run 21,
whose targets are every row of release 1.2's with no cell added; run 22, the
clean rebuild of release 1.3, repeated each of its figures.

| Figure | Release 1.1 (run 14) | Release 1.2 target | Release 1.2 (run 18) | Clean rebuild (run 19) | Release 1.3 (run 21) | Source |
|---|---|---|---|---|---|---|
| Spare cell area | none | 82 to 122 um2, at most 64 flip-flops | 101.4 um2, 40 flip-flops | 101.4 um2, 40 flip-flops | 101.4 um2, 40 flip-flops, 19 of the 984 in use | own check `check-spares` |
| Largest distance from a logic cell to a spare of each gate kind, and from a register to a spare flip-flop of its clock | none | at most 25 um | 21.8 um; 19.4 um (`clk`), 9.7 um (`reg_clk`) | the same | to a free spare: 24.7 um; 24.7 um (`clk`), 9.7 um (`reg_clk`) | own check `check-spares` |
| Clock insertion maximum FF / SS | 198.9 / 301.0 ps | at most 200 / 350 ps | 199.9 / 295.1 ps | 199.9 / 295.1 ps | 199.9 / 295.1 ps | own check `clock_tree` |
| Setup WNS at SS, `func` / `shift` | +30.8 / +184.9 ps | at least +30 / +150 ps | +37.9 / +184.5 ps | +37.9 / +184.5 ps | +37.9 / +184.4 ps | sign-off |
| Hold WNS at FF, both modes | +10.8 ps | at least +10 ps | +10.5 ps | +10.5 ps | +10.6 ps | sign-off |
| Hold buffers (`make hold-buffers`) | 1,616 | at most 2,000 | 1,630 | 1,630 | 1,630 | own check |
| Standard-cell area less the spares | 4,078.6 um2 | at most 4,100 um2 | 4,079.8 um2 (4,181.2 minus 101.4) | 4,079.8 um2 | 4,079.8 um2 (4,181.2 minus 101.4) | sign-off |
| Logic power on the workload | 17.09 mW | at most 17.3 mW | 17.17 mW (47.56 minus 30.39) | 17.17 mW | 17.17 mW (47.56 minus 30.39) | sign-off power |
| Base digests of the final DEF's components and netlist | none | equal in a clean rebuild | `runs/18-base-digest.txt` | equal to release 1.2's | equal to release 1.2's (run 21 on run 18's base; run 22 from an empty build) | own check `base-digest` |
| Every other row of the table below | within its limit | within its limit | within its limit | within its limit | within its limit | as below |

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

The release 1.1 column comes from run 14 (RTL e4f3ecf, flow be8faf5, views
bb49ab1, record aa48edb), the release 1.2 column from run 18 (RTL e4f3ecf,
flow 8954fe5, views b553196, record 2cc8745), unless a cell names another
source. The release 1.3 column comes from run 21 (the change on run 18's
base, views 38abf46, record f0d8569), whose figures run 22 repeated from an
empty build, and its DRC cell from run 23. The release 2.0 column comes from
run 26 (RTL 0020f79, flow 1827364, views ee680df, record ba25042), whose
figures run 27 repeated from an empty build, and its DRC cell from run 28.
The release 2.1 column comes from run 30 (RTL 3fcdcb0, flow 2bd00c1, views
d4d48b6, record ed1b724).
Release 1.0's figures are in its tag.

| Target | Limit | Release 1.1 (run 14) | Release 1.2 (run 18) | Release 1.3 (run 21) | Release 2.0 (run 26) | Release 2.1 (run 30) | Source |
|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.9 ns (1.0 ns to release 1.3) | setup WNS +30.8 ps SS, +163.6 TT, +237.6 FF (func); +184.9 ps SS (shift) | setup WNS +37.9 ps SS, +167.4 TT, +237.9 FF (func); +184.5 ps SS (shift) | setup WNS +37.9 ps SS, +167.4 TT, +238.0 FF (func); +184.4 ps SS (shift) | setup WNS +13.9 ps SS, +131.2 TT, +172.9 FF (func); +191.5 ps SS (shift), at 0.9 ns | setup WNS +33.5 ps SS, +130.7 TT, +179.3 FF (func); +180.9 ps SS (shift), at 0.9 ns | sign-off |
| Hold, 8 ps uncertainty | 0 ps | +10.8 ps FF, +13.3 TT, +16.9 SS, both modes | +10.5 ps FF, +13.7 TT, +19.0 SS, both modes | +10.6 ps FF, +13.7 TT, +19.0 SS, both modes | +11.0 ps FF, +17.1 TT, +23.6 SS, both modes | +10.4 ps FF, +14.9 TT, +22.6 SS, both modes | sign-off |
| Throughput | 2 postcards per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | sign-off bench `test=workload` |
| Postcards lost | 0 | 0 | 0 | 0 | 0 | 0 | sign-off bench |
| Records dropped with the export ready | 0 | 0 | 0 | 0 | 0 | 0 | sign-off bench |
| Postcard to table write | at most 8 cycles | 6 (by design) | 6 (by design) | 6 (by design) | 6 (by design) | 6 (by design) | interface document |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches (changed RTL) | 100% lines, 98.7% branches (two arms of the held-cycle count's saturation not reached) | 100% lines, 98.7% branches (the same two arms) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% (changed RTL), and 9 of 9 planted faults of the new logic caught | 96.7%, 90.0%, and 9 of 9 planted faults caught | 90.0%, 90.0% (two new survivors read a bank while a beat waits, which no port shows), and 9 of 9 planted faults caught | sign-off mutants |
| Static IR drop, SRAMs at 1.5 mW (1.67 mW from release 2.0) | at most 3% | 2.76% (19.3 mV) | 2.76% (19.3 mV) | 2.76% (19.3 mV) | 2.61% (18.3 mV), SRAMs at 1.67 mW | 2.96% (20.7 mV), SRAMs at 1.67 mW | sign-off ir |
| Power on the workload | none | 47.5 mW (SRAMs 30.4, clock 5.4) | 47.6 mW (SRAMs 30.4, clock 5.4) | 47.6 mW (SRAMs 30.4, clock 5.4) | 52.7 mW (SRAMs 33.8, clock 6.0) at 0.9 ns | 52.8 mW (SRAMs 33.8, clock 6.1) at 0.9 ns | sign-off power |
| Slew, capacitance | Liberty limits | worst slew 226.6 ps SS against 320 ps, worst load 15.08 fF against 23.04 fF | worst slew 242.5 ps SS against 320 ps, worst load 17.3 fF (FF) against 23.04 fF | worst slew 242.5 ps SS against 320 ps, worst load 17.3 fF (FF) against 23.04 fF | worst slew 241.0 ps SS against 320 ps, worst load 17.3 fF (FF) against 23.04 fF | worst slew 227.9 ps SS against 320 ps, worst load 15.9 fF (FF) against 23.04 fF | sign-off electrical |
| Starting utilization | 50% | 49.7% at the floorplan; 52.5% routed | 49.7% at the floorplan; 53.1% routed | 49.7% at the floorplan; 53.1% routed | 49.8% at the floorplan; 53.1% routed | 49.9% at the floorplan; 53.2% routed | own floorplan check; sign-off |
| Outline | 4:1, at most 19,411 um2 | 278.64 x 69.66 um, 19,410 um2 | 278.64 x 69.66 um, 19,410 um2 | 278.64 x 69.66 um, 19,410 um2 (sign-off `frozen`: outline unchanged) | 278.64 x 69.66 um, 19,410 um2; outline and pins equal to release 1.3's (`abstract-compare`) | 278.64 x 69.66 um, 19,410 um2; outline and pins equal to release 1.3's (`abstract-compare`) | sign-off goals |
| DRC | none | 0 markers of judged rules in the run's 40 windows; all 196 windows read with 42 seeds, each run with 0 judged markers (run 16) | 0 markers of judged rules in the run's 40 windows; all 196 windows read with 40 seeds, each run with 0 judged markers (run 20) | 0 markers of judged rules in the run's 40 windows; all 196 windows read with 40 seeds, each run with 0 judged markers (run 23) | 0 markers of judged rules in the run's 40 windows; all 196 windows read with 39 seeds, each run with 0 judged markers (run 28) | 0 markers of judged rules in the run's 40 windows; the other 156 windows not read | sign-off drc |
| SLVT share of cells | at most 35% | 14.92% | 14.44% | 14.44% | 17.39% | 17.75% | own check `vt_share` |
| Routing layers | M1 to M7 | nothing above M7 in GDS, DEF and abstract | nothing above M7 in GDS, DEF and abstract | nothing above M7 in GDS, DEF and abstract | nothing above M7 in GDS, DEF and abstract | nothing above M7 in GDS, DEF and abstract | own checks `top_layer`, `abstract_gds` |
| M6 strap share | at most 20% of tracks | 14.40% | 14.40% | 14.40% | 14.40% | 14.40% | own check `strap_share` |
| M7 strap share | at most 25% of tracks | 24.44% | 24.44% | 24.44% | 24.44% | 24.44% | own check `strap_share` |
| Clock insertion delay (integration notes) | 350 ps slow, 200 ps fast | max 301.0 / mean 250.4 ps slow, max 198.9 / mean 164.8 ps fast | max 295.1 / mean 251.2 ps slow, max 199.9 / mean 165.6 ps fast | max 295.1 / mean 251.2 ps slow, max 199.9 / mean 165.6 ps fast | max 288.1 / mean 245.2 ps slow, max 199.7 / mean 161.5 ps fast | max 298.4 / mean 250.7 ps slow, max 197.6 / mean 164.5 ps fast | own check `clock_tree` |
| Clock skew | none | 67.6 ps (sign-off), port skew 36.9 ps, clock pin slew 38.5 ps | 59.4 ps (sign-off), port skew 35.7 ps, clock pin slew 48.9 ps | 59.4 ps (sign-off), port skew 35.7 ps, clock pin slew 48.9 ps | 57.5 ps (sign-off), port skew 34.3 ps, clock pin slew 47.7 ps | 60.2 ps (sign-off), port skew 32.7 ps, clock pin slew 36.4 ps | sign-off clocks |
| Abstract against GDS | match | outline, 1,317 pin shapes and every other M1 to M7 shape under obstructions | the same abstract file as release 1.1; outline, pin shapes and every other M1 to M7 shape under obstructions | the same abstract file as release 1.2 | outline, 1,317 pin shapes and every other M1 to M7 shape under obstructions; the same abstract file as releases 1.2 and 1.3 | outline, 1,317 pin shapes and every other M1 to M7 shape under obstructions; the same abstract file as releases 1.2 to 2.0 | own check `abstract_gds` |
| Timing models against the block | at most 3 ps optimistic | at most 0.7 ps optimistic with `BUFx2`, `BUFx4` and `BUFx8` drivers and 2, 5 and 15 fF loads, 2.4 ps with a `BUFx2` on the clock pins, SS and FF | at most 0.7 ps optimistic in those conditions, 2.4 ps with a `BUFx2` on the clock pins | at most 0.7 ps optimistic in those conditions, 2.4 ps with a `BUFx2` on the clock pins | at most 0.7 ps optimistic in those conditions, 2.5 ps with a `BUFx2` on the clock pins | at most 0.8 ps optimistic in those conditions, 2.6 ps with a `BUFx2` on the clock pins | own check `model_compare` |
| Size | 48,000 cells planned | 25,337 at synthesis, 30,040 placed | 25,337 at synthesis, 31,037 placed (984 spares) | 25,251 at synthesis of the changed RTL; 31,037 placed, as release 1.2 | 25,410 at synthesis, 31,047 placed (971 spares) | 25,662 at synthesis, 31,212 placed (984 spares) | sign-off |

### Closed

- Release 2.1 signed off (run 30): `make signoff SIGNOFF_RECORD=--record`
  on the layout of commit 2bd00c1 gave SIGNOFF PASS at 0.9 ns with an empty
  pending list, every own check and every own check's test on bad inputs
  passing, its views (d4d48b6) and record (ed1b724) committed, with base
  digests (`runs/30-base-digest.txt`), timing groups and `make model-shift
  MODEL_SHIFT_BEFORE=v2.0` (`runs/30-model-shift.txt`); `make release` on
  the same build, SIGNOFF PASS with release true; the clean rebuild of run
  31 with the same final DEF, netlist, views and base digests, and `make
  signoff` against run 30's record, SIGNOFF PASS.
- The export's handshake: the batch buffer reads in every cycle in which no
  beat waits (`export_tready` high or `export_tvalid` low), with both
  outcomes of `export_tready` prepared from registered state and
  `export_tready` choosing last (`ready_choice`, `ready_select`), so that a
  beat never waits for `export_tready` and a record drops only while a beat
  waits with `export_tready` low. The reference model takes a record as
  sure when its cycle issues a read, and the bench's receiver that waits
  for `export_tvalid` (eight records, one record, 300 records on lane 0,
  then a flood of both lanes) fails on release 2.0's RTL and passes on
  release 2.1's, with `check_waits`' bound seen to fail on an RTL that reads
  one edge late (run 29). `make bench-period` passes at 1.0 ns (run 29).
- The interface document states when a read is issued, when a full and a
  due partial beat are formed and how long each can wait, the counters'
  edges, that a read leaves a counter unchanged, that bits outside the
  fields read 0, the `tlast` rule under `BATCH_BEATS` and at the edge that
  loads a beat, the writes of `FLUSH_TIME` and `BATCH_BEATS` while records
  are held, the acknowledge after `reg_rst_n` falls, and the epoch example
  at 0.9 ns; the specification's batch buffer section follows the read
  cycle.
- `constraints/shift.sdc` gives the crossing bounds the reason that
  `constraints/func.sdc` gives (1,000 ps, not the period).
- Routed hold repair: an endpoint short on the extracted wires whose worst
  hold path `repair_timing` left without a new cell gets a hold cell of its
  own (commit 2bd00c1; run 29 had ended three rounds at -1.9 ps on two SRAM
  read enables, run 30 reached +10.2 ps in one), and `make hold-buffers`
  counts those cells.
- `check-models-test` passes on release 2.1's models: its `flat_slew` case
  is 3.3 ps optimistic there, over the check's 3 ps (run 30).

- Release 2.0 signed off (run 26): `make signoff SIGNOFF_RECORD=--record`
  on the layout of commit 1827364 gave SIGNOFF PASS at 0.9 ns with an empty
  pending list, its views and record committed; the clean rebuild of run 27
  with the same final DEF, netlist, views and base digests, `make signoff`
  against run 26's record and `signoff run --release`, both SIGNOFF PASS.
  The whole die of its GDS read by sign-off drc in run 28 with 39 seeds
  chosen for it, no judged marker in any run, and every rule's markers
  beside release 1.3's, each rise traced to the cells that carry it but one
  (design review F2).
- Release 2.0's speed grade (run 25): the specification's limits at 0.9 ns
  copied, `clk` at 0.9 ns in `design.json` and the functional SDC with the
  scan ports' budgets written from the period, the crossing bounds kept at
  1,000 ps with a reason that holds at 0.9 ns (design review T4), the port
  budgets of the chip unchanged (T3), and the locked bench passing at 0.9 ns
  (T1).
- The export path from `export_tready` (design review T2): `ready_choice`
  and `ready_select` in `rtl/stream_export.sv`, each equivalent to release
  1.3's logic, with the registers left at the mean clock arrival; the export
  group's worst path is +13.9 ps in sign-off (run 26).
- The static IR drop's cause, written into the specification's IR section:
  one-sided channel rails with the SRAM clock cells at their far end. Those
  cells stand next to their rails' stacks where one lies within 6 um (run
  26: 2.61% with each SRAM at 1.67 mW, against a projected 3.06%).
- Release 2.0's abstract equal to release 1.3's: every signal pin is fixed
  where release 1.3's abstract has it, `make abstract-compare` (with seven
  bad inputs) holds the outline, pins and power pins, and run 26's LEF is
  byte for byte release 1.3's.
- Spare flip-flops within 30 um of their leaf buffers (design review F4),
  held by `make check-spares` with two planted faults: at most 29.7 um in
  run 26, four leaf buffers of the spares' own.
- FF clock insertion (design review F5): 199.7 ps in run 26, with the margin
  and the leaf that sets it in its record; no SRAM sets it, since an SRAM
  clock buffer that would keeps SLVT.
- Routed hold repair: the port budgets' reference registers are chosen
  again on the extracted wires, as sign-off chooses them, and a pin that
  `repair_timing` leaves short gets a hold cell of its own (run 25); `make
  hold-buffers` counts those cells too.
- The model comparison's top runs `clk` at the block's period: at 1.0 ns it
  had shifted every `clk` port by 100 ps and stopped the views of run 25's
  builds C and E at the calibration's shift limit.
- Base digests of release 2.0 (`runs/26-base-digest.txt`), and `make
  model-shift MODEL_SHIFT_BEFORE=v1.3` (`runs/26-model-shift.txt`).

- Release 1.3's function in the sources (design review F1): `rtl/`,
  `model/` and `tb/` carry `DROPPED` and `ID` 0x4C544302, the nine planted
  faults of that logic patch `rtl/` and run in `make bench`, and the targets
  that built release 1.3 on release 1.2's base are retired; release 1.3 is
  built from its tag (above).
- The bench at other periods and phases (design review V1, run 24): it
  passes with `clk` at 1.0 and 0.9 ns, fails any `clk`-side input that
  changes after the model's sample, predicts each transfer's access and
  `reg_ack` edges from the synchronizers' sampling rule, and three runs sweep
  `reg_clk`'s phase over every tenth of the `clk` period. The register port
  model takes 2 to 12 `clk` edges in a `reg_clk` period (`make model`, run
  24).
- Stage settings (design review F3): no reading of the makefiles writes a
  file; each stage hashes its settings as text with its inputs, and `make
  stage-inputs-test` in CI shows that `make -n` of every stage and own check
  with other settings changes nothing, with a planted bad fragment that it
  must catch.
- Fixed outline (design review T5): die 278.64 x 69.66 um and core 276.48 x
  67.5 um in `flow/config.mk`, held by the floorplan check's
  `fixed_outline` rule and its bad inputs; placing release 1.2's RTL with it
  gave databases byte for byte those of run 22 (run 24).
- Release 1.2, spare cells: 984 cells, 101.4 um2, 40 scan flip-flops in 44
  clusters that follow the logic's density, every logic cell within 21.8 um
  of a spare of each gate kind and every register within 19.4 um of a spare
  flip-flop of its clock, the spare flip-flops hung on free leaves of their
  clocks after the tree with the insertion limits held (run 18, `make
  check-spares`, which fails on a planted fault for each of its nine rules).
  The specification's floorplan section gives the design, the design review
  rows SP1 to SP6 and H7 its findings.
- `make base-digest`: digests of the final DEF's components and of the final
  netlist, compared by default with release 1.2's (`runs/18-base-digest.txt`),
  with its bad inputs (`base-digest-test`). The clean rebuild of run 19 gave
  equal digests.
- `make model-shift`: how far the committed timing models moved from a
  release's, with two bad models in `model-shift-test`; the integration
  notes give release 1.2's shift against release 1.1.
- Views are a stage of their own, written again only when their inputs
  change.
- The ECO route of a metal-only change (`doc/eco_route.rst`): only the
  listed nets are routed, every other net is held as special wires, a held
  net that shares a violation with the change is released with its reason,
  and the result is compared net by net with the layout before the change.
- Release 1.3 released: the clean rebuild of run 22 with base digests equal
  to release 1.2's and the same change, `make signoff-eco13` and
  `signoff run --release` both SIGNOFF PASS, and the whole die of its GDS
  read by sign-off drc in run 23 with seeds chosen for that GDS (`make
  drc-eco13-draws drc-eco13-cover drc-eco13-seeds drc-eco13-windows` at tag
  `v1.3`).
- Release 1.3 made on release 1.2's base (run 21): 19 spares taken so that
  every logic cell keeps a free spare of each kind within 25 um (design
  review SP7), 51 nets rerouted with their reasons, no cell added, removed,
  moved or resized (sign-off `frozen`), SIGNOFF PASS with the tag's
  `signoff/correlator_eco.toml`, the spare check with the spares in use
  (rule `used`), and views written again and compared with release 1.2's
  (`make model-shift`: no value moved more than 5 ps). The ECO stage's GDS
  stream, which lost every cell's layout until run 21's first sign-off, now
  fails on such a loss (design review SP8).

- Specification, interface, integration notes and design review (`doc/`),
  with the findings of the full passes (rows L1 to L7), of the release 1.0
  review (rows H1 to H5), of run 13 (row H6) and of release 1.2 (rows H7 and
  SP1 to SP6), and a table of the 13 timing exceptions with the endpoints
  they cover.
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
  after the tree, the spare flip-flops included, the scan shift simulation
  on the final netlist (`make scan-shift-final`) and its broken case.
- Clock tree within the integration notes' insertion limits at both corners
  and in both modes, with the SRAMs on the register tree; registers left
  more than 30 um from their leaf move to a nearer leaf of their tree.
- Routing on M2 to M7 with the kit's V1 corner spacing given to the router,
  and nets of more than 40 loads split as trees before global routing;
  supply stacks complete from the grid step, checked by the `eco` stage.
- Hold: the hold need check (`make hold-need`, run 10); repair with the
  kit's RVT hold cells to 12 ps on estimated wires and to 11 ps on the
  routed, extracted wires, in rounds until the fast hold WNS is 10 ps
  (run 18: two rounds, +10.5 ps at sign-off); `make hold-buffers` counts
  the cells by class.
- Hand-off views (`make views`, and `make eco13-views` at tag `v1.3` for release 1.3): GDS,
  abstract, a late and an early timing model for each corner, netlist, SPEF
  for each corner and SDC for each mode, from the release's layout (run 30's
  for release 2.1; run 26's for release 2.0 at its tag, repeated byte for
  byte by run 27; run 21's for release 1.3 at its tag). Each model is written in a session with its own
  corner alone, from an SDC without drivers or loads on the ports. The
  models are calibrated against the block over input slew and output load,
  and give `VDD` and `VSS` as supply pins. Where two calibration drivers give
  the same slew, the merged point's pessimism is listed and allowed, and
  `views-residual-test` shows the residual check failing on bad inputs. The
  abstract and the models are committed in `views/` and held equal to the
  rebuilt ones by sign-off.
- Own checks of the abstract against the GDS and of the timing models against
  the block, each with bad inputs in `tests/cases/`; the models are checked
  at drivers and loads that their calibration does not use.
- `make signoff`: the sign-off run and the own checks, each own check also on
  its bad input; `make signoff-eco13` at tag `v1.3` does the same for
  release 1.3. `runs/signoff.csv` holds run 30's figures (release 2.1).
- DRC over the whole die by sign-off drc with seeds: seed look-ups
  (`make drc-draws drc-cover`), each seed run in its own output folder and
  tabulated (`make drc-seeds drc-windows`, `DRC_SEED_LOOPS` seeds side by
  side). Runs 09, 16, 20, 23 and 28 read all 196 windows of the GDS of
  releases 1.0, 1.1, 1.2, 1.3 and 2.0, with no marker of a judged rule.

### Open

- Release 2.1 has not been read over the whole die by sign-off drc: the
  sign-off run read its own 40 of the 196 windows, with no judged marker.
  The seed list of `scripts/checks/drc.mk` was chosen for release 2.0's GDS
  (run 28), so release 2.1's needs its seeds chosen again (`make drc-draws
  drc-cover`) before `make drc-seeds drc-windows`.
- Static IR drop is 2.96% in release 2.1 (run 30), 0.04 points under the 3%
  limit, against 2.61% in release 2.0 (run 26); the worst point is again an
  SRAM clock cell (`sram_clock_branch_19` on `VDD`). The cause of the rise
  was not looked into. Run 25's build B, with every SRAM clock cell moved to
  a strap pair however far, gave 1.94%; the 6 um limit that keeps the FF
  insertion under 200 ps costs part of that difference.
- Hold at FF is +10.4 ps in release 2.1 against the +10 ps target (run 30).
- Two mutants survive in release 2.1's new logic (`rtl/batch_buffer.sv`:67
  and the `ready_choice` it drives, bank 1): each reads a bank while a beat
  waits. No pointer moves and no register takes the data, so nothing at the
  ports but `tdata` of absent records, which the interface leaves undefined,
  and the SRAMs' power can show them (run 29).
- The beat wait bound of the interface document is checked by the bench
  only in the waiting receiver's cases. A copy of the bench that checked it
  on every full beat of thirteen runs (17,766 beats) passed, but is not
  committed, and no committed check holds the partial-beat bound outside
  the single-record case (run 29).
- `check-models-test`'s `flat_slew` case passed on release 2.0's models (1.4
  ps optimistic, under the check's 3 ps; run 26) and fails on release 2.1's
  by 0.3 ps over it (run 30): whether the check tells a model that ignores
  the input slew from a calibrated one rests on the layout.
- FF clock insertion of release 2.0 has 0.3 ps of margin (199.7 ps, design
  review F5): the seven latest registers sit on one leaf whose buffer has
  the block's largest clock slew at its input. Release 2.1 has 2.4 ps
  (197.6 ps, run 30).
- Branch coverage is 98.7% in releases 2.0 and 2.1: the held-cycle count's
  saturation at 65,535 cycles, in both prepared outcomes of `ready_select`,
  is not reached by the bench (two arms; one in release 1.3).
- Whole-die DRC of release 2.0 against release 1.3 (design review F2, run
  28): M4.S.5, a rule that sign-off does not judge, has 686 markers against
  672, on routed M4 over cells that wires cross (38 more over scan
  flip-flops, whose count did not change). The rise is not traced to single
  wires, since every wire was routed anew; the other five rules that rose
  (by 1 to 13) lie inside cells whose counts rose.
- Stage stamps hash the paths of their input files with their contents, so a
  build folder reached through another path (the `build` link against the
  folder it names) runs every stage again.
- In releases 1.2 and 1.3, four spare flip-flops of cluster 09, at the
  south edge under the export logic, hang 39 to 69 um from their leaves,
  because the free leaves near them are among the tree's latest. Their clock
  pin slew is within its limit. The flow of release 2.0 hangs every spare
  within 30 um of its leaf buffer (design review F4).
- The random mutant draw of sign-off does not land in release 1.3's new
  logic; only the nine planted faults, which `make bench` runs, test it
  (run 24).
- Register transfers with a reset nearby keep the model's wide windows, from
  the request to the acknowledge, and a write of `CONTROL` or `THRESHOLD`
  still leaves every postcard sampled during the handshake free to take
  either value (run 24).
- Release 1.3's GDS has 34 more V5.M6.AUX.2 markers and 2 more M4.S.3
  markers than release 1.2's over the whole die (run 23 against run 20).
  Sign-off does not judge these rules, and the markers were not traced to
  the change's wires. Release 2.0 has fewer of both than releases 1.2 and
  1.3 (run 28).
- At tag `v1.3`, the own checks of `make signoff-eco13` still rewrite the
  settings files of the `eco13` and `views` stages (design review F3, fixed
  on main).

- Clock insertion at FF is 198.9 ps in release 1.1 against its target of
  190 ps (within the integration notes' 200 ps). Four tree trials missed it
  (runs 11 and 13, the tree of runs 13 and 14). Several branches end within
  a few ps of the maximum, so a lower maximum needs a shorter tree as a
  whole; the SRAM branch is at about 193 ps.
- The routed hold repair runs in the router's session, because a router
  started on a routed database routes every net again; the repair therefore
  sits in the route stage, not in the `eco` stage.
- The router's result is not always repeated from build to build: the clean
  checkout of run 15 routed the same placement to a DEF that differed from
  run 14's in 3,782 lines, while run 19 repeated run 18's DEF byte for byte.
  Sign-off's record and rebuilt checks hold a rebuild within 2% and 1%.
- The timing models follow the slew of the data pins but not that of the
  clock pins, which the calibration drives with the `BUFx4` alone. With a
  `BUFx2` on the clock pins they are up to 2.5 ps optimistic on release
  2.0's layout (2.4 ps on release 1.3's), close to the check's 3 ps.
- The abstract check reads rectangles only and does not compare the cut
  layers V1 to V6. The abstract's obstructions end at x = 277.56 um, 1.08 um
  short of the east edge. The GDS has no metal in that strip, and the east
  edge carries no pins.
- The drc seed list of `scripts/checks/drc.mk` is chosen for the GDS of
  run 26 (release 2.0; the lists of releases 1.0 to 1.3 are in their tags),
  not for release 2.1's (above). The draws follow the layout, so a new GDS
  needs its seeds chosen again (`make drc-draws drc-cover`).
- `power/instances.tsv` of sign-off power lists each SRAM at its Liberty
  pin power only (15 to 26 uW). The report's macro power (33.85 mW in run
  26) and the drop analysis carry the specification's 1.67 mW per SRAM (1.5
  mW to release 1.3).
- The floorplan check's `stack` rule has no bad input of its own; the
  `top_layer` check covers the same and fails on its bad inputs.

## Using the repository

Tools: the `signoff` command of this machine (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout with its Python module, and Rumur (Debian package
`rumur`) for `make model`. The ASAP7 kit is used as installed; the cut-stack
platform is made from it into `build/` at run time.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
bench, lock and design checks with coverage, mutants and the planted faults
(`make bench`), the flow through placement, `signoff --early` on the placed
database, the floorplan check with its bad inputs, and `make
stage-inputs-test`.

The bench (`tb/correlator_tb.sv`, with the reference model in `model/`) has
these runs, each named by its plusargs; sign-off adds `+period_ns` of `clk`.

| Run | What it checks |
|---|---|
| `+test=workload` | both lanes valid for 14,000 cycles with `export_tready` high: throughput, no loss, the power activity; then the tables probed |
| `+test=stalls` | floods with `export_tready` high, low and random, the drops of each lane, one lane alone, a beat held through a stall |
| `+test=resets` | both resets at their minimum, in each cycle of a register transfer, during traffic, and the first accepted edge |
| `+test=table` | one postcard, postcards to one set one to four cycles apart, saturating counts, BIN and PATH records, the latency bins with timestamp wrap, full sets, shared signatures, epoch steps and forwarding |
| `+test=registers` | every register, counters cleared while they count, `DROPPED` at the edges of its set and clear, configuration written while postcards flow |
| `+test=flush` | partial beats under `FLUSH_TIME` and `tlast` under `BATCH_BEATS`; then, after a core reset, a receiver that raises `export_tready` only after it sees `export_tvalid`: eight records, one record and 300 records on lane 0 must leave in 2, 1 and 75 beats, each offered within the interface document's bound, with no record dropped, then a flood of both lanes (`+test=waiting` runs this part alone) |
| `+test=random +seed=1` to `3` | random traffic, stalls, configuration, reads, clears and `rst_n` |
| `+test=registers +reg_period_ns=10.07`, `+test=resets +reg_period_ns=9.93 +reg_start_ns=0.5`, `+test=random +seed=4 +reg_period_ns=10.03 +reg_start_ns=7.1` | the same with `reg_clk` moved against `clk`, so that requests come at every tenth of the `clk` period, which each run must show |

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants,faults`; `BENCH_JOBS=4` runs it on four cores |
| `make bench-period` | the lock, design and bench checks with `clk` at `BENCH_PERIOD` ns (default 1.0, release 1.3's grade), from copies of `design.json` and the configuration in `build/period` |
| `make stage-inputs-test` | `make -n` of every stage and own check with other settings must change no stamp and no tracked file, a trial stage must run again when its settings change, and a planted fragment that writes settings while the makefiles are read must fail |
| `make platform synth floorplan place` | the flow, stage by stage, each redone when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | outline (4:1, and die and core equal to `DIE_AREA` and `CORE_AREA` to the database unit), SRAM row, keep-outs, pin sides and layers, routing layers; `floorplan-check-test` runs it on bad floorplans |
| `make checks` | own checks on the final files: layers, strap share, Vt share, clock tree, X after reset, spare cells |
| `make checks-selftest` | each own check on its bad input, where it must fail |
| `make check-spares` | the spare cells of the final layout against the scan stage's record: kinds, area, ties, open outputs, clock leaves, scan chains, fixed places, the reach of every logic cell, and the spares that a change took (`CHECKS_SPARE_USED`); `check-spares-test` plants a fault for each rule |
| `make views` | every hand-off view from the final layout into `build/views`; the integration notes list them. `views-residual-test` runs the calibration's residual check on bad inputs |
| `make check-abstract check-models` | the abstract against the GDS, the timing models against the block; `-test` targets run them on bad inputs |
| `make abstract-compare` | the abstract (`build/views/correlator.lef`) against release 1.3's outline, pins and power pins (`signoff/abstract_v1.3.json`, extracted from tag `v1.3`'s abstract by `scripts/checks/abstract_compare.py extract`); `abstract-compare-test` runs it on seven bad inputs |
| `make pin-map` | the pin table of the integration notes, from `views/correlator.lef` |
| `make model-shift` | how far the committed timing models moved from those of a release's tag (`MODEL_SHIFT_BEFORE`, default `v1.1`); `model-shift-test` runs it on bad models |
| `make model` | the Murphi models (outside CI) |
| `make scan cts route eco final` | the back end: scan, clock tree, routing, ECO stage, final views |
| `make scan-shift-final` | scan shift simulation on the final netlist |
| `make eco-route eco-route-compare eco-route-views eco-route-xor` | a metal-only change: only the listed nets routed, every other net held as it was, the result compared net by net with the layout before the change, extracted, streamed to GDS and XORed with the release's GDS (`doc/eco_route.rst`); `eco-route-demo` makes a trial change, `eco-route-compare-test` and `eco-route-xor-test` run the checks on a bad input |
| `make eco-function eco-route-neighbours eco-hold` | a change of function on the spare cells: `ECO_CHANGE` names the change's Tcl steps, which `flow/eco_function.tcl` runs on `ECO_START` after taking each spare only where every cell near it keeps a free spare of its kind within `ECO_SPARE_KEEP` um; then its nets routed with every other wire held, held neighbours of a violation released with their reasons (`eco-route-neighbours-test` runs the release on bad reports); then hold repaired from spare hold cells alone (`ECO_HOLD_TARGET`); results in `ECO_CHANGE_BUILD` |
| `make base-digest` | digests of the final DEF's components and of the final netlist; `BASE_DIGEST_EXPECT` names a release's digest file to compare with, and `base-digest-test` runs the comparison on bad inputs |
| `make picture-spares` | `doc/layout_spares.png`, the final layout with the spare cells marked and their clusters framed |
| `make timing-groups hold-buffers exception-endpoints` | worst path of each timing group, hold buffers by endpoint, endpoints of each exception, on the final layout |
| `make hold-need` | the hold delay that each endpoint behind hold buffers needs at FF, its parts, and its slack at the clock tree and global route stages; `hold-need-test` runs it on bad inputs |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make release` | the sign-off run with the release bars, on the full build |
| `make drc-seeds drc-windows` | sign-off drc with each seed of `scripts/checks/drc.mk`, each in its own folder, which is tabulated and removed, `DRC_SEED_LOOPS` seeds side by side; then the windows read and the markers by rule over the run's folder and the tables. `drc-windows-test` runs the tabulator and the seed cover on bad inputs |
| `make drc-markers-by-cell` | the whole die's markers by rule against an earlier layout's (`DRC_BEFORE_DEF`, `DRC_BEFORE_TABLES`), each rule that rose with the cells under the rise (`scripts/docs/drc_markers_by_cell.py`) |
| `make drc-draws drc-cover` | seed look-ups: each starts sign-off drc with a seed, stops it once its windows are cut and places them on the die's grid, judging nothing; then the seeds that read every window that the run of `make signoff` did not |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file, but for the two one-gate choice modules in `stream_export.sv` (`ready_choice`, `ready_select`), which the batch buffer uses too |
| `model/`, `tb/` | reference model, testbench, SRAM and clock-gate simulation models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS settings, Tcl hooks and the platform script |
| `murphi/` | protocol models |
| `scripts/checks/` | the project's own checks |
| `scripts/docs/` | generators of document tables |
| `views/` | committed hand-off views: abstract and timing models of run 30 (release 2.1; the abstract is byte for byte that of releases 1.2 to 2.0) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each |
| `tests/cases/` | bad inputs on which each own check must fail |
| `tests/faults/` | planted faults of the RTL, each of which the bench must catch (`make bench`) |
