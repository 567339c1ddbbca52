Run 17: release 1.2 trial, spare cells
======================================

Run 17 is the first full build with spare cells: main's flow of commit
7e7c2e5 on the frozen RTL (e4f3ecf) and the unchanged placement of release
1.1. The scan stage adds the spares (``flow/spares.tcl``), the clock tree
stage holds their flip-flops off the tree and hangs them on leaves with room
afterwards, and every later stage ran again. It is not release 1.2: the own
clock tree check and sign-off ``clocks`` failed, and both causes are fixed in
the flow of run 18.

Spare cells
-----------

The scan stage placed 44 clusters by a greedy cover of the placed cells and
ports at 17.5 um, and the flip-flops near the ungated registers of their
clocks::

   spares: 28361 logic cells and ports in 1553 bins of 2.5 um
   spares: 44 clusters cover the logic within 17.5 um
   spares: 28 sites hold a clk flip-flop
   spares: 2 sites hold a reg_clk flip-flop
   spares: 984 cells in 44 clusters, 101.4 um2, 40 flip-flops

``make check-spares`` on the final layout passed every rule, and
``make check-spares-test`` saw each of its ten planted faults fail::

   spares: PASS kinds: 13 kinds on their masters, 120 inv, 120 nand2, 60 nor2, 60 aoi22, 60 oai22, 60 xnor2, 60 ao21, 60 oa211, 60 buf, 120 hold, 44 tiehi, 120 tielo, 40 flop
   spares: PASS area: 101.4 um2 in 984 spares (82 to 122), 40 flip-flops (at most 64)
   spares: PASS ties: 1720 gate and flip-flop D inputs on 164 tie nets of their own clusters, no scan or clock pin tied, no other load
   spares: PASS open_outputs: 780 gate outputs open
   spares: PASS supplies: 1968 supply pins on VDD and VSS
   spares: PASS clock_leaves: 40 spare flip-flops on 28 free leaves of their own clocks, at most 2 a leaf, 5 to 6 buffers below the port
   spares: PASS chains: 40 spare flip-flops: SE from scan_en, SI and QN linked in a chain, listed in chains of their clocks
   spares: PASS fixed: 984 spares of the record where it puts them, 984 fixed, 944 gates and ties dont_touch
   spares: PASS distance: largest distances within 25 um: inv 21.8, nand2 20.9, nor2 20.5, aoi22 20.3, oai22 19.6, xnor2 20.1, ao21 20.6, oa211 20.2, buf 21.0, hold 21.2, flop clk 19.4, flop reg_clk 9.7

