Run 24: the bench at other clock periods and phases
===================================================

The next release closes the block with ``clk`` at 0.9 ns, so its bench must
hold at that period before it is locked for that job. This run takes release
1.3's sources as they now stand in ``rtl/``, ``model/`` and ``tb/`` (commit
13758d8), runs the bench with ``design.json``'s ``clk`` at 0.9 ns, finds why
it fails, and fixes the cause. It makes no layout, and ``design.json`` and
the locked limits stay at 1.0 ns.

The runs at 0.9 ns use a copy of ``design.json`` with ``period_ns`` and
``target_ns`` of ``clk`` at 0.9 and nothing else changed, in
``build/p09/design.json``, and a copy of ``signoff/correlator.toml`` whose
``design`` names it::

   jq '(.clocks[] | select(.port=="clk") | .period_ns) = 0.9 | (.clocks[] | select(.port=="clk") | .target_ns) = 0.9' design.json > build/p09/design.json
   signoff run build/p09/correlator.toml --only lock,design,bench -j 4 --out build/signoff/b09

``make bench-period`` (commit 29c8062) now makes the same copies in
``build/period`` and runs the same checks.

The failures
------------

At 1.0 ns all 13 items of the bench group pass. At 0.9 ns five of the nine
runs fail:

.. list-table::
   :header-rows: 1

   * - Run
     - First error at 0.9 ns
   * - ``test=workload``
     - record mismatch at 14,802.5 ns (edge 16,448), in "probing 1024 and
       1024 entries", after the 14,000 cycles of traffic
   * - ``test=registers``
     - record mismatch at 23,812.4 ns (edge 26,459), in "THRESHOLD written
       while postcards flow, from empty tables": one NEW record that the
       model does not expect, every later record one behind
   * - ``test=random``, seed 1
     - record mismatch at 4,556.0 ns (edge 5,063), a lane 0 BIN record where
       the model expects lane 1's, then "record dropped with at most 0
       records in the buffer"
   * - ``test=random``, seed 2
     - "record dropped with at most 0 records in the buffer" at 3,564.2 ns
       (edge 3,961)
   * - ``test=random``, seed 3
     - record mismatch at 684.2 ns (edge 761), one unexpected NEW record,
       every later one behind

Cause
-----

All five have one cause, in the bench. The reference model samples the
``clk``-side inputs (postcards, ``export_tready``, ``rst_n``) a quarter period
before each ``clk`` edge. The tasks that work on ``reg_clk`` (``reg_access``
and the reset tasks of the register port) returned 0.2 ns after a ``reg_clk``
edge. A test that then drove postcards or ``export_tready`` drove them at that
time, not at the usual 0.1 period after a ``clk`` edge.

With ``reg_clk`` at 10 ns from 3.37 ns and ``clk`` at 1.0 ns, every
``reg_clk`` edge falls 0.87 ns after a ``clk`` edge, so such a drive landed
0.07 ns after the next ``clk`` edge, before the model's sample of the edge
after it, and the model and the block saw the same inputs at the same edge.
At 0.9 ns the phase moves by 0.1 ns from one ``reg_clk`` edge to the next,
through nine values. At two of them, 0.52 and 0.62 ns after a ``clk`` edge,
the drive falls between the model's sample (0.675 ns after the edge) and the
next ``clk`` edge, so the block takes an input that the model never sees.

The case of seed 3 was traced in a debug copy of the sources that printed
the block's lane accepts (not committed, since the bench may not reach
inside the block). The configuration writes of a segment ended at 673.57 ns,
0.2 ns after the ``reg_clk`` edge at 673.37 ns, and the segment's first
postcard (key ``a35c9d18...``) was driven then. The model had sampled that
edge at 673.425 ns and saw no postcard. The block accepted the postcard on
the edge at 673.65 ns (edge 749) and sent its NEW record at edge 761. The same
key came again at edge 766, where the model expected its NEW record, so the
block's record stream ran one ahead of the model's from then on. The other
runs fail the same way: a postcard or a change of ``export_tready`` driven
right after a register transfer (the threshold campaign's traffic after its
write, the table probes after their reads, a random segment after its writes
or reads). A change of ``export_tready`` that the model did not see is what
makes "record dropped with at most 0 records in the buffer".

