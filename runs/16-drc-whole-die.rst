Run 16: DRC over the whole die of release 1.1
=============================================

This run reads run 14's final GDS (``build/final/correlator.gds``, the
layout of release 1.1) with the sign-off drc check, window by window, until
every window of the die has been read, as run 09 did for release 1.0. No
design or flow input changed.

Each sign-off drc run cuts 40 of the die's 196 windows of about 10 um and
runs the kit's deck on them; ``--seed N`` draws others. The run of ``make
signoff`` in run 14 (``build/signoff/correlator``) read 40. Each further run
here is

::

   signoff run signoff/correlator.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN

with its own output folder, up to eight side by side (827 to 1,039 s each).
``make drc-seeds`` runs the same command for each seed of the list in
``scripts/checks/drc.mk``, writes the folder's windows and markers to a
table (``drc_windows.py --table``) and removes the folder; ``make
drc-windows`` reads the run's folder and the tables.

Choice of seeds
---------------

The draws follow the layout: on this GDS, seeds 7 and 8 drew 38 and 39 of
the windows that they drew on run 07's, and the 42 seeds of release 1.0's
list left windows 123, 138 and 148 unread. ``make drc-draws`` looked up the
draws of 113 seeds on this GDS (1 to 91 and release 1.0's list): each
look-up starts a sign-off drc run with the seed in a folder of its own,
stops it once its 40 window files are cut and unchanged for 5 s, places each
window on the die's grid (``drc_draws.py place``), writes the windows to a
table that names the GDS by its hash, and removes the folder. A look-up
reads no rule and judges nothing. ``make drc-cover`` then took the run's 40
windows as read and chose seeds by a greedy cover of the rest; only seed 80
drew window 138. The 42 seeds:

1, 2, 5, 7, 8, 10, 11, 12, 14, 16, 17, 19, 20, 21, 28, 33, 34, 35, 38, 40,
44, 50, 52, 58, 67, 68, 80, 90, 105, 109, 127, 128, 149, 150, 184, 186,
446, 455, 483, 511, 533 and 721.

``drc-windows-test`` now also gives the cover a set of draws that leaves
six windows unread, and a draw table of another GDS, and sees each fail.

Result
------

Every one of the 42 seed runs printed ``PASS drc 3 of 3 items passed``
(``gds/wires``, ``gds/cells``, ``deck``): no wire, via or pin of the
database missing from the GDS, no cell that differs, and no marker of a rule
that the check judges. ``make drc-windows`` over the run's folder and the 42
tables (excerpt in ``runs/16-drc-windows.txt``)::

   union of 43 folders: 196 of 196 windows: 0-195
   never read: 0 of 196 windows: none
   map, north row first: a digit is the number of folders that read the window, '.' none
     row 6  9963241113321113122325131141
     row 5  9843141131431211115113223121
     row 4  5224162121211213318255111111
     row 3  1139999995999999959999599891
     row 2  1899999999999999999999999941
     row 1  9999999999599999999999993111
     row 0  4998119991149999991657991111

Markers by rule over the 43 folders, each marker counted once however many
runs found it:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers, run 09 (release 1.0)
     - Markers, run 16 (release 1.1)
     - Judged by sign-off
   * - V5.M6.AUX.2
     - 74,862
     - 74,623
     - no
   * - V6.M7.AUX.2
     - 66,825
     - 66,825
     - no
   * - LIG.LISD.S.7
     - 5,160
     - 5,160
     - no
   * - M1.S.2
     - 4,518
     - 4,503
     - no
   * - LIG.S.4-5
     - 4,230
     - 4,230
     - no
   * - V0.S.1
     - 1,306
     - 1,306
     - no
   * - M4.S.5
     - 808
     - 724
     - no
   * - M5.S.5
     - 226
     - 198
     - no
   * - M1.S.6
     - 117
     - 118
     - no
   * - GATE.S.1
     - 66
     - 55
     - no
   * - M4.S.3
     - 42
     - 39
     - no
   * - GATE.ACTIVE.S.4
     - 34
     - 34
     - no
   * - M4.S.4
     - 22
     - 29
     - no
   * - M1.S.4-5
     - 2
     - 1
     - no
   * - every rule that sign-off judges
     - 0
     - 0
     - yes

All 14 rules with markers are rules that stock blocks break, which sign-off
counts as ``drc_stock_markers`` and does not judge.

What failed or went unchecked
-----------------------------

- Seeds 14 and 16 were first started from two ``make drc-seeds`` loops
  that were stopped by hand to change the order of the seeds. Stopping them
  also ended one window's deck in each run, and both runs ended in ERROR
  (``SignalException: SIGTERM``). Their folders were set aside, and both
  seeds ran again in full and passed; the tables are of the second runs.
- The drc check judges with its own copy of the deck; the marker counts
  above are of rules it does not judge, and were not looked at one by one.
- The look-ups of draws judged nothing; only the 42 full runs and the run's
  draw count.
- The seed list reads every window of this GDS only. The clean checkout of
  run 15 made a GDS that differs from this one in a few wires; its whole
  die was not read.
