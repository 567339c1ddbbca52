Integration notes
=================

The chip places four correlators between its eight egress pipelines and the
telemetry export engine. Each block is a hard macro of 278.64 x 69.66 um with
its postcard pins on the north edge, its export pins on the south edge, and
clock, resets, register port and scan on the west edge. Signals use M2 to M7,
and nothing of the block is above M7.

The figures in these notes come from run 30 (``runs/30-release-2.1.rst``),
the layout of release 2.1, unless a table names another source. The figures
of releases 1.0 to 2.0 are in these notes at their tags.

Pins
----

Signal pins are placed on M4 and M6 on the west edge and on M5 and M7 on the
north and south edges, each 0.084 um (M4, M5) or 0.069 um (M6, M7) deep from
the outline. The abstract gives every pin's exact rectangle.

.. include:: pin_map.rst

Clocks
------

``clk`` runs at 1.11 GHz (0.9 ns) from release 2.0, and at 1.0 GHz in
releases 1.0 to 1.3; ``reg_clk`` runs at 100 MHz, asynchronous to ``clk``. Every port budget counts from the mean clock arrival at the block's
port registers, with propagated clocks. The block's timing models therefore
carry the insertion delay from the ``clk`` pin to those registers, and the
chip's clock tree must deliver ``clk`` to the pin early by that delay, as it
does for any hard macro. The limits are 350 ps at the slow corner and 200 ps
at the fast corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the port registers, SS
     - Mean arrival at the port registers, FF
     - Largest insertion delay, SS / FF
   * - ``clk``
     - 250.7 ps (245.2 ps in release 2.0)
     - 164.5 ps (161.3 ps)
     - 298.4 / 197.6 ps (288.1 / 199.7 ps)
   * - ``reg_clk``
     - 113.2 ps (113.1 ps)
     - 71.1 ps (71.0 ps)
     - 123.7 / 76.4 ps (123.7 / 76.5 ps)

The mean arrivals are those that ``make views`` reports while it writes the
SDC (``write_sdc_view``), and the largest insertion delays come from the
clock tree check over every sink, the SRAM clock pins included. The
fast corner's 197.6 ps leaves 2.4 ps under the 200 ps limit; the chip can
count on 200 ps, not on less.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - postcards, input
     - 400 ps (max), 0 ps (min)
   * - ``export_tready``, input
     - 450 ps (max), 0 ps (min)
   * - ``export_t*``, outputs
     - 450 ps (max), 0 ps (min)
   * - register port, both ways, on ``reg_clk``
     - 4 ns (max), 0 ns (min)
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]`` in functional mode
     - 270 ps (max), 0 ps (min) on ``clk``, 30% of its period (300 ps in
       releases 1.0 to 1.3)
   * - ``scan_in[7]``, ``scan_out[7]`` in functional mode
     - 3 ns (max), 0 ns (min) on ``reg_clk``

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``, and each output drives
5 fF.

Views
-----

``make views`` writes every view from the final database and its extracted
parasitics into ``build/views``. The abstract and the four timing models are
also committed in ``views/``, and sign-off holds the committed copies equal to
the ones just built. The committed views come from run 30's layout,
release 2.1, which the clean rebuild of run 31 wrote again byte for byte; the
abstract is byte for byte that of releases 1.2 to 2.0. The
views of releases 1.0 to 2.0 are those of their tags.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``correlator.gds``
     - the final stage (KLayout stream-out of the routed database)
   * - Abstract
     - ``correlator.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, slow-corner session
   * - Timing models, SS
     - ``correlator_slow.lib`` (late), ``correlator_slow_early.lib`` (early)
     - ``write_timing_model``, then calibration (below)
   * - Timing models, FF
     - ``correlator_fast.lib`` (late), ``correlator_fast_early.lib`` (early)
     - ``write_timing_model``, then calibration (below)
   * - Netlist
     - ``correlator.v``
     - the final stage
   * - Parasitics
     - ``correlator_slow.spef``, ``correlator_fast.spef``
     - OpenRCX in the final stage. The kit has one set of extraction rules, so
       both files hold the same extraction.
   * - Constraints
     - ``correlator_func.sdc``, ``correlator_shift.sdc``
     - OpenSTA ``write_sdc`` after the mode's SDC is read on the routed block

The handed-off SDC names the register whose clock arrival is nearest the mean
as ``-reference_pin`` of each port budget, so it needs no file of the project
to be read.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session with its own corner alone, in
functional mode with propagated clocks, ``scan_en`` at 0, and no driving
cell or load on the ports, so that the chip's own drivers and loads come on
top. ``write_timing_model`` leaves out the block's derates (5% OCV on cells
and nets, 10% on the SRAM), gives each output one clock-to-output arc from
the max arrivals, and gives setup and hold as single values that do not
follow the input slew. ``make views`` therefore calibrates each model
against the block. It times each port in the block and through the model in
a small top with the budgets above, with five RVT drivers on the data inputs
(``INVx1``, ``BUFx3``, ``BUFx4``, ``BUFx6f`` and ``BUFx12f``) and seven
loads from 1.44 to 92.16 fF on the outputs. Each pin's setup and hold become
tables over the slew at the pin, with one point for each driver, and each
point is set so that the top times the pin as the block does with that
driver. In the same way, each clock-to-output table gets one point for each
load. The late model takes the max clock-to-output and the early model the
min one. Both carry the same setup and hold tables.

