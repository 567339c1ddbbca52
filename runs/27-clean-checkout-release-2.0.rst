Run 27: release 2.0 from a clean checkout
=========================================

Run 27 rebuilt release 2.0 from a clean clone of main with an empty build
folder of its own, and signed it off against run 26's record.

Rebuild
-------

The clone was made at commit 1827364, the flow of run 26, and ``make
final`` ran every stage from synthesis to the final files at the pinned
thread counts (56.7 minutes, while run 26's route stage ran beside it). Its
final files against run 26's:

.. list-table::
   :header-rows: 1

   * - File
     - Against run 26
   * - ``correlator.def``, ``correlator.v``
     - byte for byte equal
   * - ``correlator.spef``
     - equal but for the ``*DATE`` line of its header
   * - ``correlator.gds``
     - equal record for record but for the dates of its ``BGNLIB`` and
       ``BGNSTR`` records (228 records), read with a short script that
       hashes every other record
   * - ``correlator.odb``
     - differs as a file, and was not compared further; the DEF, netlist
       and GDS written from it are equal as above

``make views`` then wrote the abstract and the four timing models byte for
byte as run 26's, which main had committed (ee680df).

Sign-off
--------

The clone was moved to commit ba25042, which adds only run 26's views, its
record and the hold buffer count, so every stage stayed up to date. ``make
signoff`` (no ``--record``) gave::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  routing      7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 31 passed; not applicable: frozen, antenna, levels

Of the report's 97 figures, every one equals run 26's but the bench's
simulation time, and the record check compared the 17 recorded figures
with ``runs/signoff.csv`` (run 26's) and passed all 19 items.

Every own check then ran on this build and on its bad inputs, with the
same results as run 26: each passed, and each test failed on its bad
inputs, but for ``check-models-test``, whose ``flat_slew`` case passed the
check again (``check-models-test: FAIL flat_slew passed on its bad input``),
so ``make signoff`` ended with that one failure, as on run 26. The own
checks' figures are run 26's: ``clock_tree`` 199.7 / 288.1 ps, SLVT 17.39%,
the spare check's ten rules with the same distances, the abstract equal to
release 1.3's, and 1,535 hold buffers (``make hold-buffers``).

Release run
-----------

``make release``, ``signoff run signoff/correlator.toml --release`` on the
same build (``build/signoff/release``)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 31 passed; not applicable: frozen, antenna, levels

Its report, with ``"release": true`` and nothing left unrun, is
``runs/27-release-report.json`` (a copy of ``build/signoff/release/report.json``).

Base layers
-----------

After the release run the clone was moved to commit 0dacfed, which adds
run 26's records and documents, and ``make base-digest
BASE_DIGEST_EXPECT=runs/26-base-digest.txt`` gave::

   base_digest: components 85990 cda9ef5a97e874f25c5a23428e92788d2754c7fe795c4f2c57e273fb833102b6
   base_digest: netlist 2f95f95fa782d7f5cbb6d4b2fd768b21b5798d686f6e54c10682d93172402240
   base_digest: PASS equal to runs/26-base-digest.txt
