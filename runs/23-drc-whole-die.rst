Run 23: DRC over the whole die of release 1.3
=============================================

This run reads run 22's changed GDS (``build/eco13/correlator.gds``, the
layout of release 1.3 rebuilt from an empty build, SHA-256
``8b4c1e69f35944d9...``) with the sign-off drc check of
``signoff/correlator_eco.toml``, window by window, until every window of the
die has been read, as run 20 did for release 1.2. It ran in run 22's
checkout and build (commit 7aac241); no design or flow input changed.

Each sign-off drc run cuts 40 of the die's 196 windows of about 10 um and
runs the kit's deck on them; ``--seed N`` draws others. The run of ``make
signoff-eco13`` in run 22 (``build/signoff/correlator_eco``) read 40. Each
further run here is

::

   signoff run signoff/correlator_eco.toml --only drc --seed N -j 2 --out build/signoff/drc13_seedN

with its own output folder. ``make drc-eco13-seeds DRC_SEED_LOOPS=6
DRC_JOBS=2``, with the seeds of the cover below given as ``ECO13_DRC_SEEDS``
on the command line in the cover's order, ran the command for each seed, six
side by side (453 to 533 s each, 58 minutes for the 40), wrote each folder's
windows and markers to a table (``drc_windows.py --table``) and removed the
folder; ``make drc-eco13-windows``, with the same 40 seeds given the same
way, read the run's folder and the tables. The list was committed to
``scripts/checks/drc.mk`` after the run, so a plain ``make
drc-eco13-seeds drc-eco13-windows`` now runs the same seeds.

Choice of seeds
---------------

The draws follow the layout, so the seeds were chosen again for this GDS.
``make drc-eco13-draws`` looked up the draws of the same 113 seeds as for
releases 1.1 and 1.2 (1 to 91 and release 1.0's list), four at a time from
the end of run 22's ``eco13`` stage (30 minutes), each in a folder of its
own, stopped once its 40 window files were cut, placed on the die's grid and
written to a table that names the GDS by its hash. A look-up reads no rule
and judges nothing. ``make drc-eco13-cover`` took the run's 40 windows as
read and chose 40 seeds by a greedy cover of the other 156::

   drc_draws: 40 of 196 windows already read, 113 candidate seeds
   drc_draws: seeds: 533 2 14 75 35 12 13 128 90 105 8 38 61 1 5 33 34 42 44 149 446 483 511 7 16 20 21 40 50 52 58 67 68 80 109 127 150 184 455 721
   drc_draws: 40 seeds read the other 156 windows

These are the 40 seeds of release 1.2's list, now also ``ECO13_DRC_SEEDS``
in ``scripts/checks/drc.mk``. The run's draw and the draws of 39 of the 40
seeds are window for window those of run 20 on release 1.2's GDS; seed 16
reads window 29 in place of window 108.

A drc run without a seed in its own folder (``build/signoff/drc13_run``),
started with the look-ups so that the run's draw would be at hand before the
sign-off's drc ended, read the same 40 windows as the sign-off run and
passed; the cover used the sign-off run's folder.

Result
------

Every one of the 40 seed runs printed ``PASS drc 3 of 3 items passed``
(``gds/wires``, ``gds/cells``, ``deck``): no wire, via or pin of the
database missing from the GDS, no cell that differs, and no marker of a rule
that the check judges. ``make drc-eco13-windows`` over the run's folder and
the 40 tables (excerpt in ``runs/23-drc-windows.txt``)::

   union of 41 folders: 196 of 196 windows: 0-195
   never read: 0 of 196 windows: none
   map, north row first: a digit is the number of folders that read the window, '.' none
     row 6  9863231113331114124315131131
     row 5  9654151141431311115114222131
     row 4  4224151121211214316244121111
     row 3  1139999995999999966999599991
     row 2  1799999999999999999999999931
     row 1  9999999999599999999999995111
     row 0  3897119991149999992566991111

Markers by rule over the 41 folders, each marker counted once however many
runs found it:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers, run 20 (release 1.2)
     - Markers, run 23 (release 1.3)
     - Judged by sign-off
   * - V5.M6.AUX.2
     - 74,692
     - 74,726
     - no
   * - V6.M7.AUX.2
     - 66,825
     - 66,825
     - no
   * - LIG.LISD.S.7
     - 5,816
     - 5,816
     - no
   * - M1.S.2
     - 4,537
     - 4,537
     - no
   * - LIG.S.4-5
     - 4,270
     - 4,270
     - no
   * - V0.S.1
     - 1,470
     - 1,470
     - no
   * - M4.S.5
     - 672
     - 672
     - no
   * - M5.S.5
     - 216
     - 216
     - no
   * - M1.S.6
     - 123
     - 123
     - no
   * - M4.S.3
     - 67
     - 69
     - no
   * - GATE.S.1
     - 44
     - 44
     - no
   * - M4.S.4
     - 41
     - 41
     - no
   * - GATE.ACTIVE.S.4
     - 34
     - 34
     - no
   * - M1.S.4-5
     - 1
     - 1
     - no
   * - every rule that sign-off judges
     - 0
     - 0
     - yes

All 14 rules with markers are rules that stock blocks break, which sign-off
counts as ``drc_stock_markers`` and does not judge. Twelve counts are
release 1.2's to the marker. V5.M6.AUX.2 has 34 more and M4.S.3 two more;
the change rewired only metal and vias, and seed 16 read one other window,
so the difference lies in the change's wires or in that window, but it was
not traced to its shapes.

What failed or went unchecked
-----------------------------

- The drc check judges with its own copy of the deck; the marker counts
  above are of rules it does not judge, and were not looked at one by one.
  The 34 and 2 further markers against release 1.2 were not placed on the
  change's wires or on seed 16's window; run 20's tables were not kept, so
  the two runs were compared by count, not marker by marker.
- The look-ups of draws judged nothing; only the 40 full runs and the run's
  draw count.
- The seed list reads every window of this GDS only.
