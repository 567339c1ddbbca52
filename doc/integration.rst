Integration notes
=================

The chip places four correlators between its eight egress pipelines and the
telemetry export engine. Each block is a hard macro of 278.64 x 69.66 um with
its postcard pins on the north edge, its export pins on the south edge, and
clock, resets, register port and scan on the west edge. Signals use M2 to M7,
and nothing of the block is above M7.

Clocks
------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each
other. Every port budget counts from the mean clock arrival at the block's
port registers, with propagated clocks. The block's timing model therefore
carries the insertion delay from the ``clk`` pin to those registers, and the
chip's clock tree must deliver ``clk`` to the pin early by that delay, as it
does for any hard macro. The limits are 350 ps at the slow corner and 200 ps
at the fast corner. The measured figures are given in the README for the run
that made them.

``make views`` writes the hand-off views from the routed database and its
extracted parasitics: the abstract (``correlator.lef``, nothing above M7) and
a timing model for each corner (``correlator_slow.lib``,
``correlator_fast.lib``), each corner in a session of its own, in
functional mode with ``scan_en`` at 0 and ideal drive on the inputs, so that
the chip's own drivers come on top.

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

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``, and each output drives
5 fF.

Resets and start-up
-------------------

Hold ``rst_n`` low for at least four ``clk`` cycles and ``reg_rst_n`` for at
least five ``reg_clk`` cycles, with both clocks running. After ``rst_n``
rises, send postcards from the 132nd rising edge of ``clk`` on, counting the
first edge after ``rst_n`` rises as edge 1. The interface document gives the
full rules, including what each reset does to a transfer in progress.

Power
-----

``VDD`` (0.7 V) and ``VSS`` are the ends of the M7 straps at the north and
south edges, 0.544 um wide, in pairs every 5.76 um. Connect the chip's grid to
them at both edges. The block's static IR drop limit is 3% of the supply,
measured from its pins. The chip's grid adds its own drop on top, so the chip
budget must leave the block its 3%. Each SRAM is taken at 1.5 mW.

Timing views
------------

The SRAM macro has only a typical timing view. Its arcs are derated by 10% at
every corner, so every figure that rests on an SRAM path is an estimate.
