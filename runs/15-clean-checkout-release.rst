Run 15: clean checkout and release of release 1.1
=================================================

This run rebuilds the block from a fresh clone of commit 42fc534 with an
empty ``build/`` (``make views``): synthesis, floorplan, placement, scan,
clock tree, route, ``eco`` stage, final files and views. Commit 42fc534
holds every input of every flow stage of run 14; the later commits up to
be8faf5 change only the DRC seed scripts, documents and tests, no stage
input. The clone was then moved to commit aa48edb, which adds run 14's
views and ``runs/signoff.csv``, and every stage stayed up to date. ``make
signoff`` then ran the sign-off and the own checks, and ``signoff run
signoff/correlator.toml --release -j 8 --out build/signoff/release`` ran on
the same build.

Every stage ran at the thread counts of run 14 (8, and 7 in the back end),
side by side with run 14's route stage. Up to the routed hold repair the
flow repeated run 14's reports exactly:

::

   route_post_global: slow setup WNS 3.2 ps TNS 0.0 ps, hold WNS 24.6 ps
   route_post_global: fast setup WNS 222.8 ps TNS 0.0 ps, hold WNS 11.9 ps
   route_post_detail: round 1, 68 hold cells added
   route_post_detail: round 1 fast setup WNS 227.9 ps, hold WNS 7.6 ps
   route_post_detail: round 2, 5 hold cells added
   route_post_detail: round 2 fast setup WNS 227.9 ps, hold WNS 11.0 ps
   route_post_detail: 2 rounds of hold repair

The detailed router did not repeat itself exactly: the final DEF differs
from run 14's in 3,782 lines, a few wires and vias (340,507 vias against
340,528, wire length 249,026.5 against 249,031.5 um), and ``def_tails``
dropped one tail of 3,686 against one of 3,689. The abstract and the netlist
are byte for byte run 14's; the four timing models differ from the
committed ones by at most 0.04 ps in any value.

Sign-off
--------

``make signoff`` (sign-off output in ``build/signoff/correlator``)::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 19 figures with run 14's ``runs/signoff.csv``,
and each lay within 2%: setup +30.9 ps against +30.8, hold +11.0 ps against
+10.8, cell area 4,078.6 um2 and IR drop 2.76% equal. Every own check then
passed on the final layout and failed on its bad inputs:

::

   clock_tree: pass
   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass
   vt_share: SLVT 14.92%
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model
   views-residual-test: every bad input was rejected

Release
-------

``signoff run signoff/correlator.toml --release -j 8 --out
build/signoff/release`` on the same build passed all 30 checks that apply,
the record check among them::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open, so the release bars held. ``runs/15-release-report.json``
is that run's ``report.json``, written by the sign-off command and copied
unchanged.

What failed or went unchecked
-----------------------------

- The router's result differs slightly from run 14's (above). The figures
  of the two runs agree within the record check's 2%, and the committed
  views within the rebuilt check's 1%.
- The drc check in each of these runs read the 40 windows of its own draw.
  The whole die of run 14's GDS is read in run 16.
