Run 05: closure on the frozen outline
=====================================

This run takes the RTL of commit e4f3ecf from synthesis to a GDS on the
frozen outline (278.64 x 69.66 um), with the flow of commit 3cfb445, and runs
``make signoff SIGNOFF_RECORD=--record`` at commit d274db7. Every stage ran
at 8 threads (7 in the back end). It closes four of run 04's misses at their
cause and leaves one new one open.

Changes and their reasons
-------------------------

- The router's technology LEF gives V1 a cut spacing of 30 nm (design review
  L6, specification, Routing rules). Run 04 had 118 V1.S.3 markers on
  signal vias in the 40 windows read.
- The grid step places the kit's ``VIA56`` on every V4 landing and joins each
  stack's M4, which run 04 did by ECO after routing (L5). The ``eco`` stage
  now only checks the stacks and the net names, and fails where it finds a
  fault.
- Clock tree (L4): SLVT ``BUFx12`` only, a repeater every 40 um, ``clk`` at
  the middle of the west edge, a branch and a ``BUFx24`` for each SRAM, and
  delay buffers taken out of the free tree's balancing chain while its latest
  register at FF stays behind the gated tree's. The branch buffers and their
  nets are named apart (``sram_clock_branch_N``, ``sram_clock_feed_N``).
- Each scan chain is reordered by leaf buffer after the tree
  (``flow/scan_restitch.tcl``).
- After a first sign-off of this layout, ``flow/eco_fix.py`` was added to
  the ``eco`` stage for three misses that it showed, each fixed without
  moving a wire (see Sign-off).

Placement estimates of the tree on the run 04 placement chose these settings.
Placement estimates read the FF insertion about 11% higher than the routed
layout. A port buffer added before the tree, a BUFx16f root, larger sink
clusters and lifting late leaves one level each made the maximum later, and
were dropped.

Flow
----

::

   scan_restitch: 8 chains, links between leaves 2867 before and 619 after
   cts_post: delaybuf_8_clk (12.9 ps) removed from the free tree's delay chain
   cts_post: delaybuf_7_clk (13.5 ps) removed from the free tree's delay chain
   cts_post: delaybuf_6_clk (15.4 ps) removed from the free tree's delay chain
   cts_post: latest free sink 183.3 ps, latest gated sink 181.1 ps
   cts_post: slow setup WNS 5.8 ps TNS 0.0 ps, hold WNS 38.8 ps
   Total          2197327        433420           19.72%             0 /  0 /  0
   route_post_global: slow setup WNS 3.0 ps TNS 0.0 ps, hold WNS 38.8 ps

Detailed routing took 65 minutes (56 in run 04): 20835, 5603, 5026, 449,
47, 22, 20, 20, 3 and 0 markers by iteration. The ``eco`` stage found every
supply stack complete and no net named like an instance:

::

   pdn_eco: VDD 18544 V4 landings under M6 want a VIA56: 0 without one, 0 other V5 cuts, 0 open M4 gaps
   pdn_eco: VSS 18930 V4 landings under M6 want a VIA56: 0 without one, 0 other V5 cuts, 0 open M4 gaps
   pdn_eco: 0 nets share a name with an instance

On run 04's unpatched routed database the same check fails with 56,273
faults.

Sign-off
--------

The first sign-off of this layout failed three checks:

- drc: 8 V1.S.3 markers in 40 windows. Each lay between the end cut of a
  rail's V1 array and a V1 cut inside the pin of a scan flip-flop, 29 nm
  apart corner to corner. pdngen does not see cell pins, and inside an array
  every cut has an M2 end-cap, so only end cuts break the rule.
- ir: 3.04% (21.3 mV) on VSS at the top of the pin channel between two lane 1
  SRAMs, where the two SLVT ``BUFx24`` SRAM clock buffers sit.
- electrical: 25 pins over 320 ps of slew at FF, the loads of one 107-pin net
  in the batch buffer (331 to 334 ps).

