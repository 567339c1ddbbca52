Run 30: release 2.1, signed off
===============================

Run 30 is the flow of commit 2bd00c1 on the RTL of release 2.1 (commit
3fcdcb0), in main's checkout at the pinned thread counts (8 for synthesis
to placement, 7 for the back end). Synthesis, placement, scan and the clock
tree are run 29's, whose inputs 2bd00c1 leaves unchanged; the route stage
and everything after it ran again with the route stage change of 2bd00c1.
``make views`` wrote the views (6 minutes), and the four timing models were
committed to ``views/`` (d4d48b6). The abstract is byte for byte release
2.0's. ``make signoff SIGNOFF_RECORD=--record`` then ran the full sign-off
and every own check on this layout (output in
``build/signoff/correlator``)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, record

The pending list is empty, and the run's figures are ``runs/signoff.csv``
(ed1b724). The sign-off's own notes: paths through the SRAMs are
estimates, since their timing views are typical only; the SRAMs' power is
what ``power.macro_mw`` states; the drc run read 40 of the die's 196
windows; mutants left five survivors, release 2.0's three and the two of
bank 1's read enable that run 29 describes.

Every own check then ran on the final layout, and each own check's test on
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
   abstract_compare: PASS outline, 1125 pins and the power pins (VDD, VSS: 192 rectangles) equal to /work/main/signoff/abstract_v1.3.json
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
   abstract-compare-test: every bad input was rejected for its own reason

``check-models-test``, which failed on release 2.0's models because its
``flat_slew`` bad model was only 1.4 ps optimistic there, fails that model
on release 2.1's: 3.3 ps optimistic in the postcard setup with the
``BUFx2`` at SS, over the check's 3 ps. The margin is small: the case
decides on the layout's slew sensitivity, not on a property of the check.

``make release`` (``signoff run --release``) then ran on the same build and
gave ``SIGNOFF PASS correlator: 31 passed; not applicable: frozen, antenna,
levels``, with ``release`` true and nothing left unrun; its report is
``runs/30-release-report.json``.

Route stage
-----------

::

   route_post_detail: sram_clock_buffer_8 keeps SLVT, its SRAM clocked at 171.5 ps at FF against the latest flip-flop's 171.4 ps
   route_post_detail: sram_clock_buffer_9 keeps SLVT, its SRAM clocked at 170.7 ps at FF against the latest flip-flop's 171.4 ps
   route_post_detail: 2 SRAM clock buffers kept on SLVT
   route_post_detail: routed slow setup WNS 33.2 ps, hold WNS 22.6 ps
   route_post_detail: routed fast setup WNS 178.1 ps, hold WNS -1.8 ps
   route_post_detail: round 1, 0 hold cells at pins that repair_timing left
   route_post_detail: u_buffer/g_sram[0].u_sram/u_macro/ren_in -1.8 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_buffer/g_sram[1].u_sram/u_macro/ren_in -0.5 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_lane1/u_table/g_way[5].u_sram/u_macro/wen_in 5.3 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_buffer/g_sram[2].u_sram/u_macro/ren_in 6.5 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_buffer/g_sram[3].u_sram/u_macro/ren_in 7.9 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_lane1/u_table/g_way[4].u_sram/u_macro/wen_in 8.2 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_lane1/u_table/g_way[0].u_sram/u_macro/wen_in 9.6 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: u_lane1/u_table/g_way[1].u_sram/u_macro/wen_in 9.7 ps of hold slack at fast on the extracted wires, passed by, a hold cell in front of it
   route_post_detail: round 1, 8 hold cells at pins that repair_timing passed by
   route_post_detail: round 1, 54 hold cells added
   route_post_detail: round 1 slow setup WNS 33.5 ps, hold WNS 22.6 ps
   route_post_detail: round 1 fast setup WNS 178.5 ps, hold WNS 10.2 ps
   route_post_detail: 1 rounds of hold repair
   eco_fix: SRAM clock buffers as the route stage left them: 18 on R, 2 on SL

Up to the first hold round the stage repeated run 29 (the same routed
slack). One round then reached the 10 ps target, where run 29's three had
ended at -1.9 ps. The route stage and the stages after it took 54 minutes.

Figures
-------

