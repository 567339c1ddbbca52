Interface
=========

The correlator sits between two egress pipelines, which send it postcards on
its north edge, and the telemetry export engine, which takes its records on
the south edge. You configure it and read its counters over a 32-bit register
port on the west edge. This page gives what you see at every port and
register, in enough detail to build a model of the block from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.11 GHz (0.9 ns) from release 2.0; 1.0 GHz in releases
       1.0 to 1.3. Every port behaves alike, cycle for cycle, at either grade.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``reg_clk``
     - in
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - async
     - Register port reset, active low.
   * - ``postcard0_valid``, ``postcard1_valid``
     - in
     - ``clk``
     - A postcard is on the lane's data bus in this cycle.
   * - ``postcard0_data[223:0]``, ``postcard1_data[223:0]``
     - in
     - ``clk``
     - Postcard, see `Postcard format`_.
   * - ``export_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid.
   * - ``export_tready``
     - in
     - ``clk``
     - AXI4-Stream ready.
   * - ``export_tdata[511:0]``
     - out
     - ``clk``
     - Four records per beat, record *i* in bits ``128*i+127`` to ``128*i``.
   * - ``export_tkeep[63:0]``
     - out
     - ``clk``
     - Sixteen bits per record, all set for a record that is present.
   * - ``export_tlast``
     - out
     - ``clk``
     - Last beat of a batch.
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Request of the four-phase handshake.
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Acknowledge of the four-phase handshake.
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains. Chains 0 to 6 are clocked by ``clk``, chain 7 by
       ``reg_clk``. In the RTL ``scan_out`` is driven low.
   * - ``VDD``, ``VSS``
     - supply
     -
     - 0.7 V and ground, on M7 at the north and south edges.

Postcards
---------

A lane takes one postcard in every cycle in which its ``postcardN_valid`` is
high. There is no ready signal, so every postcard that meets the conditions
below is processed, at two postcards per cycle in total. A postcard is
accepted when its valid is high, its lane is enabled in ``CONTROL``, and the
core is neither in reset nor clearing its tables. A postcard that is not
accepted is ignored and leaves no trace.

Postcard format
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[223:120]``
     - Flow key, 104 bits
   * - ``[119:72]``
     - Ingress timestamp
   * - ``[71:24]``
     - Egress timestamp
   * - ``[23:8]``
     - Egress port
   * - ``[7:0]``
     - Egress queue

The timestamps are the low 48 bits of the 802.1AS (gPTP) network time in
nanoseconds, as described in the thesis on synchronized real-time control over
TSN, section 2.4. They wrap every 2^48 ns, so the latency is taken modulo
2^48.

Processing
~~~~~~~~~~

For each accepted postcard the lane computes:

Hash
   The CRC-32 of IEEE 802.3 over the flow key, taken as thirteen bytes with
   ``key[103:96]`` first, with the usual reflected input and output, initial
   value ``0xFFFFFFFF`` and final inversion (the CRC of the ASCII string
   ``123456789`` is ``0xCBF43926``). The set index is ``crc[6:0]`` and the
   signature ``crc[31:16]``.

Latency bin
   L = (egress - ingress) mod 2^48. The bin is 0 for L = 0, and otherwise
   1 + 4e + m, where e is the position of the leading one of L (0 to 47) and
   m = ((4L) >> e) & 3, the two bits below the leading one with zeros shifted
   in below bit 0. Bins run from 0 to 192.

Lookup
   The lane's table has 128 sets of ``WAYS`` entries (8 in this build).
   A hit is a valid entry of the set with the postcard's signature. If two
   entries were to match, the lowest way is taken.

The entry holds a valid bit, the signature, the reported bin, the egress port
and queue, an 8-bit saturating count and a 7-bit age. The reported bin is the
bin of the flow's last record. It is compared with every postcard, so a slow
drift is reported once it has moved by the threshold.

On a hit, the count is incremented (it stays at 255 once there), and the port,
queue and age are written. Then:

* If the port or the queue differs from the entry's, a PATH record is emitted
  and the reported bin becomes the new bin.
* Otherwise, if ``THRESHOLD`` is not 0 and the new bin differs from the
  reported bin by ``THRESHOLD`` or more, a BIN record is emitted and the
  reported bin becomes the new bin.
* Otherwise no record is emitted and the reported bin is kept.

On a miss, a way is chosen and written with a new entry (valid, signature,
reported bin = new bin, port, queue, count 1, age = epoch), and a NEW record is
emitted:

* The lowest invalid way is taken, if there is one.
* Otherwise the way whose age is oldest, ``(epoch - age) mod 128`` largest, is
  taken. Among ways of equal distance, the first one at or above the lane's
  start way is taken, counting upward and wrapping from ``WAYS - 1`` to 0.
* The start way is 0 after reset and advances by one, wrapping, on every miss.
* If a valid entry was replaced, the record has its eviction flag set and its
  auxiliary field holds that entry's count.

Age and epoch
~~~~~~~~~~~~~

The epoch is a 7-bit counter, advanced by a prescaler that counts core cycles.
Both are 0 after reset. The epoch advances at the end of every cycle in which
the low k bits of the prescaler are all ones, where k is ``EPOCH_SHIFT``
(k = 0 advances it every cycle). A postcard uses the epoch of its decision
cycle (see `Timing of a postcard`_) both as its age and to compute the
distances. An entry that has been idle for 128 epochs or more looks as new as
one written in the current epoch, because ages alias modulo 128. Set k so that
128 x 2^k cycles exceed the longest idle time that an entry should survive.
For example, with ``clk`` at 0.9 ns, k = 20 gives about 0.94 ms per epoch and
121 ms before aliasing, and the useful range is 10 to 31.

Records
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:24]``
     - Flow key
   * - ``[23:16]``
     - New bin
   * - ``[15:8]``
     - Auxiliary: the reported bin before the record (BIN, PATH); the evicted
       entry's count (NEW with eviction); 0 (NEW without eviction)
   * - ``[7:6]``
     - Kind: 1 NEW, 2 BIN, 3 PATH
   * - ``[5]``
     - Lane
   * - ``[4]``
     - Eviction flag (NEW only)
   * - ``[3:0]``
     - 0

A postcard emits at most one record.

Timing of a postcard
~~~~~~~~~~~~~~~~~~~~

Count the rising edge of ``clk`` at which a postcard is sampled as edge n.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - n
     - Postcard sampled into the input register
   * - n+2
     - Table set read
   * - n+4
     - Decision registered; the cycle ending at this edge is the decision
       cycle, whose epoch and ``THRESHOLD`` the postcard uses
   * - n+5
     - Table entry written
   * - n+6
     - Record enters the batch buffer or is dropped; the cycle ending at this
       edge decides, with whether that cycle issues a read (see `Batch buffer
       and export`_)

A postcard sees every update of an older postcard on its own lane, including
the one made by the postcard sampled one edge earlier. From the cycle in which
a postcard is on the pins to its table write is six cycles.

Batch buffer and export
-----------------------

Records of both lanes collect in a shared buffer of 256 records and leave in
the order in which they entered. When both lanes emit a record in one cycle,
lane 0's enters first. Each beat carries four records, record 0 in
``tdata[127:0]``. Beats follow the AXI4-Stream rules: once ``export_tvalid``
is high, it stays high and ``tdata``, ``tkeep`` and ``tlast`` stay unchanged
until a cycle in which ``export_tready`` is also high. The export drains at most
two records per cycle, which equals the largest fill rate.

A read of up to two records is issued in every cycle in which the buffer
holds a record and no beat waits at the cycle's end, that is, with
``export_tready`` high or ``export_tvalid`` low. The export never waits for
``export_tready`` to offer a beat. A record that finds the buffer full is
dropped and counted in its lane's ``DROPS`` counter. The buffer counts as full
for a record when it holds 254 records or more, unless a read is issued in the
same cycle, in which case the two reserve slots can be used. A record is
therefore dropped only in a cycle in which a beat waits with ``export_tready``
low. When two records arrive and only one slot is free, lane 0's record is
kept.

Records held means records accepted into the buffer and not yet loaded into
a beat. A full beat is formed as soon as four records have been read.
``export_tvalid`` of a full beat rises at most two edges after the later of
the edge at which its fourth record enters the buffer and the edge at which
the previous beat is accepted. A beat is partial (fewer than four records,
``tkeep`` set only for records 0 to n-1) only when one to three records have
been held for ``FLUSH_TIME`` consecutive cycles since the last partial beat,
which makes it due. A due partial beat is formed at the end of the first cycle
in which no held record is in the SRAMs and no beat waits at the cycle's end,
so its ``export_tvalid`` rises at most two edges after the latest of the edge
at which it falls due, the edge at which its last record enters the buffer and
the edge at which the previous beat is accepted. ``tlast`` is
set on a beat that is partial, on a full beat that takes the last records
held when it is formed (a record that enters the buffer at the edge that loads
the beat is not yet held), and on every beat numbered ``BATCH_BEATS`` or more
since the last ``tlast``, so a value lowered to or below the beats already
sent ends the batch on the next beat. ``tdata`` of an absent record is
undefined.

