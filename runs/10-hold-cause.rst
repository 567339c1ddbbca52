Run 10: what the hold buffers of run 07 are for
===============================================

Release 1.0 (run 07) signed off with 5,998 hold buffers among 34,386 cells.
This run asks how much delay each endpoint behind them needs without the
repair margin, where that need comes from, and how far the slack moves from
the stages where the flow repairs hold to the final layout. No design or
flow input changed; the layout is run 07's, and the scripts are those of
commit f4b7e39.

The new check ``scripts/checks/hold_need.tcl`` (``make hold-need``) takes
the classes of ``make hold-buffers`` and times, at FF with the sign-off
SDC, the worst min path through the hold buffers to each endpoint. Scan
links are timed in ``shift`` where that mode clocks both ends and in
``func`` otherwise (see the end of this record), the other endpoints in
``func``. The
delay of the hold buffer stages on that path (cell and input wire) comes off
the slack, and the rest is split into launch, logic, skew with CRPR credit,
library hold and the 8 ps uncertainty. The same endpoints are timed on
``4_cts.odb`` with placement parasitics and the clock wire estimate of
``flow/cts_wire_rc.tcl``, and on ``5_1_grt.odb`` with parasitics from the
global route guides that the database holds. After an estimate the SDC is
read again on wires, so that the port budgets follow the estimated tree as
in the flow; the stage slacks then agree with the flow's log:

::

   hold_need: cts func: hold WNS 19.37 ps over 14844 endpoints       (flow: 19.2 ps)
   hold_need: grt func: hold WNS 19.24 ps over 14844 endpoints       (flow: 19.2 ps)
   hold_need: final func: hold WNS 10.39 ps over 14844 endpoints     (sign-off: +10.4 ps)
   hold_need: scan links timed in shift 205, in func 2808 (no clock through the clock gates in shift)

The command for run 07's databases::

   make hold-need CHECKS_CTS_ODB=<run 07>/backend/4_cts.odb CHECKS_GRT_ODB=<run 07>/backend/5_1_grt.odb \
     CHECKS_SCAN_CHAINS=<run 07>/scan/chains_cts.txt

It took 4 min 13 s, of which ``hold-buffers`` took 1 min and the six
timing runs (three stages, two modes, three at a time on one thread each)
the rest. ``runs/10-hold-cause.txt`` is the summary it wrote; the TSV per
endpoint stays in ``build/timing/hold_need``.

Need by class
-------------