The models give ``VDD`` and ``VSS`` as supply pins (``pg_pin`` of type
``primary_power`` and ``primary_ground``) with the voltage of the standard
cells at the corner, 0.63 V at SS and 0.77 V at FF, so that your flow
connects them as it does for any macro.

When you time the block through its models:

- read the late model with ``read_liberty -max`` and the early one with
  ``-min`` for each corner,
- set the model cell's own cell delay derate to 1.0, early and late, because
  the block's OCV is already in the model,
- give ``scan_en`` the value 0, as the models are written in functional mode.

``make check-models`` times the top through each model pair and compares it
with the block's own timing of the same port paths. It does so with
``BUFx2``, ``BUFx4`` and ``BUFx8`` drivers on the data inputs and with 2, 5
and 15 fF on the outputs. Apart from the ``BUFx4``, the calibration uses none
of these. It also drives the clock pins with a ``BUFx2`` and with a ``BUFx8``
in place of the ``BUFx4``, and then takes the top's budgets from the block's
clock arrivals under the same driver. The check fails if a model is more
than 3 ps optimistic in any port group under any of these conditions, or if
a model lacks the supply pins. The tables below give the model's slack minus
the block's for each group on the layout of release 2.1 (run 30), so a
positive value is optimistic; ``make check-models`` writes them
(``doc/model_tables.rst`` is its ``models.rst`` under a comment that says
so).

