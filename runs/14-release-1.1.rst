Run 14: release 1.1, signed off
===============================

Run 14 is main's flow of commit be8faf5 on the placement and clock tree of
run 13, which it left unchanged (their inputs did not change). It differs
from run 13 in the routed hold repair and in the views:

- The routed hold repair runs in rounds. Each round repairs to 11 ps on the
  wires just extracted, routes the new cells, and extracts again. The next
  round starts while the fast hold WNS is under 10 ps, and there are at
  most three rounds (``ROUTE_HOLD_MARGIN``, ``ROUTE_HOLD_TARGET`` and
  ``ROUTE_HOLD_ROUNDS`` in ``flow/backend.mk``). Run 13 had one round, to
  10 ps.
- The calibration of the timing models lists each point that it merged
  into another driver's at the same slew, with the amount by which the
  kept constraint exceeds the point's own. The residual check allows that
  amount on the pessimistic side only (row H6 of the design review).

``make views`` passed, and its abstract and four timing models are
committed in ``views/`` (commit bb49ab1). ``make signoff
SIGNOFF_RECORD=--record`` then ran the full sign-off and every own check on
this layout, and its figures are ``runs/signoff.csv`` (commit aa48edb).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` (sign-off output in
``build/signoff/correlator``)::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that records. The pending list
is empty. Every own check passed on the final layout, and each failed on
its bad inputs:

::

   clock_tree: pass (func and shift, slow and fast)
   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass (M6 14.40%, M7 24.44% of the track length)
   vt_share: SLVT 14.92% of the standard cells
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model
   views-residual-test: every bad input was rejected

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (release 1.0)
     - Run 13
     - Run 14 (release 1.1)
     - Target of release 1.1
   * - Hold buffers (``make hold-buffers``)
     - 5,998
     - 1,597
     - 1,616 (1,607 ``HB4xp67``)
     - at most 2,000
   * - Standard-cell area (sign-off ``cell_area_um2``)
     - 4,375 um2
     - 4,076.6 um2
     - 4,078.6 um2
     - at most 4,100 um2
   * - Logic power on the workload
     - 18.2 mW
     - 17.1 mW
     - 17.09 mW (47.49 minus 30.39)
     - at most 17.3 mW
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 198.3 / 300.4 ps
     - 198.9 / 301.0 ps
     - 198.9 / 301.0 ps
     - at most 190 / 340 ps (FF missed)
   * - Hold WNS at FF, ``func`` / ``shift``
     - +10.4 / +10.4 ps
     - +7.6 / +7.6 ps
     - +10.8 / +10.8 ps
     - at least +10 ps
   * - Setup WNS at SS, ``func`` / ``shift``
     - +37.4 / +180.6 ps
     - +31.0 / +185.1 ps
     - +30.8 / +184.9 ps
     - at least +30 / +150 ps
   * - IR drop
     - 2.77%
     - 2.76%
     - 2.76% (19.3 mV)
     - at most 3%
   * - Placed cells (sign-off)
     - 34,386
     - not recorded
     - 30,040
     - none

Hold buffers by class (``make hold-buffers``): scan shift 210, port inputs
510, SRAM inputs 134, functional 679, shared 83. No scan link between two
flip-flops on one leaf carries one. Power on the workload is 47.5 mW: SRAMs
30.4 mW, clock 5.4 mW, leakage 0.08 mW. Hold at TT and SS is +13.3 and
+16.9 ps, setup at TT and FF +163.6 and +237.6 ps (``func``).

The flow's own reports along the run::

   route_post_global: slow setup WNS 3.2 ps TNS 0.0 ps, hold WNS 24.6 ps
   route_post_global: fast setup WNS 222.8 ps TNS 0.0 ps, hold WNS 11.9 ps
   route_post_global: 0 congested tiles in the final global route
   route_post_detail: 20 cells given the eco stage's flavour
   route_post_detail: routed fast setup WNS 227.9 ps, hold WNS 0.4 ps
   route_post_detail: round 1, 68 hold cells added
   route_post_detail: round 1 fast setup WNS 227.9 ps, hold WNS 7.6 ps
   route_post_detail: round 2, 5 hold cells added
   route_post_detail: round 2 slow setup WNS 13.2 ps, hold WNS 16.9 ps
   route_post_detail: round 2 fast setup WNS 227.9 ps, hold WNS 11.0 ps
   route_post_detail: 2 rounds of hold repair
   def_tails: 1 tails shorter than 9 dbu dropped, 3688 kept

The first round brought every endpoint to 11 ps on its extraction, and once
its 68 cells were routed the worst endpoint read +7.6 ps, as in run 13: way
4's SRAM write address in lane 0. The second round started there, added 5
cells, and left +11.0 ps after routing; sign-off read +10.8 ps. The slow
setup WNS that the hook prints (+13.2 ps) is that of the router's session
with the flow's derates; sign-off reads +30.8 ps.

Worst path of each timing group in ``func`` (``make timing-groups``;
``runs/14-timing-groups.txt`` has the end points and the ``shift`` lines):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, run 07 / 14
     - Hold FF, run 07 / 14
   * - P4 forward loop
     - +163.0 / +159.5 ps
     - +46.0 / +49.4 ps
   * - SRAM read into hit compare
     - +197.1 / +201.7 ps
     - +187.3 / +182.8 ps
   * - SRAM read address
     - +103.2 / +124.2 ps
     - +10.4 / +15.1 ps
   * - SRAM write
     - +69.0 / +145.2 ps
     - +11.0 / +11.4 ps
   * - Postcard inputs
     - +246.7 / +144.7 ps
     - +13.8 / +10.8 ps
   * - Export outputs and ``export_tready``
     - +37.4 / +30.8 ps
     - +32.2 / +30.5 ps
   * - Register port
     - +329.9 / +330.1 ps
     - +19.3 / +14.3 ps
   * - Crossings
     - +130.9 / +93.5 ps
     - setup only

The worst setup path runs from ``export_tready`` to the output slice's
clock gate enable, as in runs 07 and 13. The worst hold path is now a
postcard input, ``postcard0_data[150]`` into lane 0's P0 register, at
+10.8 ps.

Views
-----

``make views`` wrote the views from this run's final files. The slow
calibration merged 44 driver points, and three of them kept a constraint
1.14 to 1.15 ps above their own (``BUFx3`` against ``INVx1``, hold, falling
input). Their residuals are the pessimistic ones that failed run 13's
check, and the new check allows them. Every other residual is within
0.75 ps. The fast calibration merged 176 points and needed no allowance.
The abstract is the same file as release 1.0's. ``make check-models``
found the models at most 0.7 ps optimistic with ``BUFx2``, ``BUFx4`` and
``BUFx8`` drivers and 2, 5 and 15 fF loads, and 2.4 ps with a ``BUFx2``
on the clock pins. The integration notes give the tables. ``make pin-map``
on the committed abstract wrote ``doc/pin_map.rst`` unchanged.

What went unchecked or missed
-----------------------------

- The fast clock insertion target of 190 ps is missed at 198.9 ps. The
  clock tree is run 13's; the four tree trials of runs 11 and 13 are the
  attempts, and several branches end within a few ps of the maximum.
- Setup at SS in ``func`` is +30.8 ps, 0.8 ps over the release 1.1 target.
- The drc check of this run read its 40 windows. The whole die of this GDS
  is read with seeds in run 16.
- Main's flow routes with 7 threads. The clean checkout of run 15 routed the
  same placement to a DEF that differs in 3,782 lines, so the router's
  result is not repeated exactly from build to build.
