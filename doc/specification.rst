Specification
=============

The correlator takes two lanes of egress postcards, one 224-bit postcard per
lane per cycle, and keeps a flow table for each lane. For every postcard it
hashes the flow key, computes the queueing latency, looks the flow up, updates
its entry and emits at most one 128-bit change record. Records of both lanes
collect in a shared batch buffer, which drains over a 512-bit AXI4-Stream
export. A 32-bit request/acknowledge register port configures the block and
reads its counters. The chip has eight egress pipelines and four of these
blocks, each serving two lanes.

The block is closed flat on ASAP7 with the metal stack cut to M7, at 1.11 GHz
(``clk`` at 0.9 ns) from release 2.0. Releases 1.0 to 1.3 were closed at 1.0
GHz with the same function from release 1.3 on, the same outline and the same
pins.
What is seen at the ports and registers is in the interface document
(Interface); this document covers how the block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Module
     - Per
     - Contents
   * - ``lane``
     - lane
     - ``flow_hash``, ``latency_bin``, ``flow_table``, ``change_detect``
   * - ``flow_hash``
     - lane
     - CRC-32 of IEEE 802.3 over the 104-bit key, as a fixed XOR network of
       six levels; set index ``crc[6:0]``, signature ``crc[31:16]``
   * - ``latency_bin``
     - lane
     - 48-bit subtraction modulo 2^48, leading-one detect and the 8-bit log bin
   * - ``flow_table``
     - lane
     - ``WAYS`` SRAMs, read capture, forwarding of in-flight writes,
       signature compare, way choice, entry update and table clear
   * - ``change_detect``
     - lane
     - builds the record from the decision
   * - ``batch_buffer``
     - shared
     - record merge (two per cycle), four SRAMs, pointers, drop counting
   * - ``stream_export``
     - shared
     - beat assembly, ``tkeep``, ``tlast``, flush timer, output register slice
   * - ``reg_port``
     - shared
     - four-phase handshake front end and its clock-domain crossing
   * - ``control_regs``
     - shared
     - configuration, status, the drop flag, counters and the epoch
   * - wrappers
     -
     - ``sram_1r1w_128x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``

The lanes keep separate tables, so a flow seen on both lanes has an entry in
each. The SRAM is the kit macro ``fakeregfile_128x64`` (128 words of 64 bits,
one read and one write port), used only through ``sram_1r1w_128x64``. Its
read data appears after the rising edge of ``rclk`` that samples the address.
A read and a write of one word on the same edge return unknown data. The
project's simulation model of the macro has the Liberty's pins and the write
mask, and returns X in that case, because the kit's model has other ports and
ORs writes into the array.

Table entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63]``
     - valid
   * - ``[62:47]``
     - signature
   * - ``[46:39]``
     - reported bin
   * - ``[38:23]``
     - egress port
   * - ``[22:15]``
     - egress queue
   * - ``[14:7]``
     - count, saturating at 255
   * - ``[6:0]``
     - age, the epoch of the last update

Lane pipeline
-------------

Cycle 0 is the cycle in which the postcard is on the pins, and every stage is
one clock.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - P0
     - 0
     - input register
   * - P1
     - 1
     - CRC-32 and the 48-bit subtraction
   * - P2
     - 2
     - read address to the ``WAYS`` SRAMs, which read at the end of the
       cycle; leading-one detect and bin; set match against the writes that
       will still be in flight at P4
   * - P3
     - 3
     - SRAM read; merge of the writes in W and H1; signature and path
       compares and pairwise age order, captured in one register bank at the
       centre of the lane
   * - P4
     - 4
     - forward from W, way choice, entry update and record fields; write
       register W
   * - P5
     - 5
     - SRAM write from W at the end of the cycle; record register
   * - P6
     - 6
     - record written into the batch buffer SRAMs at the end of the cycle, or
       dropped

From the pins to the table write is six cycles, within the eight that the
requirements allow.

Forwarding
~~~~~~~~~~

A postcard B reads its set at the end of cycle 2 and decides in cycle 4. Three
older writes are missing from B's read data:

* the write in W during B's P4, issued one cycle earlier, which is the
  one-cycle forward that the requirements ask for;
* the write made at the end of B's cycle 3, now in H1;
* the write made on the same edge as B's read, now in H2, whose read data is
  unknown.

The two older of these are already registered while B is in P3: in B's
cycle 3 the write of the end of cycle 3 is in W and the write of B's read edge
is in H1. They are therefore merged into B's read data in P3, newest first,
by set and way, and the merge also replaces the unknown data of the read and
write on one edge. Only the write in W during B's P4 is forwarded in P4. The
set matches are computed in P2 and registered. This is the same forwarding as
three sources in P4, moved one stage earlier where it can be, so that P4 keeps
one source.

The P3 register bank does not hold the raw read data. For each way it holds
the valid bit, the reported bin, the count, the signature hit, the path
change and whether the age equals the epoch or the epoch plus one, and for
each pair of ways the order of their ages. P4 then works on one-bit results:
the one-cycle forward selects, for each way, between the result prepared in
P3 and the compare against W, and the age order is corrected by one step when
the epoch has advanced between P3 and P4, which it can do at most once per
cycle. The forward loop from W through P4 back to W is the critical path of
the block. It stays local because the capture bank sits at the centre of the
lane, not beside each SRAM.

