Run 26: release 2.0, signed off
===============================

Run 26 is the flow of commit 1827364 on the RTL of release 2.0 (commit
0020f79, unchanged since), built in main's checkout at the pinned thread
counts (8 for synthesis to placement, 7 for the back end). Its placement
and clock tree are those of run 25's build E (commit fd1ed7a for placement,
1075076 for the clock tree stage, whose inputs are unchanged at 1827364);
the route stage and everything after it ran again at 1827364, whose two
changes are in run 25 (build E, continued): the SRAM clock buffers' flavour
chosen by their arrival, and the model comparison's top at 0.9 ns. The
views were committed at ee680df and the record at ba25042.

Clock tree and route
--------------------

::

   cts_post: 40 SRAM clock cells put between fed VDD and VSS straps, at most 5.51 um from where they would stand
   cts_post: pass 1, latest spare 179.7 ps, tree's latest 186.3 ps, 0 spares late
   cts_post: 40 spare flip-flops hung on 22 leaves
   route_post_detail: sram_clock_buffer_13 keeps SLVT, its SRAM clocked at 173.7 ps at FF against the latest flip-flop's 173.1 ps
   route_post_detail: 2 SRAM clock buffers kept on SLVT
   route_post_detail: routed slow setup WNS 34.5 ps, hold WNS 15.9 ps
   route_post_detail: routed fast setup WNS 171.3 ps, hold WNS -11.2 ps
   route_post_detail: round 1, 24 hold cells added
   route_post_detail: round 1 fast setup WNS 171.4 ps, hold WNS 5.5 ps
   route_post_detail: round 2, 2 hold cells at pins that repair_timing left
   route_post_detail: round 2, 12 hold cells added
   route_post_detail: round 2 slow setup WNS 14.2 ps, hold WNS 23.6 ps
   route_post_detail: round 2 fast setup WNS 171.4 ps, hold WNS 11.0 ps
   eco_fix: SRAM clock buffers as the route stage left them: 18 on R, 2 on SL

The two buffers kept on SLVT are those of lane 1's ways 0 and 1. The route
stage and the stages after it took 48 minutes.

Sign-off
--------

``make views`` wrote the views (6 minutes), and the abstract and the four
timing models were committed to ``views/`` (ee680df). The abstract is byte
for byte release 1.3's. ``make signoff SIGNOFF_RECORD=--record`` then ran
the full sign-off and every own check on this layout (output in
``build/signoff/correlator``)::

   PASS  lock         3 of 3 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, record

The pending list is empty, and the run's figures are
``runs/signoff.csv`` (ba25042). The sign-off's own notes: paths through the
SRAMs are estimates, since their timing views are typical only; the SRAMs'
power is what ``power.macro_mw`` states; the drc run read 40 of the die's
196 windows (the rest are run 28); mutants left the same three survivors
as release 1.3 (``flow_table.sv:48``, ``reg_port.sv:44``,
``control_regs.sv:117``).

Every own check then ran on the final layout, and each own check's test on
its bad inputs. ``make signoff`` exited with a failure, for one test::

   clock_tree: pass
   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: pass
   vt_share: ok SLVT is 17.39% of the standard cells, limit 35.0%
   xstate: pass
   spares: PASS, all 10 rules hold
   scan_shift: PASS all 8 chains shift the pattern through
   floorplan_check: ok   utilization: 49.8% of the core from the floorplan, target 50%
   floorplan_check: ok   fixed_outline: die 0 0 278.64 69.66 um and core 1.08 1.08 277.56 68.58 um in the placed design and the floorplan, to 1/1000 um
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   abstract_compare: PASS outline, 1125 pins and the power pins (VDD, VSS: 192 rectangles) equal to /work/main/signoff/abstract_v1.3.json
   checks-selftest: every check fails on its bad input
   scan-shift-test: both broken chains were rejected, the intact ones passed
   floorplan-check-test: the bad floorplan was rejected for each planted fault
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: FAIL flat_slew passed on its bad input
   views-residual-test: every bad input was rejected
   base-digest-test: both bad inputs were rejected, the unchanged layout passed
   model-shift-test: missing_table fails as it should
   model-shift-test: short_values fails as it should
   eco-route-neighbours-test: supply fails as it should
   eco-route-neighbours-test: outside fails as it should
   eco-route-neighbours-test: held releases u_regs/_1300_ as it should
   abstract-compare-test: every bad input was rejected for its own reason

