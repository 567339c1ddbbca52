ECO route
=========

A change of function in the metal layers rewires a few spare gates on the
routed, signed-off layout. Only the nets of the change may get new wires:
every other wire, of signal, clock and supply nets, stays as it is, and no
cell is added, removed, moved or resized. ``flow/eco_route.tcl`` routes the
nets of such a change and nothing else.

A router started on the routed database routes every net again (777,023
markers halfway through a trial on run 07's database), and the router's
incremental mode moves the wires next to the changed nets and clock trunks
even with the other nets' wires marked ``FIXED`` or ``dont_touch``. The
incremental way was tried again on release 1.1 (see `The router on the whole
database`_).

Use
---

Make the change in the database: free the spare gates' inputs from their
tie nets, connect them and the outputs, and create the new nets. Then list
every net whose connections changed, one a line, its name as the DEF writes
it and after it the reason::

   spare_03_tielo_3_net loses spare_03_nand2_5/A; loses spare_03_nand2_5/B
   access_wdata\[1\] gains spare_03_nand2_5/A
   eco_spare_net_1 new from spare_03_nand2_5/Y to u_regs/_2708_/A
   u_regs/net5405 loses u_regs/_2708_/A

and run::

   make eco-route ECO_IN=changed.odb ECO_NETS=changed_nets.txt ECO_OUT=build/eco/correlator
   make eco-route-compare ECO_BEFORE=before.def ECO_NETS=changed_nets.txt ECO_OUT=build/eco/correlator
   make eco-route-views ECO_OUT=build/eco/correlator
   make eco-route-xor ECO_BEFORE=before.def ECO_NETS=changed_nets.txt ECO_OUT=build/eco/correlator \
     ECO_RELEASE_GDS=build/final/correlator.gds

``eco-route`` writes ``correlator.def`` and ``correlator.odb``;
``eco-route-compare`` compares the DEF with the DEF of the layout before the
change; ``eco-route-views`` extracts the result with the platform's RC rules
(``flow/route_extract.tcl``) and streams it to GDS with KLayout's
``def2stream.py`` after ``flow/def_tails.py``, as the final stage does;
``eco-route-xor`` XORs that GDS with the release's, layer by layer, and fails
on any polygon of the XOR farther than 0.1 um from the centre lines, vias and
patches of the listed nets' wires before and after the change.
``ECO_PLATFORM`` names the cut-stack platform, ``build/platform`` unless
given, and ``ECO_THREADS`` the threads, 4.

``make eco-route-demo`` makes a trial change with ``flow/eco_change_demo.tcl``
and runs the three targets on it: ``ECO_DEMO_SPARES=4`` takes four spare
gates in clusters spread over the die, each input from its tie net to a
logic net whose driver stands 10 to 30 um away, and gives each output a new
net to a cell nearby; without spares, one input of ``ECO_DEMO_GATES`` small
gates moves, and ``ECO_DEMO_NEW_NETS`` open inverter outputs get new nets.
``make eco-route-compare-test`` and ``eco-route-xor-test`` move one wire of a
net outside the change and see the comparison and the XOR fail.

Method
------

1. The database's DEF is written in a session of its own, and the routing
   session reads the LEFs and that DEF. A routing session that read the
   database routed the change and then crashed in the router's write-back of
   the access points (``dbITerm::setAccessPoint``): 51,133 of the database's
   84,949 instances, the fillers among them, have no stored access points
   next to the others' stored ones.
2. The old wires of the listed nets are taken off, and the listed nets are
   routed globally. The other nets still have their wires, so the global
   router leaves them and counts their wires against each tile's capacity
   (M2 resources 379,026 instead of 559,939 on release 1.1).
3. Every other net is held: its wires become special boxes of shape
   ``STRIPE``, which the detailed router takes as drawn, and the net a special
   net. The boxes come from the wire path iterator and the wires' ``RECT``
   patches from the DEF text, which the iterator leaves out. A box of shape
   ``NONE`` would be read as a path and drawn longer by half its width at
   both ends.
4. A held net with a non-default rule gets its segments widened on each side
   by the rule's spacing less the layer's, in this session only. The router
   keeps a rule's spacing to the wires that it routes but not to special
   nets: without the widening, the new wires of 4 of the trial's nets came
   within the rule's spacing of clock wires in 7 places, at the default
   spacing (24 nm on M4, where the rule asks for 48). With it, none does; in
   run 14's own routing 13 pairs of its 276,150 signal segments do.
5. ``detailed_route`` routes the listed nets on M2 to M7, with at most
   ``ECO_ITERATIONS`` passes (64, the flow's setting), and writes its
   violations with ``-output_drc``. The script fails on any violation, on a
   listed net of two pins or more left without wires, and on an antenna
   violation (``check_antennas``, which sees only the listed nets, the one
   kind of regular wire in the session).
6. ``flow/eco_route_def.py splice`` puts the listed nets' statements from the
   routing session's DEF into the changed layout's DEF. It checks that each
   net kept its connections, adds any via that the new wires use and the DEF
   lacks, and leaves every other byte as it was.
7. ``flow/eco_route_write.tcl`` writes the database. A database input gets
   the listed nets' wires from the spliced DEF, encoded as the DEF reader
   does, and keeps all else: access points, ``dont_touch`` marks, the layers'
   resistance. A DEF input is read whole with the LEFs; see the limits.
   The written database is checked for antennas on the listed nets, read
   back, and its DEF must equal the spliced DEF to the byte.

A held wire can stand where a new wire of the change must pass, and the
router cannot move it. ``make eco-route-neighbours`` therefore stops its
first route after 20 passes when violations remain, and
``flow/eco_route_neighbours.py`` adds each held signal net that shares a
violation with a net of the change to the list, with that violation as its
reason. The route then runs again from the
changed layout with those nets released too. A violation with a supply net,
or with no net of the change in it, is not mended this way and fails
(``eco-route-neighbours-test``).

``flow/eco_route_compare.py`` compares two DEFs: the ``NETS`` and
``SPECIALNETS`` sections net by net, the vias by name (the route may add
some), and every other section and line whole. It prints each net that
differs, whether in its connections, its wiring or both, with the reason
from the list, and fails on any difference outside the list, on any change
of a special net, and on a DEF that it cannot parse.

Trial on release 1.1
--------------------

Run 14's layout has no spare cells, so the trial change
(``make eco-route-demo``, no spares) moved one input of eight small gates
across the die to a net whose driver stands 10.0, 12.9, 15.7, 18.6, 21.4,
24.3, 27.1 and 30.0 um away, and gave two open inverter outputs new nets to a
cell nearby. The only open inverter outputs in release 1.1 are the clock
tree's dummy loads (``clkload10``, ``clkload100``). That is 20 nets: 8 that
gain a pin, 10 that lose one and 2 new ones.

.. list-table::
   :header-rows: 1

   * - Input
     - Router violations per pass
     - Detailed route
     - In all
     - Nets identical
   * - DEF (``correlator.def``)
     - 112, 12, 8, 1, 1, 0
     - 250 s, 39 s of it pin access
     - 288 s
     - 31,479 of 31,499
   * - database (``correlator.odb``)
     - 112, 12, 8, 1, 1, 0
     - 268 s, 36 s of it pin access
     - 309 s
     - 31,479 of 31,499

Both inputs gave the 20 nets the same wires. The rest of the time is 6 to
11 s to read and route globally, 16 to 19 s to hold the 31,479 other nets
(663,083 boxes, 1,444 of them widened) and 11 to 16 s to splice, write and
read back. The detailed router passes over the whole die twice (about 85 s
each), and the time of a pass grows with the number of routing windows that
the listed nets cross: in a trial of two nets a pass took 14 s. Antennas: none on the 20 nets, in the routing session and in the
written database.

Both comparisons pass: ``SPECIALNETS`` 2 of 2 identical, ``NETS`` 31,479 of
31,499 identical, no via added, and every other section whole, ``COMPONENTS``
and ``PINS`` among them, so no cell and no pin moved. For the database
input, the DEF streamed to GDS, after ``def_tails.py``, was also compared
with the release DEF (``build/final/correlator.def`` of run 14) and passed:
the one tail that the final stage dropped from a held net is dropped again.
``eco-route-compare-test`` moved the first point of net ``_00_`` by 36 nm,
and the comparison failed with ``FAIL NETS _00_: wiring``.

The extraction of the database result ran on all 31,499 nets (312,291
resistors against 312,067 on run 14's database); the 31,463 held nets that
both SPEFs name have the same resistance, and 465 of them changed their
capacitance by more than 1% through coupling to the new wires. KLayout
streamed the DEF with no orphan cell. Its XOR with run 14's GDS holds 2,084
polygons on the 13 layers from M1 to M7, every one within 0.1 um of the 20
nets' wires, and none on a base layer.

The new wires of the 20 nets take 489 um (M2 157, M3 118, M4 144, M5 21, M6
47 um) and 845 vias. The nets were routed whole, and against fixed wires they
came out longer: the 10 nets that lost a pin went from 489 to 568 vias, and
``net5669``, which lost one of its 8 pins, from 46 to 105 vias, up to M7.

Trial on release 1.2
--------------------

Release 1.2's routed layout, the final files of run 17, has the spare
cells. The trial change
(``make eco-route-demo ECO_DEMO_SPARES=4``, database input) took four spare
gates in four clusters from west to east, ``spare_04_nand2_1``,
``spare_19_nor2_0``, ``spare_12_ao21_0`` and ``spare_10_inv_0``. Their 8
inputs left their tie nets for logic nets whose drivers stand 10 to 30 um
away, and each output drives a new net to the input of a cell nearby, which
left its old net: 20 nets, 4 tie nets and 4 logic nets that lose pins, 8
logic nets that gain one and 4 new nets. The gates lost their ``dont_touch``
mark as they joined the logic, and the written database keeps the mark on
the other spares and on the tie nets.

The route left 62, 1, 1, 1 and then 0 violations in its passes and took
215 s in all: 178 s of detailed route, 48 s of it pin access, and 26 s to
read, route globally and hold the 31,670 other nets (672,917 boxes, 1,438 of
them widened). No antenna on the 20 nets. The new wires take 404 um (M2 96,
M3 150, M4 81, M5 16, M6 56, M7 1 um) and 503 vias; the tie nets that lost
pins were routed again whole, three of them with more vias than before (33 to
41, 22 to 26, 38 to 44) and one with fewer (26 to 17).

The comparison with the DEF before the change and the one with the release
DEF, after ``def_tails.py`` dropped no tail, both pass: ``NETS`` 31,672 of
31,692 identical, ``SPECIALNETS`` 2 of 2, no via added, every other section
whole. The written database reads back to the spliced DEF byte for byte. Its
extraction names 31,630 nets against the release SPEF's 31,626, the 4 new
ones more; the 31,610 held nets that both name have the same resistance, and
336 changed their capacitance by more than 1%. The XOR of its GDS with the
release GDS holds 1,313 polygons, every one within 0.1 um of the 20 nets'
wires.

The router on the whole database
--------------------------------

The other way, taking the old wires off the listed nets and running
``global_route -start_incremental``, ``-end_incremental`` and
``detailed_route`` on the database, changes every net here. From the DEF the
global router routed no net in its incremental mode (it has no routes of its
own in a new session), and the detailed router stopped on missing guides
(``DRT-0626``). From the database, with the flow's stored guides of every net,
the detailed router took all 31,499 nets into track assignment (221,742 wire
pieces) and was rerouting the whole die when it stopped after 10 minutes, at
90% of its first pass with 366 violations, on a pin with no access point
(``DRT-1231``, the same stale access points). No wire of that run could be
kept.

Limits
------

* Every net whose connections change must be listed. The router takes two
  fixed shapes that touch as no violation, so a held wire that still reaches
  a pin that left its net is a short that the route does not report. The
  comparison with the DEF before the change finds such a net: its connections
  changed and it is not listed.
* A listed net is routed whole, not trimmed or extended, so a net that loses
  one pin can come out longer with more vias (``net5669`` above).
* Pin access: the first pass left about 110 violations, shorts and spacing
  next to the pins on M2 and M3, which the later passes cleared. A pin whose
  every access is covered by held wires cannot be reached without moving
  them; the route then fails with its violations, and the change needs
  another spare or another pin.
* The held boxes block every layer as drawn, the upper metals and the supply
  stripes among them, and the via patterns too: a route that needs a track or
  a via site that a held wire takes goes around it, up to M7 in the trial.
* Widening a held net with a non-default rule works on its segments, not its
  vias, and a widened segment that overlaps a pin of a listed net would make
  that pin unreachable; the trial had none.
* The database writer does not encode a listed net with a non-default rule,
  nor a new via that the database lacks; it fails on either. The trial needed
  neither: the router used the LEF's vias only.
* A database written from a DEF input has no layer resistance, since the
  LEFs give none (the flow sets it with ``set_layer_rc``): its extraction put
  0 ohm on every via and gave net ``_00_`` 983 ohm against 1,349 ohm on the
  flow's database. Give the database as the input when the result is to be
  extracted for sign-off.
* The run takes 4 to 6 minutes for 20 nets on this block, mostly the detailed
  router's two passes over the whole die.