Table clear
~~~~~~~~~~~

After the synchronized ``rst_n`` releases, each lane writes all 128 sets
invalid through the SRAM write ports, one set per cycle from set 0, with all
``WAYS`` write enables on. The clear writes do not enter the forwarding
history. Because the last clear write lands three edges before the first
accepted postcard reads its set, no forwarding of clear writes is needed.
The table clear is counted as part of the reset, so the interface document
gives the first accepted postcard relative to the rising edge of ``rst_n``.

Batch buffer and export
-----------------------

The batch buffer has two banks, for even and odd record indices, of two SRAMs
each, for the low and high 64 bits of a record: 128 words deep and 256
records in all. Up to two records are written per cycle, lane 0's first, to
consecutive indices and so to different banks. Reads take two records per
cycle, one from each bank, so a beat of four records needs two read cycles
and the drain rate equals the largest fill rate.

A read cycle is a cycle at whose end the output slice is free:
``export_tready`` is high, or ``export_tvalid`` is low. In a read cycle in
which the buffer is not empty, a read takes two records, or one if only one is
held. The export therefore never waits for ``export_tready`` to offer a beat,
as the AXI4-Stream rules require of a transmitter.

Because drain equals fill, a buffer that filled during a stall stays nearly
full for as long as the flood lasts. Without a reserve, the cycles after
``export_tready`` rises would drop records while the export is ready. Two
slots are therefore held in reserve: a record is dropped at 254 held, and a
write may use a reserve slot only in a read cycle. A record is therefore
dropped only in a cycle in which a beat waits with ``export_tready`` low. The
read enables are chosen by ``export_tready`` in the same cycle, which is the
tightest input path of the block. Both outcomes of ``export_tready`` are
prepared from registered state (``export_tvalid`` among it), and
``export_tready`` chooses in one gate ahead of the read enables
(``ready_choice``) and of the pointers and drop flags (``ready_select``).

The read data goes straight into a three-record assembly stage or into the
four-record output slice, with no capture register after the SRAMs. A read
cycle ends with the output slice free unless a beat loads at its end, and a
beat that loads leaves at most one record in assembly. So at most three
records are available while the output slice holds a beat that has not been
accepted, a full beat always finds the output slice free, and three assembly
slots suffice. A full beat loads as soon as four records have been read, and a
due partial beat at the end of the first cycle in which no held record is in
the SRAMs and the slice is free. A record that enters the buffer at an edge is
in the SRAMs during the next cycle, so records that keep entering hold a due
partial beat back. A partial beat takes at most three records, and the two
read cycles after the edge at which the last of them enters empty the SRAMs of
them. With the reserve, the level never exceeds 254 at a clock edge. A dropped
record is still written into a free slot, and the pointer does not move past
it.

The output slice's 512 registers share one clock gate, high in the tree, so
its enable is captured at an early clock; the registers themselves stay at the
mean arrival, as port registers must. A beat loads when it is full, or when a
partial beat is due and the slice is free (``export_tvalid`` low or
``export_tready`` high). From release 2.0 both outcomes of ``export_tready``
are prepared from registered state, and ``export_tready`` chooses between them
in one AND-OR gate (``ready_choice``, a module of its own so that synthesis
keeps it last) ahead of the enable. At 0.9 ns, with the old logic, the path
from ``export_tready`` through six gates to that enable missed by 5.8 ps at
the clock tree stage (run 25); the change is equivalent to the old logic and
changes nothing at a port.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. The
request crosses into ``clk`` through ``sync_2ff``, the access is made in
``control_regs`` in one cycle, and the acknowledge crosses back through a
second ``sync_2ff``. Address, data and the write flag are held by the
handshake and cross as qualified data. The read data is held in a ``clk``
register that only an access loads, and is copied into the ``reg_clk`` output
register on the edge where the synchronized acknowledge first reads 1.

In clock edges, ``request_q`` takes a request on the ``reg_clk`` edge after
``reg_req`` rises. The first stage of ``u_request_sync`` takes it on the
first ``clk`` edge after that one, and the access acts on the second ``clk``
edge after that, where ``ack_core`` rises. The first stage of ``u_ack_sync``
takes ``ack_core`` on the first ``reg_clk`` edge after it, and ``reg_ack``
rises two ``reg_clk`` edges later. The release runs the same way. A
synchronizer whose first stage has an edge at the very time of the other
clock's edge may take either value there, so each of these edges is then one
of two. The bench predicts each transfer's access and ``reg_ack`` edges by
these rules, at every phase of ``reg_clk`` against ``clk``.

The core half of the handshake is reset by ``reg_rst_n`` synchronized into
``clk``, not by ``rst_n``. An access already made therefore completes with
its data during a core reset, no new access is made while the core is in
reset, and a request raised during the core reset is served once it ends.

Drop flag
~~~~~~~~~