``check-models-test`` is a listed miss. Its ``flat_slew`` case sets every
setup and hold table of the slow models to its value at the ``BUFx4``'s
slew, a model that ignores the input slew, and expects the check to find it
more than 3 ps optimistic with a ``BUFx2`` or ``BUFx8`` driver. On release
2.0's models that case was at most 1.4 ps optimistic (postcard hold with the
``BUFx2``: -1.4 ps; with the ``BUFx8``: +1.2 ps), under the check's 3 ps,
so the check passed it. The check's five other bad models still fail, each
for its own reason. On this layout the input slew moves the port timing by
less than the check's limit, so the check cannot tell a model that ignores
the slew from one that follows it; the case stays in as it is, and the README
lists it.

Figures
-------

Release 1.3's column is run 21 (1.0 ns). Timing is at SS with 5% OCV and 30
ps setup uncertainty, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 21)
     - Release 2.0 (run 26)
     - Target of release 2.0
   * - Setup WNS at SS, ``func`` / ``shift``
     - +37.9 / +184.4 ps at 1.0 ns
     - +13.9 / +191.5 ps at 0.9 ns (``export_tready`` to ``u_buffer/level[0]``;
       ``rst_n`` to ``u_core_reset/stage1``)
     - at least +10 / +50 ps
   * - Hold WNS at FF, both modes
     - +10.6 ps
     - +11.0 ps (``u_lane1/key_p4[9]`` to ``u_lane1/u_change/record_q[33]``)
     - at least +10 ps
   * - Static IR drop, each SRAM at 1.67 mW
     - 2.76% (SRAMs at 1.5 mW)
     - 2.61% (18.3 mV on ``VSS`` at ``sram_clock_branch_14``, 214.8, 44.8 um;
       ``VDD`` 2.13%, 14.9 mV at ``sram_clock_branch_11``)
     - at most 3%
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 199.9 / 295.1 ps
     - 199.7 / 288.1 ps
     - at most 200 / 350 ps
   * - Standard-cell area, spares included (sign-off ``cell_area_um2``)
     - 4,181.2 um2
     - 4,189.8 um2
     - at most 4,400 um2
   * - Logic power on the workload (``power_mw`` minus ``macro_power_mw``)
     - 17.17 mW
     - 18.89 mW (52.73 minus 33.85)
     - at most 19.8 mW
   * - SLVT share of cells (own ``vt_share``)
     - 14.44%
     - 17.39% (5,399 of 31,047)
     - at most 35%
   * - Hold buffers (``make hold-buffers``)
     - 1,630
     - 1,535 (1,519 ``HB4xp67``, two ``HB2xp67`` at pins that repair left)
     - at most 2,000
   * - Spare cells (``make check-spares``)
     - 101.4 um2, 40 flip-flops, 24.7 um to a free spare
     - 100.0 um2 in 971 spares (2.39% of the cell area), 40 flip-flops,
       largest distance 21.6 um, spare flip-flops at most 29.7 um from
       their leaf buffers
     - 2% to 3% of the area, at most 64 flip-flops, 25 um reach, within 30
       um of the leaf
   * - Abstract against release 1.3's (``make abstract-compare``)
     -
     - outline, 1,125 pins and the power pins equal; the LEF is byte for
       byte release 1.3's
     - equal
   * - Clock skew, port skew, clock pin slew (sign-off ``clocks``)
     - 59.4, 35.7, 48.9 ps
     - 57.5, 34.3, 47.7 ps
     - within the limits (port skew at most 45 ps)
   * - Worst slew / load (sign-off ``electrical``)
     - 242.5 ps SS / 17.3 fF FF
     - 241.0 ps SS / 17.3 fF FF
     - 320 ps / 23.04 fF
   * - Mutants, all / control (sign-off ``mutants``)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - at least 85% / 70%