A record of a postcard sampled at edge n is on ``export_tdata`` from edge n+8
at the earliest, when it completes a beat. A record that is held alone leaves
after the flush time.

Register port
-------------

Handshake
~~~~~~~~~

Transfers use a four-phase handshake, in this order:

1. You raise ``reg_req``, with ``reg_addr``, ``reg_write`` and (for a write)
   ``reg_wdata`` stable.
2. The block raises ``reg_ack``. After a read, ``reg_rdata`` holds the data
   while ``reg_ack`` is high. After a write, ``reg_rdata`` is undefined.
3. You drop ``reg_req``. Address and data may change from here on.
4. The block drops ``reg_ack``. You can then start the next transfer.

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled on
``reg_clk``, and ``reg_ack`` and ``reg_rdata`` change on it. Address, data and
the write flag are taken on the ``reg_clk`` edge at which ``reg_req`` is first
seen high, and held until the next request. The request
crosses into the ``clk`` domain through a two-stage synchronizer, the access
is made there in one ``clk`` cycle, and the acknowledge crosses back through
another. A transfer takes about five ``reg_clk`` cycles from request to
acknowledge.

Every address is acknowledged. A read of an unused address returns 0, and a
write to an unused or read-only address is ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C544302
     - Block identifier.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000003
     - ``[0]`` lane 0 enable, ``[1]`` lane 1 enable.
   * - 0x02
     - ``THRESHOLD``
     - RW
     - 0x00000004
     - ``[7:0]`` bin threshold for BIN records; 0 disables them.
   * - 0x03
     - ``EPOCH_SHIFT``
     - RW
     - 0x00000014
     - ``[4:0]`` k, the epoch advances every 2^k cycles.
   * - 0x04
     - ``FLUSH_TIME``
     - RW
     - 0x00000040
     - ``[15:0]`` cycles before a partial beat leaves; 0 acts as 1.
   * - 0x05
     - ``BATCH_BEATS``
     - RW
     - 0x00000010
     - ``[7:0]`` beats per batch; 0 acts as 256.
   * - 0x06
     - ``STATUS``
     - RO, W1C
     - 
     - ``[0]`` tables clearing (either lane), ``[1]`` DROPPED, a record was
       dropped since the bit was last cleared (0 after reset, write 1 to
       clear), ``[24:16]`` records in the buffer SRAMs (0 to 254), not
       counting those already read for a beat.
   * - 0x07
     - ``EPOCH``
     - RO
     - 0x00000000
     - ``[6:0]`` current epoch.
   * - 0x10
     - ``LANE0_POSTCARDS``
     - RC
     - 0
     - Postcards accepted on lane 0.
   * - 0x11
     - ``LANE0_RECORDS``
     - RC
     - 0
     - Records emitted by lane 0, dropped ones included.
   * - 0x12
     - ``LANE0_DROPS``
     - RC
     - 0
     - Records of lane 0 dropped at a full buffer.
   * - 0x13
     - ``LANE0_EVICTIONS``
     - RC
     - 0
     - NEW records of lane 0 that evicted a valid entry.
   * - 0x18 to 0x1B
     - ``LANE1_...``
     - RC
     - 0
     - The same for lane 1.
   * - 0x20
     - ``EXPORT_BEATS``
     - RC
     - 0
     - Beats accepted on the export.
   * - 0x21
     - ``EXPORT_RECORDS``
     - RC
     - 0
     - Records accepted on the export.

Bits outside a register's fields read as 0, and writes to them are ignored.

Releases up to 1.2 read ``ID`` as 0x4C544301 and ``STATUS[1]`` as 0.

RC counters are 32 bits wide and wrap. A write of any data clears the counter.
A read leaves the counter unchanged. Every counter counts one edge after its
event: for a postcard sampled at edge n, ``POSTCARDS`` at edge n+1, after the
input register, ``RECORDS`` and ``EVICTIONS`` at edge n+5, after the decision,
and ``DROPS`` at edge n+7, after the drop; ``EXPORT_BEATS`` and
``EXPORT_RECORDS`` at the edge after the one that accepts the beat.