Fix
---

The bench is fixed where the fault lies (commit 86442e5):

- ``clk_align`` waits for the next ``clk`` edge and the drive delay. The
  tasks that end on ``reg_clk`` (``reg_access`` and so every register read,
  write and check, the two reset tasks of the register port that drive
  ``reg_req`` themselves, and ``power_on``) call it before they return, so a
  caller always drives ``clk``-side inputs at the ``clk`` drive time.
- A new check, ``check_input_timing``, compares on every ``clk`` edge the
  postcards, ``export_tready`` and ``rst_n`` at the block with the values
  that the model sampled a quarter period before. It fails a run in which any
  of them changed in between. ``rst_n`` may change on the edge itself only
  where the test says so (the late synchronizer outcome of the reset test,
  which the model treats as uncertain). A first version of this check, which
  noted the time of each change in an ``always @(...)`` block, never fired
  in Verilator, which schedules such a block as combinational logic; the
  check therefore compares values.

With the check and without ``clk_align`` (a debug copy of commit f08cd0b with
``clk_align`` empty), the check fails first in every run that failed, and
also in ``test=resets``, which passed only because its stray change of
``export_tready`` came where no record was judged. Each edge below is the one
at which the block took the stray input:

.. list-table::
   :header-rows: 1

   * - Run at 0.9 ns
     - First error of the check, before the fix
   * - ``test=workload``
     - postcard0 input changed between the model's sample and the clk edge,
       edge 16,438
   * - ``test=registers``
     - postcard0 and postcard1, edge 26,449
   * - ``test=random``, seed 1
     - postcard0 and ``export_tready``, edge 1,438 (no record judged wrong);
       again at edge 5,049, before the mismatch at 5,063
   * - ``test=random``, seed 2
     - postcard1 and ``export_tready``, edge 3,949
   * - ``test=random``, seed 3
     - postcard0, edge 749 (673.65 ns)
   * - ``test=resets``
     - ``export_tready``, edge 138
   * - the three swept runs
     - ``test=registers +reg_period_ns=10.07`` at edge 25,437 and ``test=resets
       +reg_period_ns=9.93`` at edge 2,484; ``test=random +seed=4`` passes

The same bench at 1.0 ns fails only in the swept runs: ``test=registers
+reg_period_ns=10.07`` at edge 14,354 and ``test=random +seed=4
+reg_period_ns=10.03`` at edge 7,410. The sweeps alone would have found this
fault without a change of ``clk``.

No check was removed or loosened. The fix left the model as it was; its
windows for register accesses were narrowed afterwards (Model windows,
below).

Other dependence on the period
------------------------------

Two more places in the bench held only at one phase. Neither failed at
0.9 ns with ``reg_clk`` from 3.37 ns, and both were found by reading the
bench for fixed edge counts.

The ``DROPPED`` edge tests ("a drop near the edge of the clearing write"
and "a read of ``STATUS`` near the edge that sets ``DROPPED``") measured the
access edge of one transfer (12 ``clk`` edges after the request at 1.0 ns,
14 at 0.9 ns) and planned the drops of ten later transfers from it. That
count depends on the phase of the transfer's ``reg_clk`` edges against
``clk``, so with the phase moving it changes from one transfer to the next.
The bench now predicts each transfer's access edge from the synchronizers' sampling rule and the
edge times (``predict_access``): ``request_q`` takes ``reg_req`` on the next
``reg_clk`` edge, the first stage of ``u_request_sync`` takes it on the first
``clk`` edge after that one, and the access acts two ``clk`` edges later. A
``clk`` edge at the same time as the ``reg_clk`` edge may take the request
either way, and only then is the prediction a window of two edges, in which
the drop planned on the access edge itself may fall on either side; the test
then accepts either value and says so. ``check_access_edge`` compares the
prediction with the access edge that clearing ``DROPS`` among drops in every
cycle shows, and the runs gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Access edge after the request, measured and predicted
   * - ``test=registers``, 1.0 ns
     - 12, 12
   * - ``test=registers``, 0.9 ns
     - 14, 14
   * - ``test=registers +reg_period_ns=10.07``, 1.0 ns
     - 13, 13
   * - ``test=registers +reg_period_ns=10.07``, 0.9 ns
     - 14, 14

