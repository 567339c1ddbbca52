Run 28: DRC over the whole die of release 2.0
=============================================

This run reads run 26's GDS (``build/final/correlator.gds``, the layout of
release 2.0; run 27's GDS is the same record for record but for its dates)
with the sign-off drc check of ``signoff/correlator.toml``, window by
window, until every window of the die has been read, as runs 20 and 23 did
for releases 1.2 and 1.3. It ran in run 26's checkout and build (commits
ba25042 to 90d8ccf, which change no design or flow input).

Choice of seeds
---------------

The draws follow the layout, so the seeds were chosen again for this GDS.
``make drc-draws`` looked up the draws of the same 113 seeds as before (1 to
91 and release 1.0's list), four at a time, each in a folder of its own,
stopped once its 40 window files were cut, placed on the die's grid and
written to a table that names the GDS by its hash. A look-up reads no rule
and judges nothing. ``make drc-cover`` took the 40 windows of run 26's
sign-off run (``build/signoff/correlator``) as read and chose seeds by a
greedy cover of the other 156::

   drc_draws: seeds: 2 12 34 26 149 105 29 85 90 13 35 446 483 71 1 8 14 23 30 56 186 511 533 5 38 44 46 50 51 52 60 61 67 109 127 150 184 455 721
   drc_draws: 39 seeds read the other 156 windows

The list is ``DRC_SEEDS`` in ``scripts/checks/drc.mk`` from commit f05105d.
``make drc-seeds DRC_SEED_LOOPS=3 DRC_JOBS=2`` ran the sign-off drc check
for each seed in its own folder, three side by side, wrote each folder's
windows and markers to a table and removed the folder. ``make
drc-windows`` read the sign-off run's folder and the 39 tables (excerpt in
``runs/28-drc-windows.txt``).

Result
------

Every one of the 39 seed runs printed ``PASS drc 3 of 3 items passed``
(``gds/wires``, ``gds/cells``, ``deck``), as did the sign-off run of run 26:
no wire, via or pin of the database missing from the GDS, no cell that
differs, and no marker of a rule that the check judges. The seed runs took
418 to 531 s each (the check's own time), three side by side, 106 minutes for the 39. ``make
drc-windows`` over the sign-off run's folder and the 39 tables::

   union of 40 folders: 196 of 196 windows: 0-195
   never read: 0 of 196 windows: none
   map, north row first: a digit is the number of folders that read the window, '.' none
     row 6  9442141111231212114312121111
     row 5  9762141111231311113113333121
     row 4  2221151111211114415353221111
     row 3  1129999999999999945899599991
     row 2  1999999999999999999999999951
     row 1  9999999992399999998999996113
     row 0  3999999211139999992796991111

Markers by rule
---------------

Markers over the 40 folders, each marker counted once however many runs
found it, beside run 23's over release 1.3's GDS (design review F2). No rule
here is judged by sign-off: the kit's deck reports them on stock blocks too.
``make drc-markers-by-cell`` (``runs/28-drc-markers-by-cell.txt``) reads
both layouts' tables and final DEFs; on release 1.3's tables it gives run
23's count for every rule, and for each rule that rose it lists the cells
under the markers whose count rose, with the number of such cells in both
layouts.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 23 (release 1.3)
     - Run 28 (release 2.0)
     - Change, and where it rose
   * - V5.M6.AUX.2
     - 74,726
     - 74,448
     - -278
   * - V6.M7.AUX.2
     - 66,825
     - 66,825
     - 0
   * - LIG.LISD.S.7
     - 5,816
     - 5,816
     - 0
   * - M1.S.2
     - 4,537
     - 4,550
     - +13. Inside cells: ``AND3x1`` SLVT 23 to 56 markers (98 to 266
       cells), ``OR3x1`` SLVT 36 to 61 (219 to 316 cells), ``OR3x1`` LVT,
       ``AND3x1`` LVT and ``AO31x2`` SLVT 3 to 4 more each, one in the one
       SLVT ``SDFHx1``; fewer in other masters. The rule follows the cell
       mix of the new synthesis and repair.
   * - LIG.S.4-5
     - 4,270
     - 4,271
     - +1, in the one SLVT ``SDFHx1`` (none in release 1.3)
   * - V0.S.1
     - 1,470
     - 1,470
     - 0
   * - M4.S.5
     - 672
     - 686
     - +14. M4 is routing and supply-stack metal, and the markers lie over
       cells that wires cross: over ``SDFHx1`` LVT 57 to 95 (the same 4,266
       cells), over no cell 138 to 148, over ``INVx1``, ``XNOR2x2`` and
       decap cells 7 to 8 more each, fewer elsewhere. Not traced to single
       wires: the layout is routed anew (README, Open).
   * - M5.S.5
     - 216
     - 194
     - -22
   * - M1.S.6
     - 123
     - 125
     - +2. Inside cells: ``AOI21x1`` RVT 70 to 79 markers (408 to 405
       cells), ``OAI21x1`` SLVT 3 to 11 (19 to 76 cells), ``AO31x2`` 5 more;
       fewer in other masters.
   * - M4.S.3
     - 69
     - 35
     - -34
   * - GATE.S.1
     - 44
     - 22
     - -22
   * - GATE.ACTIVE.S.4
     - 34
     - 35
     - +1, inside ``AO211x2`` RVT: 10 to 11 markers on 10 to 11 cells, one
       a cell
   * - M4.S.4
     - 41
     - 29
     - -12
   * - M1.S.4-5
     - 1
     - 2
     - +1, inside ``AO31x2`` (SLVT and LVT, one each; none in release 1.3)
   * - Total
     - 158,844
     - 158,508
     - -336

Release 1.3's rise over release 1.2 (34 more V5.M6.AUX.2 and 2 more M4.S.3
markers, run 23 against run 20) stays in release 1.3, whose GDS is its tag's;
release 2.0 has fewer of both than release 1.3 and than release 1.2.
