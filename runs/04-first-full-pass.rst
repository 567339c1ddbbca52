Run 04: first full pass and ``make signoff``
============================================

This run takes the RTL of commit e4f3ecf (the RTL freeze) from synthesis to a
GDS with the flow scripts of commit 0187dd5, and then runs ``make signoff``:
the sign-off command over every check and both modes, and the project's own
checks on the final layout. Every stage ran at 8 threads (7 in the back
end). Changes against run 03, each with its reason in the design review
(rows L1 to L5):

- RTL: packed capture arrays and an unregistered lane bit (L2).
- Supply stacks split on every other M3 and M5 track (L1), and a supply-via
  ECO on the routed database (L5).
- Repair aims 30% under Liberty's slew limit (L3).
- Each SRAM clock buffer hangs on a branch buffer beside the driver of the
  nearest leaf buffer (L4).

Flow
----

Synthesis gave 25,337 cells with the SRAMs (25,437 before the RTL change)
and 4,250 registers. Placement, scan
stitching (chains 0 to 6 of 596, 596, 596, 595, 596, 596 and 596 flip-flops
on ``clk``, chain 7 of 63 on ``reg_clk``) and the clock tree followed. After
the tree and repair at both corners:

::

   cts_post: clk mean flip-flop clock arrival 348.9 ps
   [INFO RSZ-0032] Inserted 2264 hold buffers.
   cts_post: slow setup WNS 7.2 ps TNS 0.0 ps, hold WNS 38.9 ps
   cts_post: fast setup WNS 226.1 ps TNS 0.0 ps, hold WNS 17.3 ps

Global routing, with repair:

::

   Total          2196961        430129           19.58%             0 /  0 /  0
   route_post_global: slow setup WNS 0.5 ps TNS 0.0 ps, hold WNS 40.9 ps
   route_post_global: fast setup WNS 218.9 ps TNS 0.0 ps, hold WNS 18.2 ps

Detailed routing converged in 56 minutes, against 89 in run 03, with these
marker counts by iteration: 18208, 4286, 3966, 287, 22, 15, 13, 13, 0.

The flow's own drop analysis then stopped the final stage (PSM-0069): rails
between two SRAMs had no V5 cut to the grid (L5). The new ``eco`` stage
repaired the routed database:

::

   pdn_eco: VDD 18544 VIA56 cuts on 18544 V4 landings; of the 11024 generated V5 cuts, 10896 stood on a landing and 128 did not
   pdn_eco: VSS 18930 VIA56 cuts on 18930 V4 landings; of the 11384 generated V5 cuts, 11384 stood on a landing and 0 did not
   pdn_eco: VDD 3760 M4 bars over the rail stacks
   pdn_eco: VSS 3838 M4 bars over the rail stacks
   pdn_eco: 5 nets renamed apart from instances of the same name

