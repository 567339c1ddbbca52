Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case, the fix
now in the design, and the test or run that covers it. Bench runs are named by
their plusargs (see the README for the list).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Stage clock gates enabled only by valid: one postcard then idle leaves
       P0's valid at 1, so the postcard repeats (count 255, not 1). W and the
       buffer pointers see no clock in reset, so a stalled buffer's records
       and W's old entry survive ``rst_n``.
     - Valid bits, the write and history valids, record registers, pointers, ``export_tvalid``
       and every register that a reset clears are on the ungated clock. Only
       qualified data registers are gated.
     - Bench ``test=table`` (single postcard then idle gives count 1),
       ``test=reset`` (``rst_n`` with a stalled export and a queued buffer,
       nothing exported after); gate-level runs from random and all-ones
       starts.
   * - R2
     - medium
     - An acknowledge already in the ``reg_clk`` synchronizer reaches
       ``reg_ack`` after ``rst_n`` fell, with read data cleared to 0, and
       ``reg_ack`` then falls while ``reg_req`` is high.
     - The core half of the handshake is reset by ``reg_rst_n`` synchronized
       into ``clk``. An access already made completes with its data. No new
       access is made during the core reset.
     - Bench ``test=reset`` (``rst_n`` in each cycle of a register
       transfer); the register port model with each reset alone.
   * - R3
     - medium
     - A table clear during the synchronous reset either has its counter held
       at 0 (only set 0 cleared) or no reset (an X address in four-state
       simulation).
     - The clear counts up from 0 in the 128 cycles after the synchronized
       reset releases. These cycles count as reset, postcards are ignored and
       ``STATUS[0]`` shows the clear.
     - Bench ``test=reset`` (first postcard in the first accepted cycle gives
       NEW without eviction, from random and all-ones starts); four-state
       Icarus run.
   * - R4
     - high
     - The bin is compared with the previous postcard's, so a flow whose bin
       climbs by 1 per postcard never emits a BIN record at threshold 4.
     - The entry keeps the reported bin, rewritten only with a record.
     - Bench ``test=table`` (a ramp of bins at threshold 4 gives a BIN
       record every fourth step).
   * - R5
     - medium
     - After a long stall the buffer is full, and in the cycles after
       ``export_tready`` rises two to four records drop while the export is
       ready.
     - Two reserve slots: drop at 254 held; a reserve slot is used only in a
       read cycle (``export_tready`` high or ``export_tvalid`` low), chosen by
       ``export_tready`` in the same cycle.
     - Bench ``test=stalls`` (flood with ``export_tready`` low until drops,
       then high: no record missing from a read cycle), and the end of
       ``test=flush``, whose receiver raises ``export_tready`` only after it
       sees ``export_tvalid`` (eight records, one record and 300 records on
       lane 0: every beat offered within the interface document's bound, no
       record dropped).
   * - R6
     - medium
     - With all ways written in one epoch every distance is 0, so every new
       flow takes way 0 and evicts the previous new flow. An entry idle for
       128 epochs looks newest.
     - Ties are broken from a per-lane start way that advances on every miss.
       The interface document states the alias and the range of
       ``EPOCH_SHIFT``.
     - Bench ``test=table`` (new flows in a full same-epoch set take
       different ways; a test across the epoch step from 127 to 0).
   * - R7
     - low
     - The kit's Verilog model of ``fakeregfile_128x64`` has other ports than
       its LEF and Liberty and ORs writes into the array.
     - The project's own model with the Liberty's pins and mask, returning X
       on a read and write of one word on one edge.
     - Sign-off ``macros`` and ``gatesim``; bench forwarding tests on that
       model.
   * - R8
     - high
     - Sign-off adds the specification's 1.5 mW per SRAM on top of the
       Liberty's power. With the kit's Liberty each SRAM would count 7.0 mW.
     - A run-time Liberty copy with no internal power and zero leakage is the
       SRAM's view in the flow and in the sign-off configuration.
     - Sign-off ``power`` and ``ir`` of run 04: the report's macro power is
       30.4 mW for the 20 SRAMs, and the drop analysis takes each SRAM at
       1.513 to 1.528 mW (1.5 mW added to the copy's pin switching power).
       The instance report itself (``power/instances.tsv``) lists each SRAM
       with the copy's power only, 15 to 26 uW, so it does not show the
       1.500 mW that the review asked to see there.
   * - R9
     - high
     - At 70 mW with M7 pairs every 10 um, the lane centre drops about 23 mV
       against the 21 mV allowed.
     - M7 pairs about every 5 um within the 25% share, two cuts at every via
       level, M6 straps over the logic band.
     - Sign-off ``ir``; the strap share check on the final DEF. Run 04:
       2.50% (17.5 mV) at the worst point against 3%; straps 14.40% of M6
       and 24.44% of M7.
   * - R10
     - low
     - The stage budget used a fast-corner clock-to-output and left out the
       SRAM input hold buffers.
     - SS figures in the budget; LVT first; hold buffers counted on SRAM
       input paths.
     - Placed timing at SS.
   * - R11
     - low
     - Export pins over batch buffer SRAMs on the south edge left no room for
       the output register slice.
     - All 20 SRAMs in one row along the north edge; the south edge carries
       logic only.
     - The floorplan check; placement density at the first placement.
   * - M1
     - high
     - Found by the register port model: ``rst_n`` holds an access off with
       the request synchronized, ``reg_rst_n`` resets the requester, and the
       ``reg_clk`` input registers take the requester's new pins one edge
       before the core, still out of its own reset, makes the access with
       that command.
     - The command registers are loaded only on the edge at which the
       request is first seen high.
     - Register port model (fixed design passes; the variant that samples
       on every edge fails); bench ``test=reset``.
   * - M2
     - medium
     - Found by the register port model: ``reg_rst_n`` held for four
       ``reg_clk`` cycles, with a requester that is not reset, lets the old
       request synchronizer re-serve an earlier write.
     - The minimum ``reg_rst_n`` length is five ``reg_clk`` cycles.
     - Register port model (short-reset variant fails); bench
       ``test=reset`` at the minimum length.
   * - S1
     - medium
     - Port budgets that do not say which edge they count from differ by
       about 300 ps: counted from the ``clk`` pin, export setup is short and
       postcard hold needs large padding; counted from the port registers,
       the chip must allow for the block's insertion delay.
     - Budgets count from the mean clock arrival at the port registers with
       propagated clocks, as the sign-off measures. The integration notes
       give the insertion delay per corner and its limit (350 ps slow,
       200 ps fast), which the chip's tree must allow for.
     - Sign-off ``clocks`` (port registers near their mean arrival); the
       clock tree check of ``scripts/checks`` with the latency limits.
   * - S2
     - medium
     - ``reg_rst_n`` alone clears the read-data hold register while an
       acknowledge is in the ``reg_clk`` synchronizer, and ``reg_ack`` rises
       for a cycle with ``reg_rdata`` = 0.
     - The read-data hold register and ``reg_rdata`` are never reset; only an
       access loads them.
     - Bench ``test=reset`` (``reg_rst_n`` in each cycle of a read); register
       port model (read data is always the access's).
   * - S3
     - medium
     - The first accepted postcard after ``rst_n`` cannot be exact, because
       the synchronizer can capture the rising edge one clock later.
     - The interface guarantees edge 132 and states that a postcard at edge
       131 may be accepted or ignored.
     - Bench ``test=reset`` (both synchronizer outcomes).
   * - A1
     - medium
     - Architecture change after the review: the plan forwarded W, H1 and H2
       into P4 over all ``WAYS`` x 64 bits of read data, which put a 64-bit
       three-source select in front of the compare in the critical loop.
     - The writes of H1 and H2 (known one cycle earlier as W and H1) are
       merged in P3, the P3 bank holds one-bit compare results and a pairwise
       age order, and P4 forwards only W. The read and write of one word on
       one edge is covered by the P3 merge from H1.
     - Bench ``test=table`` (postcards to one set 1 to 4 cycles apart, on
       both lanes) and the random runs; the lane pipeline model, which models
       this structure.
   * - L1
     - high
     - Found by sign-off drc on the run 03 GDS: the supply stacks from M1 to
       M7 split their V2 to V5 cuts on every M3 and M5 track, so the M3 pads
       stood 18 nm apart and the V4 cuts 24 nm, against 25 and 33 nm
       (M3.S.2, M3.S.6, M5.S.1, V4.S.1-2-3, M5.AUX.3; 118,737 markers in 40
       of the 196 windows).
     - The cuts split on every other M3 and M5 track. On a 50 x 27 um window
       of the new grid, the kit's deck found none of the first four rules
       broken; M5.AUX.3 stayed (row L5).
     - Sign-off drc on the run 04 GDS.
   * - L2
     - medium
     - Found by sign-off rtl on the run 03 netlist: synthesis turned the
       unpacked capture arrays ``cap_bin`` and ``cap_count`` into memories and
       merged and renamed their words, so 98 registers were paired wrongly;
       and it removed the record register's lane bit, whose input is a
       constant, so two SRAMs' write data differed from the RTL until the
       first record.
     - Packed capture arrays; the lane bit comes from the lane's parameter.
       Sign-off rtl and equiv pass on the new synthesized netlist.
     - Sign-off rtl and equiv on the run 04 netlist; the bench.
   * - L3
     - medium
     - Found by sign-off electrical on the run 03 layout: a buffer driving 154
       loads in the batch buffer read 399 ps of slew at SS after extraction,
       where placement had estimated it under the 320 ps limit, so repair
       left it.
     - Repair aims 30% under Liberty's slew limit (``SLEW_MARGIN``).
     - Sign-off electrical on the run 04 layout.
   * - L4
     - medium
     - Found by the clock tree check on the run 03 layout: the SRAM clock
       pins came 30 to 80 ps after the flip-flops, and the tree's maximum
       insertion delay (377 ps slow, 244 ps fast) was over the integration
       notes' limits. Each SRAM's buffer hung at its pins one level above the
       leaves, and its long input wire and the two 25 fF clock pins added a
       stage.
     - Each SRAM buffer hangs on a branch buffer that stands beside the leaf
       buffer's driver and takes that driver's input. On the run 04 layout
       the maximum was still 354.7 ps slow and 225.7 ps fast, at the SRAMs
       (the branches were shared and drove long wires) and at the free
       tree's far leaves. Run 05 builds the tree of SLVT ``BUFx12`` with a
       repeater every 40 um from ``clk`` at the middle of the west edge, gives
       each SRAM a branch of its own halfway to a ``BUFx24`` at its pins, and
       takes delay buffers out of the free tree's balancing chain while its
       latest register at FF stays behind the gated tree's. The maximum is
       then 299.7 ps slow and 197.2 ps fast, at the gated leaves.
     - The project's clock tree check on the run 04 and run 05 layouts.
   * - L5
     - high
     - Found by the flow's drop analysis on the routed run 04 layout
       (PSM-0069) and by the kit's deck on a window of it: with the V4 cuts
       on every other M5 track, pdngen's single V5 cut of a rail stack could
       stand off every V4 landing, on an M5 island, or be left out where the
       stack is narrow, which cut rails between two SRAMs off VDD; its M5
       enclosure bent the 24 nm pad under it (M5.AUX.3, V4.M5.AUX.2); and in
       the stacks copied under the M6 straps, V3 cuts every 72 nm and V4 cuts
       every 96 nm left short M4 pieces with small gaps (M4.W.5, M4.S.2).
     - A scripted supply-via ECO on the routed database (``flow/pdn_eco.tcl``,
       stage ``eco``): a kit VIA56 on every V4 landing under an M6 shape,
       the generated V5 cuts removed, and the M4 of each stack joined into
       one bar. No new metal reaches beyond a stack's supply shapes. On the
       same 25 x 27 um window, 1,944 M5.AUX.3, 1,380 M4.S.2, 831
       V4.M5.AUX.2 and 160 M4.W.5 markers fell to none, and the drop
       analysis finds both nets in one piece. From run 05 the grid step
       itself (``flow/pdn_finish.tcl``, at the floorplan) places the VIA56
       cuts and the M4 bars, so the router sees the final supply shapes, and
       the ``eco`` stage only checks the stacks: it fails on the unpatched
       run 04 database (56,273 faults) and finds none on run 05.
     - Sign-off drc, grid and ir on the run 04 and run 05 layouts; the
       ``eco`` stage's check.
   * - L6
     - high
     - Found by sign-off drc on the run 04 GDS: 118 V1.S.3 markers in 40 of
       the 196 windows, on the router's own signal V1 cuts, which stood
       about 26 to 30 nm apart corner to corner where the deck wants 30 nm
       between cuts without a 5 nm M2 end-cap. The technology LEF gave V1
       only 18 nm.
     - The platform script gives V1 a cut spacing of 30 nm in the technology
       LEF that the router reads. A V1 cut's M2 never extends past its top
       and bottom edges, which face the cuts on the next M2 track, so the
       rule applies to every cut on a neighbouring track, and LEF cut
       spacing is measured corner to corner. Pin access on the run 04
       layout with the new spacing found an access point for every pin.
     - Sign-off drc on the run 05 GDS, with windows drawn by several seeds.
       The 8 markers left in its first sign-off lay between rail V1 arrays
       and V1 cuts inside scan flip-flop pins, which pdngen does not see; the
       ``eco`` stage takes the end cut off each such array (44 on the die).
       On run 07's GDS (run 09) the run's draw and 42 seeds read all 196
       windows with no marker of a judged rule.
   * - L7
     - medium
     - Found by sign-off electrical on the run 05 layout: one 107-pin net in
       the batch buffer, driven by a placement repair buffer, read 331 ps of
       slew at FF against 320 ps. Placement had estimated it under the limit
       with the 30% margin of row L3.
     - Nets are held to 40 loads before global routing
       (``flow/route_pre_global.tcl``). A first try let the repair at global
       route make the split (run 06), which cleared FF but left that
       repair's own ``BUFx2`` fanout buffers on 40 loads each, up to 368 ps
       at SS, because repair_design does not look again at the nets that it
       has just made. Run 07 makes the split on the placement estimate with
       a second repair pass; its worst slew is 231.6 ps at SS.
     - Sign-off electrical on the run 06 and run 07 layouts.
   * - H1
     - medium
     - Found in the review of release 1.0: ``drc_unread``, an own check,
       ran the flow's KLayout deck on the windows that no sign-off run drew,
       a copy of a check that sign-off makes.
     - The check and its bad input are gone. Sign-off drc with seeds, each
       run in its own output folder, reads the whole die; each seed's folder
       is written to a table of its windows and markers and then removed.
     - ``make drc-seeds drc-windows``; ``drc-windows-test`` (a window that no
       square leads, a cut table). On run 07's GDS the tables give the
       listing of run 09.
   * - H2
     - high
     - Found in the review of release 1.0: the timing models were calibrated
       at the integration notes' ``BUFx4`` drivers and 5 fF loads and
       checked at the same conditions, where the check could not fail. With
       a ``BUFx2`` driver they were up to 4.0 ps optimistic on run 05's
       layout and 3.5 ps on run 07's.
     - Setup and hold become tables over the pin's input slew and
       clock-to-output tables over the load, calibrated at drivers and loads
       that the check does not use.
     - ``make check-models`` at ``BUFx2``, ``BUFx4`` and ``BUFx8`` drivers
       and 2, 5 and 15 fF loads, SS and FF; ``check-models-test`` with a
       model that ignores input slew.
   * - H3
     - medium
     - Found in the review of release 1.0: the timing models listed ``VDD``
       and ``VSS`` as plain inputs, which a chip flow does not connect.
     - Both are ``pg_pin`` with a ``voltage_map`` at the corner's voltage.
     - ``make check-models``; ``check-models-test`` with the supplies plain
       and missing.
   * - H4
     - medium
     - Found in the review of release 1.0: the fanout split before global
       route put four ``BUFx2`` in series (about 320 ps) on the select from
       ``record_valid`` to the batch buffer's write data, and the SRAM write
       group fell to +69 ps in run 07.
     - The split is a tree: loads cut along their spread into groups of at
       most 32, each on a buffer of its own that repair_design sizes.
     - Run 11 (one buffer on that path); the SRAM write group in the
       sign-off timing of run 12.
   * - H5
     - medium
     - Found in the review of release 1.0: 5,998 hold buffers, a sixth of
       the cells, most of them set by the 20 ps repair margin (run 10).
     - Repair to 12 ps on estimated wires with the kit's hold cells, and to
       11 ps on the routed, extracted layout inside the router's session, in
       rounds until the fast hold WNS is at least 10 ps.
     - Runs 10 to 14 (run 14: 1,616 hold buffers, hold +10.8 ps at
       sign-off); ``make hold-buffers`` and ``hold-need`` on the final
       layout.
   * - H6
     - low
     - Found by ``make views`` on the run 13 layout: where two calibration
       drivers give the same input slew (within 0.05 ps), the model keeps
       the larger of their two constraints. The other driver's slack then
       reads low by the difference. On run 13 this was three hold values,
       1.13 to 1.14 ps under the block's, and the 1 ps residual check
       failed.
     - The shift step lists each merged point with the amount by which the
       kept constraint exceeds its own. The residual check allows that
       amount on the pessimistic side only, and holds every other value to
       1 ps.
     - ``make views``; ``views-residual-test``, which must fail with no list,
       with the list missing, and with a top whose slack at each merged
       point is raised past the excess.
   * - H7
     - high
     - Found by run 17: the tree builder put lane 0's ``postcard_p0[121]``
       on a leaf whose buffer stands 55 um away, with the leaf's other
       registers within 13 um of it. Routed, that register set the insertion
       delay at the fast corner, 201.6 ps against the 200 ps limit (198.9 ps
       on the same tree in run 14).
     - After the tree, a register more than 30 um from its leaf buffer and
       more than twice its leaf's median distance moves to the leaf of its
       own tree whose buffer is under half as far.
     - Own ``clock_tree`` check on run 18 and later layouts.
   * - SP1
     - high
     - Found in the review of the spare-cell plan: spare flip-flops built
       into the tree as ordinary sinks push the fast insertion delay past
       200 ps (198.9 ps in release 1.1, with branches within a few ps of
       it). At about 1.9 uW each in the tree and the clock pin, 100 of them
       would use the 0.21 mW left under the logic power target.
     - 40 spare flip-flops, 64 at most. Their clock pins are held off the
       tree while it is built and join leaves with at least 10 ps of room at
       the fast corner afterwards. The limits of 200 and 350 ps stay hard.
     - Own ``clock_tree`` check and sign-off ``power`` on the release 1.2
       layout.
   * - SP2
     - high
     - Found in the review of the spare-cell plan: a rule that ties every
       spare input and forbids any change stops scan stitching (a tied scan
       enable or clock) and the tree builder (a ``dont_touch`` flip-flop
       gives ODB-0370), and the own check would fail every spare
       flip-flop.
     - Separate rules for gates and flip-flops. A spare flip-flop has only D
       tied, is stitched and clocked like any other, and is held in place by
       a fixed placement status instead of ``dont_touch``.
     - ``make check-spares`` with its bad inputs; ``make scan-shift-final``
       through chains that hold the spares.
   * - SP3
     - medium
     - Found in the review of the spare-cell plan: spares near the register
       port on ``reg_clk`` alone would leave a new status bit in the ``clk``
       control registers with only a ``reg_clk`` spare at hand, which would
       make an unsynchronized crossing.
     - The distance rule holds for each clock, and the west strip holds
       spare flip-flops of both clocks.
     - ``make check-spares``, distance rule for each clock.
   * - SP4
     - high
     - Found in the review of the spare-cell plan: with the base layers
       frozen, only spare cells can add hold delay. Routed hold at the fast
       corner starts at +0.4 ps before repair, so a change with no spare
       hold cells cannot meet hold.
     - Two spare hold cells of the repair's own kind (``HB4xp67``) in each
       gate set, 120 in all. Release 1.3 repairs hold from them alone.
     - Release 1.3 hold at the fast corner with sign-off ``frozen``
       passing.
   * - SP5
     - high
     - Found in the review of the spare-cell plan: a router started on a
       routed database reroutes every net (777,023 markers in a trial), and
       running the route stage again adds hold cells, which changes the base
       layers.
     - The change is a scripted ``eco`` stage of its own that reroutes only
       the changed nets and holds the other wires, and gives the count of
       rerouted nets with the reason for each.
     - Release 1.3 record; sign-off ``frozen`` (``base_layers``,
       ``nets_rerouted``).
   * - SP6
     - medium
     - Found by run 17: spare flip-flops at the south edge under the export
       logic found no free leaf with room nearby and hung 96 to 101 um from
       their leaves' registers. Their clock pin slew at TT was 62.5 ps
       against 60 ps.
     - A spare flip-flop takes only leaves within 50 um, or 75 um where none
       is free, three spares a leaf at most; where no leaf in reach has
       10 ps of room it takes the earliest, which must still end 3 ps ahead
       of the tree's latest sink.
     - Sign-off ``clocks`` on run 18 and later layouts.
   * - SP7
     - medium
     - Found by running the spare check on the release 1.3 trial of run 17,
       with the spares that the change took counted as used: taking the
       nearest spare of each kind emptied the west corner's clusters, and
       472 logic cells were left more than 25 um from a free AO21 (45.0 um
       at worst), with misses for six more kinds.
     - A change takes the nearest spare whose use leaves every logic cell
       near it (every register of its clock, for a flip-flop) within 25 um
       of another free spare of its kind, looking up to 80 um away. The
       spare check lists the spares in use, checks each of them, and
       measures the distance rule over the free spares only.
     - ``make check-spares`` on the release 1.3 layout with the spares in
       use; the planted ``used`` fault in ``check-spares-test``.
   * - SP8
     - high
     - Found by the first sign-off run of release 1.3 (run 21): the ECO
       stage streamed its DEF with a technology file whose LEF paths counted
       from another folder, so KLayout made every cell an empty dummy and
       dropped the vias, with warnings only. Sign-off ``lvs`` found 87,332
       cells and 1,105,586 wires, vias or pins missing from the GDS. The
       release 1.3 trial on run 17 had not run ``lvs`` and had not seen it.
     - The technology file counts from the DEF's folder, and a warning of a
       missing macro, an unknown via or a missing LEF fails the stream.
     - Sign-off ``lvs`` and ``drc`` on the release 1.3 layout.
   * - SP9
     - medium
     - Found by run 21: the new load of ``access_wdata[1]`` met the held
       wire of ``u_regs/_1300_`` at an M2 corner, twice, and the router
       spent all 64 passes on the two violations, because it cannot move a
       held wire.
     - The first route stops after 20 passes, and each held signal net that
       shares a violation with a net of the change is released and routed
       with it, listed with that violation as its reason.
     - Run 21 record (51 nets rerouted, one of them released this way);
       ``eco-route-neighbours-test``.
   * - V1
     - high
     - Found by running the bench with ``clk`` at 0.9 ns for the next
       release: five of nine runs failed (run 24). The tasks that work on
       ``reg_clk`` returned 0.2 ns after a ``reg_clk`` edge, and a test that
       then drove postcards or ``export_tready`` could drive them between
       the model's sample and the ``clk`` edge, so the block took an input
       that the model never saw. At 1.0 ns every ``reg_clk`` edge fell
       0.87 ns after a ``clk`` edge, which hid this, and every crossing of
       the register port had been simulated at that one phase. The
       ``DROPPED`` edge tests also planned their drops from one measured
       access edge, which holds only at a fixed phase. The RTL was not at
       fault.
     - The ``reg_clk`` tasks return at the ``clk`` drive time. The bench
       fails any ``clk``-side input that changes between the model's sample
       and the edge. Each transfer's access edge and its ``reg_ack`` edges
       are predicted from the synchronizers' sampling rule and the edge
       times, and the model judges each read and clear at that access edge,
       not anywhere in the handshake. Three runs move ``reg_clk``'s period
       within 1% of 10 ns and must see requests at every tenth of the
       ``clk`` period.
     - Run 24: every run passes at 1.0 and 0.9 ns, with coverage, mutants
       and the planted faults at 1.0 ns; ``test=registers +reg_period_ns=10.07``,
       ``test=resets +reg_period_ns=9.93 +reg_start_ns=0.5`` and
       ``test=random +seed=4 +reg_period_ns=10.03 +reg_start_ns=7.1``; the
       register port model with 2 to 12 ``clk`` edges in a ``reg_clk``
       period.
   * - F1
     - medium
     - Release 1.3's RTL, model and bench existed only as a patch that the
       build applied to a copy of release 1.2's sources, so ``rtl/`` at tag
       ``v1.3`` is release 1.2's function, and an integrator who took it
       would get a block without ``DROPPED`` and with the old ``ID``.
     - ``rtl/``, ``model/`` and ``tb/`` hold release 1.3's function from
       commit 13758d8 on. The targets that built release 1.3 on release
       1.2's base are retired, and release 1.3 is built from its tag. The
       nine planted faults of ``DROPPED`` and ``ID`` patch ``rtl/`` and run
       in ``make bench``.
     - ``make bench`` in CI (faults 9 of 9 caught, run 24); the README's
       commands for building release 1.3 from ``v1.3``.
   * - F3
     - medium
     - The makefiles wrote each stage's settings file while they were read,
       so an own check that called ``make`` with other settings (those of
       ``make signoff-eco13``) rewrote the settings files of the ``eco13``
       and ``views`` stages. A stage built in the same checkout meanwhile
       would have seen the check's settings.
     - No reading of the makefiles writes anything. Each stage hashes its
       settings as text with its input files, so it runs again exactly when
       either changes, and only its own recipe writes its stamp.
     - ``make stage-inputs-test`` in CI: ``make -n`` of every stage and of
       every own check of ``make signoff``, with other settings, must leave
       the stamps and the tracked files as they were, a trial stage must run
       again on a change of its settings, and a planted fragment that writes
       a settings file while read must fail it.
   * - T5
     - medium
     - The floorplan script derived the outline from the synthesized area,
       so a few hundred cells added by an RTL change for timing could change
       the row count and move the outline, the pins and the abstract, and
       the floorplan check tested only the 4:1 ratio.
     - The outline of releases 1.0 to 1.3 is fixed in the flow settings
       (die 278.64 x 69.66 um, core 276.48 x 67.5 um from 1.08 um). The
       floorplan script reports the synthesized area against it, warns over
       the 50% target and stops more than two points over it. The floorplan
       check compares the die and core of the floorplan and of the placed
       design with the fixed figures, to the database unit.
     - ``make floorplan-check`` (rule ``fixed_outline``) and
       ``floorplan-check-test`` (a 4:1 outline of 280 x 70 um, and a core
       one database unit off, each failing that rule alone); release 1.2's
       RTL placed with the fixed outline gives databases byte for byte those
       of run 22 (run 24).
   * - T1
     - medium
     - Found in the plan of release 2.0: at 0.909 ns the bench's 1 ps
       clock would toggle every 455 ps while its monitor waits 909 ps a
       cycle, so it would sample the wrong cycle after about 230 cycles.
     - The period is 0.9 ns: the half period is exact, and no rising ``clk``
       edge meets a ``reg_clk`` edge.
     - The locked bench at 0.9 ns, 16 of 16 items with the three
       ``reg_clk`` sweeps (run 25, on release 1.3's RTL and on each RTL
       change); gate-level simulation and the workload's power in sign-off
       (run 25, build B, a trial layout: ``gatesim`` 24 of 24, ``power`` 4 of 4;
       release 2.0, run 26: the same).
   * - T2
     - medium
     - Found in the plan: moving the export output slice's clock gate and
       its 512 registers later in the tree, to win time on the enable from
       ``export_tready``, breaks the 200 ps FF insertion limit and the 5%
       port skew.
     - The registers stay at the mean arrival and the gate where it was.
       The gain is found in logic: ``export_tready`` chooses in the last
       gate before the gate's enable (``ready_choice``) and before each
       register that a load moves (``ready_select``), from both outcomes
       prepared from registered state; both are equivalent to release
       1.3's logic.
     - The export group's worst path: -5.8 ps at the clock tree stage with
       release 1.3's logic, +105.8 ps with ``ready_choice`` (run 25); in
       sign-off of release 2.0 (run 26) the block's worst ``func`` path,
       +13.9 ps, runs from ``export_tready`` to the batch buffer's level.
       Sign-off ``clocks`` 16 of 16 (port skew 34.3 ps against 45 ps); own
       ``clock_tree`` 199.7 ps at FF (row F5). In release 2.1 (run 30),
       where ``export_tready`` also chooses the read cycle in the batch
       buffer's ``ready_choice`` and ``ready_select``, the export group's
       worst path is +45.3 ps and the SRAM read address group's +68.2 ps.
   * - T3
     - medium
     - Found in the plan: port budgets taken as 40% and 45% of the period
       would cut the neighbours' 400 and 450 ps by 36 to 41 ps, whose
       clock-to-output, wires and skew do not shrink with the period.
     - The budgets stay 400 ps (postcards) and 450 ps (export, both ways)
       and 4 ns (register port), as the chip gave them; the block takes the
       whole cut. The scan ports' functional budgets, which the project sets
       at 30% of their clock, are written from the period (270 ps).
     - Sign-off ``sdc`` and ``slack`` (run 25; release 2.0, run 26).
   * - T4
     - medium
     - Found in the plan: crossing bounds of one core period would put
       ``scan_en`` to a register port register at about -11.5 ps and the
       ``shift`` setup WNS near +84 ps; the protocol model covered 10 ``clk``
       edges a ``reg_clk`` period, 11.1 at 0.9 ns.
     - The bounds stay at 1,000 ps, with a reason that holds at 0.9 ns: the
       ``reg_clk`` edge that loads the held bits also loads the request, and
       the first ``clk`` edge that uses them comes two ``clk`` edges after
       the synchronizer's first stage takes the request, at least 1,800 ps,
       which holds the bound, the clocks' insertion difference and setup
       (specification, Timing exceptions). The model covers 2 to 12 edges.
     - Sign-off ``crossings``, ``constrained`` and ``slack`` in ``shift``
       (+191.5 ps on release 2.0, run 26, target +50 ps); ``make model`` with
       1,320,037 states (run 25).
   * - F2
     - low
     - Release 1.3's GDS has 34 more V5.M6.AUX.2 and 2 more M4.S.3 markers
       than release 1.2's over the whole die, not traced to shapes.
     - Release 2.0's whole-die DRC table gives every rule's marker count
       beside release 1.3's, and a count that rose is traced to its shapes.
     - Run 28: all 196 windows of release 2.0's GDS read with the sign-off
       run and 39 seeds chosen for it, 0 judged markers in every run; the
       table of every rule against run 23's, with ``make
       drc-markers-by-cell``. Six rules rose by 1 to 14 markers: five inside
       cells, traced to the masters whose cell counts rose with the new
       synthesis and repair; M4.S.5 (+14, of 686) lies on routed M4 and is
       not traced to single wires (README, Open). V5.M6.AUX.2 and M4.S.3
       fell below both release 1.3's and release 1.2's counts; release
       1.3's own rise stays untraced in its tag.
   * - F4
     - medium
     - Four spare flip-flops of release 1.2 and 1.3 hang 39 to 69 um from
       their leaves; every other register keeps within 30 um of its leaf
       buffer.
     - A spare takes only a leaf whose buffer lies within 30 um, or a leaf
       buffer of its own beside it, fed from the net above the nearest free
       leaf's buffer. The spare check fails a spare more than 30 um from its
       leaf buffer, and a leaf of spares alone without a sibling leaf of
       ordinary registers.
     - ``make check-spares`` on release 2.0 (run 26: all ten rules, at most 29.7 um from a
       leaf buffer, four leaf buffers of the spares' own) and ``check-spares-test`` with the
       far leaf and lone leaf faults (run 25). A spare whose leaves in reach all end within
       3 ps of the tree's latest sink also takes a leaf buffer of the spares' own (run 25,
       build E).
   * - F5
     - medium
     - The FF insertion maximum of releases 1.2 and 1.3 is 199.9 ps against
       the 200 ps promised to the chip, with no room for a later change of
       the tree.
     - Release 2.0's record gives the margin and the branches that set it.
     - Release 2.0's record (run 26, Fast clock insertion): 199.7 ps at FF,
       0.3 ps of margin, set by the seven registers on
       ``clknet_leaf_18_clk_regs`` behind ``clkbuf_3_5_0_clk_regs``, whose
       leaf buffer takes 65.1 ps with the block's largest clock slew at its
       input; the next leaf ends at 198.9 ps and the latest SRAM clock pin
       at 196.1 ps. On the way: build C reached 209.7 ps on two SRAM clock
       pins whose buffers had moved 25 um (the flow now moves an SRAM clock
       cell only within 6 um), and build E 200.5 ps on lane 1's way 0, whose
       RVT clock buffer now keeps SLVT (route stage). The margin stays
       small: a later change can't load that leaf (README, Open).