Release 2.0's column is run 26. Timing is at SS with 5% OCV and 30 ps setup
uncertainty, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 26)
     - Release 2.1 (run 30)
     - Target
   * - Setup WNS at SS, ``func`` / ``shift``
     - +13.9 / +191.5 ps
     - +33.5 / +180.9 ps (``u_regs/threshold[1]`` to
       ``u_lane1/u_table/w_entry[39]``; ``rst_n`` to ``u_core_reset/stage1``)
     - at least +10 / +50 ps
   * - Hold WNS at FF, both modes
     - +11.0 ps
     - +10.4 ps (``u_lane0/u_table/clear_address[6]`` to lane 0's way 4
       SRAM ``waddr_in[6]``)
     - at least +10 ps
   * - Static IR drop, each SRAM at 1.67 mW
     - 2.61%
     - 2.96% (20.7 mV on ``VDD`` at ``sram_clock_branch_19``, 188.6, 45.6
       um; ``VSS`` 2.53%, 17.7 mV at ``hold7025``)
     - at most 3%
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 199.7 / 288.1 ps
     - 197.6 / 298.4 ps
     - at most 200 / 350 ps
   * - Standard-cell area, spares included (sign-off ``cell_area_um2``)
     - 4,189.8 um2
     - 4,198.8 um2
     - at most 4,400 um2
   * - Logic power on the workload (``power_mw`` minus ``macro_power_mw``)
     - 18.89 mW
     - 18.96 mW (52.81 minus 33.85)
     - at most 19.8 mW
   * - SLVT share of cells (own ``vt_share``)
     - 17.39%
     - 17.75% (5,541 of 31,212)
     - at most 35%
   * - Hold buffers (``make hold-buffers``)
     - 1,535
     - 1,499 (1,483 ``HB4xp67``, eight ``HB2xp67`` at pins that repair
       passed by)
     - at most 2,000
   * - Spare cells (``make check-spares``)
     - 100.0 um2 in 971 spares, 40 flip-flops, 21.6 um reach, at most 29.7
       um from the leaf buffer
     - 101.4 um2 in 984 spares (2.41% of the cell area), 40 flip-flops,
       largest distance 23.7 um, spare flip-flops at most 29.8 um from
       their leaf buffers
     - 2% to 3% of the area, at most 64 flip-flops, 25 um reach, within 30
       um of the leaf
   * - Abstract against release 1.3's (``make abstract-compare``)
     - equal; byte for byte release 1.3's LEF
     - equal; byte for byte release 2.0's LEF
     - equal
   * - Clock skew, port skew, clock pin slew (sign-off ``clocks``)
     - 57.5, 34.3, 47.7 ps
     - 60.2, 32.7, 36.4 ps
     - within the limits (port skew at most 45 ps)
   * - Worst slew / load (sign-off ``electrical``)
     - 241.0 ps SS / 17.3 fF FF
     - 227.9 ps SS / 15.9 fF FF
     - 320 ps / 23.04 fF
   * - Timing models against the block (own ``model_compare``)
     - 0.7 ps, 2.5 ps with a ``BUFx2`` on the clock pins
     - 0.8 ps, 2.6 ps with a ``BUFx2`` on the clock pins
     - at most 3 ps optimistic
   * - Mutants, all / control (sign-off ``mutants``)
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - at least 85% / 70%

The worst path of each timing group, in both modes, is in
``runs/30-timing-groups.txt`` (``make timing-groups`` on the final layout),
with the hold buffers by class. The export group's worst setup path is
+45.3 ps, from ``export_tready`` to the enable of the output slice's clock
gate, and the SRAM read address group's +68.2 ps, from ``export_tready``
to a batch buffer read enable; at global route the first had stood at
-18.8 ps on the router's estimate (run 29). The block's setup WNS, +33.5 ps,
lies outside the named groups, from a configuration register into lane 1's
table. At FF the SRAM write group is the closest in hold (+10.4 ps).

The drop rose from 2.61% to 2.96%, 0.04 points under the limit. Its worst
point is the clock branch of SRAM 19's clock buffer pair, as in release 2.0
at an SRAM clock cell; the cause of the rise was not looked into.

The timing models moved against release 2.0's by up to 189 ps at SS and 89
ps at FF in a setup or hold table, and up to 58 ps at SS and 28 ps at FF in
a clock-to-output table (``make model-shift MODEL_SHIFT_BEFORE=v2.0``,
``runs/30-model-shift.txt``), since the placement and the paths changed.

Base layers
-----------

``make base-digest`` on the final DEF and netlist::

   base_digest: components 85946 f0d39bfea2c7ef16eef4ce56aaa15cc3ef94314f3e29abfa721fdb1ea30258e7
   base_digest: netlist 6428d9f09787bd246b7a3c13e5c759320fa5f9fa8f1a58029e9a95d2d43670ef

The file is committed as ``runs/30-base-digest.txt``.