The models follow the slew of the data pins but not that of the clock pins,
which the calibration drives with the ``BUFx4`` alone. A clock pin slew away
from the ``BUFx4``'s (47.3 ps on ``clk`` at SS, 21.8 ps at FF, run 07)
therefore costs accuracy, up to 2.6 ps with a ``BUFx2`` on release 2.1's
layout (2.5 ps on release 2.0's), as the last table gives. Keep the slew at
the clock pins near the ``BUFx4``'s, or allow a margin of that size.

.. include:: model_tables.rst

Before this calibration, each pin took one shift at the ``BUFx4`` and 5 fF.
On run 07's layout those models were up to 3.5 ps optimistic in the postcard
setup with the ``BUFx2`` at SS, and up to 2.0 ps in the export outputs' max
with 15 fF at SS. The reset pins' arcs are left as written, because the
resets are bounded by ``set_max_delay`` inside the block and are not timed at
the top.

Power
-----

``VDD`` (0.7 V) and ``VSS`` are the ends of the M7 straps at the north and
south edges, 0.544 um wide, in pairs every 5.76 um. Connect the chip's grid to
them at both edges. The block's static IR drop limit is 3% of the supply,
measured from its pins. The chip's grid adds its own drop on top, so the chip
budget must leave the block its 3%. Each SRAM is taken at 1.67 mW from release
2.0, its 1.5 mW at 1.0 ns scaled with the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop, from the pins, SRAMs at 1.67 mW
     - 2.96% (20.7 mV on ``VDD``; release 2.0: 2.61%; release 1.3: 2.76%
       with the SRAMs at 1.5 mW)
   * - Power on the workload, TT, ``clk`` at 0.9 ns
     - 52.8 mW (SRAMs 33.8 mW, clock 6.1 mW, leakage 0.09 mW; release 2.0:
       52.7 mW; release 1.3 at 1.0 ns: 47.6 mW, SRAMs 30.4 mW, clock 5.4 mW)

Resets and start-up
-------------------

Hold ``rst_n`` low for at least four ``clk`` cycles and ``reg_rst_n`` for at
least five ``reg_clk`` cycles, with both clocks running. After ``rst_n``
rises, send postcards from the 132nd rising edge of ``clk`` on, counting the
first edge after ``rst_n`` rises as edge 1. The interface document gives the
full rules, including what each reset does to a transfer in progress.

Both resets pass through two-flop synchronizers inside the block, so they can
be driven asynchronously. They are timed inside the block with a 500 ps bound
from the pin and are not part of the timing models' calibrated arcs.

Scan
----

Every flip-flop is a scan flip-flop, the 40 spare flip-flops included. The
eight chains below are stitched by location and reordered by clock-tree leaf
after the tree. ``SDFH`` has only
QN, so a chain inverts once for each flip-flop, and a chain of odd length
inverts its data.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
     - Data out
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 602
     - as shifted in
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 601
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 601
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 601
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 602
     - as shifted in
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 602
     - as shifted in
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 601
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 65
     - inverted

To shift, hold ``scan_en`` at 1 and run both clocks at 10 ns or slower. In
that mode (``shift``) the block has +180.9 ps of setup slack at SS and
+10.4 ps of hold slack at FF (sign-off, run 30). ``scan_en`` is also the
test enable of every clock gate, so the gated branches clock while it is high.
In functional operation ``scan_en`` must be held at 0. It is timed against
``clk`` with the 270 ps budget above, and reaches the ``reg_clk`` registers
under the crossing bound of the specification.

SRAM timing
-----------

The SRAM macro has only a typical timing view. Its arcs are derated by 10% at
every corner, so every figure that rests on an SRAM path is an estimate. This
covers the block's worst setup path through the SRAM read data and every port
group whose paths reach an SRAM, and therefore also the timing models.

Changes by release
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - What changes for the chip
   * - 2.1
     - The export offers a beat without waiting for ``export_tready``, as
       the AXI4-Stream rules require: the batch buffer reads in every cycle
       in which no beat waits (``export_tready`` high or ``export_tvalid``
       low), where release 2.0 read only with ``export_tready`` high and so
       gave a receiver that waits for ``export_tvalid`` no beat. A record
       now drops only in a cycle in which a beat waits with
       ``export_tready`` low (interface, Batch buffer and export, with the
       longest wait of a full and of a due partial beat). Port budgets,
       outline, every pin and the power pins are release 2.0's, and the
       abstract is byte for byte release 2.0's. The block is built on every
       layer again, so the spare cells (984, 101.4 um2) and the timing
       models are new; the scan chains' lengths and inversions are release
       2.0's. Against release 2.0's the models moved by up to 189 ps at SS
       and 89 ps at FF in a setup or hold table, and up to 58 ps at SS and
       28 ps at FF in a clock-to-output table (``make model-shift
       MODEL_SHIFT_BEFORE=v2.0``, run 30): read release 2.1's models.
       Release 2.1 is signed off (run 30).
   * - 2.0
     - ``clk`` at 0.9 ns (1.11 GHz), with release 1.3's function cycle for
       cycle (the locked bench and reference model of release 1.3 pass
       unchanged). The port budgets of the functional interfaces stay as
       above; the scan ports' functional budgets are 270 ps, 30% of the
       period. Each SRAM is taken at 1.67 mW. Outline, every signal pin's
       layer and rectangle and the power pins are release 1.3's: the flow
       fixes each pin where release 1.3's abstract has it, ``make
       abstract-compare`` fails on any difference, and the abstract is byte
       for byte release 1.3's. The block is built on every layer again, so
       the spare cells (971, 100.0 um2), the scan chains' order and the
       timing models are new. Against release 1.3's the models moved by up
       to 174 ps at SS and 81 ps at FF in a setup or hold table, and up to
       71 ps at SS and 41 ps at FF in a clock-to-output table (``make
       model-shift MODEL_SHIFT_BEFORE=v1.3``, run 26), since the period,
       the placement and the paths changed: read release 2.0's models, not
       release 1.3's. Release 2.0 is signed off (runs 26 to 28). Its export
       waits for ``export_tready`` before it offers a beat (mended in
       release 2.1).
   * - 1.3
     - ``STATUS[1]`` is ``DROPPED``: it is set when either lane's ``DROPS``
       counter counts, cleared by a write of ``STATUS`` with data bit 1
       set, and 0 after ``rst_n`` (interface, register map). ``ID`` reads
       0x4C544302. The change is made in the metal layers on release 1.2's
       base layers, with 19 of its spare cells, so pins, outline, abstract
       and the scan chains are release 1.2's. The timing models are written
       again from the changed layout and checked as above; against release
       1.2 they moved by at most 3.1 ps at SS (the clock-to-output of
       ``reg_rdata[29]``) and 1.5 ps at FF (``make model-shift``, run 21).
       Release 1.3 is signed off (runs 21 to 23). Its sign-off figures
       are release 1.2's but for the hold slack at FF, +10.6 ps in place
       of +10.5 ps, and the setup slack of ``shift`` at SS, +184.4 ps in
       place of +184.5 ps.
   * - 1.2
     - 984 spare cells (101.4 um2, 40 of them scan flip-flops) in 44
       clusters, for later changes made in the metal layers alone. Function,
       register map, ``ID``, pins, outline and the abstract are those of
       release 1.1. The timing models are written again from the new layout
       and checked as above (``make model-shift`` against release 1.1: up to
       +36.6 ps on a clock-to-output arc and +72.7 ps on one postcard
       input's hold constraint at FF, 162.2 ps at SS, where the hold repair
       of the two layouts differs). The scan chains take the spare
       flip-flops, so their lengths and inversions change (table above), and
       scan patterns must be generated again.
   * - 1.1
     - Fewer hold buffers and less area than release 1.0, with the same
       function, pins and outline.