Release 1.3 adds DROPPED (``STATUS[1]``) and the ``ID`` value 0x4C544302.
DROPPED is one flip-flop, ``dropped`` in ``control_regs``, on the ungated
``clk`` and reset synchronously with the other registers there. It is set
by ``lane0_drop | lane1_drop``, the same enables that make the two
``DROPS`` counters count, and cleared by the write strobe to ``STATUS`` with
``access_wdata[1]`` set. The set takes precedence, so a drop in the cycle of
the clearing write is kept. The ``STATUS`` input of the read multiplexer
takes the flag as bit 1, so a read sees it through the same read-hold
register as every other field. No other logic changes, so that the
metal-only change can map the flag onto a handful of spare cells.

Release 1.3 was made on release 1.2's layout with the RTL, reference model
and bench of release 1.2 frozen, and the change kept as a patch against them
that the build applied to a copy. Tag ``v1.3`` holds that build. After the
tag, ``rtl/``, ``model/`` and ``tb/`` hold release 1.3's function, and the
nine planted faults of the flag and ``ID`` (``tests/faults/``) are part of
the sign-off configuration, so ``make bench`` shows the bench catching each
of them on the sources themselves.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 0.9 ns (1.0 ns in releases 1.0 to 1.3)
     - lanes, batch buffer, export, control registers, core half of the
       register port, all 20 SRAMs
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port front end

``clk`` enters at the middle of the west edge and is carried on a buffered
trunk to the middle of the block, where a balanced tree starts, so that both
lanes see the same insertion delay. The tree is built of SLVT ``BUFx12``
buffers with a repeater at least every 40 um. The SRAM clock pins hang on the
register tree, not on a tree of their own: each SRAM has a ``BUFx24`` beside
its clock pins, fed by a branch buffer of its own halfway to the driver above
the SRAM's nearest leaf buffer, on that driver's input, so that the two
buffers to an SRAM stand in for that driver and the leaf. The two clock pins
of an SRAM load their driver with 50 fF. The SRAM clock buffers are RVT, for
the drop at the SRAM channels, except where an SRAM's clock pins would then
arrive within 2 ps of the latest flip-flop at the fast corner: those keep
SLVT, so that no SRAM sets the block's insertion delay (with RVT, lane 1's
ways 0 and 1 reached 200.5 ps at FF in run 25, over the 200 ps limit). The
tree builder balances the free
registers against the gated ones with a chain of delay buffers ahead of the
free tree. Because the SRAM branches load the free tree's upper nets, the
tree script then takes buffers out of that chain while the free tree's latest
register at the fast corner stays behind the gated tree's latest by more than
half a buffer's delay. After the tree is built, each scan chain is reordered
so that the flip-flops of one leaf buffer follow each other. ``reg_clk`` has
a small tree in the west strip.

Clock gates are instantiated in the RTL through ``clock_gate`` (an
``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``): one for each lane
pipeline stage group, enabled by that stage's valid, one for the export
assembly stage, one for the export output slice, and one for each read-data
register of the register port. The batch buffer writes its SRAMs straight from
the lanes' record registers, so its write side has no data register to gate. Only data registers whose contents are
qualified by a valid bit sit behind a gate. Every valid bit, the W and H1
registers, the record registers, the buffer pointers, ``export_tvalid`` and
every other register that a reset must clear are on the ungated clock.

Each reset is synchronized by ``reset_sync`` (two flip-flops, no asynchronous
reset) into every domain that it resets, and every reset inside the block is
synchronous, so every flip-flop can be a scan flip-flop.

Test
----