Every transfer made away from a reset also has the edges on which
``reg_ack`` rises and falls predicted the same way (``predict_ack``), through
``u_ack_sync`` and the ``reg_ack`` register on ``reg_clk``, and the bench
fails a transfer that misses them (commit 9cccd02). Transfers with a reset
within four ``clk`` or three ``reg_clk`` edges are not timed; each run
prints both counts. At 0.9 ns the runs timed 40 (``test=workload``) to 286
(``test=registers``) transfers each, all met.

Phases
------

Each run now prints how many requests ``u_request_sync`` saw rise in each
tenth of the ``clk`` period. Three runs are added that move ``reg_clk``'s
period within 1% of 10 ns, so that successive ``reg_clk`` edges fall at every
phase of ``clk``: ``+test=registers +reg_period_ns=10.07``, ``+test=resets
+reg_period_ns=9.93 +reg_start_ns=0.5`` and ``+test=random +seed=4
+reg_period_ns=10.03 +reg_start_ns=7.1``. A run with ``+reg_period_ns`` fails
if a tenth of the period sees no request. The bench has 12 runs, the most
that sign-off allows, and they took 1.8 s of simulation together
(``rtl_simulation_s`` of the record run at 1.0 ns) against the rule's 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Requests by tenth of the ``clk`` period, 1.0 ns
     - The same, 0.9 ns
   * - ``test=registers``
     - 289 in the ninth tenth, none elsewhere
     - 130 5 6 66 3 4 65 3 3 4
   * - ``test=registers +reg_period_ns=10.07``
     - 31 30 31 28 30 26 28 29 30 26
     - 31 27 30 30 26 30 30 28 25 32
   * - ``test=resets +reg_period_ns=9.93 +reg_start_ns=0.5``
     - 25 21 20 20 27 25 19 27 20 23
     - 24 23 24 26 20 19 28 28 17 18
   * - ``test=random +seed=4 +reg_period_ns=10.03 +reg_start_ns=7.1``
     - 8 6 7 7 5 6 5 7 5 3
     - 7 6 8 6 6 7 5 5 4 5

Model windows
-------------

Until this run the reference model took a register access anywhere from the
request to the acknowledge: a read had to match the model's registers at some
edge from the one before the request to the one after the acknowledge (about
45 edges), and a counter's or ``DROPPED``'s clear could fall on any edge in
between. With the access edge predicted, commit 7a16d27 judges every transfer
made away from a reset on the model edge that the synchronizers give it,
instead. A read returns the block's state after the edge before the access
edge, and a clear acts on the access edge. The model counts a lane's events
(postcards, records, drops and evictions) on the edge that decides them, and
the block's counters take them one edge later from registered strobes, so for
those eight counters the model's edge is one earlier (``count_lead``). The
export's two counters and every other register keep the block's edge. Where a
``clk`` edge falls at the time of the ``reg_clk`` edge, each window is two
edges.

The lead was measured before it was written down, with the windows as
plusargs in a debug copy. Read on the model edge before the access edge,
only ``LANE0_POSTCARDS`` and ``LANE1_POSTCARDS`` failed. Cleared on the model
edge before the access edge, ``EXPORT_RECORDS`` and ``EXPORT_BEATS`` failed,
and cleared on the access edge, ``LANE0_POSTCARDS`` failed. With the lead on
the two postcard counters alone, ``LANE0_RECORDS``, ``LANE0_DROPS`` and
``LANE1_RECORDS`` still failed (``LANE0_RECORDS`` read one count short). With
the lead on all eight lane counters, every run passed at 0.9 and 1.0 ns.

