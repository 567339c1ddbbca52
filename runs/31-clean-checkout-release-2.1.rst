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

Every own check then ran on the rebuilt files, and each own check's test on
its bad inputs, and ``make signoff`` ended with no failure::

   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass
   vt_share: ok SLVT is 17.75% of the standard cells, limit 35.0%
   clock_tree: pass
   xstate: pass
   spares: PASS, all 10 rules hold
   scan_shift: PASS all 8 chains shift the pattern through
   floorplan_check: ok   utilization: 49.9% of the core from the floorplan, target 50%
   floorplan_check: ok   fixed_outline: die 0 0 278.64 69.66 um and core 1.08 1.08 277.56 68.58 um in the placed design and the floorplan, to 1/1000 um
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model
   views-residual-test: every bad input was rejected
   base-digest-test: both bad inputs were rejected, the unchanged layout passed
   model-shift-test: missing_table fails as it should
   model-shift-test: short_values fails as it should
   eco-route-neighbours-test: supply fails as it should
   eco-route-neighbours-test: outside fails as it should
   eco-route-neighbours-test: held releases u_regs/_1300_ as it should
   abstract_compare: PASS outline, 1125 pins and the power pins (VDD, VSS: 192 rectangles) equal to /work/c30/signoff/abstract_v1.3.json
   abstract-compare-test: every bad input was rejected for its own reason