The renaming was added after a first sign-off run on this layout stopped in
every netlist check: the tree script had named each SRAM clock branch buffer
and its net alike (Yosys: "Cannot add cell `\sram_clock_branch_0' because a
signal with the same name was already created"). The final views were
written again, and the run below is on them. The final report: 40,385
instances without fill, 10,229 um2 with the SRAMs, 55% utilization, 250,226
um of wire.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` at commit 0187dd5. The sign-off
command's own lines:

::

   PASS  lock, grid, placement, macros, size, structure (7 of 7), design, equiv (6 of 6),
         parasitics, electrical (13 of 13), slack (36 of 36), corners, lvs, crossings (7 of 7),
         rtl (7 of 7), clocks (16 of 16), constrained, exceptions, sdc, bench, coverage,
         routing (7 of 7), gatesim (18 of 18), mutants, ir, power, goals
   FAIL  drc          3 of 4 items passed, 1189 s
         fail rule/V1.S.3: 118 of 'Min. corner-to-corner spacing between two V1 instances—both
         without a 5 nm M2 end-cap : 30nm' at (149.14, 21.89) in correlator, (140.50, 24.28) in
         correlator, (140.50, 25.36) in correlator and 115 more; stock blocks have none
         note: the deck ran on 40 of the die's 196 windows; --seed draws others
         note: 38468 markers lie in 14 rules that stock blocks break too, and are not judged
   N/A   rebuilt, frozen, antenna, levels, faults; record: 17 figures were written to runs/signoff.csv
   SIGNOFF FAIL correlator (not signed off): 27 passed; failed: drc

Figures of this run (``runs/signoff.csv`` and the run's report):

::

   setup slack   func SS +26.2 ps, TT +154.6 ps, FF +223.7 ps; shift SS +139.3 ps
   hold slack    func and shift: SS +30.0 ps, TT +20.4 ps, FF +13.0 ps
   clock         mean arrival at the port registers 294.8 ps SS, 181.2 ps FF; skew 46.8 ps;
                 port skew 29.5 ps; clock pin slew 50.2 ps
   power         47.9 mW on the workload (SRAMs 30.4 mW at 1.5 mW each, clock 4.5 mW)
   IR drop       2.50% (17.5 mV), limit 3%
   lines 100%, branches 99.4%; mutants 96.7% (control 90.0%)
   cell area 4,502 um2, utilization 54.8%, 250,226 um of wire, 0 router violations

The markers of V1.S.3 sit on signal vias beside the cell rails, with no
supply via within 0.2 um, so they come from the router, whose technology LEF
does not state that rule. They stand in ``signoff/pending``.

Own checks
----------

In the same ``make signoff`` run, the own checks found two faults of their
own on the routed layout, where they had not run before: the DEF reader of
``top_layer`` stopped on the keyword TAPER of a regular net's wire, and
``floorplan_check`` called an odb iterator that OpenROAD's Python does not
have. Both were fixed at the next commit and run again on the same final
views (``make -k checks``, ``make floorplan-check-final``):

::

   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: ok M6: straps take 14.40% of the track length over the core, limit 20.0%
   strap_share: ok M7: straps take 24.44% of the track length over the core, limit 25.0%
   vt_share: ok SLVT is 10.79% of the standard cells, limit 35.0%
   floorplan_check: every floorplan rule holds   (utilization 49.7% at the floorplan)
   scan_shift: PASS all 8 chains shift the pattern through   (final netlist)
   xstate: netlist pass   (export_tvalid, export_tlast, export_tkeep, reg_ack known after reset)
   clock_tree: func/slow    clk   4211  256.9  295.0  354.7  56.7  (ps, 40 SRAM pins)
   clock_tree: FAIL func/slow: clk insertion delay 354.7 ps is over the limit of 350.0 ps
   clock_tree: func/fast    clk   4211  156.7  181.3  225.7  45.3  (ps, 40 SRAM pins)
   clock_tree: FAIL func/fast: clk insertion delay 225.7 ps is over the limit of 200.0 ps
   clock_tree: func/slow: largest clock slew 101.1 ps at clkbuf_leaf_56_clk_regs/A

The clock tree check's columns are sinks, minimum, mean and maximum latency
and skew. The maximum is still at the SRAM clock pins, 22 ps lower at SS and
19 ps lower at FF than in run 03, and still over the integration notes'
limits; the mean at the port registers is within them. The self-tests
(``checks-selftest``, ``scan-shift-test``, ``floorplan-check-test``) each
failed on their bad inputs, as they should.

Picture
-------

``doc/layout_routed.png`` is the routed layout of this run
(``flow/final_picture.tcl``).

Hand-off views
--------------

``make views`` on the final views of this run wrote the abstract and the two
timing models (``build/views``), each corner in its own session, from the
same 15 standard-cell files a corner that the flow and the clock tree check
read. A first try had also read the kit's SRAM-flavour files and a later RVT
FF file, whose cells would have overridden the flow's; that was fixed before
the views above were written. The models give ``postcard0_valid`` a hold of
109 to 131 ps at FF against ``clk``.
