Run 18: release 1.2, signed off
===============================

Run 18 is the flow of commit 8954fe5 from the frozen RTL (e4f3ecf), built in
a second checkout with a build folder of its own. It differs from run 17 in
two fixes of the clock tree stage (commit c4413a5 and after):

- A register that the tree builder left more than 30 um from its leaf
  buffer is moved to a nearer leaf of its own tree (``CLOCK_STRAY``). Run
  17's ``postcard_p0[121]`` of lane 0, 55 um from its leaf, had set the
  fast insertion maximum at 201.6 ps. Six registers moved in this run, the
  same one among them (59.4 um to 5.4 um).
- A spare flip-flop is hung on a free leaf within 50 um, or within 75 um if
  none has room, and no longer on any leaf with room. Two spares hung about
  100 um away had broken the 60 ps clock pin slew limit at TT in run 17.

Every stage input is the same at main's commit b553196, which adds only
documents, scripts outside the stages and this run's views. The checkout was
moved to that commit before ``make views``, and every stage stayed up to
date.

Route
-----

::

   route_post_global: slow setup WNS 1.7 ps TNS 0.0 ps, hold WNS 25.1 ps
   route_post_global: fast setup WNS 223.0 ps TNS 0.0 ps, hold WNS 12.0 ps
   route_post_global: 0 congested tiles in the final global route
   route_post_detail: routed fast setup WNS 229.0 ps, hold WNS -0.4 ps
   route_post_detail: round 1, 94 hold cells added
   route_post_detail: round 1 fast setup WNS 229.0 ps, hold WNS 8.3 ps
   route_post_detail: round 2, 8 hold cells added
   route_post_detail: round 2 fast setup WNS 229.0 ps, hold WNS 11.1 ps
   route_post_detail: 2 rounds of hold repair

The clock tree stage hung the 40 spare flip-flops in one pass (latest spare
179.7 ps predicted at FF against the tree's 183.3 ps). Two spares of
cluster 09 found no leaf with full room within reach and took the earliest
one at hand.

Sign-off
--------

``make views`` wrote the views, the four timing models were committed
(b553196), and ``make signoff SIGNOFF_RECORD=--record`` then ran the full
sign-off and every own check on this layout (output in
``build/signoff/correlator``)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that records, and the pending
list is empty. Its figures are ``runs/signoff.csv`` (commit 2cc8745). Every
own check passed on the final layout and failed on its bad inputs:

::

   clock_tree: pass
   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass (M6 14.40%, M7 24.44% of the track length)
   vt_share: SLVT 14.44%
   spares: PASS, all 9 rules hold
   xstate: rtl pass, netlist pass
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model
   views-residual-test: every bad input was rejected
   base-digest-test: both bad inputs were rejected, the unchanged layout passed

Spare cells
-----------

``make check-spares`` on the final layout::

   spares: PASS kinds: 13 kinds on their masters, 120 inv, 120 nand2, 60 nor2, 60 aoi22, 60 oai22, 60 xnor2, 60 ao21, 60 oa211, 60 buf, 120 hold, 44 tiehi, 120 tielo, 40 flop
   spares: PASS area: 101.4 um2 in 984 spares (82 to 122), 40 flip-flops (at most 64)
   spares: PASS ties: 1720 gate and flip-flop D inputs on 164 tie nets of their own clusters, no scan or clock pin tied, no other load
   spares: PASS open_outputs: 780 gate outputs open
   spares: PASS supplies: 1968 supply pins on VDD and VSS
   spares: PASS clock_leaves: 40 spare flip-flops on 24 free leaves of their own clocks, at most 3 a leaf, 5 to 6 buffers below the port
   spares: PASS chains: 40 spare flip-flops: SE from scan_en, SI and QN linked in a chain, listed in chains of their clocks
   spares: PASS fixed: 984 spares of the record where it puts them, 984 fixed, 944 gates and ties dont_touch
   spares: PASS distance: largest distances within 25 um: inv 21.8, nand2 20.9, nor2 20.5, aoi22 20.3, oai22 19.6, xnor2 20.1, ao21 20.6, oa211 20.2, buf 21.0, hold 21.2, flop clk 19.4, flop reg_clk 9.7

``doc/layout_spares.png`` (``make picture-spares``) marks the 44 clusters on
this layout, and ``doc/layout_routed.png`` is the final stage's picture of
it.

Base layers
-----------

``make base-digest`` on the final DEF and netlist::

   base_digest: components 85657 c13d2b238e90e1103dfd52895914640dd07cb74511a6c7eebef78eb4d52ee610
   base_digest: netlist 481b9cb5db2ab736be67c663dab05d88f8a74e12c3877bc07454728205f5e8c2

The file is committed as ``runs/18-base-digest.txt``, and ``make
base-digest`` now compares with it unless ``BASE_DIGEST_EXPECT`` is set
otherwise.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.1)
     - Run 17 (trial)
     - Run 18 (release 1.2)
     - Target of release 1.2
   * - Spare cell area (``check-spares``)
     - none
     - 101.4 um2, 40 flip-flops
     - 101.4 um2, 40 flip-flops
     - 82 to 122 um2, at most 64 flip-flops
   * - Largest distance to a spare of each gate kind / to a spare flip-flop of the register's clock
     - none
     - 21.8 / 19.4 um
     - 21.8 / 19.4 um (``reg_clk`` 9.7 um)
     - at most 25 um
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 198.9 / 301.0 ps
     - 201.6 / 303.2 ps
     - 199.9 / 295.1 ps
     - at most 200 / 350 ps
   * - Setup WNS at SS, ``func`` / ``shift``
     - +30.8 / +184.9 ps
     - +38.4 / +187.0 ps
     - +37.9 / +184.5 ps
     - at least +30 / +150 ps
   * - Hold WNS at FF, both modes
     - +10.8 ps
     - +11.3 ps
     - +10.5 ps
     - at least +10 ps
   * - Hold buffers (``make hold-buffers``)
     - 1,616
     - 1,599
     - 1,630 (1,619 ``HB4xp67``)
     - at most 2,000
   * - Standard-cell area less the spares (sign-off ``cell_area_um2``)
     - 4,078.6 um2
     - 4,077.3 um2
     - 4,079.8 um2 (4,181.2 minus 101.4)
     - at most 4,100 um2
   * - Logic power on the workload (``power_mw`` minus ``macro_power_mw``)
     - 17.09 mW
     - 17.18 mW
     - 17.17 mW (47.56 minus 30.39)
     - at most 17.3 mW
   * - IR drop
     - 2.76%
     - 2.76%
     - 2.76% (19.3 mV)
     - at most 3%
   * - Clock skew, port skew, clock pin slew (sign-off ``clocks``)
     - 67.6, 36.9, 38.5 ps
     - clock pin slew 62.5 ps at TT (over 60)
     - 59.4, 35.7, 48.9 ps
     - within the limits
   * - Worst slew / load (sign-off ``electrical``)
     - 226.6 ps SS / 15.08 fF
     - not recorded
     - 242.5 ps SS / 17.3 fF FF
     - 320 ps / 23.04 fF
   * - Placed cells (sign-off)
     - 30,040
     - not recorded
     - 31,037
     - none

