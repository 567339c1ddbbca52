Run 08: clean checkout and release
==================================

This run rebuilds the block from a fresh clone of commit 9b06779 with an
empty ``build/``: synthesis, floorplan, placement, scan, clock tree, route,
``eco`` stage, final files and views (``make final views``). The clone was
then moved to commit 513919a, which adds run 07's record, views and empty
pending list and changes no input of any flow stage, so every stage stayed
up to date. ``make signoff`` then ran the sign-off and the own checks, and
``signoff run signoff/correlator.toml --release`` ran on the same build.

Every stage ran at the thread counts of run 07 (8, and 7 in the back end).
The flow repeated run 07 exactly:

::

   route_post_global: slow setup WNS 3.2 ps TNS 0.0 ps, hold WNS 38.6 ps
   route_post_global: fast setup WNS 223.1 ps TNS 0.0 ps, hold WNS 19.2 ps

The final DEF and the five committed views (abstract and four timing models)
are byte for byte equal to run 07's. The GDS differs only in its header's
time stamp.

Sign-off
--------

``make signoff`` (sign-off output in ``build/signoff/correlator``):

::

   PASS  rebuilt      5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 19 figures with run 07's ``runs/signoff.csv``, and
each lay within 2%. Every own check then passed on the
final layout and failed on its bad inputs:

::

   clock_tree: pass
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model

Release
-------

``signoff run signoff/correlator.toml --release -j 7 --out
build/signoff/release`` on the same build:

::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open, so the release bars held. ``runs/08-release-report.json``
is that run's ``report.json``, written by the sign-off command and copied
unchanged. The drc check in each of these runs read the same 40 windows as
run 07's default draw.

What failed or went unchecked
-----------------------------

- A first clean build was stopped by hand during placement and started
  again from an emptied ``build/``.
- DRC over the whole die is not shown (see the README).
