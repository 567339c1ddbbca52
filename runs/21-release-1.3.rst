Run 21: release 1.3 on release 1.2's layout
===========================================

Run 21 makes release 1.3's change (``STATUS[1]`` ``DROPPED`` and ``ID``
0x4C544302) in the metal layers of release 1.2's base, as released: run 18's
final database, built from the frozen RTL (e4f3ecf), in the checkout of run
18 moved to main's commit a888d1c after tag ``v1.2``. Every stage of the base
stayed up to date. ``make eco13-views`` made the change and its views,
``views/`` took the four timing models (commit 38abf46), and ``make
signoff-eco13 SIGNOFF_RECORD=--record`` ran the sign-off with
``signoff/correlator_eco.toml`` and the own checks on the changed layout.

The change
----------

``flow/eco_function.tcl`` maps the change onto 19 spare cells by query:
address decodes of ``STATUS`` and ``ID`` from the command registers, the
clear of a write of ``STATUS`` with data bit 1, the ``DROPPED`` register on
spare flip-flop ``spare_29_flop_clk_0`` of ``clk``, and the read-data bits 0
and 1. Each spare is the nearest free one whose use leaves every logic cell
near it within 25 um of another free spare of its kind (design review SP7),
looking up to 80 um away. The oa211 of ``dropped_next`` stands 63.3 um from
its logic, the farthest; no oa211 nearer keeps its neighbours covered.

::

   eco_function: 19 spares used: spare_04_ao21_0, spare_04_ao21_1, spare_04_aoi22_0, spare_04_oa211_1, spare_08_oa211_1, spare_13_inv_0, spare_29_ao21_0, spare_29_aoi22_0, spare_29_flop_clk_0, spare_29_inv_0, spare_29_inv_1, spare_29_nor2_0, spare_29_oai22_0, spare_32_oa211_0, spare_39_ao21_0, spare_39_aoi22_0, spare_39_nor2_0, spare_39_oa211_0, spare_39_oai22_0
   eco_function: 50 nets to route, listed in build/eco13/nets.tsv

No cell was added, removed, moved or resized: the spares' inputs leave their
tie nets and join the logic, and their outputs drive new nets.

Route
-----

The first route of the 50 nets, with every other net held as special wires
(``doc/eco_route.rst``), stopped after 20 passes with two corner-spacing
violations on M2 between the new load of ``access_wdata[1]`` and the held
wire of ``u_regs/_1300_`` (336 s). ``flow/eco_route_neighbours.py`` released
that net, and the second route of 51 nets left no violation (161 s). An
earlier attempt of this run, before the pass limit, spent all 64 passes on
the same two violations (1,404 s).

::

   eco_route_neighbours: u_regs/_1300_: held neighbour of access_wdata\[1\] in a corner spacing violation at (41.6390, 17.3700) on M2
   eco_route: done, 51 nets routed, 0 violations
   eco_route_compare: PASS 51 nets differ, all in the change (51 with new wiring); every other net, the special nets and the other sections are identical

``runs/21-eco-nets.tsv`` lists the 51 nets with their reasons: 18 new nets
of the spares' outputs, 32 nets whose connections changed (a tie net that
lost spare inputs, or a logic net that gained a load) and the released
neighbour, whose connections are unchanged. ``make eco13-hold`` found no
endpoint under 10 ps at the fast corner, so no spare hold cell was needed.

The first sign-off run found the ECO stage's GDS broken (design review SP8):
the technology file counted its LEF paths from another folder, KLayout made
every cell an empty dummy and dropped the vias, and ``lvs`` failed with
87,332 cells and 1,105,586 shapes missing. The stage was fixed (commit
a888d1c) and run again in full, and a stream that loses cells or vias now
fails.

Sign-off
--------

``make signoff-eco13 SIGNOFF_RECORD=--record`` (sign-off output in
``build/signoff/correlator_eco``)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS correlator: 31 passed; not applicable: antenna, levels, record

``frozen`` compared the changed layout with release 1.2's final database
(``[frozen]`` start ``build/final/correlator.odb``) and found no change in
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
``ports`` and ``clock_tree``, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 51. ``equiv``
compared the final netlist with the synthesis of the changed RTL (``make
eco13-synth``, 25,251 cells). The bench, coverage and mutants ran on the
patched copy of the sources, and each of the nine planted faults of the new
logic was caught (``faults``). The record check is not applicable in a run
that records; ``runs/signoff.csv`` now holds this run's figures (commit
f0d8569), and release 1.2's stay in its tag.

