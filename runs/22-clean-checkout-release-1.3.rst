Run 22: clean checkout and release of release 1.3
=================================================

This run rebuilds release 1.3 from a fresh clone with an empty ``build/``:
release 1.2's base from the frozen RTL (e4f3ecf), synthesis to the ``eco``
stage and the final files, then the change (``make eco13``), its views, and
``make signoff-eco13``, which runs the sign-off with
``signoff/correlator_eco.toml`` and the own checks on the changed layout.
``signoff run signoff/correlator_eco.toml --release -j 8 --out
build/signoff/release_eco`` (the command of ``make release-eco13``) ran on
the same build once its views were written.

The clone was made at commit 9784d54 and moved to commit 7aac241 during
synthesis, before any later stage started. The two commits differ in
``eco/eco.mk`` and ``scripts/checks/drc.mk`` alone, in the drc seed targets;
no input of a base stage differs, and the ``eco13`` stage and every stage
after it ran at 7aac241. Every stage ran at the thread counts of runs 18 and 21 (8, and 7 in the
back end). Beside it ran, for its first 19 minutes, the landing checks of
commit 9784d54 in another clone, and from the end of the ``eco13`` stage the
seed look-ups and drc runs of run 23 and the release run below. From the
empty build to the end of the own checks took 1 h 46 min: the base to its
final files 59 min, the change 7 min, its views 7 min, and the sign-off and
the own checks 33 min.

Base layers
-----------

``make base-digest`` (an own check of ``make signoff-eco13``) compared the
rebuilt final DEF's components and netlist of the base with release 1.2's
digests::

   base_digest: components 85657 c13d2b238e90e1103dfd52895914640dd07cb74511a6c7eebef78eb4d52ee610
   base_digest: netlist 481b9cb5db2ab736be67c663dab05d88f8a74e12c3877bc07454728205f5e8c2
   base_digest: PASS equal to /work/clean22/runs/18-base-digest.txt

The change
----------

The change repeated run 21's: the same 19 spares, the same first route
with two corner-spacing violations (186 s), the same released neighbour
``u_regs/_1300_``, and a clean second route of 51 nets (86 s). The 51 nets
that ``eco_route_compare.py`` reported are line for line the list of
``runs/21-eco-nets.tsv``. ``make eco13-hold`` found no endpoint under 10 ps
at the fast corner, so no spare hold cell was needed::

   eco_function: 19 spares used: spare_04_ao21_0, spare_04_ao21_1, spare_04_aoi22_0, spare_04_oa211_1, spare_08_oa211_1, spare_13_inv_0, spare_29_ao21_0, spare_29_aoi22_0, spare_29_flop_clk_0, spare_29_inv_0, spare_29_inv_1, spare_29_nor2_0, spare_29_oa...
   eco_route_neighbours: 2 violations, 1 held nets released, 51 nets in /work/clean22/build/eco13/routed_nets.tsv
   eco_route: 51 nets routed, 0 router violations, 0 nets without wires
   eco_hold: 0 endpoints under 10.0 ps at the fast corner

The rebuilt views are byte for byte those of ``views/`` (run 21, commit
38abf46): the abstract and the four timing models, compared with ``cmp``.
The changed GDS (``build/eco13/correlator.gds``) has SHA-256
``8b4c1e69f35944d9...``; run 21's GDS was not kept, so the two were not
compared, and run 23 reads this one.

Sign-off
--------

``make signoff-eco13`` (sign-off output in ``build/signoff/correlator_eco``)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 32 passed; not applicable: antenna, levels

``frozen`` compared the changed layout with the rebuilt base's final
database and gave ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 51. The record check compared 19
figures with run 21's ``runs/signoff.csv``: each was equal to the recorded
value (cell area 4,181.2 um2 against 4,181.1, the recorded figure rounded;
hold slack 10.575 ps and setup slack 37.892 ps, as recorded).

Every own check then passed on the changed layout and failed on its bad
inputs::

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

The spare check gives run 21's distances to a free spare: 24.7 um (AO21)
for the gate kinds, 24.7 um (``clk``) and 9.7 um (``reg_clk``) for the
flip-flops.

Release
-------

``signoff run signoff/correlator_eco.toml --release -j 8 --out
build/signoff/release_eco`` on the same build passed all 32 checks that
apply, the record check among them::

   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS correlator: 32 passed; not applicable: antenna, levels

Nothing was open, so the release bars held. ``runs/22-release-report.json``
is that run's ``report.json``, written by the sign-off command and copied
unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 18)
     - Release 1.3 (run 21)
     - Clean rebuild of release 1.3 (run 22)
   * - Base digests (components, netlist)
     - ``runs/18-base-digest.txt``
     - equal (the base of run 18)
     - equal (rebuilt from an empty build)
   * - Cells added, removed, moved, resized; nets rerouted
     - none
     - 0, 0, 0, 0; 51
     - 0, 0, 0, 0; 51, the same nets
   * - Setup WNS at SS, ``func`` / ``shift``
     - +37.9 / +184.5 ps
     - +37.9 / +184.4 ps
     - +37.9 / +184.4 ps
   * - Hold WNS at FF, both modes
     - +10.5 ps
     - +10.6 ps
     - +10.6 ps
   * - Clock insertion maximum FF / SS
     - 199.9 / 295.1 ps
     - 199.9 / 295.1 ps
     - 199.9 / 295.1 ps
   * - Standard-cell area; power on the workload
     - 4,181.2 um2; 47.56 mW
     - 4,181.2 um2; 47.56 mW
     - 4,181.2 um2; 47.56 mW
   * - Views (abstract, four timing models)
     - ``views/`` at b553196
     - ``views/`` at 38abf46
     - equal to 38abf46 byte for byte

``make timing-groups hold-buffers`` with ``CHECKS_FINAL=build/eco13`` on
this build gave every line of ``runs/21-timing-groups.txt`` unchanged: the
worst setup and hold path of each timing group in both modes (the worst
setup path ``export_tready`` to the export's output clock gate at +37.9 ps
SS, the worst hold path ``postcard0_data[217]`` at +10.6 ps FF) and 1,630
hold buffers by class.

What failed or went unchecked
-----------------------------

- The drc check in each of these runs read the 40 windows of its own draw.
  The whole die of this GDS is read in run 23.
- Run 21's final DEF, netlist and GDS were not kept, so the changed layout
  was compared with run 21 through the record check, the list of rerouted
  nets and the committed views only, not file by file.
- The own checks of ``make signoff-eco13`` run ``make`` with the changed
  layout as ``FINAL_BUILD``, which rewrites the settings files of the
  ``eco13`` and ``views`` stages; the next plain ``make`` writes them back,
  and the stages stay up to date, since they are judged by content.
