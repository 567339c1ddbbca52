Run 09: DRC over the whole die of run 07
========================================

This run reads run 07's final GDS (``build/final/correlator.gds``, the
layout that run 08 rebuilt byte for byte but for the GDS header's time
stamp) with the sign-off drc check, window by window, until every window of
the die has been read. No design or flow input changed; the layout is run
07's.

Each sign-off drc run cuts 40 of the die's 196 windows of about 10 um and
runs the kit's deck on them; ``--seed N`` draws others. The run of
``make signoff`` in run 07 (``build/signoff/correlator``) read 40. Each
further run here is

::

   signoff run signoff/correlator.toml --only drc --seed N -j 2..6 --out build/signoff/drc07_seedN

with its own output folder, up to six side by side (7 to 20 minutes each).
``make drc-seeds`` runs the same command for each seed of the list in
``scripts/checks/drc.mk``, and ``make drc-windows`` tabulates the folders.

Choice of seeds
---------------

The draws favour windows with many cells: a window over the logic band was
drawn by most seeds, one over the SRAM row or the east end by few. To find
seeds for the rare windows, the draws of 488 seeds were looked up (1 to 218
but 98, 421 to 565 and 701 to 826; some of the first on run 06's GDS): a drc
run was started with the seed, stopped once its 40 window files were cut,
and each window file was placed on the die's grid. These look-ups read no
rule and judged nothing; they only chose the seeds below, by a greedy cover
of the windows not yet read.

Seeds run in full (42): 7, 8, 10, 12, 13, 14, 28, 30, 34, 35, 38, 46, 50,
52, 58, 61, 64, 67, 85, 90, 105, 107, 109, 116, 120, 127, 128, 133, 144,
149, 150, 162, 163, 184, 186, 210, 446, 455, 483, 511, 533 and 721. Eight
of them (12, 34, 46, 105, 107, 120, 128, 144) were run on this GDS in run
07's record.

Placing a window on the grid
----------------------------

``scripts/checks/drc_windows.py`` placed each window file on the grid
square that held most of its vias. The cut keeps whole every shape that
reaches into the window, so a window also holds a strip of each neighbour's
vias. Over an SRAM the window's own square holds few vias, and the strip of
a crowded neighbour can hold more: seed 721's window files 32 and 38 both
came out on square 130, and the script stopped on that. Window 38 is square
131 (1,108 vias) beside 1,133 vias in square 130's strip. The script now
counts, for each square, the bins of 0.5 um that hold a via, and takes the
square that covers at least 1.5 times the bins of any other (window 38: 141
bins in square 131, 27 in square 130; a window over the logic band covers
about 400 bins of its square and about 40 of each neighbour).

``make drc-windows-test`` gives the script a window whose vias cover two
squares alike, and sees it fail (``its vias cover 400 bins of one square
and 400 of another; no square leads``). The old rule failed on seed 721's
folder as above.

The look-ups had used the old rule. Some of their draws named one square
twice; seeds 64 and 721 were taken from those, and drew windows 159, 83 and
131, which had seemed never drawn.

Result
------

Every one of the 42 seed runs printed ``PASS drc 3 of 3 items passed``
(``gds/wires``, ``gds/cells``, ``deck``): no wire, via or pin of the
database missing from the GDS, no cell that differs, and no marker of a rule
that the check judges. ``make drc-windows
DRC_SEED_PREFIX=$PWD/build/signoff/drc07_seed`` over the run's folder and the
42 seed folders (excerpt in ``runs/09-drc-windows.txt``):

::

   union of 43 folders: 196 of 196 windows: 0-195
   never read: 0 of 196 windows: none
   map, north row first: a digit is the number of folders that read the window, '.' none
     row 6  9873131122341113128312121221
     row 5  9866161211341211118228324111
     row 4  4222162111311313219255111111
     row 3  1159999995999999999999699791
     row 2  1999999999999999999999999951
     row 1  9999999998799999999999997112
     row 0  2788119991139999991878991211

Markers by rule over the 43 folders, each marker counted once however many
runs found it:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Judged by sign-off
   * - V5.M6.AUX.2
     - 74,862
     - no
   * - V6.M7.AUX.2
     - 66,825
     - no
   * - LIG.LISD.S.7
     - 5,160
     - no
   * - M1.S.2
     - 4,518
     - no
   * - LIG.S.4-5
     - 4,230
     - no
   * - V0.S.1
     - 1,306
     - no
   * - M4.S.5
     - 808
     - no
   * - M5.S.5
     - 226
     - no
   * - M1.S.6
     - 117
     - no
   * - GATE.S.1
     - 66
     - no
   * - M4.S.3
     - 42
     - no
   * - GATE.ACTIVE.S.4
     - 34
     - no
   * - M4.S.4
     - 22
     - no
   * - M1.S.4-5
     - 2
     - no
   * - every rule that sign-off judges
     - 0
     - yes

All 14 rules with markers are rules that stock blocks break, which sign-off
counts as ``drc_stock_markers`` and does not judge.

The 42 seed folders were later written to tables by ``drc_windows.py
--table`` and removed. ``make drc-windows`` over the run's folder and the
tables gives the same listing: 196 of 196 windows and 158,218 distinct
markers in 14 rules.

What failed or went unchecked
-----------------------------

- The drc check judges with its own copy of the deck; the marker counts
  above are of rules it does not judge, and were not looked at one by one.
- The look-ups of draws judged nothing; only the 42 full runs and the run's
  draw count.
- ``make drc-seeds`` reads every window of this GDS only. Another layout
  draws other windows, and its seeds are chosen again.
