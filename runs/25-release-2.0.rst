Run 25: release 2.0, the 0.9 ns speed grade
============================================

Run 25 closes the block with ``clk`` at 0.9 ns in ``func`` on every layer
again, from the tree's sources (release 1.3's function, run 24), with the
specification's limits at the new grade (``clk`` 0.9 ns, each SRAM at
1.67 mW). It ran in four builds of one checkout, each started from the commit
of its time at a pinned thread count (8 for synthesis to placement, 7 for the
back end):

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - What it judged
   * - A
     - release 1.3's logic (af68cb5) with the 0.9 ns constraints (545da6d)
     - placement and the clock tree
   * - B
     - ``export_tready`` choosing the output slice's load in the last gate
       (4c081d8)
     - placement to the final files, and a sign-off run without its views
   * - C
     - also the export registers' next state chosen by ``export_tready``
       in the last gate (0020f79)
     - placement to the final files; the release candidate
   * - D
     - as C, from a clean clone of fe53be0 with an empty build
     - the clean rebuild (below)

Every figure below names its build. Timing is at SS with 5% OCV and 30 ps
setup uncertainty, hold at FF, as sign-off takes them. Sign-off holds
``scan_en`` at 0 in ``func``; the flow leaves it free, so the flow's own
``func`` figures also time the scan enable tree.

The bench at 0.9 ns
-------------------

``signoff run signoff/correlator.toml --only lock,design,bench`` passed 16 of
16 items at 0.9 ns with the locked bench and model on release 1.3's RTL (466
s), and again on each RTL change below (476 s and 413 s). The register port
model (``make model``) passed with 1,320,037 states at 2 to 12 ``clk`` edges
a ``reg_clk`` period, the lane model with 994,311, and ``make model-cases``
failed each of its ten broken variants with its expected message.

Build A: release 1.3's logic at 0.9 ns
--------------------------------------

Placement (ideal clocks, placement parasitics): setup WNS +33.0 ps, TNS 0.

The spare stage stopped: six gated postcard registers of lane 0 in the
north-west corner, about 51 um from the nearest ungated ``clk`` register, were
beyond the reach of every spare flip-flop site, which must lie within 32.5 um
of an ungated register and within 17.5 um of the registers that it covers.
``flow/spares.tcl`` now covers such registers last, from the sites nearest an
ungated register among those that reach them (one site, 35 um from one).

At the clock tree stage, propagated clocks and placement parasitics, the worst
path was the one that the plan named, from ``export_tready`` to the enable of
the export output slice's clock gate, whose clock arrives early::

   export_tready (in)                               775.4
   input1299/Y (BUFx2_ASAP7_75t_L)                  803.1
   u_export/_3326_/Y (NOR2x1_ASAP7_75t_SL)          819.2
   u_export/_3327_/Y (OR5x1_ASAP7_75t_SL)           867.7
   u_export/place4832/Y (BUFx6f_ASAP7_75t_SL)       893.9
   u_export/_3356_/Y (OAI21x1_ASAP7_75t_SL)         933.3
   u_export/_3357_/Y (AOI21x1_ASAP7_75t_SL)         953.6
   u_export/_3358_/Y (INVx4_ASAP7_75t_SL)           980.7
   u_export/u_output_gate/u_icg/ENA                1012.8   required 1007.0   slack -5.8 ps