DROPPED tells you whether any record was dropped since you last looked,
without reading both ``DROPS`` counters. It becomes 1 at the edge at which
either lane's ``DROPS`` counter counts, and stays 1 until you write
``STATUS`` with data bit 1 set. A write with bit 1 clear leaves it as it is.
Every other ``STATUS`` bit is read-only, and a write to ``STATUS`` changes
nothing else.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter increments in the cycle in which it is read
     - The read returns the value before the increment.
   * - A counter increments in the cycle in which it is cleared
     - The counter holds that cycle's increment (1 for a lane counter, 1 to
       4 for ``EXPORT_RECORDS``).
   * - ``THRESHOLD`` is written while postcards flow
     - Each postcard uses the value of its decision cycle. Postcards sampled
       before ``reg_req`` rises use the old value, those sampled after
       ``reg_ack`` rises the new one, and those in between either.
   * - ``CONTROL`` is written while postcards flow
     - The same rule at the input register: a postcard in between is either
       accepted or ignored.
   * - ``EPOCH_SHIFT`` is written
     - The epoch next advances at the end of the first cycle in which the
       prescaler's low k bits, with the new k, are all ones.
   * - A record arrives at a full buffer in the cycle a read is issued
     - It uses a reserve slot and is kept.
   * - ``FLUSH_TIME`` or ``BATCH_BEATS`` is written while records are held
     - A beat loaded at the edge that ends the access cycle uses the old
       value, and every later beat the new one.
   * - A ``DROPS`` counter counts in the cycle in which DROPPED is cleared
     - DROPPED stays 1, as the counter keeps that cycle's increment.
   * - ``STATUS`` is read in the cycle in which DROPPED becomes 1
     - The read returns DROPPED as 0. The read data is captured from the
       registers on the edge that ends the access cycle, which is the edge
       that sets DROPPED, as for a counter that increments while it is
       read. The next read returns 1.
   * - ``STATUS`` is written while ``rst_n`` is low
     - No effect. An access made before the reset is undone by it, and one
       requested during the reset is made after it, while the tables clear
       and no record can be dropped. DROPPED reads 0 after the reset.

Resets
------

Both resets are asynchronous at the pins and active low. Each is synchronized
by two flip-flops into every clock domain that it resets, and every reset
inside the block is synchronous.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Reset
     - Minimum low
     - What it does
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Resets the lanes, the batch buffer, the export and the registers and
       counters behind the register port, to the values above, and clears
       DROPPED. Records in flight or in the buffer are lost, and
       ``export_tvalid`` falls within three ``clk`` cycles, even on a beat
       that has not been accepted. After the reset the tables are cleared
       (see below). The register port is not reset: a transfer whose access
       was made completes with its data, no new access is made while the
       reset is asserted, and a request raised during it is served once it
       ends. The table clear does not hold the register port.
   * - ``reg_rst_n`` alone
     - 5 ``reg_clk`` cycles
     - Resets the register port in both clock domains. ``reg_ack`` is low
       from the third ``reg_clk`` edge after ``reg_rst_n`` falls until a
       new transfer is acknowledged. A transfer in progress is abandoned,
       and the requester is expected to be reset with it. A write whose
       access was already made stays made, and may be made again if
       ``reg_req`` is still high after the reset. If an acknowledge was
       already on its way, ``reg_ack`` can rise and stay high until the
       third ``reg_clk`` edge after ``reg_rst_n`` falls, with the correct
       read data, because the read data register is loaded only by an access
       and is never reset.
       A requester that is not reset with the port can therefore see
       ``reg_ack`` rise and fall while its ``reg_req`` is still high, and
       then a second acknowledge for the same request. Every acknowledge
       carries the data of an access made for the current request.
       A write of ``STATUS`` made again clears DROPPED again, together with
       any drop since the first access. Registers, counters, DROPPED,
       postcards and the export are not affected.
   * - both
     - both of the above
     - Each does what it does alone, in any order and overlap.

Table clear and first postcard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the synchronized ``rst_n`` is released, each lane writes all 128 sets
invalid, one per cycle, starting at set 0. These 128 cycles count as part of
the reset: postcards are ignored and ``STATUS[0]`` reads 1.

Count the rising edges of ``clk`` from the first one after ``rst_n`` rises, as
edge 1. A postcard sampled at edge 132 or later is accepted. A postcard sampled
at edge 131 may be accepted or ignored, because the synchronizer can capture
the rising edge of ``rst_n`` at edge 1 or, when ``rst_n`` rises inside its
setup window, at edge 2. A postcard sampled at edge 130 or earlier is ignored.
The epoch prescaler starts counting at the same time as the clear, so the
epoch first advances 2^k cycles after it.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_req`` may rise at any time after ``reg_rst_n`` rises. A request that is
already high, or that rises while the register port is still in reset, is
served once the reset has been released in both domains, at the latest three
``reg_clk`` edges after ``reg_rst_n`` rises. Without a reset, ``reg_ack``
rises within seven ``reg_clk`` cycles of ``reg_req``. After ``rst_n`` rises, a register
access is made from the third ``clk`` edge on, while the tables are still
clearing.
