Run 31: release 2.1 from a clean checkout
=========================================

Run 31 rebuilt release 2.1 from a clean clone of main with an empty build
folder of its own, and signed it off against run 30's record.

Rebuild
-------

The clone was made at commit d4d48b6, whose flow and RTL are run 30's (flow
2bd00c1, RTL 3fcdcb0), and ``make final`` ran every stage from synthesis to
the final files at the pinned thread counts (71 minutes, beside run 30's
sign-off and release run). Its final files against run 30's:

.. list-table::
   :header-rows: 1

   * - File
     - Against run 30
   * - ``correlator.def``, ``correlator.v``
     - byte for byte equal
   * - ``correlator.spef``
     - equal but for the ``*DATE`` line of its header
   * - ``correlator.synth.v``
     - equal but for the checkout's path in its ``src`` attributes
   * - ``correlator.gds``
     - equal record for record but for the dates of its ``BGNLIB`` and
       ``BGNSTR`` records (225 records), read with a short script that
       hashes every other record
   * - ``correlator.odb``
     - differs as a file, and was not compared further; the DEF, netlist
       and GDS written from it are equal as above

``make views`` then wrote the abstract and the four timing models byte for
byte as run 30's, which main had committed (d4d48b6). ``make base-digest
BASE_DIGEST_EXPECT=runs/30-base-digest.txt`` passed: components and
netlist equal to run 30's.

Sign-off
--------

The clone was moved to commit ed1b724, which adds only run 30's record and
model shift, so every stage stayed up to date. ``make signoff`` (no
``--record``) gave::

   PASS  lock         3 of 3 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 31 passed; not applicable: frozen, antenna, levels

The ``record`` check compared the run's 19 recorded figures with run 30's
in ``runs/signoff.csv`` and passed them all.

``make signoff`` runs the own checks after the sign-off run. In run 31 they
were still running when this record was written, so their results on the
rebuilt files are not part of it; run 30's record gives them on files that
are equal to these but for dates and paths.
