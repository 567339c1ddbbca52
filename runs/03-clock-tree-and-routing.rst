Run 03: scan chains, clock tree and routing
===========================================

This run takes the placement of run 02 through scan stitching, the clock tree
and routing, as its own flow variant (``flow/backend.mk``). It was still in
detailed routing when these figures were taken, so it has no GDS and no
sign-off run yet.

Scan: eight chains were stitched by location on the placed database, chains
0 to 6 on ``clk`` and chain 7 on ``reg_clk`` (``build/scan/chains.txt``).

Clock tree: the SRAM clock pins hang on the register tree, and clock wires are
estimated on M5. The project's clock tree check read, before routing and
without SPEF:

::

   clock_tree: func/slow    clk        4211    270.8    309.7    393.9     81.3  (ps, 40 SRAM pins)
   clock_tree: FAIL func/slow: clk insertion delay 393.9 ps is over the limit of 350.0 ps
   clock_tree: func/fast    clk        4211    158.9    181.8    232.7     50.6  (ps, 40 SRAM pins)
   clock_tree: FAIL func/fast: clk insertion delay 232.7 ps is over the limit of 200.0 ps
   clock_tree: func/slow: largest clock slew 131.3 ps at sram_clock_buffer_8/A

The columns are sinks, then the minimum, mean and maximum latency and the
skew. The mean latency is within the limits, the maximum is not. The limits
come from the integration notes, which give the insertion delay that the chip
must allow for, and are not met yet.

Timing after the tree, with the SDC read again and repair at both corners,
then after global routing with repair:

::

   cts_post: slow setup WNS 25.5 ps TNS 0.0 ps, hold WNS 45.6 ps
   cts_post: fast setup WNS 253.0 ps TNS 0.0 ps, hold WNS 19.2 ps
   route_post_global: slow setup WNS 0.5 ps TNS 0.0 ps, hold WNS 46.7 ps
   route_post_global: fast setup WNS 213.2 ps TNS 0.0 ps, hold WNS 20.0 ps

Global routing had no overflow (M2 29.5%, M3 34.1%, M4 24.8%, total 20.5%).
Detailed routing started with many markers, mostly metal spacing, shorts and
corner spacing on M3 and end-of-line keep-out on M2, and converged:

::

   Number of violations = 22804
   Number of violations = 5862
   Number of violations = 5599
   Number of violations = 1155
   Number of violations = 586
   Number of violations = 422

The run was then repeated from the clock tree with each SRAM given its own
BUFx12 beside its pins, hung on the net of the nearest leaf buffer, after a
first attempt with the SRAM pins on the leaf nets ran out of hold buffers
(RSZ-0060). Double width on the 37 trunk nets left about 300 "Rect Only"
markers on M4/M5 jogs, so the trunk keeps double spacing only. Detailed
routing converged to 0 markers at iteration 18 in 1 h 29 min; the markers that
lasted longest were on M3 against the supply via stacks. The final views are
in ``build/final`` (41,052 instances, 4,658 um2 of standard cells, 55.1%
utilization, 254,992 um of wire). The scan shift simulation passes on all
eight chains of the final netlist and fails on the broken-chain case.

Sign-off, ``--only placement,macros,grid,routing,timing``, on this layout:

::

   slack        36/36 passed   setup SS +38 ps, TT +172 ps, FF +239 ps; hold SS +18.5, TT +14.8, FF +12.5 ps
   clocks       16/16 passed   clock pin slew 54 ps
   routing      7/7 passed     0 router violations
   placement, macros, grid, parasitics, corners, constrained, exceptions, sdc: passed
   electrical   7/13 FAIL      108 pins over 320 ps at SS, worst u_buffer/_0817_/B at 0.399 ns
   SIGNOFF FAIL

The slew misses are loads of one BUFx10 in the batch buffer driving 154
loads. The estimate at global routing showed no slew violation, so repair
fixed nothing; only the extracted parasitics show it. The next run adds a
slew margin to repair and a repair round after routing.

Insertion delay on the final layout with extracted parasitics (own check):

::

   clk      slow  min 254  mean 294  max 377  skew 81 ps
   clk      fast  min 155  mean 181  max 244  skew 65 ps
   reg_clk  slow  min 116  mean 127  max 137
   reg_clk  fast  min  68  mean  75  max  81

The maximum is at the SRAM clock pins, 60 to 80 ps later than the flop
leaves, and is over the 350 / 200 ps limits; the mean is within them. The
synthesized netlist in ``build/final`` comes from a re-synthesis of the same
RTL after the first was deleted by a concurrent run; it has not been compared
with the one that the placement came from. Not run: drc, lvs, gatesim,
equivalence, crossings, power, ir and the full sign-off.

Whole sign-off run on this layout
---------------------------------

Later, ``signoff run signoff/correlator.toml`` (every check, at commit
cff1bc8's configuration) was run on these final views. It was stopped before
``routing``, ``mutants``, ``goals`` and ``record`` had reported, once the
fixes below were known. Its own lines:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 108 pins over; worst u_buffer/_0817_/B 0.3989 ns (at most 0.32)
   FAIL  crossings    (no [[crossing]] entries yet; 3,564 crossings unlisted)
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  drc          3 of 8 items passed
         fail rule/M3.S.2: 29138 of 'Min. spacing between two M3' edges, when one edge is > 36 nm : 25nm'
         fail rule/M3.S.6: 29138 of 'Min. corner-to-corner spacing between two M3 : 20nm'
         fail rule/M5.AUX.3: 14636 of 'M5 may not bend'
         fail rule/M5.S.1: 24983 of 'Min. horizontal spacing between M5 : 24nm'
         fail rule/V4.S.1-2-3: 20842 of 'Min. spacing between V4 : 33nm'
         note: the deck ran on 40 of the die's 196 windows
   FAIL  rtl          4 of 6 items passed
         fail registers: 98 of 4215 registers' next states differ from the RTL: u_lane0.u_table.cap_bin[1][0], ...
         fail macros: 2 of 2920 macro inputs differ from the RTL: u_buffer.g_sram[2].u_sram.u_macro/wdata_in[5], ...

The other checks passed (placement, grid, size, design, parasitics, slack,
corners, macros, clocks, exceptions, constrained, sdc, coverage, bench). The
drc markers are the supply via stacks, whose M3 pads and V4 cuts were split on
every track; the rtl misses come from synthesis turning two unpacked capture
arrays into memories and removing a register bit with a constant input. Run
04 carries the fixes (design review rows L1 to L4).