Every own check then passed on the changed layout (``CHECKS_FINAL`` and
the views in ``build/eco13``, the X check on the patched sources) and failed
on its bad inputs::

   clock_tree: pass (clk max 199.9 ps FF, 295.1 ps SS)
   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass (M6 14.40%, M7 24.44%)
   vt_share: SLVT 14.44%
   xstate: rtl pass, netlist pass
   spares: PASS, all 10 rules hold (19 spares in use, 965 free)
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   base_digest: PASS equal to runs/18-base-digest.txt (the rebuilt base)
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model
   views-residual-test: every bad input was rejected
   base-digest-test: both bad inputs were rejected, the unchanged layout passed
   model-shift-test: missing_table and short_values fail as they should
   eco-sources-test: every bad copy was refused for its own reason
   eco-route-neighbours-test: supply and outside fail as they should

The spare check's distance rule now counts free spares only: the largest
distance from a logic cell to a free spare of each gate kind is 24.7 um
(AO21), and from a register to a free spare flip-flop of its clock 24.7 um
(``clk``), both within 25 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 18)
     - Release 1.3 (run 21)
     - Target of release 1.3
   * - Cells added, removed, moved, resized (sign-off ``frozen``)
     - none
     - 0, 0, 0, 0
     - 0
   * - Nets rerouted
     - none
     - 51 (``runs/21-eco-nets.tsv``)
     - only the change's, each with its reason
   * - Spare cells (``check-spares``)
     - 984, 101.4 um2, none in use
     - 984, 19 in use, all 10 rules hold
     - release 1.2's rules
   * - Largest distance to a free spare of each gate kind / flip-flop of the register's clock
     - 21.8 / 19.4 um
     - 24.7 / 24.7 um
     - at most 25 um
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 199.9 / 295.1 ps
     - 199.9 / 295.1 ps
     - at most 200 / 350 ps
   * - Setup WNS at SS, ``func`` / ``shift``
     - +37.9 / +184.5 ps
     - +37.9 / +184.4 ps
     - at least +30 / +150 ps
   * - Hold WNS at FF, both modes
     - +10.5 ps
     - +10.6 ps
     - at least +10 ps
   * - Hold buffers (``make hold-buffers``)
     - 1,630
     - 1,630, no spare hold cell used
     - at most 2,000
   * - Standard-cell area less the spares
     - 4,079.8 um2
     - 4,079.8 um2
     - at most 4,100 um2
   * - Logic power on the workload
     - 17.17 mW
     - 17.17 mW (47.56 minus 30.39)
     - at most 17.3 mW
   * - IR drop
     - 2.76%
     - 2.76%
     - at most 3%
   * - Coverage, mutants
     - 100% / 99.4%, 96.7% / 90.0%
     - 100% / 99.4%, 96.7% / 90.0% on the changed RTL
     - 90%; 85% / 70%

Worst path of each timing group in ``func`` (``make timing-groups`` with
``CHECKS_FINAL=build/eco13``; ``runs/21-timing-groups.txt`` has the end
points and the ``shift`` lines): every group is within 0.1 ps of run 18's
except the crossings, whose worst setup path from ``scan_en`` to a
``reg_rdata`` scan enable reads +88.5 ps against +89.9 ps. The worst hold
path is still ``postcard0_data[217]``, at +10.6 ps.

``make model-shift MODEL_SHIFT_BEFORE=v1.2``: no value of the four timing
models moved by more than 5 ps. The largest moves are the clock-to-output of
``reg_rdata[29]`` (+3.0 ps at SS, +1.4 ps at FF) and the hold constraint of
``postcard0_data[43]`` (-2.6 ps at SS); neither path was traced to its
cause. The abstract is release 1.2's byte for byte. Running the whole
change a second time from the fixed stage gave the same timing models to the
byte.

What went unchecked or missed
-----------------------------

- Release 1.3 is not released: the clean rebuild from an empty build with
  its base digests, ``make release-eco13``, and the whole-die DRC with seeds
  chosen for the changed GDS were not run. The drc check of this run read
  its 40 windows.
- The fast clock insertion maximum stays 199.9 ps, 0.1 ps under the limit,
  as in release 1.2; the change does not touch the tree.
- One spare (``spare_08_oa211_1``) stands 63.3 um from its logic, so that
  no logic cell is left beyond 25 um of a free OA211. Its path has the
  slack of the ``register_port`` and ``crossings`` groups above.
