Run 13: the release 1.1 flow with the fixes of run 12
=====================================================

Run 13 is main's flow of commit ca6aac8 on the placement of run 07: the back
end of run 12, plus three fixes for its failures and one change to the
clock tree. The routed hold repair extracts the wires from a copy of the
database in a session of its own, so that the router's patches stay; it
gives the SRAM clock buffers and the drivers of the largest nets their
final flavour before it repairs; ``flow/def_tails.py`` drops the wire tails
that the GDS writer reads shorter than the database (one on this layout);
and the clock tree stage takes out the five delay buffers that drove clock
gates.

The sign-off groups of the layout were run on the final files
(``signoff run signoff/correlator.toml --only`` with every group but the
RTL ones, goals and the view comparison). All 21 passed: routing with 0
markers, drc with 0 markers of judged rules in the run's 40 windows, lvs,
timing in both modes at every corner, clocks, electrical, power and IR.
``make views`` and ``make signoff`` were not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 12
     - Run 13
     - Target of release 1.1
   * - Hold buffers (``make hold-buffers``)
     - 5,998
     - 1,559
     - 1,597 (1,588 ``HB4xp67``)
     - at most 2,000
   * - Standard-cell area
     - 4,375 um2
     - 4,073.3 um2
     - 4,076.6 um2
     - at most 4,100 um2
   * - Logic power on the workload
     - 18.2 mW
     - 17.1 mW
     - 17.1 mW (47.48 minus 30.39)
     - at most 17.3 mW
   * - Clock insertion maximum FF / SS
     - 198.3 / 300.4 ps
     - 201.5 / 303.9 ps
     - 198.9 / 301.0 ps
     - at most 190 / 340 ps
   * - Hold WNS at FF, both modes
     - +10.4 ps
     - +5.1 ps
     - +7.6 ps
     - at least +10 ps
   * - Setup WNS at SS, ``func`` / ``shift``
     - +37.4 / +180.6 ps
     - +33.7 / +178.4 ps
     - +31.0 / +185.1 ps
     - at least +30 / +150 ps
   * - IR drop
     - 2.77%
     - 2.76%
     - 2.76%
     - at most 3%

Hold buffers by class (``make hold-buffers``): scan shift 203, port inputs
510, SRAM inputs 134, functional 667, shared 83; no scan link between two
flip-flops on one leaf carries one. The clock tree, hold buffer, Vt share
and strap share checks passed on the final files: SLVT 14.93% of cells, M6 straps 14.40% and M7 straps 24.44% of
the tracks.

The flow's own reports along the run::

   cts_post: 5 delay buffers removed ahead of the clock gates
   cts_post: slow setup WNS 14.4 ps TNS 0.0 ps, hold WNS 23.3 ps
   cts_post: fast setup WNS 229.1 ps TNS 0.0 ps, hold WNS 9.3 ps
   route_post_global: slow setup WNS 3.2 ps TNS 0.0 ps, hold WNS 24.6 ps
   route_post_global: fast setup WNS 222.8 ps TNS 0.0 ps, hold WNS 11.9 ps
   route_post_detail: 20 cells given the eco stage's flavour
   route_post_detail: routed fast setup WNS 227.9 ps, hold WNS 0.4 ps
   route_post_detail: 54 hold cells added
   route_post_detail: repaired fast setup WNS 227.9 ps, hold WNS 7.6 ps
   def_tails: 1 tails shorter than 9 dbu dropped, 3690 kept

Worst path of each timing group in ``func`` (``make timing-groups``;
``runs/13-timing-groups.txt`` has the end points and the ``shift`` lines):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS, run 07 / 13
     - Hold FF, run 07 / 13
   * - P4 forward loop
     - +163.0 / +158.9 ps
     - +46.0 / +49.4 ps
   * - SRAM read into hit compare
     - +197.1 / +201.8 ps
     - +187.3 / +182.8 ps
   * - SRAM read address
     - +103.2 / +124.2 ps
     - +10.4 / +15.2 ps
   * - SRAM write
     - +69.0 / +145.9 ps
     - +11.0 / +7.6 ps
   * - Postcard inputs
     - +246.7 / +144.8 ps
     - +13.8 / +11.0 ps
   * - Export outputs and ``export_tready``
     - +37.4 / +30.9 ps
     - +32.2 / +30.6 ps
   * - Register port
     - +329.9 / +330.1 ps
     - +19.3 / +14.3 ps
   * - Crossings
     - +130.9 / +93.7 ps
     - setup only

The worst setup path of the block runs from ``export_tready`` to the output
slice's clock gate enable, as in run 07, and the worst hold path from lane
0's ``clearing`` register to way 4's SRAM write address.

Clock tree
----------

Without the delay buffers ahead of the gates, the latest registers are
lane 0's P0 registers at 198.9 ps, and the largest insertion delay at FF
fell by 2.6 ps, not by the 16 to 33 ps of the buffers: the other branches
were within a few ps. The registers behind those gates are now clocked
earlier than before, which took setup from +33.7 to +31.0 ps. The fast
insertion target of 190 ps is missed after four trials (run 11 and this
run); several branches end within a few ps of the maximum, so a lower
maximum needs a shorter tree as a whole.

Hold
----

The routed repair brought every endpoint to 10 ps against the wires it had
extracted, and the router's second pass then moved some of them back: the
flow read +7.6 ps after it, and sign-off the same, on the path from lane
0's ``clearing`` register to way 4's SRAM. Run 12's routed repair had left
+9.4 ps the same way. The target of +10 ps is missed; a repair to a larger
margin on the routed wires, or a second round after the reroute, is the next
step.

What went unchecked
-------------------

- ``make views`` failed on this layout in its calibration's residual check:
  three hold values with the ``BUFx3`` calibration driver came out 1.13 to
  1.14 ps below the block (``postcard1_data[88]``, ``reg_wdata[0]``,
  ``scan_in[0]``), pessimistic, against a tolerance of 1 ps either way.
  The calibration keeps the larger constraint where two drivers give nearly
  the same slew, which leaves such pessimistic residuals. No view of this
  layout was written, and ``make signoff`` and the own checks on their bad
  inputs were not run.
- The bench, coverage, mutant and goals groups were not run again; RTL is
  that of run 07.
- Only the run's 40 drc windows were read, not the whole die.
- The clean-checkout rebuild and ``signoff run --release`` of release 1.1
  were not run.
