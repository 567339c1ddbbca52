Run 07: sign-off pass
=====================

This run takes run 05's clock tree database through a new route with the
flow of commit 9b06779, and runs ``make signoff SIGNOFF_RECORD=--record``
at that commit with an empty pending list. It gives **SIGNOFF PASS**, and
every own check passes on the final layout and fails on its bad inputs. The
RTL is the frozen e4f3ecf. ``runs/signoff.csv`` holds its figures (commit
513919a).

Cause and fix
-------------

Run 06 held nets to 40 loads in the repair that the flow runs on the global
routes. That repair left its own fanout buffers, LVT ``BUFx2`` on 40 loads
each, which gave up to 368 ps of slew at SS, because repair_design does not
look again at the nets that it has just made. ``flow/route_pre_global.tcl``
now makes the split before global routing, on the placement estimate, and
runs repair_design a second time on the new buffers' nets. The first pass
sized the buffers itself, and the second found nothing:

::

   [INFO RSZ-0035] Found 130 fanout violations.
   [INFO RSZ-0039] Resized 50 instances.
   [INFO RSZ-0038] Inserted 204 buffers in 131 nets.
   route_pre_global: nets held to 40 loads, two passes of repair_design before global route
   route_post_global: slow setup WNS 3.2 ps TNS 0.0 ps, hold WNS 38.6 ps
   route_post_global: fast setup WNS 223.1 ps TNS 0.0 ps, hold WNS 19.2 ps

On the global routes no pin read over 250 ps at either corner, so the run
went on to detailed routing. That took 61 minutes: 21151, 5771, 5360, 428,
52, 34, 34 and 0 markers by iteration. The ``eco`` stage found every supply
stack complete, took the end cut off the same 44 rail V1 arrays as in run
05, and gave the SRAM clock buffers RVT. No net has 100 or more loads, so no
driver took SLVT.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - Worst slew, SS / FF
     - under 320 / 331.2 ps
     - 231.6 / 163.5 ps
   * - Setup WNS, func SS / TT / FF
     - +36.9 / +167.3 / +237.9 ps
     - +37.4 / +167.6 / +238.3 ps
   * - Setup WNS, shift SS
     - +179.9 ps
     - +180.6 ps
   * - Hold WNS, FF / TT / SS
     - +8.1 / +25.0 / +36.1 ps
     - +10.4 / +24.2 / +35.2 ps
   * - Clock insertion max, SS / FF (own check)
     - 299.7 / 197.2 ps
     - 300.4 / 198.3 ps
   * - Clock skew, port skew, clock pin slew (sign-off)
     - 64.9, 42.2, 38.2 ps
     - 65.8, 42.1, 34.2 ps
   * - IR drop
     - 2.77% (19.4 mV)
     - 2.77% (19.4 mV)
   * - Power, clock power
     - 48.6, 5.4 mW
     - 48.6, 5.4 mW
   * - Cell area, utilization, cells
     - 4,321 um2, 53.8%, 34,089
     - 4,375 um2, 54.1%, 34,386
   * - Wire
     - 251,532 um
     - 253,646 um
   * - drc, judged rules (the run's 40 windows)
     - 0
     - 0 (38,350 markers of rules that stock blocks break)

Own checks
----------

In the same ``make signoff``, every own check passed:

::

   top_layer: pass: no shape, wire, via or pin above M7
   strap_share: ok M6: straps take 14.40% of the track length over the core, limit 20.0%
   strap_share: ok M7: straps take 24.44% of the track length over the core, limit 25.0%
   vt_share: ok SLVT is 13.11% of the standard cells, limit 35.0%
   clock_tree: func/slow    clk        4211    198.7    255.8    300.4     71.7  (ps, 40 SRAM pins)
   clock_tree: func/fast    clk        4211    134.2    168.6    198.3     44.3  (ps, 40 SRAM pins)
   xstate: pass
   scan_shift: PASS all 8 chains shift the pattern through
   abstract_gds: PASS: the abstract matches the GDS
   model_compare: pass, the model is nowhere more than 3 ps optimistic
   check-abstract-test: every bad input was rejected for its own reason
   check-models-test: the check fails on every bad model

The clock tree columns are sinks, minimum, mean and maximum insertion delay
and skew. Both modes give the same figures.

Timing by group
---------------

``make timing-groups`` on the final layout, worst setup path at SS and worst
hold path at FF of each group, in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold FF
     - Worst setup path
   * - P4 forward loop
     - +163.0
     - +46.0
     - ``w_way[0]`` to ``w_entry[45]``, lane 1
   * - SRAM read into hit compare
     - +197.1
     - +187.3
     - way 0 ``rdata_out[1]`` to ``cap_lower_older[1]``, lane 1
   * - SRAM read address
     - +103.2
     - +10.4
     - ``export_tready`` to a batch buffer SRAM's ``ren_in``
   * - SRAM write
     - +69.0
     - +11.0
     - ``record_valid`` to a batch buffer SRAM's ``wdata_in[31]``
   * - Postcard inputs
     - +246.7
     - +13.8
     - ``postcard0_valid`` to the P0 clock gate's enable
   * - Export outputs and ``export_tready``
     - +37.4
     - +32.2
     - ``export_tready`` to the output slice's clock gate enable
   * - Register port
     - +329.9
     - +19.3
     - ``reg_rst_n`` to the reset synchronizer (500 ps bound)
   * - Crossings
     - +130.9
     - setup only
     - ``scan_en`` to an SE pin of ``reg_rdata`` (1 ns bound)

The SRAM write group fell from +245.8 to +69.0 ps. Its path now passes four
``BUFx2`` fanout buffers (about 320 ps) that the split put on the select from
``record_valid`` to the batch buffer's write data, where run 05 had one
``BUFx10`` on 107 loads. The
worst hold path at FF, +10.4 ps, runs to an SRAM read enable in lane 1.

``make hold-buffers`` counts 5,998 hold buffers (run 05: 6,018): 2,083 on
scan shift links alone, 1,700 on port inputs (postcard data almost all),
190 at SRAM inputs, 790 on other functional paths and 1,235 shared by a scan
link and a functional pin.

DRC windows
-----------

The run's draw and eight more runs of ``signoff run signoff/correlator.toml
--only drc --seed N``, each with its own ``--out`` (seeds 12, 34, 46, 105,
107, 120, 128 and 144), read the final GDS. Every one passed drc.
``scripts/checks/drc_windows.py`` on the nine folders:

::

   union of 9 folders: 140 of 196 windows
   never read: 56 of 196 windows: 9-10 18 24-27 53-54 56 83-86 112-113 115-116 118-122 124 126 128 131 134-137 144 146-147 149 151-157 159 163 165 167 172 174-175 182 184 186 188 191 193 195
   total: 121931 distinct markers in 14 rules over 9 folders

All 14 rules with markers are rules that stock blocks break, which the
command does not judge. The seeds were chosen from the draws of 143 seeds,
looked up by starting a drc run and stopping it once its windows were cut
(on run 06's and run 07's GDS). Those draws covered 184 windows; windows 10,
25 to 27, 53, 54, 83, 131, 144, 152, 157 and 159, each with at most 8 logic
cells, were never drawn.

What failed or went unchecked
-----------------------------

- The clock insertion at FF has 1.7 ps of margin (198.3 ps against 200 ps).
- Hold at FF has +10.4 ps.
- The record check compares nothing in this run; the later run from a clean
  checkout compares with it.
- DRC over the whole die is not shown here (see DRC windows); run 09
  (``09-drc-whole-die.rst``) reads the rest of this GDS.