Hold at TT and SS is +13.7 and +19.0 ps, setup at TT and FF +167.4 and
+237.9 ps (``func``). Hold buffers by class: scan shift 223, port inputs
497, SRAM inputs 131, functional 696, shared 83; no scan link between two
flip-flops on one leaf carries one.

Worst path of each timing group in ``func`` (``make timing-groups``;
``runs/18-timing-groups.txt`` has the end points and the ``shift`` lines):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, run 14 / 18
     - Hold FF, run 14 / 18
   * - P4 forward loop
     - +159.5 / +161.7 ps
     - +49.4 / +50.4 ps
   * - SRAM read into hit compare
     - +201.7 / +200.8 ps
     - +182.8 / +184.3 ps
   * - SRAM read address
     - +124.2 / +138.6 ps
     - +15.1 / +13.0 ps
   * - SRAM write
     - +145.2 / +125.8 ps
     - +11.4 / +11.3 ps
   * - Postcard inputs
     - +144.7 / +147.1 ps
     - +10.8 / +10.5 ps
   * - Export outputs and ``export_tready``
     - +30.8 / +37.9 ps
     - +30.5 / +24.0 ps
   * - Register port
     - +330.1 / +332.2 ps
     - +14.3 / +13.2 ps
   * - Crossings
     - +93.5 / +89.9 ps
     - setup only

The worst setup path is still ``export_tready`` to the output slice's clock
gate enable. The worst hold path is a postcard input,
``postcard0_data[217]`` into lane 0's P0 register, at +10.5 ps. The register
port's worst hold path now starts at a spare flip-flop: the scan link from
``spare_29_flop_reg_clk_1`` to ``access_wdata[9]``, at +13.2 ps.

Views
-----

``make views`` wrote the views from this layout. The abstract is byte for
byte release 1.1's, since the spare cells lie under the obstructions that
the abstract already draws, and ``make pin-map`` writes ``doc/pin_map.rst``
unchanged. The slow calibration merged 56 driver points, two of them with
an allowed pessimistic residual; the fast one merged 220 and needed no
allowance. ``make check-models`` found the models at most 0.7 ps optimistic
with the ``BUFx2``, ``BUFx4`` and ``BUFx8`` drivers and 2, 5 and 15 fF
loads, and 2.4 ps with a ``BUFx2`` on the clock pins, as for release 1.1.

``make model-shift`` gives how far the models moved from release 1.1's. At
SS, 11,770 of 44,216 table values moved by more than 5 ps; at FF, 4,746 of
44,074. The largest moves are on single postcard inputs whose hold repair
differs between the two layouts: ``postcard0_data[39]`` had hold cells in
release 1.1 and has none now, so its hold constraint rose by 72.7 ps at FF
(162.2 ps at SS) and its setup constraint fell by as much. Clock-to-output
arcs moved by -25.1 to +36.6 ps at SS and -11.4 to +15.0 ps at FF, the clock
tree arcs by less than 6 ps. Every port still meets the budgets of the
integration notes in the block's own timing, which is what the chip relies
on.

What went unchecked or missed
-----------------------------

- The fast clock insertion maximum is 199.9 ps, 0.1 ps under the 200 ps
  limit. The clean rebuild (run 19) reads it again on its own routing.
- Four spare flip-flops of cluster 09, at the south edge under the export
  logic, hang 39 to 69 um from their leaves, because the free leaves near
  them are among the tree's latest. The clock pin slew stays within its
  limit.
- The drc check of this run read its 40 windows. The whole die of this GDS
  is read with seeds in run 20.
