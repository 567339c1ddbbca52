Runs
====

Each row is one flow run of the full design. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold at the fast
corner. Until the clock tree exists, clocks are ideal. Area is the placed
standard-cell area without the 20 SRAMs (5,618 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area
     - Record
   * - 01
     - b7a6424 (before the channel change)
     - placement
     - +79.1 ps
     - 0
     - +1.6 ps
     - 0
     - not routed
     - 3,734 um2
     - ``01-first-placement.rst``
   * - 02
     - 23322f6
     - placement
     - +98.2 ps
     - 0
     - +2.3 ps
     - 0
     - not routed
     - 3,835 um2
     - ``02-outline-at-50-percent.rst``
   * - 03
     - flow scripts of the commit after 7f4272d
     - routed, GDS; sign-off timing and layout groups
     - +38 ps (sign-off, SS)
     - 0
     - +12.5 ps (sign-off, FF)
     - 0
     - 0 router markers
     - 4,658 um2
     - ``03-clock-tree-and-routing.rst``
   * - 04
     - RTL e4f3ecf, flow 0187dd5
     - routed, supply-via ECO, GDS; ``make signoff``
     - +26.2 ps (sign-off, SS)
     - 0
     - +13.0 ps (sign-off, FF)
     - 0
     - 118 V1.S.3 markers (sign-off drc); 0 router markers
     - 4,502 um2
     - ``04-first-full-pass.rst``
   * - 05
     - RTL e4f3ecf, flow 3cfb445, sign-off d274db7
     - routed, ECO stage, GDS; ``make signoff``
     - +36.9 ps (sign-off, SS)
     - 0
     - +8.1 ps (sign-off, FF)
     - 0
     - 0 judged markers in the 40 windows of the run and in the seeds of its record; 0 router markers
     - 4,321 um2
     - ``05-closure.rst``
   * - 06
     - RTL e4f3ecf, flow 3a3f34e
     - routed, ECO stage, GDS; ``make signoff`` (own checks not run)
     - +28.7 ps (sign-off, SS)
     - 0
     - +8.9 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,331 um2
     - ``06-fanout-at-global-route.rst``
   * - 07
     - RTL e4f3ecf, flow 9b06779, record 513919a
     - routed, ECO stage, GDS; ``make signoff``, SIGNOFF PASS
     - +37.4 ps (sign-off, SS)
     - 0
     - +10.4 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,375 um2
     - ``07-signoff-pass.rst``
   * - 08
     - clean checkout of 9b06779, then 513919a
     - full rebuild, ``make signoff`` and ``signoff run --release``, both SIGNOFF PASS
     - +37.4 ps (sign-off, SS)
     - 0
     - +10.4 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,375 um2
     - ``08-clean-checkout-release.rst``
   * - 09
     - run 07's GDS; scripts of the commit that adds this row
     - sign-off drc with 42 seeds, ``make drc-windows``
     - as run 07
     - as run 07
     - as run 07
     - as run 07
     - all 196 windows read by sign-off drc, 0 judged markers in every run
     - 4,375 um2
     - ``09-drc-whole-die.rst``
   * - 10
     - run 07's databases; scripts of f4b7e39
     - hold need at FF by hold buffer class, ``make hold-need``
     - as run 07
     - as run 07
     - +10.4 ps (as run 07); 19.4 / 19.2 ps at the clock tree / global route stage
     - as run 07
     - as run 07
     - 4,375 um2
     - ``10-hold-cause.rst``
   * - 11
     - run 07's placement; back-end trials
     - clock tree stage (five trials), global route; routed hold repair on run 07's routed database
     - +5.8 ps (trial A, clock tree stage)
     - 0
     - +12.0 ps (trial A, clock tree stage)
     - 0
     - not routed
     - 4,028.0 um2 (trial A, clock tree stage)
     - ``11-hold-repair-trials.rst``
   * - 12
     - RTL e4f3ecf, flow dab9b18
     - routed, ECO stage, GDS; sign-off groups of the layout, SIGNOFF FAIL (routing, drc, lvs)
     - +33.7 ps (sign-off, SS)
     - 0
     - +5.1 ps (sign-off, FF)
     - 0
     - 9,617 V1.M2.EN.2 and 8 corner-spacing markers in the run's 40 windows
     - 4,073.3 um2
     - ``12-first-release-1.1-run.rst``
   * - 13
     - RTL e4f3ecf, flow ca6aac8
     - routed, ECO stage, GDS; sign-off groups of the layout, all 21 pass
     - +31.0 ps (sign-off, SS)
     - 0
     - +7.6 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,076.6 um2
     - ``13-release-1.1-candidate.rst``
   * - 14
     - RTL e4f3ecf, flow be8faf5, views bb49ab1, record aa48edb
     - routed, ECO stage, GDS; ``make views``; ``make signoff SIGNOFF_RECORD=--record``, SIGNOFF PASS
     - +30.8 ps (sign-off, SS)
     - 0
     - +10.8 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,078.6 um2
     - ``14-release-1.1.rst``
   * - 15
     - clean checkout of 42fc534, then aa48edb
     - full rebuild, ``make signoff`` and ``signoff run --release``, both SIGNOFF PASS
     - +30.9 ps (sign-off, SS)
     - 0
     - +11.0 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,078.6 um2
     - ``15-clean-checkout-release.rst``
   * - 16
     - run 14's GDS; scripts of the commit that adds this row
     - sign-off drc with 42 seeds chosen by ``make drc-draws drc-cover``, ``make drc-windows``
     - as run 14
     - as run 14
     - as run 14
     - as run 14
     - all 196 windows read by sign-off drc, 0 judged markers in every run
     - 4,078.6 um2
     - ``16-drc-whole-die.rst``
   * - 17
     - 7e7c2e5 (RTL e4f3ecf)
     - release 1.2 trial with spare cells: full build, ``make check-spares``, sign-off run; clean-checkout base digests; release 1.3 trial change
     - +38.4 ps (sign-off, SS)
     - 0
     - +11.3 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,178.7 um2 (101.4 of spares)
     - ``17-release-1.2-trial.rst``
   * - 18
     - 8954fe5 (RTL e4f3ecf), views b553196, record 2cc8745
     - release 1.2: full build with spare cells, ``make signoff SIGNOFF_RECORD=--record``, SIGNOFF PASS
     - +37.9 ps (sign-off, SS)
     - 0
     - +10.5 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,181.2 um2 (101.4 of spares)
     - ``18-release-1.2.rst``
   * - 19
     - clean checkout of 18ad406, then 4905e63
     - full rebuild, ``make signoff`` and ``make release``, both SIGNOFF PASS; final DEF and netlist equal to run 18's
     - +37.9 ps (sign-off, SS)
     - 0
     - +10.5 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,181.2 um2 (101.4 of spares)
     - ``19-clean-checkout-release.rst``
   * - 20
     - run 18's GDS; scripts of the commit that adds this row
     - sign-off drc with 40 seeds chosen by ``make drc-draws drc-cover``, ``make drc-windows``
     - as run 18
     - as run 18
     - as run 18
     - as run 18
     - all 196 windows read by sign-off drc, 0 judged markers in every run
     - 4,181.2 um2 (101.4 of spares)
     - ``20-drc-whole-die.rst``
   * - 21
     - a888d1c on run 18's base (tag ``v1.2``), views 38abf46, record f0d8569
     - release 1.3: change on 19 spares, 51 nets rerouted, ``make signoff-eco13 SIGNOFF_RECORD=--record``, SIGNOFF PASS
     - +37.9 ps (sign-off, SS)
     - 0
     - +10.6 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,181.2 um2 (101.4 of spares, 19 in use)
     - ``21-release-1.3.rst``
   * - 22
     - clean checkout of 9784d54, then 7aac241
     - release 1.3 from an empty build: release 1.2's base, the change, ``make signoff-eco13`` and the release run, both SIGNOFF PASS; base digests equal to release 1.2's, views equal to run 21's
     - +37.9 ps (sign-off, SS)
     - 0
     - +10.6 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,181.2 um2 (101.4 of spares, 19 in use)
     - ``22-clean-checkout-release-1.3.rst``
   * - 23
     - run 22's changed GDS; scripts of 7aac241
     - sign-off drc with 40 seeds chosen by ``make drc-eco13-draws drc-eco13-cover``, ``make drc-eco13-windows``
     - as run 22
     - as run 22
     - as run 22
     - as run 22
     - all 196 windows read by sign-off drc, 0 judged markers in every run
     - 4,181.2 um2 (101.4 of spares, 19 in use)
     - ``23-drc-whole-die.rst``
   * - 24
     - 13758d8 to 7a16d27; the outline comparison on release 1.2's RTL (8bff083 with the fixed outline)
     - the bench with ``clk`` at 1.0 and 0.9 ns and ``reg_clk`` swept, coverage, mutants and planted faults at 1.0 ns, the register port model; synthesis to placement with the fixed outline
     - no layout of main's sources
     - no layout
     - no layout
     - no layout
     - no layout
     - placed databases equal to run 22's
     - ``24-bench-at-other-periods.rst``
   * - 25
     - 545da6d to 447a0e5 (builds A to C), fe53be0 (build D, stopped), fd1ed7a and 1075076 (build E)
     - release 2.0 at 0.9 ns: placement and clock tree of release 1.3's logic, two export logic changes, the SRAM clock cells at the rails' stacks, spares within 30 um of their leaves, the routed hold repair on sign-off's reference registers; trial sign-off runs on builds B and C
     - +18.0 ps (sign-off ``slack``, SS, build C)
     - 0
     - +11.2 ps (sign-off ``slack``, FF, build C)
     - 0
     - build B: 0 judged markers in the run's 40 windows after the wire-tail fix; 0 router markers
     - 4,176.5 um2 (build B, 101.4 of spares)
     - ``25-release-2.0.rst``
   * - 26
     - 1827364 (views ee680df, record ba25042); placement and tree of run 25's build E
     - release 2.0 at 0.9 ns: route stage with the SRAM clock buffers' flavour chosen by arrival, views with the model comparison at 0.9 ns, ``make signoff SIGNOFF_RECORD=--record`` (SIGNOFF PASS, own checks but ``check-models-test``)
     - +13.9 ps (sign-off, SS)
     - 0
     - +11.0 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,189.8 um2 (100.0 of spares)
     - ``26-release-2.0.rst``
   * - 27
     - clean checkout of 1827364 with an empty build, then ba25042 and 0dacfed
     - release 2.0 from an empty build: final DEF and netlist byte for byte run 26's, views equal to the committed ones, ``make signoff`` against run 26's record and ``make release``, both SIGNOFF PASS; base digests equal to run 26's
     - +13.9 ps (sign-off, SS)
     - 0
     - +11.0 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,189.8 um2 (100.0 of spares)
     - ``27-clean-checkout-release-2.0.rst``
   * - 28
     - run 26's GDS; scripts of ba25042 to 90d8ccf
     - sign-off drc with 39 seeds chosen by ``make drc-draws drc-cover``, ``make drc-windows``, ``make drc-markers-by-cell`` against run 23
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - all 196 windows read by sign-off drc, 0 judged markers in every run
     - 4,189.8 um2 (100.0 of spares)
     - ``28-drc-whole-die.rst``
   * - 29
     - RTL 3fcdcb0 (the export repair) with the flow of 1827364, from an empty build
     - release 2.1's first layout: bench with the waiting receiver, ``make bench``, ``make bench-period``; flow to GDS, hold repair at the route stage left two SRAM read enables short; not signed off
     - +33.4 ps (flow, extracted, SS)
     - 0
     - -1.9 ps (flow, extracted, FF)
     - 0
     - not run
     - not measured
     - ``29-release-2.1-first-build.rst``
   * - 30
     - 2bd00c1 on RTL 3fcdcb0 (views d4d48b6, record ed1b724); placement and tree of run 29
     - release 2.1: route stage with hold cells at endpoints that repair passed by, ``make views``, ``make signoff SIGNOFF_RECORD=--record`` (SIGNOFF PASS, every own check and every test on bad inputs)
     - +33.5 ps (sign-off, SS)
     - 0
     - +10.4 ps (sign-off, FF)
     - 0
     - 0 judged markers in the run's 40 windows; 0 router markers
     - 4,198.8 um2 (101.4 of spares)
     - ``30-release-2.1.rst``
   * - 31
     - a clean clone at d4d48b6 (flow 2bd00c1, RTL 3fcdcb0), moved to ed1b724 for sign-off
     - release 2.1 rebuilt from an empty build: ``make final``, ``make views``, ``make base-digest`` against run 30, ``make signoff`` against run 30's record (SIGNOFF PASS, record 19 of 19)
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - 4,198.8 um2 (101.4 of spares)
     - ``31-clean-checkout-release-2.1.rst``
