Run 20: DRC over the whole die of release 1.2
=============================================

This run reads run 18's final GDS (``build/final/correlator.gds``, the
layout of release 1.2, whose geometry run 19 repeated) with the sign-off drc
check, window by window, until every window of the die has been read, as
run 16 did for release 1.1. No design or flow input changed.

Each sign-off drc run cuts 40 of the die's 196 windows of about 10 um and
runs the kit's deck on them; ``--seed N`` draws others. The run of ``make
signoff`` in run 18 (``build/signoff/correlator``) read 40. Each further run
here is

::

   signoff run signoff/correlator.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN

with its own output folder, four to seven side by side (814 to 1,245 s
each). ``make drc-seeds`` ran the command for each seed, one seed at a time
from a queue in each of the side-by-side loops, wrote the folder's windows
and markers to a table (``drc_windows.py --table``) and removed the folder;
``make drc-windows`` read the run's folder and the tables.

Choice of seeds
---------------

The draws follow the layout, so the seeds of release 1.1 were chosen again.
``make drc-draws`` looked up the draws of the same 113 seeds on this GDS (1
to 91 and release 1.0's list), each in a folder of its own, stopped once its
40 window files were cut, placed on the die's grid and written to a table
that names the GDS by its hash. A look-up reads no rule and judges nothing.
``make drc-cover`` took the run's 40 windows as read and chose 40 seeds by a
greedy cover of the other 156, now the list of ``scripts/checks/drc.mk``:

1, 2, 5, 7, 8, 12, 13, 14, 16, 20, 21, 33, 34, 35, 38, 40, 42, 44, 50, 52,
58, 61, 67, 68, 75, 80, 90, 105, 109, 127, 128, 149, 150, 184, 446, 455,
483, 511, 533 and 721.

Result
------

Every one of the 40 seed runs printed ``PASS drc 3 of 3 items passed``
(``gds/wires``, ``gds/cells``, ``deck``): no wire, via or pin of the
database missing from the GDS, no cell that differs, and no marker of a rule
that the check judges. ``make drc-windows`` over the run's folder and the 40
tables (excerpt in ``runs/20-drc-windows.txt``)::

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
     - Markers, run 16 (release 1.1)
     - Markers, run 20 (release 1.2)
     - Judged by sign-off
   * - V5.M6.AUX.2
     - 74,623
     - 74,692
     - no
   * - V6.M7.AUX.2
     - 66,825
     - 66,825
     - no
   * - LIG.LISD.S.7
     - 5,160
     - 5,816
     - no
   * - M1.S.2
     - 4,503
     - 4,537
     - no
   * - LIG.S.4-5
     - 4,230
     - 4,270
     - no
   * - V0.S.1
     - 1,306
     - 1,470
     - no
   * - M4.S.5
     - 724
     - 672
     - no
   * - M5.S.5
     - 198
     - 216
     - no
   * - M1.S.6
     - 118
     - 123
     - no
   * - M4.S.3
     - 39
     - 67
     - no
   * - GATE.S.1
     - 55
     - 44
     - no
   * - M4.S.4
     - 29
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
counts as ``drc_stock_markers`` and does not judge. The counts moved little
from release 1.1's, as the spare cells and the new routing around them
shifted some wires; run 20 read other windows than run 16 in places, so the
two columns are not window for window.

What failed or went unchecked
-----------------------------

- The drc check judges with its own copy of the deck; the marker counts
  above are of rules it does not judge, and were not looked at one by one.
- The look-ups of draws judged nothing; only the 40 full runs and the run's
  draw count.
- The seed list reads every window of this GDS only.