Every flip-flop is a scan flip-flop (``SDFH*``, which has only QN, so chains
invert). Eight chains are stitched by location after global placement: chains
0 to 6 on ``clk``, balanced, and chain 7 on ``reg_clk``, so no chain mixes
clocks and no lockup latch is needed. No chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` as their test enable. The ``shift`` mode
holds ``scan_en`` at 1 by case analysis and times both clocks at 10 ns.

Timing budget
-------------

The budget is taken at SS, 0.63 V, 100 C, with 5% OCV on cells and nets and a
setup uncertainty of 30 ps. A stage of 900 ps loses the uncertainty, the
scan flip-flop's clock-to-output (about 90 ps in LVT at a normal load), its
setup (about 25 ps) and about 40 ps of OCV, which leaves about 715 ps of logic
and wire (810 ps at release 1.3's 1.0 ns). LVT is named first in synthesis, so that flip-flops and clock
buffers are LVT. SLVT is allowed for up to 35% of the cells.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - P4 forward loop: W, forward select, 16-bit compare, oldest-age choice
       over ``WAYS``, 64-bit way select, update, W
     - 600 to 700 ps
   * - P3 SRAM read: 218 ps + 10%, up to 80 um of wire, capture
     - 350 ps
   * - P2 read address: fan-out to eight SRAMs over 110 um, hold buffers,
       50 ps setup + 10%
     - 400 ps
   * - P5 write data and enables to the SRAMs, with hold buffers
     - 400 ps
   * - P1 CRC-32 (six XOR levels) or 48-bit subtraction
     - 250 ps
   * - postcard input: 400 ps outside, pin to the P0 register
     - 470 ps available (570 at 1.0 ns)
   * - export output: register to pin, 450 ps outside
     - 420 ps available (520 at 1.0 ns)
   * - ``export_tready`` to the batch buffer read enables, 450 ps outside
     - 365 ps available (465 at 1.0 ns)
   * - ``export_tready`` to the enable of the export output slice's clock
       gate, 450 ps outside, captured at the gate's early clock
     - one gate (``ready_choice``) and the wire

The SRAM has only a typical timing view. Its arcs are derated by 10% at every
corner, so every figure that rests on an SRAM path is an estimate.

Port budgets count from the mean clock arrival at the block's port registers,
with propagated clocks, which is what the sign-off measures. The chip must
therefore deliver ``clk`` to the block's pin early by the block's insertion
delay, as the block's timing model states. The integration notes give that
delay for each corner and its limit.

Timing exceptions
-----------------

Both modes carry the same six path exceptions, written alike in each mode's
constraints: a bound and a hold false path each way between ``clk`` and
``reg_clk``, and a bound and a hold false path from the two reset pins. The
``shift`` mode adds one case analysis, ``scan_en`` held at 1. The sign-off
counts each of these lines once in each mode that reads it, six in ``func``
and seven in ``shift``, 13 in all with the case analysis. The constraints have
no multicycle path and no false path between points on one clock, so no
exception rests on a proof of its own: each one is a clock-domain crossing or
a reset pin, and rests on its synchronizer.

An endpoint is a register data pin (D, SE or SI), a clock-gate enable or an
output port at which a matching path ends; no exception here ends at an
output port or an SRAM pin. The counts come from ``exception_endpoints.tcl``
(``make exception-endpoints``) on the run 04 final layout at SS, with its
extracted parasitics and the kit's Liberty. Each path exception is counted
with ``find_timing_paths`` on its own ``-from`` and ``-to``, on the side that
it sets, with the mode's clocks, port delays and case analysis in force and no
path exception applied; fanout tracing from the same start points finds the
same endpoints. The case analysis is counted as the register and clock-gate
inputs that ``scan_en`` reaches. An endpoint under two exceptions counts for
each.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Constraint
     - Modes
     - Endpoints
     - Reason and cover
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk]
       -to [get_clocks clk]``
     - ``func``, ``shift``
     - ``func`` 394: the D pins of the 320 counter bits, which a write
       clears, and of the writable configuration (``flush_time`` 16,
       ``batch_beats`` 8, ``threshold`` 8, ``epoch_shift`` 5,
       ``lane_enable`` 2), the 32 read-hold bits, the enable of the read-hold
       clock gate, the first stage of ``u_request_sync`` and, from
       ``reg_rst_n``, the first stage of ``u_reg_reset_core``. ``shift`` 362:
       the same without the 32 read-hold bits (see below).
     - The request crosses through the two-stage ``u_request_sync``. The
       address, write data and write flag are held by the handshake and used
       only while the synchronized request is high, so they cross as
       qualified data (Register port). The ``reg_clk`` edge that loads them
       also loads the request, and the first ``clk`` edge that uses them comes
       two ``clk`` edges after the synchronizer's first stage takes the
       request: at least 1,800 ps at 0.9 ns. The bound of 1,000 ps, the two
       clocks' insertion difference (at most 350 ps) and setup fit inside
       that, so the bound stays at 1,000 ps from release 2.0; it is not one
       core period. The register port model (Protocol
       models) lets each synchronizer resolve either way and checks that no
       access uses a changing command.
   * - ``set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks
       clk]``
     - ``func``, ``shift``
     - As the row above: ``func`` 394, ``shift`` 362.
     - Hold has no meaning between asynchronous clocks. Covered by the same
       synchronizer and qualification as the row above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]
       -to [get_clocks reg_clk]``
     - ``func``, ``shift``
     - ``func`` 99: the D pins of the 32 ``reg_rdata`` bits and of the first
       stage of ``u_ack_sync``, and 66 scan enables that ``scan_en``, timed on
       ``clk`` in this mode, reaches in the ``reg_clk`` domain: the SE pins of
       its 65 flip-flops (two of them spares) and the test enable of the
       read-data clock gate.
       ``shift`` 1: the first stage of ``u_ack_sync``; ``scan_en`` is a
       constant here, and the ``reg_rdata`` bits are left out (see below).
     - The acknowledge crosses through the two-stage ``u_ack_sync``. The
       read-hold register holds the data from the access to the next one,
       and ``reg_rdata`` loads it through a clock gate that the synchronized
       acknowledge enables (Register port). ``scan_en`` is a test control,
       held at 0 in functional operation (interface, Ports), and the bound
       keeps its wire to the ``reg_clk`` registers within 1,000 ps. The
       ``reg_clk`` registers take the acknowledge two ``reg_clk`` edges after
       it is raised, 20 ns, so the bound holds at any ``clk`` period. The
       register port model checks that read data comes from the current
       transfer and was stable when captured; the bench fails a transfer
       whose ``reg_rdata`` changes while ``reg_ack`` is high.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks
       reg_clk]``
     - ``func``, ``shift``
     - As the row above: ``func`` 99, ``shift`` 1.
     - Hold has no meaning between asynchronous clocks. Covered by the same
       synchronizer and qualification as the row above.
   * - ``set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n
       reg_rst_n}]``
     - ``func``, ``shift``
     - 3 in each mode: the D pins of the first stages of ``u_core_reset``
       (from ``rst_n``) and of ``u_reg_reset`` and ``u_reg_reset_core``
       (from ``reg_rst_n``).
     - Both resets are asynchronous at the pins and reach only the first
       stage of their two-flip-flop ``reset_sync`` (Clocks and resets;
       interface, Resets). The zero input delay only anchors the path, and
       the bound keeps the wire short wherever the synchronizer is placed.
       The register port model asserts and releases each reset at any time
       and checks that no reset pulse is missed; the bench's reset test
       takes both outcomes of the ``rst_n`` synchronizer.
   * - ``set_false_path -hold -from [get_ports {rst_n reg_rst_n}]``
     - ``func``, ``shift``
     - As the row above: 3 in each mode.
     - The pins have no clock, so there is no hold to meet. Covered by the
       same reset synchronizers.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - ``shift``
     - 4,290: the scan enable of each of the 4,274 flip-flops (40 of them
       spares) and the test enable of the 16 clock gates. It is not a path exception and adds no
       excepted endpoint.
     - The ``shift`` mode holds ``scan_en`` at 1, so every register shifts
       (Test). The scan shift simulation on the final netlist shifts every
       chain with ``scan_en`` at 1.

The six path exceptions cover 992 endpoints in ``func`` and 732 in
``shift``, 1,724 in all, on release 1.2's layout (run 18, ``make
exception-endpoints``). The sign-off exceptions check counted 1,852 excepted
endpoints on the same layout. The two counts differ by 128, all in ``shift``
and all behind the register port's two clock gates: the 32 read-hold bits
under each ``reg_clk`` to ``clk`` exception and the 32 ``reg_rdata`` bits
under each ``clk`` to ``reg_clk`` exception. OpenSTA passes no rising clock
edge through ``ICGx1_ASAP7_75t_L`` while its test enable is held at 1, so in
``shift`` the registers behind the gates drop out of this count, while the
sign-off times them. With the gate's clock arc read without its enable
condition, the same script counts 394 and 33 in ``shift`` for these
exceptions, and 1,852 in all. In ``func`` the two counts agree exception by
exception.

Releases 1.0 and 1.1 had no spare flip-flops, and their count was 988 in
``func``. In release 1.3 the D pin of ``dropped``, which a ``STATUS`` write
clears, adds one endpoint to each ``reg_clk`` to ``clk`` exception in each
mode.

Protocol models
---------------

Two Murphi models, run by ``make model`` with Rumur, check the two places
where a pipeline or a handshake carries state across cycles or clocks. They
run outside CI, each in under five minutes.

The register port model (``murphi/reg_port.m``) takes the four-phase
handshake across ``reg_clk`` and ``clk``, with 2 to 12 ``clk`` edges between
two ``reg_clk`` edges (10 at 1.0 ns, 11.1 on average at 0.9 ns), every synchronizer first stage free to resolve old or
new when its input changed, and each reset asserted and released at any time.
Every high level and every read value carries the tag of its transfer. It
checks that every acknowledge belongs to the requester's current transfer,
that read data comes from that transfer's access and was stable when
captured, that no access uses a command that is changing, that a transfer
completes within a bound after both resets end, and that no deadlock exists.
It models a one-bit register with the address and data folded into one
command, so the register map, the counters and scan are left out. It found
that the command registers must not sample on every ``reg_clk`` edge: after
``rst_n`` has held an access off, ``reg_rst_n`` can let the requester change
its pins one edge before the core makes the access. The command is therefore
taken only on the edge at which the request is first seen. The model also
gave the minimum reset lengths of the interface document: ``reg_rst_n`` five
``reg_clk`` cycles (three suffice when the requester is reset with the port),
``rst_n`` two ``clk`` cycles (the interface asks for four).

The lane pipeline model (``murphi/lane_pipeline.m``) takes one set of two
ways, three flows, a saturating count of two values and an epoch of three
values that advances in any cycle. Postcards arrive in any cycle. A read of a
way written on the same edge returns a flag that is an error when used. The
model follows the design as built: W and H1 merged into the read data in P3,
the P3 bank of per-way results and the pairwise age order, and P4 forwarding
only W with the one-step epoch correction. It is compared, decision by
decision and entry by entry, with a reference that takes each postcard
atomically in order. Every property holds, and every cover is reached: the
P3 merge from W, from W over H1 and from H1 over unknown data, the P4 forward
from W, an epoch step between P3 and P4, and evictions on a tie and after a
wrapped age. It leaves out the 128 sets and the set match, the hash, the
port, queue, bin and records, more than two ways (one pair of the 28 at eight
ways), the lane enable, the reset synchronizer and the 128-epoch alias, and
it checks the evicted entry by its flag and count only. An earlier version of
the model, written before the RTL with three forwarding sources in P4, showed
that a postcard could be accepted from the cycle before the last clear write.
The design accepts postcards only after the clear, which leaves two cycles of
margin.

Each model has broken variants in ``tests/cases/murphi`` (no H1 merge, no W
merge, no W forward, no epoch step, an early accept, ties by way index, command sampled on every edge, short resets,
one acknowledge synchronizer stage), which ``make model-cases`` runs and which
must each fail with the expected message. Each counterexample is also a
testbench case.

Size and area
-------------

The first synthesis (flow run 02, hierarchical, ASAP7 LVT first) gave these
counts, SRAMs included:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - ``lane``, each
     - about 8,740
     - 19,000
   * - ``stream_export``
     - 4,291
     -
   * - ``control_regs``
     - 2,429
     -
   * - ``batch_buffer``
     - 837
     -
   * - ``reg_port``
     - 326
     -
   * - total
     - 25,437
     - 48,000

``WAYS`` is set to 8, the top of its range, which is the setting nearest
48,000 cells. The design is still about half the planned size, so the planned
size is corrected to about 25,000 cells at synthesis and about 27,000 placed.
The lane is smaller than planned because P3 keeps one-bit compare results and
a pairwise age order instead of all ``WAYS`` x 64 bits of read data, and the
pipeline carries only the fields that later stages use. There are 4,250
flip-flops, against 6,300 planned.

Area at this size: standard cells 3,626 um2, with every flip-flop at its scan
cell's area, and 20 SRAMs of 8.36 x 33.6 um, 5,618 um2, 9,244 um2 in all.

Floorplan
---------

The outline is a 4:1 rectangle, long edges east-west, with the egress
pipeline to the north and the telemetry export engine to the south. West to
east there is a strip of 15 um for the register port, control registers,
clock entry and scan ports, then lane 0, the shared column and lane 1, the
mirror image of lane 0.

All 20 SRAMs stand in one row along the north edge: lane 0's eight, the batch
buffer's four and lane 1's eight. They stand in facing pairs, the west one
mirrored (MY) with its pins east and the east one unrotated (R0) with its pins
west, around a pin channel of 8 um. Pairs stand back to back 1.5 um apart. A
pair is 2 x 8.36 + 8 = 24.72 um wide, so the row is 10 x 24.72 + 9 x 1.5 =
260.7 um. SRAMs are never rotated, because their pins are on M4, a horizontal
layer.

At 50% utilization the 9,244 um2 of cells and SRAMs need a core of about
18,500 um2, which at 4:1 is 272 x 68 um. The SRAM row and the west strip need
260.7 + 15 um plus the core margin, so the row sets the outline: the die is
278.64 x 69.66 um and the core 276.48 x 67.5 um (250 rows), at 49.5%
utilization.

This outline, that of releases 1.0 to 1.3, is fixed in ``flow/config.mk``
as ``DIE_AREA`` 0 0 278.640 69.660 and ``CORE_AREA`` 1.080 1.080 277.560
68.580, so that cells added by a later change of the RTL move no pin and
change no abstract. ``flow/floorplan.tcl`` reports the synthesized area
against the fixed core, with each flip-flop at its scan twin's area. It warns
over the 50% target and stops the floorplan more than two points over it,
the floorplan check's band, which on release 1.2's RTL leaves 98.1 um2 to the
target and 471 um2 to the stop. It also stops when the SRAM row and the west
strip no longer fit the core width. The floorplan check compares the die and
core of the floorplan and of the placed design with the fixed figures, to
the database unit.

Below the SRAM row, in a band of about 32 um, the lane logic runs from its
input registers under the lane's postcard pins to the read capture bank and
decision logic at the lane's centre, and on to the record register on the
lane's inner side. In the shared column the buffer write logic sits under the
batch buffer SRAMs, and the output register slice spreads along the south
edge under the export pins. Postcard pins sit on the north edge over their
own lane, on M5 and M7. Export pins sit on the south edge over the middle 60%.
Clock, resets, register port and scan sit on the west edge. No signal pin is
above M7. From release 2.0 every signal pin is fixed where release 1.3's
abstract has it, rectangle for rectangle, before placement, so that a chip
floorplan made for release 1.3 takes release 2.0 as it is; the rules above
describe where those pins were placed in release 1.0.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare cells, so that a late change of
function can be made in the metal layers alone. The gates are the kinds that
the synthesized logic uses most, at the drive strength and flavour that it
uses most. Each cluster holds one or more gate sets and its tie cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In the synthesized netlist
     - In a gate set
     - In the block
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 3,648 (3,386 of this cell)
     - 2
     - 120
   * - 2-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 1,870 (1,825)
     - 2
     - 120
   * - 2-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 524 (428)
     - 1
     - 60
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 65 (56)
     - 1
     - 60
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 91 (82)
     - 1
     - 60
   * - 2-input XNOR
     - ``XNOR2x2_ASAP7_75t_R``
     - 2,315 (1,269)
     - 1
     - 60
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 2,338 (1,977)
     - 1
     - 60
   * - OA211
     - ``OA211x2_ASAP7_75t_R``
     - 1,633 (1,326)
     - 1
     - 60
   * - Buffer
     - ``BUFx4f_ASAP7_75t_R``
     - 1,743 buffers
     - 1
     - 60
   * - Hold cell
     - ``HB4xp67_ASAP7_75t_R``
     - 1,607 after hold repair (release 1.1)
     - 2
     - 120
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 4,226 after the scan swap
     - none
     - 40
   * - Tie low
     - ``TIELOx1_ASAP7_75t_L``
     - one for each 16 tied inputs
     -
     - 120
   * - Tie high
     - ``TIEHIx1_ASAP7_75t_L``
     - one in each cluster
     -
     - 44

The 984 spare cells take 101.4 um2, which is 2.5% of release 1.1's 4,078.6
um2 of standard cells. The AO21 and OA211 join the required kinds because they
are the most used complex gates. An AOI22 or OAI22 with one input of each pair
tied high serves as a further NOR2, and an OA211 or AO21 with a tied input as
an AND2 or OR2.

The clusters follow the density of the logic, not a grid. The scan stage
counts the placed cells on 2.5 um bins and takes cluster centres one at a
time, each where it reaches the most cells not yet reached within 17.5 um, until
every cell is reached. That gave 44 clusters in releases 1.2 and 1.3 and 46
in release 2.0, whose placement is new (971 cells, 100.0 um2), 7.5 um inside
the 25 um rule to allow for the bins and for legalization. Each cluster holds one gate set, and
sets are added to the cluster with the most cells per set until the spares
reach 100 um2. The dense clusters in the lanes and the shared column hold
three or four sets, and the sparse ones among the SRAMs and at the corners one.

Spare flip-flops stand apart from the gate clusters, near the registers of
their clock that are not behind a clock gate, because those registers have the
tree leaves that a spare joins. For each clock the registers are covered as
above, first from sites within 7.5 um of an ungated register and then from
sites within 32.5 um for the registers that the first sites leave out. From
release 2.0, registers that no such site reaches are covered last, from the
sites nearest an ungated register among those that reach them: at 0.9 ns the
placement puts six gated postcard registers of lane 0 in the north-west
corner, about 51 um from the nearest ungated register, and they take one site
35 um from one. That gave 28 sites for ``clk`` and 2 for ``reg_clk`` in
release 1.2, both of the latter in the west strip beside a ``clk`` site. The rest of the 40 flip-flops go two to a
site at most, to the sites with the most registers in reach. Each site belongs
to its nearest gate cluster.

Every input of a spare gate is tied low through a tie cell of its cluster,
with 16 inputs at most on each tie cell, and every output is left open. The
gates, the tie cells and the tie nets are ``dont_touch``. A spare flip-flop has
only its D input tied. Its SI and QN are stitched into the chain of its clock
with the other flip-flops, its SE takes the scan enable net of its nearest
flip-flop, and its clock pin is held off the net while the tree is built. After
the tree it joins a leaf of its own clock's ungated tree, the one whose leaf
buffer is nearest to it among the leaves with room whose buffer lies within
30 um, the distance that every register keeps to its leaf buffer (from release
2.0; releases 1.2 and 1.3 measured 50 um to a leaf's nearest register, and
hung four spares 39 to 69 um from their leaf buffers). A leaf has room when
its latest sink, with 0.2 ps added for each um of wire to the spare, is at
least 10 ps ahead of the tree's latest at the fast corner, when it drives no
more sinks than the fullest leaf, and when it has fewer than three spares.
Where no leaf in reach has room, the spare takes the one that it reaches
earliest. Where no leaf buffer within 30 um can take it, the spare gets a leaf
buffer of its own (``clkbuf_spare_N``, the tree's ``BUFx12``) beside it, fed
from the net above the nearest free leaf's buffer, so that it hangs as that
leaf's sibling; the spare check accepts a leaf that clocks only spares on that
condition alone. The arrivals are
timed again after the spares are hung, and a spare within 3 ps of the tree's
latest moves to its next leaf, so the spares never set the insertion delay
of 200 ps at FF and 350 ps at SS that the integration notes promise. Before the spares are hung, a register that
the tree builder left more than 30 um from its leaf buffer moves to a nearer
leaf of its own tree, since such a register can set the insertion maximum
on its own.

Each spare is legalized with every other cell locked and then fixed where it
lands, and no later repair, resize or buffering step moves it. The scan stage
writes the places to ``build/scan/spares.tsv``, and ``make check-spares``
compares the final layout with that record.

To make a change in the metal layers, you take spares of the kinds that the
new logic needs, free their inputs from the tie nets and wire them and their
outputs into the logic. Take the nearest spare whose use leaves every logic
cell near it within 25 um of another free spare of its kind, so that the
next change finds spares as this one did, and look no farther than 80 um.
The spare check then counts the spares in use apart and holds the free ones
to its rules. A new register uses a spare flip-flop
of its clock. Its clock and its place in the scan chain are already in the
layout, so neither the tree nor the chains change. Hold on a new path is
repaired with the spare hold cells alone, since the base layers cannot take a
new cell.

Power grid
----------

The grid has M1 rails, M7 straps north-south over the whole height, and M6
straps east-west. Straps sit on routing tracks (M6 and M7 pitch 0.064 um).

* M7 straps are 0.544 um wide, the widest entry of the layer's width table,
  in VDD/VSS pairs 2.88 um apart, a pair every 5.76 um. Each strap and its
  spacing covers about 9.5 tracks of 64 in each 5.76 um, which is 24.2% of the
  M7 tracks against the specification's 25%.
* M6 straps are two pairs of 0.16 um every 8.64 um over the logic band, which
  spread the lane centre's current into the neighbouring M7 columns, and one
  pair every 3.84 um over each SRAM, laid over its M4 supply stripes and joined
  to them by via stacks. Together they take 13.7% of the M6 tracks against
  20%.
* M7 joins the rails through via stacks with at least two cuts at every
  level, with a cut pitch on V6 that meets the deck's spacing.
* ``VDD`` and ``VSS`` pins are the M7 strap ends at the north and south
  edges, which are the feed points where the chip's stripes cross the
  neighbours.

The track shares are measured on the final DEF by ``scripts/checks``.

Static IR drop
~~~~~~~~~~~~~~

The drop at the worst place, the lane centre, is the sum of three terms: the
M7 straps from the edge feeds to the centre, the M1 rails between two M7
columns, and the via stacks. The plan took 70 mW (40 mW of logic and 20 SRAMs
at 1.5 mW) and found 17 mV on M7, 4 mV on the rails and 2 mV in the stacks
with M7 pairs every 10 um, over the 21 mV (3% of 0.7 V) allowed. Halving the
M7 pitch to 5.76 um halves the strap current per column and the stack term
and quarters the rail term, which gives about 9 + 1 + 1 = 11 mV at that
power. The design is about half the planned size, so the logic term shrinks
with it. The figure that counts is the sign-off ``ir`` result on the routed
layout, with each SRAM at 1.5 mW (1.67 mW from release 2.0).

The sum left out what sets the drop. Release 1.3's drop map (sign-off ``ir``
of run 21's layout, read node by node with a solve of the same grid that
matched sign-off's 19.3 mV on ``VSS`` and 16.8 mV on ``VDD``) puts the worst
drop on M1, at the ``VSS`` pin of an SRAM clock buffer in the 8 um channel
between two SRAMs, at (214.4, 64.8) um. Rows, and with them their rails and
stacks, stop at the SRAM halos, so a channel rail is fed by one M1-M7 stack at
one end, and the ``VSS`` strap nearest the SRAM lies inside the halo with no
stack at all. The SRAM clock buffers (``BUFx24``) and branches (``BUFx12``)
stood at the far end of such rails, beside the SRAM's clock pins. Of the
19.3 mV, 16.5 mV lie on 4.6 um of 18 nm M1 rail between the buffer and the
stack, 1.5 mV in the stack's cuts, and 1.1 mV on the M7 strap to the north
feeds. The SRAMs' own supply path (their M4 stripes, the M4-M6 stacks, M6
and V6) adds nothing at that node; at the worst SRAM pin it gives about
2.7 mV of 8.8 mV. The sum assumed rails fed from both ends with spread loads;
a channel rail is fed from one end with point loads at its far end. Doubling
the SRAM stacks' cuts or the M6 pairs over the SRAMs moved the worst drop by
0.15 mV at most in the same solve; putting the 40 SRAM clock cells next to
their rails' stacks took it from 21.4 to 13.2 mV, with the SRAMs at 1.67 mW
and the logic's power scaled by 1.11.

From release 2.0 the clock tree script therefore puts each SRAM clock buffer
and branch between a ``VDD`` and a ``VSS`` M7 strap that both have a stack in
its row, at the pair nearest to where it would stand, if that pair lies
within 6 um. On run 25's build C, without that limit, two SRAMs whose clock
pins face a 1.5 um gap took buffers 25 um away, and their clock pins came 10
ps after the 200 ps insertion limit at FF; those two buffers now stay where
they would stand. On release 2.0's layout (run 26) every one of the 40 cells
stands within 5.51 um of where it would, and sign-off ``ir`` gives 2.61%
(18.3 mV on ``VSS``, at ``sram_clock_branch_14``; ``VDD`` 2.13%); build B
of run 25, with every cell moved to a pair however far, gave 1.94%. On
release 2.1's layout (run 30) every cell stands within 4.89 um of where it
would, and sign-off ``ir`` gives 2.96% (20.7 mV on ``VDD``, at
``sram_clock_branch_19``; ``VSS`` 2.53%).

Supply stacks
~~~~~~~~~~~~~

The V2 to V5 cuts of a rail stack stand on every other M3 and M5 track, so
that the M3 pads and the V4 cuts keep the deck's spacing. The V5 cut that
pdngen puts at the middle of a stack need not stand on a V4 landing, so the
grid step replaces the generated V5 cuts outside the SRAMs with the kit's
``VIA56`` on every V4 landing under an M6 shape of the same net, and joins
the M4 pieces of each stack into one bar. The router therefore sees the
final supply shapes, and the ``eco`` stage checks on the routed database that
every stack is still complete.

Routing rules
-------------

Signals route on M2 to M7. The technology LEF that the router reads is the
kit's, cut at M7, with one change: V1 has a cut spacing of 30 nm instead of
18 nm. The kit's deck wants 30 nm corner to corner between two V1 cuts whose
M2 has no 5 nm end-cap (V1.S.3). A V1 cut is as wide as its M2, so its M2 never
extends past the cut's top and bottom edges, and those are the edges that
face a cut on the neighbouring M2 track. The rule therefore applies to every
pair of cuts on neighbouring tracks, whatever their wires, and a cut spacing
in LEF is measured corner to corner, which is the rule itself. Via
definitions with a wider M2 end-cap would not help, because the end-cap lies
on the cut's other two edges.