The worst path of each timing group, in both modes, is in
``runs/26-timing-groups.txt`` (``make timing-groups`` on the final layout),
with the hold buffers by class. In ``func`` at SS the export group sets the
block's setup WNS (+13.9 ps, ``export_tready`` to the batch buffer's level),
and the SRAM read address group follows (+24.7 ps, ``export_tready`` to a
batch buffer read enable); every other group has 74 ps or more. At FF the
SRAM write group is the closest in hold (+11.5 ps on the flow's
extraction).

Fast clock insertion (design review F5)
---------------------------------------

The FF insertion maximum is 199.7 ps, 0.3 ps under the 200 ps promised to
the chip. The seven latest registers (199.2 to 199.7 ps) are all on
``clknet_leaf_18_clk_regs`` (``u_regs/prescaler[23]``, ``[19]`` and
``[14]``, and lane 0's ``h1_entry`` bits), on the branch
``clkbuf_1_1_0_clk_regs`` (94.6 ps), ``clkbuf_3_5_0_clk_regs`` (132.0 ps),
``clkbuf_leaf_18_clk_regs`` (197.1 ps): the leaf buffer takes 65.1 ps, with
the block's largest clock slew at its input (118.6 ps at FF). The next leaf,
``clknet_leaf_15_clk_regs`` (lane 0's ``w_way`` bits), ends at 198.9 ps. The
latest SRAM clock pin is lane 1's way 2 at 196.1 ps (RVT buffer); the two
SLVT buffers put ways 0 and 1 at 193.9 and 193.6 ps. A later change that
loads ``clkbuf_leaf_18_clk_regs`` or its input wire has no room; one that
hangs a register on another leaf has at least 1 ps.

Base layers
-----------

``make base-digest`` on the final DEF and netlist::

   base_digest: components 85990 cda9ef5a97e874f25c5a23428e92788d2754c7fe795c4f2c57e273fb833102b6
   base_digest: netlist 2f95f95fa782d7f5cbb6d4b2fd768b21b5798d686f6e54c10682d93172402240

The file is committed as ``runs/26-base-digest.txt``. A metal-only change of
release 2.0 compares with it by ``make base-digest
BASE_DIGEST_EXPECT=runs/26-base-digest.txt``; run 27 did so from an empty
build.

Models against release 1.3
--------------------------

``make model-shift MODEL_SHIFT_BEFORE=v1.3`` compares the committed models
with release 1.3's (excerpt, the slow late and the fast late model; the
early models move alike, full output in ``runs/26-model-shift.txt``)::

   model_shift: hold_rising fall_constraint: from -154.85 ps (postcard0_data[88] from clk) to +150.66 ps (postcard1_valid from clk)
   model_shift: rising_edge cell_fall: from -71.15 ps (export_tdata[22] from clk) to +45.40 ps (export_tdata[422] from clk)
   model_shift: setup_rising fall_constraint: from -171.54 ps (postcard1_valid from clk) to +173.93 ps (postcard0_data[88] from clk)
   model_shift: 25374 of 45364 values moved more than 5 ps
   model-shift: fast, v1.3 to views/
   model_shift: setup_rising fall_constraint: from -74.30 ps (postcard1_valid from clk) to +80.78 ps (postcard0_data[88] from clk)
   model_shift: rising_edge cell_fall: from -41.12 ps (scan_out[1] from clk) to +24.03 ps (export_tkeep[35] from clk)
   model_shift: 21199 of 45184 values moved more than 5 ps

Release 2.0 is placed and routed again, so each port's paths are new, and
both the slack that the calibration reads and the period moved. A chip that
took release 1.3's models reads release 2.0's anew; the integration notes
say so.