With the access made one ``clk`` edge late (``request_sync`` registered once
more in a debug copy), the wide windows of commit 9cccd02 let 10 of the 12
runs pass, at each period, and only the two ``test=registers`` runs failed.
With the new windows 8 of the 12 fail at each period (all but
``test=workload``, ``test=stalls``, ``test=table`` and ``test=flush``), the
first at 0.9 ns with "read of address 18 returned 000012d6, expected 4821 to
4821".

Results
-------

The record runs were made at commit 7a16d27, whose sources, bench and
configuration the later commits of this run leave as they are::

   make bench BENCH_JOBS=8                  # 1.0 ns, build/signoff/bench
   make bench-period BENCH_JOBS=4           # 0.9 ns, build/signoff/bench_period
   make model                               # build/murphi, murphi/ as at commit 3d3faee
   make model-cases

.. list-table::
   :header-rows: 1

   * - Check
     - Before (13758d8)
     - After
   * - Bench at 1.0 ns
     - 13 of 13 items, 9 runs
     - 16 of 16 items, 12 runs
   * - Bench with ``clk`` at 0.9 ns
     - 8 of 13 items, 5 runs fail
     - 16 of 16 items
   * - Coverage at 1.0 ns (bar 90%)
     - 100% lines, 99.4% branches
     - 100% lines, 99.4% branches
   * - Mutants at 1.0 ns (bars 26 of 30, 14 of 20 in control)
     - 96.7%, 90.0%
     - 96.7%, 90.0%; the same three survivors
   * - Planted faults of ``DROPPED`` and ``ID``
     - 9 of 9, in the release 1.3 configuration only
     - 9 of 9 caught, in ``make bench`` on ``rtl/`` (and in CI)
   * - Register port model
     - pass with 2 to 10 ``clk`` edges per ``reg_clk`` period, 1,147,273 states
     - pass with 2 to 12, 1,320,037 states (8 s); the ten broken variants
       fail as expected
   * - Lane pipeline model
     - pass, 994,311 states
     - pass, 994,311 states (18 s)

The timed transfers at 0.9 ns were 40 (``test=workload``), 42
(``test=table``), 50 (``test=flush``), 58 to 65 (``test=random``), 116
(``test=stalls``), 119 and 120 (``test=resets``, with 58 and 59 near a
reset and not timed) and 286 (``test=registers``), all met. The 12 runs
simulated 1.8 s together at 0.9 ns (``rtl_simulation_s``). The survivors are
those listed in the README: two ways holding one signature, a command load
while ``reg_rst_n`` is low, and bit 27 of a counter. The random draw of 50
mutants has none in the ``DROPPED`` logic, which the nine planted faults
test.

CI (``.ci/run`` on a clean clone of commit 2cc0fbc with an empty ``HOME``)
passed in 27.9 minutes, the first 16 of them beside the record run at 1.0 ns;
its planted faults alone took 13 minutes. Its
synthesis of release 1.3's sources needs 49.4% of the fixed core (3,609.4 um2
of cells with 4,251 flip-flops at scan area), and its placed design passes
the floorplan check with ``fixed_outline``.

Fixed outline
-------------

The outline of releases 1.0 to 1.3 is now fixed in ``flow/config.mk``
(``DIE_AREA`` 0 0 278.640 69.660, ``CORE_AREA`` 1.080 1.080 277.560 68.580),
read off run 22's floorplan and placed databases, whose die is 0 0 278640
69660 and core 1080 1080 277560 68580 in database units, with 250 rows. The
floorplan script reports the synthesized area against it, and the floorplan
check's new rule ``fixed_outline`` compares the die and core of the floorplan
and of the placed design with it to the database unit.