Three earlier attempts in this session did not reach the final stage. The
first spares had no supply connection, because ``global_connect`` skips
``dont_touch`` cells (the own check's ``supplies`` rule now catches that).
At a planning radius of 20 um a hold cell of the clock tree stage lay 26.1 um
from the nearest spare OA211, so the ports now count in the cover and the
radius is 17.5 um. Spare flip-flops hung on the nearest leaf with 10 ps of
room came out as the tree's latest estimated sink (211.1 ps against the
SRAM's 210.2 ps at the fast corner), so the room now includes 0.2 ps for
each um of wire and the arrivals are timed again after hanging.

Results
-------

A sign-off run on this layout (``signoff run signoff/correlator.toml -j 8
--out build/signoff/run17``, views of this layout not committed) gave::

   FAIL  rebuilt      1 of 5 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 62.497 ps (at most 60), spare_09_flop_clk_3/CLK; 2 of 4274 pins over
   FAIL  record       17 of 19 items passed
           fail cell_area_um2: 4178.7, recorded as 4078.6 (within 81.6)
           fail excepted_endpoints: 1852, recorded as 1848 (within 0.02)
   SIGNOFF FAIL correlator (not signed off): 27 passed; failed: clocks, rebuilt, record

``rebuilt`` and ``record`` compare with release 1.1's views and figures and
were expected to fail; the spares add 100 um2 of cells and four excepted
endpoints. Every other check passed, among them ``equiv``, ``rtl``, ``lvs``,
``gatesim``, ``structure``, ``crossings``, ``power``, ``ir`` and ``drc``
(40 windows). ``clocks`` failed on the two spare flip-flops of cluster 09
that hung 96 to 101 um from their leaves' nearest registers, at the south
edge under the export logic, where the nearby free leaves had no room.

The own ``clock_tree`` check failed at the fast corner::

   clock_tree: func/fast    clk        4249    135.1    164.5    201.6     46.8  (ps, 40 SRAM pins)
   clock_tree: FAIL func/fast: clk insertion delay 201.6 ps is over the limit of 200.0 ps

The latest sink is not a spare (the latest spare is at 184.3 ps) but lane 0's
``postcard_p0[121]``. The tree builder put it on a leaf whose buffer stands
55 um away, with the leaf's other seven registers within 13 um of the buffer.
Run 14's tree has the same leaf, and there the routed maximum was 198.9 ps;
here the routing gave that one wire 10.3 ps.

Fixes for run 18 (commit c4413a5 and the four after it):

- A register more than 30 um from its leaf buffer and more than twice its
  leaf's median distance moves to the leaf of its own tree whose buffer is
  under half as far. Six registers moved, ``postcard_p0[121]`` from 59.4 to
  5.4 um.
- A spare flip-flop takes only leaves within 50 um, or 75 um where none is
  free, three spares a leaf at most.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 14)
     - Run 17
   * - Spare cells (own check)
     - none
     - 984 cells, 101.4 um2, 40 flip-flops
   * - Largest distance to a spare of each gate kind / spare flip-flop
     - none
     - 21.8 um / 19.4 um (``clk``), 9.7 um (``reg_clk``)
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 198.9 / 301.0 ps
     - 201.6 / 303.2 ps (**over 200 ps at FF**)
   * - Setup WNS at SS, ``func`` / ``shift``
     - +30.8 / +184.9 ps
     - +38.4 / +187.0 ps
   * - Hold WNS at FF, both modes
     - +10.8 ps
     - +11.3 ps
   * - Hold buffers (``make hold-buffers``)
     - 1,616
     - 1,599
   * - Standard-cell area less the spares
     - 4,078.6 um2
     - 4,077.3 um2 (4,178.7 minus 101.4)
   * - Logic power (``power_mw`` minus ``macro_power_mw``)
     - 17.09 mW
     - 17.18 mW (47.58 minus 30.39)
   * - Static IR drop
     - 2.76%
     - 2.76% (19.3 mV)
   * - Clock pin slew (sign-off ``clocks``)
     - 38.5 ps
     - 62.5 ps at TT (**over 60 ps**, two spare flip-flops)

Worst path of each timing group (``make timing-groups``)::

   func/slow setup p4_forward_loop slack 130.1 from u_lane1/u_table/w_way[3]$_DFF_P_/QN to u_lane1/u_table/w_entry[45]$_DFF_P_/D
   func/slow setup sram_read slack 198.6 from u_lane1/u_table/g_way[0].u_sram/u_macro/rdata_out[1] to u_lane1/u_table/cap_lower_older[1]$_DFF_P_/D
   func/slow setup sram_write slack 135.1 from u_buffer/write_index[0]$_SDFF_PN0_/QN to u_buffer/g_sram[2].u_sram/u_macro/wdata_in[26]
   func/slow setup sram_read_address slack 132.3 from export_tready to u_buffer/g_sram[3].u_sram/u_macro/ren_in
   func/slow setup postcard_inputs slack 142.4 from postcard1_valid to u_lane1/u_gate_p0/u_icg/ENA
   func/slow setup export slack 38.4 from export_tready to u_export/u_output_gate/u_icg/ENA
   func/slow setup register_port slack 332.2 from reg_rst_n to u_reg_reset/stage1$_DFF_P_/D
   func/slow setup crossings slack 93.5 from scan_en to u_reg_port/reg_rdata[20]$_DFF_P_/SE
   func/fast hold p4_forward_loop slack 48.9 from u_lane0/u_table/w_entry[12]$_SDFFE_PN0P_/QN to u_lane0/u_table/w_entry[12]$_SDFFE_PN0P_/D
   func/fast hold sram_read slack 186.4 from u_lane0/u_table/g_way[2].u_sram/u_macro/rdata_out[63] to u_lane0/u_table/cap_valid[2]$_DFF_P_/D
   func/fast hold sram_write slack 12.7 from u_lane0/u_table/clear_address[0]$_SDFFE_PN0P_/QN to u_lane0/u_table/g_way[4].u_sram/u_macro/waddr_in[0]
   func/fast hold sram_read_address slack 16.3 from u_buffer/read_index[3]$_SDFFE_PN0P_/QN to u_buffer/g_sram[2].u_sram/u_macro/raddr_in[2]
   func/fast hold postcard_inputs slack 11.6 from postcard0_data[127] to u_lane0/postcard_p0[127]$_DFF_P_/D
   func/fast hold export slack 27.4 from export_tready to u_buffer/read_index[0]$_SDFFE_PN0P_/D
   func/fast hold register_port slack 13.2 from spare_29_flop_reg_clk_1/QN to u_reg_port/access_wdata[9]$_DFFE_PP_/SI

