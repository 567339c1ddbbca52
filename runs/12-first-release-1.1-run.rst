Run 12: first full run of the release 1.1 back end
==================================================

Run 12 is the first layout with the back end of release 1.1 (commit
dab9b18): hold repair to 12 ps with the kit's RVT hold cells at the clock
tree and global route stages, the fanout split as trees, and a hold repair
to 10 ps on the routed, extracted wires inside the router's session. RTL,
outline, placement and clock tree are those of run 07. The sign-off groups
of the layout (every group but the RTL ones and the view comparison) were
run on the same layout made by the same scripts in a second build folder;
its DEF equals run 12's. ``make signoff`` was not run, because the views of
this layout were not written.

The run met the hold buffer, area, power and setup targets of release 1.1.
Sign-off failed in routing, drc and lvs, all three caused by the routed
hold repair, and in goals, which needs the groups that were not run; the
own clock tree check failed by 1.5 ps. The flow of run 13 changes each
cause that is known.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 12
     - Target of release 1.1
   * - Hold buffers (``make hold-buffers``)
     - 5,998
     - 1,559 (1,553 ``HB4xp67``)
     - at most 2,000
   * - Standard-cell area (sign-off ``cell_area_um2``)
     - 4,375 um2
     - 4,073.3 um2
     - at most 4,100 um2
   * - Logic power on the workload
     - 18.2 mW
     - 17.1 mW (47.54 minus 30.39)
     - at most 17.3 mW
   * - Clock insertion maximum FF / SS (own ``clock_tree``)
     - 198.3 / 300.4 ps
     - 201.5 / 303.9 ps
     - at most 190 / 340 ps
   * - Hold WNS at FF, both modes
     - +10.4 ps
     - +5.1 ps
     - at least +10 ps
   * - Setup WNS at SS, ``func`` / ``shift``
     - +37.4 / +180.6 ps
     - +33.7 / +178.4 ps
     - at least +30 / +150 ps
   * - Clock power
     - 5.4 mW
     - 5.4 mW
     -
   * - IR drop
     - 2.77%
     - 2.76%
     - at most 3%

The flow's own reports along the run, at SS for setup and FF for hold::

   cts_post: slow setup WNS 5.8 ps TNS 0.0 ps, hold WNS 28.7 ps
   cts_post: fast setup WNS 223.1 ps TNS 0.0 ps, hold WNS 12.0 ps
   route_pre_global: 130 nets split into trees with 280 buffers
   route_post_global: slow setup WNS 4.4 ps TNS 0.0 ps, hold WNS 27.8 ps
   route_post_global: fast setup WNS 220.4 ps TNS 0.0 ps, hold WNS 11.9 ps
   route_post_detail: routed fast setup WNS 243.7 ps, hold WNS 6.4 ps
   route_post_detail: 34 hold cells added
   route_post_detail: repaired fast setup WNS 243.7 ps, hold WNS 9.4 ps

The clock tree stage added 1,471 hold cells, global route 54 and the routed
repair 34. Detailed routing with the repair took 76 minutes.

Worst path of each timing group (``make timing-groups``, sign-off SDC and
the final SPEF; ``runs/12-timing-groups.txt`` has the end points). Shift mode
gave the same hold figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, run 07 / 12
     - Hold FF, run 07 / 12
   * - P4 forward loop
     - +163.0 / +162.2 ps
     - +46.0 / +46.4 ps
   * - SRAM read into hit compare
     - +197.1 / +202.7 ps
     - +187.3 / +187.3 ps
   * - SRAM read address
     - +103.2 / +125.2 ps
     - +10.4 / +7.3 ps
   * - SRAM write
     - +69.0 / +143.2 ps
     - +11.0 / +5.1 ps
   * - Postcard inputs
     - +246.7 / +123.8 ps
     - +13.8 / +16.0 ps
   * - Export outputs and ``export_tready``
     - +37.4 / +33.7 ps
     - +32.2 / +20.7 ps
   * - Register port
     - +329.9 / +330.1 ps
     - +19.3 / +14.5 ps
   * - Crossings
     - +130.9 / +87.5 ps
     - setup only

The SRAM write group's worst setup path no longer runs through the fanout
split: it starts at the batch buffer's write index. The postcard inputs'
setup fell to +123.8 ps on the path from ``postcard1_valid`` to the P0 clock
gate's enable, and the crossings' to +87.5 ps on ``scan_en`` to an SE pin;
both stay far from their limits, and neither path was looked at further.

Hold buffers by class (``make hold-buffers``): scan shift 238, port inputs
489, SRAM inputs 103, functional 655, shared 74. No scan link between two
flip-flops on one leaf carries a hold cell (0 of 3,607; run 07 had 2,509).

Failures
--------

Sign-off lvs failed ``gds/wires``: four short pieces of M2 in the database
were missing from the GDS, each where a wire ends a few nm past the point
before it with an extension of 0 (``( 139650 * ) ( 139653 * 0 )`` in the
DEF). OpenROAD extends the segment before such a tail by half a wire width
past their shared point, while KLayout, streaming the DEF, takes that
point as the middle of a path and does not extend it. The router's second
pass in the repair session doubled the number of such points (7,018
against 3,804 in run 07). ``flow/def_tails.py`` now drops a tail shorter
than 9 nm, which lies inside that extension, from the DEF before the GDS is
streamed; on this layout it dropped exactly the four, and lvs passed.

Sign-off routing failed with 8,285 minimum-area markers on M2 and 1,433 on
M3 to M6, and 77 corner-spacing markers, and reported that no wire had a
patch: ``extract_parasitics`` in the router's session had dropped every
patch of the router before the database was written. Sign-off drc failed
on the same cause (9,617 markers of V1.M2.EN.2, the M2 enclosure of V1)
and on 8 corner-to-corner spacing markers (M2.S.6 and M3.S.6), at places
where the routing check also reported corner spacing. The repair session
now extracts from a copy of the database in a session of its own. Whether
the corner-spacing markers also came from the lost patches or from the
router's second pass is not known until run 13 is checked.

Hold ended at +5.1 ps at FF on an SRAM address input
(``u_lane1/u_table/g_way[5]`` ``waddr_in[5]``, 50 ps of library hold). The
routed repair had brought every endpoint to 9.4 ps or more with SLVT SRAM
clock buffers, and the ``eco`` stage then put those buffers on RVT, which
clocks the SRAMs later. The repair now swaps them first.

The own clock tree check read 201.5 ps at FF against the integration notes'
200 ps, on lane 1's P2 registers. Their clock gate sits behind two delay
buffers that the tree builder placed to match the SRAM clock pins, which
the placement estimate reads about 15 ps later than the routed layout. The
free registers ended at 182.9 ps and the SRAM pins at 193.1 ps. The clock
tree stage of run 13 takes out the delay buffers that drive clock gates.

What went unchecked
-------------------

- ``make signoff`` and ``make views`` were not run on this layout; no
  figure of it enters ``runs/signoff.csv``.
- The bench, coverage and mutant groups were not run again; RTL is that of
  run 07.
- Whole-die DRC was not read, only the run's 40 windows.
