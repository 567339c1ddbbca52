Run 11: hold repair and clock tree trials on run 07's placement
===============================================================

Run 10 showed that the 20 ps repair margin, not skew, gave the scan links
their hold buffers, and that a postcard input needs about 36 ps of delay to
reach +10 ps. These trials start from run 07's placement (RTL of e4f3ecf,
flow of 9b06779) and change the back end alone. Each was judged at the
clock tree stage, on placement parasitics, and the kept ones at global
route. Figures are the flow's own reports; cell area is the standard-cell
area that sign-off reports as ``cell_area_um2``.

Hold repair at the clock tree stage
-----------------------------------

Trial A lowers ``HOLD_SLACK_MARGIN`` to 12 ps and frees the kit's RVT hold
cells (``HB1xp67`` to ``HB4xp67``) in the back end. At the fast corner an
``HB4xp67_ASAP7_75t_R`` gives 37.8 ps for 0.102 um2, where a ``BUFx2``
gives 16.7 ps for 0.073 um2 (Liberty, 10 ps input slew, 0.72 fF load), so
a postcard input's 36 ps take one cell instead of three. The repair picked
``HB4xp67`` for almost every endpoint.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Cell area
     - Setup WNS SS
     - Hold WNS FF
     - Insertion FF max / mean
   * - run 07
     - margin 20 ps, ``BUFx2``
     - 5,876
     - 4,306.3 um2
     - +5.8 ps
     - +19.2 ps
     - 210.2 / 178.5 ps
   * - A
     - margin 12 ps, hold cells freed
     - 1,471
     - 4,028.0 um2
     - +5.8 ps
     - +12.0 ps
     - 210.2 / 178.5 ps
   * - B
     - A, clock gates one level higher
     - 1,627
     - 4,043.2 um2
     - +0.5 ps
     - +12.0 ps
     - 210.2 / 171.2 ps
   * - C
     - B, ``BUFx16f`` tree
     - not counted
     - not counted
     - +3.5 ps
     - +12.0 ps
     - 206.1 / 165.7 ps
   * - C'
     - A, ``BUFx16f`` tree
     - 1,689
     - 4,055.8 um2
     - +14.5 ps
     - +11.8 ps
     - not measured
   * - D
     - B, clock gates clustered by 8 within 140 um
     - 1,583
     - 4,038.0 um2
     - +1.5 ps
     - +11.9 ps
     - 210.3 / 169.6 ps
   * - E
     - A, P0 clock gates three levels higher
     - 1,396
     - 4,020.4 um2
     - 0.0 ps
     - +12.0 ps
     - 210.2 / 179.5 ps

Insertion is the own ``clock_tree`` check on the clock tree database, with
placement parasitics. It reads about 12 ps above the routed figure: run 07's
tree, which trial A keeps, reads 210.2 ps here and 198.3 ps on the routed
layout.

Trial A is kept. The clock tree trials B to D aimed at the fast insertion
limit of release 1.1 (190 ps). B hangs the clock gates on the net above the
leaf buffers of their own small tree, which lowers the mean but not the
maximum, because the wire from the upper buffer to the gates costs about
what the buffer did; the gated branches start earlier, and 156 more hold
cells follow. C builds the tree of ``BUFx16f``, which brings the maximum to
206.1 ps, about 194 ps routed, at the cost of 218 hold cells and 28 um2
over A. D lets the tree builder cluster the clock gates by eight (a cluster
of 16 stopped it with an abort); nothing changes. The latest registers are
spread over many branches: on C the latest branch, behind a delay buffer
ahead of a clock gate, ends 4 ps after the next, so no single branch can be
trimmed. None of B to D is kept, and the fast insertion target stays open.

Trial E hangs the two P0 clock gates, which clock the postcard capture
registers, three levels higher in the gates' tree, so that the capture
registers are clocked earlier. It saves 75 hold cells and 7.6 um2: the
postcard pins need less delay, but the P0 registers then launch earlier into
P1, where new hold needs appear. It was not taken into the release run.

Fanout split before global route
--------------------------------

Run 07 split nets of more than 40 loads with repair_design, which builds a
chain: the select from ``record_valid`` to the batch buffer's write data
passed three ``BUFx2`` of 36, 21 and 40 loads in series and a fourth behind
a NAND2, and the SRAM write group's slack fell to +69 ps. The split is now
a tree made in ``flow/route_pre_global.tcl``: the loads are cut along the
longer side of their spread into groups of at most 32, each on a buffer of
its own at its centre, and repair_design sizes the new buffers. On run 07's
clock tree database the write-data path then passes one buffer, and its
slack at the placement estimate went from +29.1 to +324.3 ps. A first
version placed ``BUFx6f`` on every group, 382 buffers and 55.5 um2 where
run 07's chains took 162 buffers and 12.6 um2; starting every group at
``BUFx2`` (``BUFx4`` for a group that is cut again) and leaving the sizing
to repair_design gives 280 buffers and 23 um2 less cell area at global
route (4,069.8 against 4,093.0 um2). A trial of repair_design's own
``-buffer_gain`` stopped with an abort inside OpenSTA.

Hold repair on the routed layout
--------------------------------

The margin of 12 ps covers about 95% of the movement between the estimate
and the extracted layout (run 10); the rest is mended on the routed,
extracted layout. A first script did it on the routed database in a
session of its own (remove the fillers, repair, legalize the new cells
alone, route incrementally): on run 07's routed database it found hold
+7.6 ps at FF with the flow's extraction (sign-off +10.4 ps), added 11
cells against a 12 ps target, and then the router, started on the routed
database, routed every net again over the old wires. It stood at 491,348
markers at 30% of its first pass, and at 777,023 halfway when only the
changed nets kept their guides and wires. The repair was therefore moved
into the router's own session, ``flow/route_post_detail.tcl``, run after
detailed routing: it extracts the wires for both corners, repairs hold to
10 ps with the same cells, legalizes the new cells with every other cell
locked, and routes again, which in that session reroutes only the changed
nets.