The ``shift`` groups give the same hold paths and the ``func`` setup paths
plus the 9 ns of the slower clock.

Base layers from a clean checkout
---------------------------------

A clean clone of commit aa7f016 with an empty build ran ``make final`` up to
the clock tree stage of 7e7c2e5, which it was moved to before that stage
(no input of the earlier stages changed). Its final DEF's components and
netlist gave the same digests as run 17's (``make base-digest``)::

   base_digest: components 85605 de82e4c5bcb039598cc6678eda1ac7a1b4ecb3d93e8e3a19039346478b9ccd3f
   base_digest: netlist 81ab5ce22c9cfae93fc26d3c81cc4f9814238c4a3fe7f9615488d29667d08254
   base_digest: PASS equal to /work/main/build/checks/base_digest.txt

Trial of the release 1.3 change
-------------------------------

The change of release 1.3 was tried on this layout, step by step:
``flow/eco_function.tcl`` on ``build/final/correlator.odb`` took 19 spares
and listed 48 nets with their reasons, ``make eco-route`` routed those 48
nets with every other net held (0 router violations, 366 s on two threads),
``make eco-route-compare`` found exactly those 48 nets changed, and ``make
eco-route-views`` extracted and streamed the result. ``make eco13-synth``
synthesized the changed RTL. ``signoff run signoff/correlator_eco.toml
--only equiv,frozen,slack`` on the result::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed

with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 48, setup +38.4 ps at SS and hold
+11.3 ps at FF. No spare hold cell was needed: ``make eco13-hold`` found no
endpoint under 10 ps at the fast corner. With a forced target of 11.5 ps it
put two spare hold cells ahead of the two endpoints under it, routed their
six nets with every other net held (0 violations, ``eco-route-compare``
PASS), and then found no endpoint under 11.5 ps. ``make eco13`` (commit
39fdc96) and ``make eco13-hold`` (commit fe6c783) ran the sequence again
from run 17's layout with the same result. This is a trial on a layout that is not released; the other checks
were not run on it.

Not run or not met
------------------

- The views of this layout were written (``make views``) but not committed,
  so ``rebuilt`` failed; ``make signoff`` with the own checks was not run.
- ``clocks`` (spare clock pin slew) and the own ``clock_tree`` check (201.6
  ps at FF) failed; both are fixed in the flow of run 18, whose routing was
  still running when this record was written.
- Four spare flip-flops of cluster 09 hang 39 to 69 um from their leaves in
  run 18's clock tree stage, because the free leaves near the south edge
  under the export logic are the tree's latest.

Run 18, first look
------------------

Run 18 is the same flow with the fixes above (commit 8954fe5, in a second
checkout with its own build). Its route stage needed two rounds of hold
repair (94 and 8 cells, fast hold WNS +11.1 ps on the router's extraction).
The own checks that were run on its final layout before this record was
written:

- ``make check-spares``: every rule passes, 40 spare flip-flops on 24 free
  leaves, at most 3 a leaf, the same distances as run 17.
- Own ``clock_tree``: ``clk`` max 199.9 ps / mean 165.6 ps at FF and max
  295.1 ps / mean 251.2 ps at SS, within the 200 and 350 ps limits, but
  only 0.1 ps under the fast limit.
- ``make base-digest``: components 85657 c13d2b23..., netlist 481b9cb5...

Views, sign-off, the record, a clean rebuild and DRC were not run on run 18.