An endpoint belongs to the class of the first hold buffer on its path. The
endpoints include those reached through logic from a hold buffer, many SRAM
pins among them, and many of these are far from any need. Need is the
target minus the slack without the hold buffers, where that is positive;
the means are over every endpoint of the class (ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Need at 0: endpoints, mean, max
     - Need at +10: endpoints, mean, max
     - Under +20 without buffers
   * - port_input
     - 510
     - 1,700
     - 481, 23.6, 38.9
     - 483, 33.1, 48.9
     - 484
   * - scan_shift
     - 1,926
     - 2,083
     - 65, 0.3, 26.6
     - 151, 0.9, 36.6
     - 1,924
   * - sram_input
     - 681
     - 190
     - 23, 0.3, 57.0
     - 67, 0.9, 67.0
     - 95
   * - functional
     - 535
     - 790
     - 30, 0.4, 20.6
     - 71, 1.2, 30.6
     - 189
   * - shared
     - 2,742
     - 1,235
     - 323, 0.6, 40.2
     - 992, 3.0, 50.2
     - 2,189

At +10 ps with the present tree, 483 port endpoints (449 of the 450
postcard registers, and all 34 register port and scan input registers),
151 scan links, 67 SRAM input endpoints, 71 functional
endpoints and 992 shared endpoints (626 data pins, 185 scan links, 181 SRAM
pins) need some delay. The last column counts the endpoints that the flow's
margin of 20 ps needs to touch: nearly every scan link.

Where the need comes from
-------------------------

Means over each class (ps). The slack without buffers is launch plus logic,
less skew, hold and uncertainty. Skew is the capture clock's late arrival
less the launch clock's early arrival and the CRPR credit; a port's launch
clock is its budget's reference pin.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Buffers
     - Without buffers
     - Launch
     - Logic
     - Skew
     - CRPR
     - Hold
     - Uncertainty
   * - port_input
     - 30.7
     - 51.3
     - -20.6
     - 3.0
     - 17.9
     - 28.0
     - 0.0
     - 5.5
     - 8.0
   * - scan_shift
     - 30.3
     - 16.0
     - 14.3
     - 29.9
     - 0.1
     - 2.2
     - 21.4
     - 5.5
     - 8.0
   * - sram_input
     - 109.3
     - 26.9
     - 82.4
     - 32.0
     - 136.0
     - 28.1
     - 11.0
     - 49.4
     - 8.0
   * - functional
     - 71.1
     - 19.1
     - 52.0
     - 36.0
     - 63.7
     - 23.2
     - 7.9
     - 16.5
     - 8.0
   * - shared
     - 43.5
     - 21.1
     - 22.4
     - 28.3
     - 30.4
     - 10.8
     - 14.0
     - 17.5
     - 8.0

Scan links
----------

A scan link between two registers on the same clock leaf needs no delay at
0 ps, and at +10 ps only 7 of 2,509 need any (at most 2.5 ps). The QN of
the scan flip-flops (``SDFHx1``) reaches SI 25 to 35 ps after the clock at
FF with the early derate, against about 5.5 ps of library hold and 8 ps of
uncertainty:

::

   scan_shift, scan links on one leaf: 1618; unbuffered slack 15.8 = clock to Q 29.4 + wire 0.1 - skew 0.3
     - hold 5.4 - uncertainty 8.0; 0 need delay at +10, mean 0.0, max 0.0
   scan_shift, scan links on two leaves: 308; unbuffered slack 6.5 = clock to Q 32.2 + wire 0.2 - skew 12.3
     - hold 5.6 - uncertainty 8.0; 151 need delay at +10, mean 5.4, max 36.6
   shared, scan links on one leaf: 891; unbuffered slack 12.7 = clock to Q 26.7 + wire 0.2 - skew 0.4
     - hold 5.7 - uncertainty 8.0; 7 need delay at +10, mean 0.0, max 2.5

The lowest slack without buffers on one leaf is +11.8 ps (scan_shift) and
+7.5 ps (shared). The 1,618 scan_shift links on one leaf carry their
buffers only because of the 20 ps margin. Of the scan links between leaves,
151 of 308 need delay at +10 ps, up to 36.6 ps.

Postcard inputs
---------------

The 450 postcard data and valid endpoints need 26.4 ps on average at 0 and
36.3 ps at +10 ps (at most 38.9 and 48.9 ps). Their hold buffers add
55.4 ps on average. The input delay is 0 against the early arrival of the
reference pin that ``at_mean_arrival`` chose, and the P0 registers capture
on their late arrival, with no CRPR credit between the two:

::

   postcard inputs: 450 endpoints; capture late minus the reference's early arrival 29.8 = capture late over
     its midpoint 12.1 + capture midpoint over the mean 5.8 + mean over the reference's early arrival and CRPR 12.0

Of the 29.8 ps, 24.1 ps is the 5% derate on the two clock paths (late on
the capture side, early on the reference side), and 5.8 ps is the P0
registers' place in the tree after the mean arrival (168.6 ps). The 3.1 ps
of launch is the driving cell and the input wire.

Stages and the repair margin
----------------------------

Final slack less the slack at the stage, on the endpoints under +30 ps at
that stage whose hold buffers were all in place there (ps). Far from the
target an endpoint's worst path can change between stages, and no repair
looks there. The last two columns are the margin that would bring 95% and
all of these endpoints to +10 ps at sign-off if each sat exactly at the
margin after repair.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Endpoints
     - Mean
     - 5%
     - 95%
     - Worst
     - Margin, 95%
     - Margin, all
   * - port_input
     - CTS
     - 315
     - -0.1
     - -6.0
     - +5.8
     - -13.9
     - 16.0
     - 23.9
   * - port_input
     - GRT
     - 269
     - -0.9
     - -5.6
     - +3.6
     - -16.1
     - 15.6
     - 26.1
   * - scan_shift
     - CTS
     - 786
     - -0.2
     - -2.0
     - +1.8
     - -13.3
     - 12.0
     - 23.3
   * - scan_shift
     - GRT
     - 423
     - -0.6
     - -3.1
     - +2.8
     - -11.5
     - 13.1
     - 21.5
   * - sram_input
     - CTS
     - 64
     - +19.3
     - -5.5
     - +83.8
     - -13.4
     - 15.5
     - 23.4
   * - sram_input
     - GRT
     - 24
     - +26.0
     - -8.7
     - +82.4
     - -9.4
     - 18.7
     - 19.4
   * - functional
     - CTS
     - 90
     - +8.2
     - -5.8
     - +23.5
     - -15.2
     - 15.8
     - 25.2
   * - functional
     - GRT
     - 110
     - +7.9
     - -5.4
     - +30.3
     - -12.8
     - 15.4
     - 22.8
   * - shared
     - CTS
     - 1,834
     - +1.8
     - -4.3
     - +12.6
     - -12.9
     - 14.3
     - 22.9
   * - shared
     - GRT
     - 1,488
     - -0.8
     - -5.1
     - +3.6
     - -15.2
     - 15.1
     - 25.2
   * - all
     - CTS
     - 3,089
     - +1.7
     - -4.3
     - +11.5
     - -15.2
     - 14.3
     - 25.2
   * - all
     - GRT
     - 2,314
     - -0.1
     - -5.0
     - +4.3
     - -16.1
     - 15.0
     - 26.1

The estimates follow the final layout closely. Half the near endpoints
move by less than 0.8 ps from the clock tree stage and 1.4 ps from global
route, and 90% lie within -5.0 and +4.3 ps of their global route slack. Of
the 20 ps margin, 10 ps is the sign-off target and about 5 ps covers the
stage correlation of 95% of the near endpoints. Every movement beyond
-10 ps (12 endpoints from the clock tree stage, 6 from global route) is on
an endpoint that sat at 24 to 30 ps, above the margin, such as
``u_lane1/postcard_p0[159]`` (29.9 ps at global route, 13.8 ps final).

Set each of the 2,314 near endpoints at the global route margin plus its
own movement, and the share under +10 ps at sign-off is 0.3% for a margin
of 20 ps, 0.6% for 18 ps, 5.0% for 15 ps and 21% for 12 ps; none falls
under 0 for 18 ps, and 2 do for 15 ps. The 433 endpoints that the repair left
at 19 to 25 ps at global route moved by -8.7 ps at worst and ended at
+13.1 ps or more. A margin of 15 ps holds +10 ps for 95% and 0 for all but a
few, 18 ps holds both for nearly all. The larger lever is elsewhere. Over
half the buffers sit on scan links and postcard inputs, where the margin
and the derate, not the correlation, set the count.

What failed or went unchecked
-----------------------------

- In ``shift`` OpenSTA passes no clock through the clock gates with SE held
  at 1 (no arrival at any ``GCLK``), so only 205 of the 3,013 scan links
  behind hold buffers are timed in that mode. The other 2,808 are timed
  here in ``func``, where ``scan_en`` is free. Whether sign-off's ``shift``
  run has the same gap was not checked. Where both modes time a link, they
  agree but for five: the first stages of the core reset and request
  synchronizers and two bits of the ``u_regs`` counter read 10.8 ps less
  in ``shift``, one register port link 1.3 ps more. In ``shift`` the worst hold slack was 16.3 ps at the clock
  tree stage and 13.3 ps at global route, under the 20 ps margin, because
  the flow repairs in ``func`` only.
- The buffers' delay is taken as it stands on the buffered path. Without
  them the driver would see another load and the wire another route; the
  need is an estimate of that order (a few ps).
- The uncertainty is read from one report per run and CRPR is what remains
  of the required time; the parts add up to each path's slack within
  0.05 ps, which the script checks.
- Each endpoint counts its worst path through hold buffers only. A second
  path through other buffers could need more.
- The stage runs read FF alone, while the flow's repair read SS and FF
  together; at the clock tree and global route stages the worst hold
  slack still agrees within 0.2 ps.
- The global route parasitics come from the guides stored in
  ``5_1_grt.odb``, not from the router's own routes in memory.
- The margin figures assume that every endpoint sits at the margin after
  repair. No run was made with another margin.
