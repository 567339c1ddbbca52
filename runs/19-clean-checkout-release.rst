Run 19: clean checkout and release of release 1.2
=================================================

This run rebuilds the block from a fresh clone of commit 18ad406 with an
empty ``build/`` (``make final views``): synthesis, floorplan, placement,
scan with the spare cells, clock tree, route, ``eco`` stage, final files and
views. Commit 18ad406 holds every input of every flow stage of run 18; the
later commits up to 4905e63 add run 18's views, record and base digests,
documents and scripts outside the stages. The clone was moved to commit
4905e63 after the views, and every stage stayed up to date. ``make signoff``
then ran the sign-off and the own checks, and ``make release`` (``signoff
run signoff/correlator.toml --release -j 8 --out build/signoff/release``)
ran on the same build.

Every stage ran at the thread counts of run 18 (8, and 7 in the back end),
side by side with run 18's views and sign-off. The flow repeated run 18's
reports, and this time the detailed router repeated itself too: the final
DEF and netlist are byte for byte run 18's, and so are the abstract and the
four timing models. The SPEF differs only in its date line. The GDS differs
in 1,302 bytes; KLayout's ``LayoutDiff``, run once from the command line on
the two files, found their geometry identical, so the bytes are the stream's
time stamps.

::

   route_post_global: slow setup WNS 1.7 ps TNS 0.0 ps, hold WNS 25.1 ps
   route_post_global: fast setup WNS 223.0 ps TNS 0.0 ps, hold WNS 12.0 ps
   route_post_detail: round 1, 94 hold cells added
   route_post_detail: round 2, 8 hold cells added
   route_post_detail: round 2 fast setup WNS 229.0 ps, hold WNS 11.1 ps
   route_post_detail: 2 rounds of hold repair

Base layers
-----------

``make base-digest`` compared the rebuilt final DEF's components and
netlist with release 1.2's digests::

   base_digest: components 85657 c13d2b238e90e1103dfd52895914640dd07cb74511a6c7eebef78eb4d52ee610
   base_digest: netlist 481b9cb5db2ab736be67c663dab05d88f8a74e12c3877bc07454728205f5e8c2
   base_digest: PASS equal to /work/clean19/runs/18-base-digest.txt

Sign-off
--------

``make signoff`` (sign-off output in ``build/signoff/correlator``)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 19 figures with run 18's ``runs/signoff.csv``, and
each was equal to the recorded value (cell area 4,181.2 um2 against
4,181.1, the recorded figure rounded).
Every own check then passed on the final layout and failed on its bad
inputs:

::

   clock_tree: pass (clk max 199.9 ps FF, 295.1 ps SS)
   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass
   vt_share: SLVT 14.44%
   spares: PASS, all 9 rules hold
   xstate: rtl pass, netlist pass
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   base_digest: PASS equal to runs/18-base-digest.txt
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model
   views-residual-test: every bad input was rejected
   base-digest-test: both bad inputs were rejected, the unchanged layout passed
   model-shift-test: missing_table and short_values fail as they should

Release
-------

``make release`` (``signoff run signoff/correlator.toml --release -j 8
--out build/signoff/release``) on the same build passed all 30 checks that
apply, the record check among them::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open, so the release bars held. ``runs/19-release-report.json``
is that run's ``report.json``, written by the sign-off command and copied
unchanged. ``make hold-buffers`` on this build counts 1,630 hold buffers, as
on run 18.

What failed or went unchecked
-----------------------------

- The drc check in each of these runs read the 40 windows of its own draw.
  The whole die of run 18's GDS, whose geometry this run's GDS repeats, is
  read in run 20.
- The GDS comparison above is a single command-line run of KLayout's
  ``LayoutDiff``, not a check of the project, and was not tried on a bad
  input.
