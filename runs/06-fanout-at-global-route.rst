Run 06: fanout limit at global route
====================================

This run takes run 05's clock tree database through a new route with the
flow of commit 3a3f34e, and runs ``make signoff SIGNOFF_RECORD=--record``.
It fixes run 05's FF slew misses and makes new ones at SS, so it does not
pass. Its record was not kept.

Cause and fix
-------------

Run 05's 25 slew misses at FF were the loads of one 107-load net,
``u_buffer/net5359``, driven by a placement buffer (``BUFx10``) 11 um away
at most. The driver's own slew was 19 ps, and the wire added 110 ps:

::

   106   88.8   19.0   23.8  368.8 ^ u_buffer/place5420/Y (BUFx10_ASAP7_75t_SL)
                331.3  110.1  478.9 ^ u_buffer/_0897_/A2 (AO21x1_ASAP7_75t_R)

The detailed router chains dense loads on M2, and the global route estimate
of such a net kept it under the repair target (30% under the Liberty limit
of 320 ps). Two more nets, of 63 and 64 loads, read over 230 ps. A new hook,
``flow/route_pre_global.tcl``, sets a fanout limit of 40 before global
routing, so that the repair that the flow runs on the global routes splits
such nets.

::

   [INFO RSZ-0035] Found 130 fanout violations.
   [INFO RSZ-0038] Inserted 177 buffers in 136 nets.
   route_post_global: slow setup WNS -0.3 ps TNS -0.3 ps, hold WNS 38.8 ps
   route_post_global: fast setup WNS 218.6 ps TNS 0.0 ps, hold WNS 19.7 ps

Detailed routing took 58 minutes and ended with 0 markers.

Sign-off
--------

::

   FAIL  electrical   11 of 15 items passed
         fail slew/func/SS: 215 pins over; worst u_export/_5701_/A1 0.3685 ns (at most 0.32)
         fail slew/shift/SS: 215 pins over; worst u_export/_5701_/A1 0.3685 ns (at most 0.32)
   SIGNOFF FAIL correlator (not signed off): 28 passed; failed: electrical

Every miss is a load of one of eight new fanout buffers, each an LVT
``BUFx2`` on 40 loads: one in the export slice (``u_export/fanout11928``)
and seven on the ``scan_en`` tree. The buffer alone gave 348 ps at SS.
repair_design does not look again at the nets that it has just made: a second
pass of it on this netlist, with placement estimates, found 54 slew misses
and resized those buffers to ``BUFx3``. SLVT in place of LVT, which keeps the
wires, left 13 pins up to 2.6 ps over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Slew misses, FF / SS
     - 25 / 0 (331.2 ps)
     - 0 / 215 (368.5 ps)
   * - Setup WNS, func SS / TT / FF
     - +36.9 / +167.3 / +237.9 ps
     - +28.7 / +168.3 / +239.2 ps
   * - Hold WNS, FF
     - +8.1 ps
     - +8.9 ps
   * - IR drop
     - 2.77%
     - 2.77%
   * - Cell area, utilization
     - 4,321 um2, 53.8%
     - 4,331 um2, 53.9%

Every other check passed, drc among them on the run's 40 windows.

What failed or went unchecked
-----------------------------

- Electrical, slew at SS (above). The fix, the split before global route with
  a second repair pass, is run 07.
- The own checks of this ``make signoff`` did not run: the target was stopped
  when its own checks began a route of their own, because run 07's route had
  already removed the route stage's stamp. Run 07 was started again.
- ``runs/signoff.csv`` was restored to run 05's figures.