To show that fixing the outline changes no layout, the outline commits were
made on commit 8bff083 (release 1.2's RTL, the sources of run 22) in a
checkout of their own, and ``make place`` ran there at 8 threads from an empty
build (7 minutes). Its floorplan log::

   floorplan: fixed die 0 0 278.640 69.660, core 1.080 1.080 277.560 68.580 (276.480 x 67.500 um)
   floorplan: cells 3615.2 um2 (4250 flip-flops at scan area), macros 5617.9 um2
   floorplan: utilization 49.5% of the fixed core, 98.1 um2 left below the limit of 50%

``1_synth.odb`` and every database from ``2_1_floorplan.odb`` to
``3_place.odb`` were byte for byte those of run 22's build, and the DEFs
written from the two ``3_place.odb`` had the same MD5 (1,540 rows, 31,012
components, 1,127 pins, 29,022 nets). ``make floorplan-check
floorplan-check-test`` passed there::

   floorplan_check: ok   fixed_outline: die 0 0 278.64 69.66 um and core 1.08 1.08 277.56 68.58 um in the placed design and the floorplan, to 1/1000 um
   floorplan_check: FAIL fixed_outline: the die of the placed design is 0 0 280 70 um, fixed at 0 0 278.64 69.66 um
   floorplan_check: FAIL fixed_outline: the core of the placed design is 2 22.83 277.724 63.6 um, fixed at 2 22.83 277.724 63.601 um
   floorplan-check-test: the bad floorplan was rejected for each planted fault

The bad inputs are a 4:1 outline of 280 x 70 um and a core one database unit
off, each of which must fail ``fixed_outline`` and no other rule. Commit
ed02200 then made the script warn over the 50% target and stop only more
than two points over it, which changes no database.

Stage settings
--------------

``make stage-inputs-test`` (in CI) hashes the stamps and the tracked files,
runs ``make -n`` of the ten stages and of every own check of ``make signoff``
with other settings, and runs the quick self-tests, and fails if any hash
changed. A trial stage must run again when its settings or its input change
and not otherwise. With a planted makefile fragment that writes the routing
settings file while the makefiles are read, it fails on ``route.settings``.
Run against the makefiles of commit 13758d8, it failed on four settings files
rewritten, on ``make -n views``, which ran the stage's shell, and on the trial
stage, which did not run again on a change of its settings.

Checks seen to fail
-------------------

Each new check was run once on a bad input, in debug copies of the sources
of commit 9cccd02 (f08cd0b for the first) that were not committed:

- ``check_input_timing``: the bench without ``clk_align``, at 0.9 ns, as in
  the table above.
- The ``reg_ack`` prediction: ``reg_port`` with one more ``reg_clk`` register
  ahead of ``reg_ack``. ``test=registers`` and ``test=random +seed=4
  +reg_period_ns=10.03`` at 0.9 ns fail with "reg_ack rose on reg_clk edge
  23, predicted 22 to 22" and "reg_ack fell on reg_clk edge 28, predicted 27
  to 27".
- ``check_access_edge`` and the ``DROPPED`` edge tests: ``reg_port`` with the
  access one ``clk`` edge late (``request_sync`` registered once more).
  ``test=registers`` at 0.9 ns fails with "access at edge 20619, predicted
  20618 to 20618" and "drop 0 edges from the clearing write: STATUS 00fe0000,
  expected 00fe0002".

What this run leaves open
-------------------------

- Transfers with a reset within four ``clk`` or three ``reg_clk`` edges keep
  the wide windows, and their ``reg_ack`` edges are not predicted: 58 and 59
  of the transfers of ``test=resets``, and one to three in most other runs.
- A write of ``CONTROL`` or ``THRESHOLD`` still leaves every postcard sampled
  from the request to the acknowledge free to take either value, which the
  threshold and control campaigns count. That window was not narrowed to the
  access edge.
- The ``reg_ack`` prediction is met whatever the access edge within a few
  ``clk`` cycles, because ``u_ack_sync`` samples on ``reg_clk``; it checks the
  synchronizer stages, not the access edge.