The gate's clock arrived at 194.3 ps against the mean arrival of 322.1 ps. The
other groups' worst paths at that stage: P4 forward loop +104.4, SRAM read
+86.6, SRAM write +143.5, SRAM read address +28.1, postcard inputs +7.8,
export outputs +161.4, crossings +12.1 ps (``scan_en`` to a register port
register, the flow's own view).

Build B: one gate from ``export_tready`` to the output slice's enable
---------------------------------------------------------------------

``ready_choice`` (``rtl/stream_export.sv``) takes ``load_stall`` and
``load_ready``, both from registered state, and ``export_tready`` chooses in
one AND-OR gate. At the clock tree stage the enable path read +105.8 ps
(``export_tready``, an input buffer, the ``AO21x2`` and a ``BUFx3``). At
global route the worst path of the block was +1.2 ps, from ``export_tready``
through the batch count's increment, which synthesis had merged with the
load::

   export_tready (in)                               755.3
   input1299/Y (BUFx2_ASAP7_75t_L)                  782.7
   u_export/u_load_choice/_0_/Y (AO21x2_ASAP7_75t_SL)  806.7
   u_export/_6116_/Y (INVx2_ASAP7_75t_R)            830.3
   u_export/place4838/Y (BUFx6f_ASAP7_75t_L)        865.1
   u_export/_6190_/Y .. _6193_/Y (three OR3x1, one OR2x2)  1008.5
   u_export/_6402_/Y (XOR2x2_ASAP7_75t_R)          1059.9
   u_export/_6403_/Y (AND3x1_ASAP7_75t_SL)         1082.4
   u_export/batch_count[7]$_SDFFE_PN0P_/D          1082.5   required 1083.7   slack +1.2 ps

with ``held_cycles`` at +12.1 and the batch buffer's ``read_index[7]`` at
+14.4 ps behind it. Build B was routed on (0 congested tiles; routed setup
+24.3 ps and hold +11.1 ps after two rounds of hold repair with 38 and 6
cells) and signed off without views (``build/signoff/trial`` of build B):

.. list-table::
   :header-rows: 1

   * - Figure
     - Build B, sign-off
   * - Setup WNS, ``func`` SS
     - +20.4 ps, ``export_tready`` to ``u_export/batch_count[7]``; then
       +24.8 to ``u_buffer/read_index[7]``, +27.9 to
       ``u_lane0/u_table/cap_path[6]``, +28.5 from ``u_regs/threshold[0]``
       to ``u_lane1/u_table/w_entry[45]``
   * - Setup WNS, ``shift`` SS
     - +192.4 ps
   * - Hold WNS, FF, both modes
     - +11.1 ps
   * - Static IR drop
     - 1.94% (13.6 mV) on ``VSS``, 1.87% (13.1 mV) on ``VDD``, at 52.6 mW
   * - Standard-cell area, power
     - 4,176.5 um2; 52.59 mW
   * - Bench, coverage, gatesim, mutants, faults
     - pass; the same three surviving mutants as release 1.3; 9 of 9 faults
   * - ``lvs``, ``drc``
     - fail: one M2 shape of the database missing from the GDS, at
       (163.591, 21.105) um

The missing shape was a wire tail of net ``net7846`` that opens its own wire
statement, ``NEW M2 ( 163590 21105 ) ( 163593 * 0 )``. ``flow/def_tails.py``
had dropped it, as it drops tails that lie inside the extension of the wire
before them; here the wire that meets it ends with extension 0, so the tail
alone held those 3 nm. The script now drops such a tail only where a wire of
its net on its layer ends at the shared point with the default extension.
With the final files made again, ``lvs`` and ``drc`` passed
(``build/signoff/trial_lvs`` of build B).

Build C: every export register chosen by ``export_tready`` in the last gate
---------------------------------------------------------------------------

``ready_select`` chooses, for each of the 32 bits of ``tkeep``, ``tlast``,
the assembly and batch counts, the held cycles and ``export_tvalid``,
between the next states prepared for each outcome of ``export_tready``. A
Yosys equivalence proof (``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``) showed each changed ``stream_export`` equal to
release 1.3's, 1,690 cells proven, and it failed on a planted variant that
drops ``!export_tvalid`` from ``load_stall``; the proof is a one-off of this
run, not a project check.

The clock tree of build C also put the SRAM clock cells next to the rails'
stacks (IR drop, below) and hung the spare flip-flops within 30 um of their
leaf buffers (spares, below). At global route the flow's worst path was +0.3
ps, on ``scan_en`` to scan enable pins, which sign-off holds at 0; the
export enable read +9.2 ps and the worst hold +7.8 ps.

The first route of build C ended at +5.5 ps setup (the flow's view) and +10.4
ps hold. A sign-off run of ``slack``, ``clocks`` and ``electrical`` on it
(``build/signoff/trial_slack`` of build C) found two hold misses at FF,
``export_tready`` to the read enables of batch buffer SRAMs 0 and 1, -3.7 ps
at worst. The flow had read the SDC, and with it chosen each port budget's
reference register by ``at_mean_arrival``, before the wires were extracted;
on the extracted wires the same procedure chooses another register, and an
OpenROAD session that read the SDC again after the SPEF gave -4.15 ps where
it had given +0.82 ps. ``flow/route_post_detail.tcl`` now reads the SDC
again after each extraction, ahead of each round of hold repair, and the
route stage of build C ran again (second route).

The second route saw the two misses (-3.7 ps) and could not mend them: in
each of three rounds ``repair_timing -hold`` inserted no cell there
(RSZ-0064), though the path had 123 ps of setup slack at SS. Each round now
ends by putting a hold cell of its own in front of every load pin still under
the 10 ps target with at least 40 ps of setup slack (``insert_buffer -net
-load_pins``). The third route did so at the two read enables with an HB4
cell, and hold held at +11.3 ps, but a ``slack`` run of sign-off on its final
files (``build/signoff/trial_slack3`` of build C) gave -21.3 ps of setup
there: an HB4 adds about 144 ps at SS and 19 ps at FF. In an OpenROAD session
on the second route's final files, an HB1 gave +73 ps of setup and +9 ps of
hold at those pins, an HB2 +48 and +17 ps, a ``BUFx2`` +97 and -2.6 ps
(estimated wires on the new nets). The same run found the capture paths of
lane 0's table at +5.5 ps (``same_set3_p2`` to ``cap_lower_older[7]``),
under the +10 ps target, since repair after global route aimed at zero.

The fourth route of build C, and the clean rebuild's, take an HB2 for such
pins and repair setup after global route to 20 ps over zero
(``SETUP_SLACK_MARGIN`` in the route stage's settings alone, so that no
earlier stage runs again).

Static IR drop: what sets it
----------------------------

Before any build, release 1.3's drop map was read: sign-off ``ir`` of run 21's
layout (``build/signoff/correlator_eco/ir`` of run 22) gave 19.3 mV on ``VSS``
(2.76%) and 16.8 mV on ``VDD`` at 47.6 mW. A static analysis of the same
database with OpenROAD's ``analyze_power_grid``, the sign-off power of each
instance, the SRAMs at 1.5 mW and the M7 strap ends on the north and south
edges as sources reproduced both figures; the grid written by
``write_pg_spice`` and solved with a sparse direct solver matched it within
0.002 mV at all 78,658 cell terminals and gave the voltage of every node on
every layer. The analysis scripts are not part of the project.

The worst ``VSS`` node was the pin of ``sram_clock_buffer_16`` at (214.43,
64.80) um on M1, in the 8 um channel between SRAMs ``u_lane1``
``g_way[5]`` and ``g_way[4]``. Along the path of its current to the feeds:

.. list-table::
   :header-rows: 1

   * - Element
     - mV
   * - M1 rail, 4.56 um from x 214.43 to the stack at x 209.87, fed from that
       end only
     - 16.52
   * - V1, V2, V3 of the stack
     - 0.48, 0.26, 0.26
   * - M2 pads of the stack
     - 0.09
   * - V4, V5
     - 0.24, 0.24
   * - M4, M6
     - 0.005, 0.01
   * - V6
     - 0.12
   * - M7 strap at x 209.87 to the north feeds
     - 1.07
   * - Total
     - 19.30

Rows stop at the SRAM halos, and with them their rails and their M1-M7
stacks, so a channel rail has one stack, at one end, and the ``VSS`` strap at
x 215.4 inside the halo has no stack over the SRAM band at all. The SRAM clock
buffers (``BUFx24``, about 35 uW) and branches (``BUFx12``) stood at the far
ends of such rails, beside the SRAMs' clock pins. The worst ``VDD`` node was
the same case at ``sram_clock_buffer_18`` (14.1 of 16.8 mV on a 4.0 um
rail). At the worst SRAM pin (8.75 mV) the SRAM's own path gave M7 6.06, M6
0.91, M4 0.86, V4 and V5 0.53 and V6 0.41 mV.

With the SRAMs at 1.67 mW and the logic's power scaled by 1.11, the same
solve gave 21.42 mV (3.06%) and tried changes that move no pin or M7 strap:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst ``VSS`` / ``VDD`` drop
   * - none
     - 21.42 / 18.69 mV
   * - twice the V4 and V5 cuts in the SRAMs' M4-M6 stacks
     - 21.40 / 18.67 mV
   * - M6 pairs over the SRAMs every 2.304 um instead of 3.84 um
     - 21.28 / 18.63 mV
   * - channel rails run to 0.3 um of the SRAMs, with a stack on the halo's
       strap
     - 20.06 / 18.69 mV
   * - the 40 SRAM clock cells next to their rails' stacks
     - 13.17 / 12.58 mV

The clock tree script now puts each SRAM clock buffer and branch between a
``VDD`` and a ``VSS`` strap that both have a stack in its row, at the pair
nearest to where it would stand: at most 25.3 um away, for two SRAMs whose
clock pins face a 1.5 um gap with no row. Sign-off of build B gave 1.94%
(13.6 mV) on ``VSS`` and 1.87% (13.1 mV) on ``VDD`` at 52.6 mW; the worst
node is still at (215.2, 64.8) um, now at a hold buffer of that channel.

Spare flip-flops and their leaves
---------------------------------

On build B's clock tree, 14 spare flip-flops hung more than 30 um from the
buffer of their leaf (64.0 um at most), since a leaf was chosen by its
nearest register within 50 um, and three had no free leaf buffer within 30 um
at all. From build C a spare takes the nearest leaf with room whose buffer
lies within 30 um, and where none can take it, a leaf buffer of its own
(``clkbuf_spare_N``) beside it, fed from the net above the nearest free
leaf's buffer. Build C's clock tree gave eight such buffers; the latest spare
arrived at 186.5 ps against the tree's latest of 194.7 ps at FF. ``make
check-spares`` now fails a spare more than 30 um from its leaf buffer, and a
leaf of spares alone without a sibling leaf of ordinary registers; on build
C's first final files all ten rules held, at most 27.9 um from a leaf buffer
(``spare_06_flop_clk_4``), and ``make check-spares-test`` rejected each
planted fault, the far leaf and the lone leaf among them.

Build C, fourth route: timing met, pins moved
---------------------------------------------

With the route settings above (commit 447a0e5), global route gave +17.3 ps
of setup (the flow's view) and 0 congested tiles, the detailed route
+30.9 ps, and two rounds of hold repair, with HB2 cells at the read enables
of batch buffer SRAMs 0 to 3, +11.2 ps of hold at FF. Sign-off's ``slack``
and ``clocks`` on its final files (``build/signoff/trial_slack4`` of build
C):

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   func SS setup +18.0 ps   export_tready to u_buffer/level[0]
                 +31.8 ps   postcard1_valid to u_lane1/u_gate_p0/u_icg
                 +37.7 ps   export_tready to u_buffer/g_sram[2] read enable
   shift SS setup +189.1 ps
   hold FF, both modes +11.2 ps

On the same files, ``make check-vt-share`` gave 17.49% SLVT and ``make
hold-buffers`` 1,649 hold buffers. Build C is not a release, for two reasons
that the own checks found:

- ``make abstract-compare`` on its abstract failed with 1,305 differences:
  ``place_pins`` had placed the signal pins again for the new placement,
  within the same edge regions, and most pins had moved. The placement stage
  now writes every signal pin from ``signoff/abstract_v1.3.json``, to the
  database unit, and fixes it (commit 15ae1a6). On build B's placement input
  with that step, the abstract written at once equalled release 1.3's
  (``abstract_compare: PASS outline, 1125 pins and the power pins``).
- ``make check-clock-tree`` gave 209.7 ps at FF (297.0 ps at SS) against
  the 200 ps limit. The latest sinks were the clock pins of SRAMs
  ``u_lane1`` ``g_way[3]`` (209.6 ps) and ``g_way[2]`` (207.6 ps), whose
  clock buffers the IR change had moved about 25 um to the nearest strap
  pair with stacks; the latest flip-flop stood at 198.3 ps. An SRAM clock
  cell now moves only to a pair within 6 um of where it would stand.

Build D, the clean rebuild
--------------------------

A clean clone of fe53be0 with an empty build ran synthesis to the clock tree
and gave the same violation counts as build C at every step of routing that
both reached. It was stopped twice, as the route stage changed under it
(a1e4619, 447a0e5), and did not reach its final files.

Build E: the fixed pins
-----------------------

A fifth build, from commit fd1ed7a with an empty build folder, placed the
design with the 1,125 signal pins fixed where release 1.3's abstract has them
(``io_pins: 1125 signal pins fixed``, ``place_pins`` skipped). Its clock
tree stage put the 40 SRAM clock cells at most 5.51 um from where they would
stand, and then stopped while hanging the spare flip-flops::

   [ERROR FLW-0968] cts_post: no leaf of clk within reach of spare_05_flop_clk_2 ends 3 ps ahead of the tree

Every leaf whose buffer lies within 30 um of that spare was within 3 ps of
the tree's latest sink at FF. A spare in that case may take a leaf buffer of
its own, whose single load brings its arrival ahead of the loaded leaves; the
script does that today only where no leaf is in reach at all.

Build E, continued: the spares' own leaves
------------------------------------------

From commit 1075076, a spare whose leaves in reach all end within 3 ps of
the tree's latest sink takes a leaf buffer of the spares' own within reach
that has room, or a new one beside it. Build E ran again from its clock tree
stage (the same placement): the 40 spare flip-flops hung on 22 leaves, four
of them the spares' own (``clkbuf_spare_0`` to ``_3``), the latest spare at
179.7 ps against the tree's 186.3 ps at the stage's estimate. The stages to
the final files took 52.5 minutes. The route stage's extraction gave setup
+14.2 ps at SS and hold +11.0 ps at FF after two rounds of hold repair.

On that layout (``build/signoff/trial_e``, ``--only slack,clocks,power``):
``func`` setup +13.9 ps, hold +11.0 ps, ``clocks`` 16 of 16, 52.723 mW
(19.32 mW of logic). ``make check-spares``: every one of the ten rules, 100.0
um2 in 971 spares, reach at most 21.6 um, spare flip-flops at most 29.7 um
from their leaf buffers. ``make abstract-compare``: outline, 1,125 pins and
the power pins equal to release 1.3's. SLVT 17.38%.

Two misses remained:

- ``make check-clock-tree`` gave 200.5 ps at FF, over the 200 ps limit, at
  lane 1's way 0 read clock (way 1: 199.8 ps). The latest flip-flops
  (``u_regs/prescaler``, lane 0's table) stood at 199.7 ps. The two SRAM
  clock buffers are RVT, given by the route stage for the drop at the SRAM
  channels (run 05). In an STA session at FF on the same wires, SLVT took
  the two clock pins to 193.9 and 193.6 ps; the SRAMs' own paths kept 321 ps
  of setup slack at SS, and their hold went from +13.5 to +20.1 ps at FF.
  From commit 1827364 the route stage keeps SLVT on an SRAM clock buffer
  whose SRAM's clock pins arrive within 2 ps of the latest flip-flop at FF,
  before its hold repair, and ``flow/eco_fix.py`` keeps the flavour that the
  route stage chose.
- ``make views`` stopped in the model calibration: ``12615 shifts beyond
  100 ps``, every ``clk`` port shifted by about 122 ps. The model
  comparison's top (``scripts/checks/model_compare_top.sdc``) still ran
  ``clk`` at 1.0 ns; it compares slacks, so each ``clk`` port moved by the
  100 ps of the period. Build C's views had stopped the same way. From
  commit e2a754b the top runs ``clk`` at 0.9 ns and the scan budgets at 30%
  of it; on build E the calibration's shifts were then 9 to 73 ps at SS and
  the views were written.

What is open
------------

The layout of commit 1827364, its views, record sign-off, clean rebuild and
release run are run 26 and after.

``make bench-period BENCH_PERIOD=1.0`` (commit 8c8bd40, the RTL of build C)
passed the bench at release 1.3's 1.0 ns: 16 of 16 items, 367 s at three
runs side by side.