``eco_fix.py`` took the end cut off the 44 rail arrays whose outer corner
stood within 30 nm of a pin's cut (all 8 marked places among them), gave the
SRAM clock buffers RVT and the 107-pin net's driver SLVT. The first two
cleared drc and ir. The slew fell by 3 ps only. A split of the net with a
buffer, on the routed database, made the router start over on the whole
block (759,797 markers at 60% of its first pass), and was stopped; the
split belongs before detailed routing, in a new route.

The last run, ``make signoff SIGNOFF_RECORD=--record``:

::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 25 pins over; worst u_buffer/_0897_/A2 0.3312 ns (at most 0.32)
         fail slew/shift/FF: 25 pins over; worst u_buffer/_0897_/A2 0.3312 ns (at most 0.32)
   SIGNOFF OPEN correlator (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - drc, judged rules (40 windows)
     - 118 V1.S.3
     - 0
   * - Setup WNS, func SS / TT / FF
     - +26.2 / +154.6 / +223.7 ps
     - +36.9 / +167.3 / +237.9 ps
   * - Hold WNS, FF / TT / SS
     - +13.0 / +20.4 / +30.0 ps
     - +8.1 / +25.0 / +36.1 ps
   * - Clock insertion max, SS / FF (own check)
     - 354.7 / 225.7 ps
     - 299.7 / 197.2 ps
   * - Clock insertion mean, SS / FF (own check)
     - 295.0 / 181.3 ps
     - 256.2 / 168.9 ps
   * - Clock skew, port skew (sign-off)
     - 46.8, 29.5 ps
     - 64.9, 42.2 ps
   * - IR drop
     - 2.50%
     - 2.77% (19.4 mV)
   * - Power
     - 47.9 mW
     - 48.6 mW (clock 5.4 mW)
   * - Hold buffers in the final netlist
     - 8,536
     - 6,018
   * - Cell area, utilization
     - 4,502 um2, 54.8%
     - 4,321 um2, 53.8%
   * - Wire
     - 250,226 um
     - 251,532 um
   * - Electrical
     - pass
     - 25 pins over the FF slew limit

The skew rose because the free tree now comes earlier than the gated one at
SS; the sign-off clocks check passes it.

Clock tree
----------

The own clock tree check on the final layout (both modes give the same
figures):

::

   clock_tree: func/slow    clk        4211    199.0    256.2    299.7     70.7  (ps, 40 SRAM pins)
   clock_tree: func/fast    clk        4211    134.4    168.9    197.2     43.1  (ps, 40 SRAM pins)
   clock_tree: func/slow    reg_clk      63    103.8    112.6    122.9      4.3
   clock_tree: func/fast    reg_clk      63     65.0     70.8     76.3      1.6
   clock_tree: func/slow: largest clock slew 100.6 ps at sram_clock_branch_12/A
   clock_tree: func/fast: largest clock slew 95.7 ps at sram_clock_branch_12/A

The columns are sinks, minimum, mean and maximum insertion delay and skew.
The maximum at FF is 2.8 ps under the 200 ps limit, at the gated leaves of
lane 1's P2 stage. Before the ECO, the SRAM pins came at 165.9 to 186.9 ps
at FF, before the flip-flops' mean of 180.6 ps; RVT buffers move them later
by a few ps. The sign-off clock pin slew is 38.2 ps.

Timing by group
---------------

``make timing-groups`` on the final layout, worst setup path at SS and worst
hold path at FF of each group, in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold FF
     - Worst setup path
   * - P4 forward loop
     - +170.8
     - +46.3
     - ``w_way[0]`` to ``w_entry[39]``, lane 1
   * - SRAM read into hit compare
     - +194.8
     - +186.6
     - way 0 ``rdata_out[1]`` to ``cap_lower_older[1]``, lane 1
   * - SRAM read address
     - +95.7
     - +11.4
     - ``export_tready`` to a batch buffer SRAM's ``ren_in``
   * - SRAM write
     - +245.8
     - +8.1
     - ``record_valid`` to a batch buffer SRAM's ``wdata_in[31]``
   * - Postcard inputs
     - +248.4
     - +13.3
     - ``postcard0_valid`` to the P0 clock gate's enable
   * - Export outputs and ``export_tready``
     - +36.9
     - +32.3
     - ``export_tready`` to the output slice's clock gate enable
   * - Register port
     - +332.6
     - +19.4
     - ``reg_rst_n`` to the reset synchronizer (500 ps bound)
   * - Crossings
     - +83.2
     - setup only
     - ``scan_en`` to an SE pin of ``reg_rdata`` (1 ns bound)

The block's worst setup path, +36.9 ps, is the ``export_tready`` path; the
export outputs alone have +276 ps. The worst hold path at FF, +8.1 ps, runs
from ``clearing`` to an SRAM write address, after the SRAM clock buffers took
RVT. In ``shift`` the hold figures are the same and setup has over 9 ns.

Hold buffers
------------

``make hold-buffers`` classes each hold buffer of the final netlist by the
pin that it delays:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 04
     - Run 05
   * - Scan shift, QN to SI only
     - 3,021
     - 2,084
   * - Scan link and a functional pin together
     - 2,439
     - 1,221
   * - Port inputs (postcard data almost all)
     - 1,689
     - 1,706
   * - SRAM inputs
     - 496
     - 190
   * - Other functional paths
     - 891
     - 817
   * - Total
     - 8,536
     - 6,018

Run 04's record gave 2,264 hold buffers, the count of the tree stage's last
message; the netlist held 8,536. The reorder by leaf cut the chain links
between leaves from 2,867 to 619, and the scan buffers by 2,155. The links
that still carry buffers are mostly on one leaf (2,509 of 3,607 such links,
against 494 of 619 between leaves), with no skew between their ends: a direct
QN to SI link is shorter than the SI hold time plus the 20 ps repair margin
at FF. The postcard input buffers come from the zero minimum input delay
against the P0 registers' clock.

Own checks
----------

In the same ``make signoff``, every own check passed on the final layout and
failed on its bad input:

::

   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: ok M6: straps take 14.40% of the track length over the core, limit 20.0%
   strap_share: ok M7: straps take 24.44% of the track length over the core, limit 25.0%
   vt_share: ok SLVT is 13.17% of the standard cells, limit 35.0%
   xstate: pass
   scan_shift: PASS all 8 chains shift the pattern through   (final netlist, chains in leaf order)
   floorplan_check: every floorplan rule holds   (stack among them)
   floorplan-check-test: the bad floorplan was rejected for each planted fault

The ``stack`` rule's bad input (``tests/cases/floorplan/stack_bad.def``)
carries a strap, a via and a wire on M8, read with the kit's uncut
technology LEF, and fails only that rule.

DRC windows
-----------

The run's own draw and 22 more runs of ``signoff run signoff/correlator.toml
--only drc --seed N``, each with its own ``--out`` (seeds 2 to 15, 18, 20, 21, 23, 34, 35, 42 and 50), read the
final GDS. Every one passed drc: no marker of a judged rule, and 36,086 to
38,313 markers in the 13 or 14 rules that stock blocks break too, which the
command does not judge. ``scripts/checks/drc_windows.py`` on the 23 folders
(index = row x 28 + column from the south-west, windows of 9.951 um):

::

   union of 23 folders: 156 of 196 windows
   never read: 40 of 196 windows: 4-5 10 24-27 53-54 56 83-85 116 119 124 126 129 131 137 139 144-146 149 152 154 157 159-161 165 167 173-174 176-177 182 188 193

The draws favour the logic band; the windows over the SRAM row (rows 4 to 6)
are drawn rarely, and 40 windows, most of them there, have not been read.
Whole-die drc is therefore not shown.


What failed or went unchecked
-----------------------------

- Electrical, slew at FF on one net (open, in ``signoff/pending``).
- The clock insertion at FF has 2.8 ps of margin.
- Hold at FF fell from +13.0 to +8.1 ps with the RVT SRAM clock buffers.
- The drc deck has not read every window of the die (see DRC windows).
- Scan links on one leaf still carry hold buffers (see Hold buffers): the
  reorder removed the skew between neighbours, not the repair margin.
