Run 29: release 2.1, the export repair and its first layout
============================================================

Run 29 is the RTL of commit 3fcdcb0 (the batch buffer also reads while
``export_tvalid`` is low) with the flow of release 2.0 (commit 1827364),
from an empty build in main's checkout at the pinned thread counts (8 for
synthesis to placement, 7 for the back end). It ended with a hold miss at
two SRAM read enables that the flow's repair did not see, and led to the
route stage change of commit 2bd00c1 (run 30).

The fault and its test
----------------------

A receiver that waits for ``export_tvalid`` before it raises
``export_tready``, as the AXI4-Stream protocol allows, got no beat from
release 2.0: the batch buffer read only in cycles with ``export_tready``
high, and a beat is formed only from records already read. The bench's new
receiver (``test=waiting`` alone; the end of ``test=flush`` in the bench
list) raises ``export_tready`` only after an edge at which it saw
``export_tvalid`` high. Built with Verilator at 0.9 ns on release 2.0's RTL
(commit 5e03680) and the bench of 3fcdcb0, ``+test=waiting`` failed::

   ERROR 289.4 ns edge 323: eight records: 0 beats where 2 were due, with a receiver that waits for export_tvalid
   ERROR 428.9 ns edge 478: one record: 0 beats where 1 were due, with a receiver that waits for export_tvalid
   ERROR 833.6 ns edge 927: read of address 06 returned 00fe0002, expected clearing 0, dropped 0, 293 to 256 records
   ERROR 923.6 ns edge 1027: read of address 12 returned 00000037, expected 0 to 0
   ERROR 964.4 ns edge 1073: 300 records: 0 beats where 75 were due, with a receiver that waits for export_tvalid
   ...
   TEST waiting 5214.2 ns: 5794 cycles, 254 records exported, 0 dropped, 1377 errors
   BENCH FAIL

with each record of the lane-0 cases reported as never exported: the
buffer filled to 254, 55 records of lane 0 were dropped (``LANE0_DROPS``
0x37), ``DROPPED`` was set, and no beat left while the receiver waited. On
the RTL of 3fcdcb0 the same run passes, as do the twelve runs of
``design.json``.

The bound on a beat's wait that the interface document now gives is
checked by ``check_waits`` in the waiting receiver's cases. Its bad input is
a copy of the RTL in which the read enables and the pointers ignore
``export_tready`` (``ready`` tied to 0 in ``batch_buffer.sv``'s two choice
instances), so that the buffer reads only while ``export_tvalid`` is low
and a beat loads one edge late after each acceptance. There
``+test=waiting`` failed on the bound, among other errors::

   ERROR 289.4 ns edge 323: eight records: export_tvalid of a beat of 4 records rose at edge 291, 1 edges late
   ERROR 964.4 ns edge 1073: 300 records: export_tvalid of a beat of 4 records rose at edge 589, 1 edges late

As a probe outside the repository, a copy of the bench that checks the
full-beat bound on every accepted full beat (not only those of the waiting
receiver) passed on 17,766 full beats over thirteen runs of 3fcdcb0 at 0.9
ns: ``test=workload``, ``stalls``, ``resets``, ``table``, ``registers``,
``flush``, ``random`` with seeds 1 to 6 (seed 4 with ``reg_clk`` moved as in
``design.json``) and ``waiting``. That copy is not committed, and no committed check holds
the bound outside the waiting receiver's cases.

Bench
-----

``make bench BENCH_JOBS=4`` on 3fcdcb0::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       9 of 9 items passed

Coverage is 100% of lines (349) and 98.7% of branches (157 of 159, the two
arms of the held-cycle count's saturation, as in release 2.0). Mutants: 27
of 30 (90.0%) and 18 of 20 in control (90.0%). Release 2.0's three
survivors remain (``flow_table.sv:48``, ``reg_port.sv:44``,
``control_regs.sv:117``), and two are new, both in the read enable of bank
1: ``!export_tvalid`` stuck at 1 in ``ready_choice``'s ``when_stall`` input,
and ``when_stall`` stuck at 1. Either one reads bank 1 in a cycle in which a
beat waits. Such a read moves no pointer and leaves ``read_count`` at 0, so
no assembly or output register takes its data; at the ports it can show
only in ``tdata`` of records that ``tkeep`` marks absent, which the
interface document leaves undefined, and in the SRAMs' power. No test at
the ports can tell these mutants from the design. ``make bench-period``
(``clk`` at 1.0 ns) passed: bench 16 of 16.

First layout
------------

Placement and clock tree::

   cts_post: 40 SRAM clock cells put between fed VDD and VSS straps, at most 4.89 um from where they would stand
   cts_post: pass 2, latest spare 176.4 ps, tree's latest 180.2 ps, 0 spares late
   cts_post: 40 spare flip-flops hung on 26 leaves
   cts_post: slow setup WNS 4.8 ps TNS 0.0 ps, hold WNS 26.3 ps
   cts_post: fast setup WNS 133.8 ps TNS 0.0 ps, hold WNS 11.2 ps

At global route the slow setup WNS was -18.8 ps on one endpoint, the enable
of the export output slice's clock gate, from ``export_tready`` through the
port buffer, two buffers of the net's split tree and ``ready_choice``,
which the placer had put by the export's registers, 97 um from the clock
gate. On the placement estimate, with the route stage's repair, the same
path had +28.2 ps, and moving ``ready_choice`` to the clock gate gave +25.2
ps (the register side of the gate then set it), so the placement was kept.
Detailed routing gave the answer::

   route_post_detail: routed slow setup WNS 33.2 ps, hold WNS 22.6 ps
   route_post_detail: routed fast setup WNS 178.1 ps, hold WNS -1.8 ps
   route_post_detail: round 1, 46 hold cells added
   route_post_detail: round 1 fast setup WNS 178.5 ps, hold WNS -1.8 ps
   route_post_detail: round 2, 2 hold cells added
   route_post_detail: round 2 fast setup WNS 178.5 ps, hold WNS -1.9 ps
   route_post_detail: round 3, 1 hold cells added
   route_post_detail: round 3 fast setup WNS 178.5 ps, hold WNS -1.9 ps
   route_post_detail: hold WNS still under 10 ps after 3 rounds

The endpoint was the read enable of batch buffer SRAM 0 (and SRAM 1 at -1.3
ps), on the path ``export_tready``, port buffer, ``ready_choice`` of bank 0,
one buffer, ``ren_in``, with 161.6 ps of setup slack at SS. In each round
``repair_timing``, which times on its own estimate of the wires, took these
endpoints over the target without a cell on their paths (its first
iterations end at +7.5 ps on other endpoints), and ``route_hold_leftovers``,
which asks the same estimate, found nothing short. SRAMs 2 and 3 stood at
+6.8 and +8.1 ps. The layout was not signed off.

Commit 2bd00c1 lists, in each round, the endpoints short on the extracted
wires before the repair, and gives each one whose worst hold path holds no
cell of the round a hold cell of its own once ``repair_timing`` is done. On
this routed database the procedure chose the four read enables and the scan
enable of ``u_reg_reset_core/stage1`` (+10.0 ps), and the estimate after the
insertion put SRAM 0's read enable at +22.5 ps. Run 30 is the route stage
again with that change.
