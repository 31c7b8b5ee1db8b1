Partition runs
==============

Each run is one pass of the partition flow (``make LEVEL-place``) on the RTL of
its time. Timing is setup and hold at the slow corner with ideal clocks, the
flow SDC, 25 ps of setup uncertainty, 8 ps of hold uncertainty and the 5% and
10% derates, read from ``build/LEVEL/place_report.txt`` or, where the run
stopped early, from the repair table in its log. Overflow is the total from
the trial global route at the end of the place stage (10 rounds, not kept),
with the number of overflowed global-route cells in brackets. Its layer
adjustment is 0.5 up to ``monitor-6`` and ``remap-5``, and the routing
stage's 0.25 from ``monitor-7`` and ``remap-6`` on. No run is routed, so there is no DRC count yet. Area is the core
area and the cell area after placement, taps excluded.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 10 12 16 8

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2, core / cells)
     - DRC
   * - monitor-1
     - global placement, crash in repair (record: scan stitch session)
     - 
     - 
     - 
     - 
     - 8,625 / 
     - not routed
   * - remap-1
     - global placement at RANGE_DEPTH 2,048, ORD-2018 in repair (record: scan stitch session)
     - 
     - 
     - 
     - 
     - 28,818 / 
     - not routed
   * - monitor-2
     - setup repair, then DPL-0033 (records: keep-out strips, scan enable paths)
     - -93.5
     - 
     - 
     - 
     - 8,625 / 
     - not routed
   * - monitor-3
     - placed, report stopped at STA-0564 (record: routing congestion)
     - -0.6
     - 
     - 
     - 68,413 (12,544), adjustment 0.5, 20 rounds
     - 8,625 / 3,482
     - not routed
   * - remap-2
     - placed (record: remap engine reset and scan pins)
     - -92.4
     - 
     - 
     - 
     - 21,573 / 5,965
     - not routed
   * - remap-3
     - placed, supply pins of repair cells open (record: supply connections)
     - +2.6
     - 0.0
     - -11.1
     - 
     - 21,510 / 5,863
     - not routed
   * - monitor-4
     - placed, supply pins of repair cells open (record: supply connections)
     - -0.6
     - -0.6
     - -11.2
     - 
     - 8,625 / 3,482
     - not routed
   * - monitor-5
     - placed
     - -0.6
     - -0.6
     - -11.2
     - 30,502 (7,137)
     - 8,625 / 3,482
     - not routed
   * - remap-4
     - placed
     - +2.6
     - 0.0
     - -11.1
     - 28,923 (10,184)
     - 21,510 / 5,863
     - not routed
   * - monitor-6
     - placed in a scratch build folder, die 70.2 um tall (record: partition height)
     - -6.9
     - -19.0
     - -11.2
     - 10,040 (4,244)
     - 8,622 / 3,461
     - not routed
   * - remap-5
     - placed in a scratch build folder, die 70.2 um tall (record: partition height)
     - +5.3
     - 0.0
     - -8.5
     - 9,033 (5,872)
     - 21,514 / 5,804
     - not routed
   * - monitor-7
     - placed, trial route at the routing stage's adjustment, supply open over two register files (record: partition height)
     - -6.9
     - -19.0
     - -11.2
     - 6 (5)
     - 8,622 / 3,461
     - not routed
   * - remap-6
     - placed, trial route at the routing stage's adjustment (record: partition height)
     - +5.3
     - 0.0
     - -8.5
     - 0 (0)
     - 21,514 / 5,804
     - not routed
   * - monitor-8
     - placed, register files on the power straps (record: partition height)
     - -4.1
     - -8.1
     - -10.9
     - 138 (130)
     - 8,622 / 3,452
     - not routed
   * - monitor-9
     - placed at 62.64 um in a scratch folder, not kept (record: partition height and the 4:1 outline)
     - +1.2
     - 0.0
     - -11.1
     - 5,882 (3,508)
     - 8,623 / 3,469
     - not routed
   * - remap-7
     - placed at 62.64 um in a scratch folder, not kept (record: partition height and the 4:1 outline)
     - +2.5
     - 0.0
     - -7.6
     - 8,168 (6,599)
     - 21,514 / 5,825
     - not routed
   * - monitor-19
     - placed at 63.45 um, register files at the ends of the core (record: partition arrangements)
     - +3.4
     - 0.0
     - -8.6
     - 0 (0); 50 with the scan pins behind the files
     - 8,710 / 3,482
     - not routed
   * - remap-12
     - four tries at 62.91 um with bank fences and held bank registers, not kept (record: partition arrangements)
     - +1.9 with held registers; -2,327.7 and -1,774.4 with fences
     - 
     - 
     - 2,867 (2,144) with held registers
     - 21,595 / 5,870
     - not routed
   * - remap-13
     - placed at 64.53 um, held bank registers, rows above the banks kept free; clock tree to 275.2 ps, global route stopped after repair at GRT-0232 (record: partition arrangements)
     - +2.6
     - 0.0
     - -11.1
     - 202 (157)
     - 21,599 / 5,864
     - not routed

   * - monitor-20
     - placed at 63.45 um with M5 straps around the register files (record: macro straps and port registers at the register mean)
     - +0.7
     - 0.0
     - -9.3
     - 0 (0)
     - 8,710 / 3,478
     - not routed
   * - remap-14
     - placed at 64.53 um with M5 straps beside the banks (record: macro straps and port registers at the register mean)
     - +5.4
     - 0.0
     - -11.1
     - 181 (141)
     - 21,599 / 5,866
     - not routed

``monitor-20`` and ``remap-14`` are the databases in ``build/LEVEL/5_place.odb``
from which the routed runs of the 4:1 outline start; ``monitor-8`` and
``remap-6`` were those of the first pass. Both pass ``make LEVEL-check``. The hold figures are
before the clock tree and its hold repair, so they are no target of this
stage. The trial route of ``monitor-3`` ran with 20 rounds and is not
comparable with the later ones.

Pictures of the placed partitions: ``plane_monitor_place.png`` and
``remap_engine_place.png`` (``monitor-8`` and ``remap-6``). The place stage
also writes the congestion heat map of its trial route beside the database
(``place_congestion.png``).

Routed partition runs
=====================

Each run takes a placed partition through ``make LEVEL-cts``,
``LEVEL-global_route``, ``LEVEL-detail_route`` and ``LEVEL-final``. Timing is
propagated: setup at the slow corner and hold at the fast one, from
``build/LEVEL/STAGE_report.txt``. The clock tree and global route figures are
on estimated wires, and the final ones on the parasitics that the final stage
extracts. Overflow is the first global route's, DRC is the detailed router's
count at the end. Area is the core and the cell area at the last stage
reached. Record: clock tree and global route of the partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 12 14 10 14 8

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2, core / cells)
     - DRC
   * - monitor-10
     - clock tree; global route stopped at GRT-0232 after repair (adjustment 0.25), and again by hand at 0.14
     - -17.6
     - -362.7
     - -12.3
     - 376 at 0.25, 48 at 0.14
     - 8,622 / 3,760
     - not routed
   * - remap-8
     - clock tree; global route stopped at GRT-0232 after repair (0.25), probes with clocks on M2 to M5 (-173 ps) and M4 to M5 (-196 ps before repair)
     - +2.8
     - 0.0
     - -35.6 (slow)
     - 11 at 0.25, 0 at 0.14
     - 21,596 / 6,475
     - not routed
   * - monitor-11
     - final and GDS, no repair after global route (overflow)
     - -389.1
     - -74,783.9
     - -153.3
     - 27
     - 8,622 / 3,758
     - 0
   * - remap-9
     - final and GDS, registered ``sweep_next``
     - -36.7
     - -744.6
     - -38.9
     - 0
     - 21,596 / 6,543
     - 0
   * - monitor-12
     - global route, repair on the first route and a second whole route; stopped at detailed routing (record: loss compare of the monitor)
     - -211.6
     - -47,749.0
     - -102.5
     - not read
     - 8,622 / 
     - not routed
   * - remap-10
     - final and GDS, SRAM clocks on ungated leaves, scan output buffers
     - -37.8
     - -2,780.2
     - -24.8
     - 0
     - 21,596 / 6,577
     - 0
   * - remap-11
     - final and GDS, a clock buffer for each SRAM and a buffer on each shared SRAM input; whole sign-off run, in top-27 (record: clock tree and global route of the partitions)
     - -36.4
     - -219.2
     - -22.2
     - 0
     - 21,596 / 6,541
     - 0
   * - monitor-13
     - final and GDS, threshold product at E5, 32 router rounds; the top's monitor in ``top-25`` (record: loss compare of the monitor)
     - -124.1
     - -13,391.7
     - -42.3
     - 0
     - 8,622 / 3,917
     - 6
   * - monitor-14
     - global route, compare over E5, E6 and E7; stopped in the first router round (record: loss compare of the monitor)
     - -46.9
     - -991.0
     - -7.7
     - 0
     - 8,727 / 3,846
     - not routed
   * - monitor-15
     - global route, compare stages on the free clock; detailed route on 4 threads stopped after its 18th round (282 violations) (record: loss compare of the monitor)
     - -66.0
     - -1,488.1
     - -27.9
     - 0
     - 8,667 / 3,841
     - 55 after 17 rounds
   * - monitor-16
     - final and GDS, latch select a cycle ahead, free configuration input registers, 32 router rounds; whole sign-off run (record: loss compare of the monitor)
     - -122.2
     - -2,148.6
     - -5.7
     - 0
     - 8,682 / 3,838
     - 4
   * - monitor-17
     - global route, leaf clusters bounded to 10 sinks and 20 um; not routed further (record: loss compare of the monitor)
     - -28.7
     - -223.7
     - -28.4
     - 0
     - 8,682 / 3,824
     - not routed
   * - monitor-18
     - final and GDS, loss latch picked over two cycles; whole sign-off run (record: loss compare of the monitor)
     - -94.2
     - -8,090
     - -8.3
     - 0
     - 8,712 / 3,890
     - 2
   * - monitor-18 ECO
     - post-route ECO on monitor-18's routed database and its final stage, in a build folder of its own; no sign-off run (record: post-route ECO trial)
     - -68.2
     - -1,079.8
     - -18.8
     - 0
     - 8,712 / 3,898
     - 5
   * - monitor-19
     - final and GDS at 63.45 um with the register files at the ends, root stages to the engine's insertion delay, sinks moved after the first route, ECO taken by the final stage; two ECOs and a whole sign-off run after each, SIGNOFF OPEN after the second (record: partition arrangements)
     - +2.5 (first ECO), -0.03 (second, sign-off)
     - 0.0
     - -19.2 (first), -12.1 (second, sign-off)
     - 0
     - 8,710 / 3,761
     - 0
   * - monitor-20
     - final and GDS with M5 straps around the macros, port registers moved towards the register mean, delay cells at input port registers in the ECO; whole sign-off run, SIGNOFF OPEN on slack alone (record: macro straps and port registers at the register mean)
     - -0.3 (sign-off)
     - -0.3
     - -6.1 (sign-off)
     - 0
     - 8,710 / 4,033
     - 0
   * - remap-14
     - clock tree (189.9 ps of clock slew), global route (-129.0 ps, 225.7 ps of clock slew), detailed route of 10 rounds (190 violations, -156.4 ps extracted); ECO stopped in its route's 19th round with 1,186 violations (record: macro straps and port registers at the register mean)
     - -156.4 (detailed route, extracted)
     - -12,429.1
     - -36.4
     - 0
     - 21,599 / 6,669
     - 190 after 10 rounds
   * - monitor-21
     - ECO again on ``monitor-20``'s detailed route with the cost of each delay cell measured (42 cells), and its final; no sign-off run, databases of ``monitor-20`` put back (record: the monitor's last violations)
     - -8.1 (final)
     - -8.1
     - -7.3
     - 0
     - 8,710 / 4,033
     - 0
   * - monitor-20 touch
     - threshold-voltage swaps on ``monitor-20``'s ECO database (13 cells to SL, 38 to R), no wire changed, and its final; whole sign-off run, SIGNOFF OPEN on slack alone (record: the monitor's last violations)
     - +3.2 (final), +3.2 (sign-off)
     - 0.0
     - -4.9 (final), -4.0 (sign-off)
     - 0
     - 8,710 / 4,033
     - 0
   * - remap-15
     - ``remap-14``'s placement with stray clock sinks on leaves of their own (clock slew 36.2 ps at the clock stage); global route three times: GRT-0183 in design repair, -307.4 ps with repair on the placement estimate, -214.1 ps with design repair on the estimate and timing repair on the route; detailed route of 10 rounds (91 violations), ECO stopped in its route's 13th round at 3,717 violations, final on the detailed route and whole sign-off run: clocks and IR met (record: the remap engine's stray clock sinks)
     - -214.1 (global route), -166.6 (sign-off)
     - -118,460.4 (global route)
     - -31.1 (global route), -36.8 (sign-off)
     - 14
     - 21,599 / 6,541
     - 91 router violations, 2 DRC markers
   * - remap-15t
     - threshold-voltage swaps on ``remap-15``'s detailed route (2,380 cells to SL, 23 to R), no wire changed, and its final; whole sign-off run, SIGNOFF OPEN on routing, drc, lvs, slack and electrical (record: the remap engine's repair after routing)
     - -151.6 (final), -151.6 (sign-off)
     - -39,269.4 (final)
     - -36.8 fast (final and sign-off)
     - 14
     - 21,599 / 6,541
     - 91 router violations, 2 DRC markers
   * - remap-16
     - ``remap-15``'s clock stage; global route with resistance-aware layer assignment and repair once more on the last route, in a build folder of its own, not landed (record: the remap engine's repair after routing)
     - -79.3 (global route)
     - -11,675.1 (global route)
     - -67.2 fast (global route)
     - 0 (last route)
     - 21,599 / 6,710 (global route)
     - not routed in the session
   * - remap-17
     - the flow of ``remap-15t`` from synthesis on the RTL with the ready gates (commit 16ba9be), at 8 threads with 2 for touch and final: global route, detailed route of 10 rounds, threshold-voltage swaps (3,306 cells to SL) and final; whole sign-off run (record: reset edges, the MASK read and the partitions' input checks)
     - -274.0 (global route), -239.1 (final and sign-off)
     - -82,159.2 (final)
     - -35.6 fast (final and sign-off)
     - not read
     - 21,599 / 6,487 (final)
     - 13 router violations, DRC passes
   * - remap-18
     - the flow of ``remap-17`` from synthesis with the five mask copies kept apart, the scan chains' ends among the port registers and the touch stage's clock leaf swaps, at 8 threads with 2 for touch and final: global route, detailed route to the round numbered 20, threshold-voltage swaps (199 cells to SL, 6 clock buffers slowed) and final; whole sign-off run, SIGNOFF OPEN on routing, LVS, slack, electrical and IR (record: the mask copies, the scan chain ends and the TIMEOUT clock gate)
     - -84.6 (global route), -53.9 (final and sign-off)
     - -209.9 (final)
     - -9.8 fast (global route), -3.9 fast (final), -14.0 fast (sign-off)
     - 21 (last route)
     - 21,517 / 6,439 (final)
     - 3 router violations, DRC passes
   * - remap-18 patch
     - the patch stage on ``remap-18``'s final database: nine free-running clock buffers moved off shared rail points and the five hold cells over the capacitance limit resized; the 24 changed nets routed alone (new guides, 8 threads; old guides, 7 threads), then every net from a new global route (12 threads) and more rounds on that route (7 threads); not kept, ``remap-18`` handed over (record: the patch stage)
     - -107.0 (whole route, stage report)
     - -4,313.5 (whole route)
     - -0.5 fast (whole route)
     - 13 (new global route)
     - 21,517 / 6,439 (whole route)
     - 374 and 272 (changed nets alone), 29 (whole route), 58 (more rounds)

``monitor-20 touch`` was built again from the RTL with the engine and the
top of commit 16ba9be (its own RTL unchanged, 4 threads): its global route
and final reports came out with the same figures, and its whole sign-off
run is again SIGNOFF OPEN on slack alone with the same figures in
``runs/signoff.csv``. Its views now carry the input check derate. It was
built once more from the RTL beside ``remap-18`` and ``top-39``, and its
whole sign-off run again reads SIGNOFF OPEN on slack alone, with setup
+3.2 ps and hold -4.0 ps.

Stage by stage, on the way to those finals:

================== ================ ================ ================
Run, stage         Setup WNS (ps)   Setup TNS (ps)   Hold WNS (ps)
================== ================ ================ ================
monitor-19 cts     -0.8             -1.6             -33.3
monitor-19 grt     -3.4             -3.4             -7.4
monitor-19 route   -13.5            -120.9           -5.3
monitor-19 final   +2.5             0.0              -19.2
monitor-11 place   -4.1             -8.1             -10.9 (ideal)
monitor-11 cts     -17.6            -362.7           -13.3
monitor-11 grt     -323.5           -35,385.2        -177.1
monitor-11 final   -389.1           -74,783.9        -153.3
remap-9 place      +18.3            0.0              -7.9 (ideal)
remap-9 cts        -0.0             -0.0             -9.1
remap-9 grt        -57.6            -605.5           -17.8
remap-9 final      -36.7            -744.6           -38.9
================== ================ ================ ================

Detailed routing took 7,099 s for the monitor on 4 threads and 6,240 s for
the engine on 8, most of it in repeated rounds on the last few violations
(``-droute_end_iter 64``). ``monitor-11`` and ``remap-9`` are the databases
in ``build/LEVEL/9_final.odb`` that the whole sign-off runs read. Their
pictures, ``plane_monitor_route.png`` and ``remap_engine_route.png``, were
drawn by ``flow/scripts/image.tcl`` from those databases.

Top runs
========

Each top run is one pass of ``make frr_top-place`` (from synthesis where the
netlist changed), with the partitions as their views. Timing is setup at the
slow corner with ideal clocks and the flow SDC, read from
``build/frr_top/5_place_report.txt``. Hold is with ideal clocks, from a
session on the placed database. Area is the core area, partitions included,
and the cell area of the top logic after placement, taps excluded.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 8 12 14 6

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2, core / cells)
     - DRC
   * - top-1
     - placed, on views of the partitions' floorplans (record: top placement without groups)
     - -583.4
     - -1,298,099
     - 
     - not run
     - 80,428 / 3,570
     - not routed
   * - top-2
     - global placement stopped, no convergence with placement regions (record: register groups)
     - 
     - 
     - 
     - 
     - 80,428 / 
     - not routed
   * - top-3
     - placed, registers held and spread (record: register groups)
     - -547.6
     - -192,080
     - 
     - not run
     - 80,428 / 3,852
     - not routed
   * - top-4
     - global placement stopped, held registers overlapping (record: register groups)
     - 
     - 
     - 
     - 
     - 80,428 / 
     - not routed
   * - top-5
     - placed, ``ABC_AREA = 1`` (records: event counter mapping, port buffers)
     - -370.0
     - -117,572
     - 
     - not run
     - 80,428 / 3,875
     - not routed
   * - top-6
     - placed, first on the placed partitions' views, north strip (record: port buffers)
     - -710.0
     - -80,804
     - 
     - not run
     - 80,462 / 3,854
     - not routed
   * - top-7
     - placed (record: port buffers)
     - -229.2
     - -40,459
     - 
     - not run
     - 80,462 / 3,857
     - not routed
   * - top-8
     - placed, skid boxes, aggregator group in the north row (record: read data path)
     - -195.0
     - -1,720
     - 
     - not run
     - 80,462 / 3,602
     - not routed
   * - top-9
     - placed (record: read data path)
     - -226.7
     - -1,278
     - 
     - not run
     - 80,462 / 3,632
     - not routed
   * - top-10
     - placed, first on the views of monitor-5 and remap-4, dropped (record: read data path)
     - -271.8
     - -2,118
     - 
     - not run
     - 80,462 / 3,625
     - not routed
   * - top-11
     - placed, the groups of top-9 again (record: read data path)
     - -226.7
     - -1,278
     - +12.0
     - trial route stopped at GRT-0229
     - 80,462 / 3,632
     - not routed
   * - top-12
     - placed (record: read data path)
     - -147.1
     - -1,056
     - +12.0
     - not run
     - 80,462 / 3,673
     - not routed
   * - top-13
     - placed, configuration registers in the spine (record: read data path)
     - -2.8
     - -3.8
     - +12.1
     - not run
     - 80,462 / 3,753
     - not routed
   * - top-14
     - placed, last design repair after legalization, dropped (record: read data path)
     - -4.9
     - -13.9
     - +12.4
     - not run
     - 80,462 / 3,753
     - not routed
   * - top-15
     - placed, the settings of top-13 again
     - -2.8
     - -3.8
     - +12.1
     - not run
     - 80,462 / 3,753
     - not routed
   * - top-16
     - placed, configuration ports at their pins (record: read data path)
     - -0.4
     - -0.5
     - +11.9
     - not run
     - 80,462 / 3,826
     - not routed
   * - top-17
     - placed, tied bits buffered (record: read data path)
     - -0.4
     - -0.5
     - +11.9
     - not run
     - 80,462 / 3,831
     - not routed

   * - top-18
     - placed on the 70.2 um partitions, first attempt stopped in pdngen at PDN-0179 (record: top logic on the 70.2 um partitions)
     - -376.7
     - 
     - 
     - not run
     - 85,315 / 
     - not routed
   * - top-19
     - placed, event counter on a registered accept (record: top logic on the 70.2 um partitions)
     - -162.6
     - -11,649.5
     - 
     - not run
     - 85,315 / 4,477
     - not routed
   * - top-20
     - placed, registered ``notify_data`` (record: top logic on the 70.2 um partitions)
     - -110.7
     - -2,476.8
     - 
     - not run
     - 85,315 / 4,532
     - not routed
   * - top-21
     - placed, event counters out of the skid boxes (record: top logic on the 70.2 um partitions)
     - -143.6
     - -2,023.6
     - 
     - not run
     - 85,315 / 4,428
     - not routed
   * - top-22
     - placed, queue count and valid selected by ``notify_ready`` (record: top logic on the 70.2 um partitions)
     - -40.4
     - -725.5
     - 
     - not run
     - 85,315 / 4,473
     - not routed
   * - top-23
     - clock tree on views written from the partitions' global route stage (``monitor-11``, ``remap-9``), partitions on the track grid; global route stopped in repair at GRT-0229 (record: clock tree and global route of the partitions)
     - -100.8 (tree), -34.3 (placed)
     - -11,141.1 (tree)
     - -43.8 (tree)
     - 0
     - 85,315 / 4,372
     - not routed
   * - top-24
     - two rounds of detailed routing, final stage on views of the partitions' global route; GDS merge stopped, since the monitor's views have no layout yet (record: routing the top)
     - -203.0 (final)
     - -30,422.0 (final)
     - -57.2 fast, -77.5 slow (final)
     - 0
     - 85,315 / 4,519 (global route)
     - 3,547 router violations
   * - top-25
     - final and GDS on the final views of ``monitor-13`` and ``remap-10``, two rounds of detailed routing, whole sign-off run (records: routing the top, flat timing across the levels)
     - -111.4 (final), -122.7 (sign-off)
     - -21,200.9 (final)
     - -67.0 fast, -75.1 slow (final)
     - 0
     - 85,960 / 4,545 (global route)
     - 3,325 router violations
   * - top-26
     - final and GDS on the final views of ``monitor-16`` and ``remap-10``, partition clock pins delayed after the first route, stacks of at most six cut rows, two rounds of detailed routing; no sign-off run (records: balancing the top's clock against the partitions, flat timing across the levels)
     - -226.4 (final)
     - -37,742.1 (final)
     - -30.1 fast, -8.4 slow (final)
     - 0
     - 85,960 / 4,619 (global route)
     - 2,953 router violations
   * - top-27
     - final and GDS on the final views of ``monitor-18`` and ``remap-11``, read return stage, design-wide transition limit, every delay chain of the tree corrected after the first route; flat timing, no sign-off run (records: balancing the top's clock against the partitions, flat timing across the levels)
     - -235.6 (final)
     - -9,836.3 (final)
     - -85.4 fast, -56.9 slow (final)
     - 0
     - 85,960 / 4,624 (final)
     - 2,982 router violations
   * - top-29
     - placed at 4:1 (576.72 x 144.18 um) on placed partition views, north strip folded into the engine row, grid with the M8 pitch set from each partition's load; trial in a build folder of its own (record: the top at 4:1)
     - -26.1
     - -37.4
     - 
     - not run
     - 83,151 / 3,820
     - not routed
   * - top-30
     - placed at 4:1 (582.12 x 145.53 um, spine one row lower) on views of the placed ``monitor-20`` and ``remap-14``, every target passed on the placed levels; clock stage with the trunk on those views (-117.3 ps, hold -204.6 ps fast, views without a clock tree); in a build folder of its own (records: macro straps and port registers at the register mean, the top's clock trunk)
     - -65.4
     - -124.2
     - 
     - not run
     - 84,716 / 3,866
     - not routed
   * - top-31
     - ``top-30``'s clock stage database through global route and three rounds of detailed routing (16,304, 4,020 and 3,560 violations), stopped in its fourth round for memory; in a build folder of its own (record: routing the top at 4:1)
     - -100.7 (global route)
     - -3,299.4 (global route)
     - -237.1 fast (global route, views without a clock tree)
     - 0
     - 84,716 / 4,430 (global route)
     - 3,560 after three rounds
   * - top-32
     - from the floorplan on the final views of ``monitor-20`` and ``remap-15``, five rounds of detailed routing, final and GDS, whole sign-off run in a checkout of its own (seven checks stopped on a cell and a net of one name in the trunk); every project target passes (record: routing the top at 4:1)
     - -95.2 (final), -76.0 (sign-off)
     - -1,642.2 (final)
     - -88.3 fast, -58.6 slow (final), -96.7 fast (sign-off)
     - 0
     - 84,716 / 4,434 (final)
     - 278 router violations, 16 DRC markers
   * - top-33
     - ``top-32`` again in the main build folder with the trunk's nets named apart from their buffers: five rounds of detailed routing, final and GDS; parasitics, structure, crossings and IR (1.03% VDD, 1.25% VSS) pass in sign-off, no whole run; flat timing on the 4:1 levels (record: routing the top at 4:1)
     - -95.9 (final), -166.6 (flat, inside the engine)
     - -1,490.3 (final)
     - -97.8 fast, -69.3 slow (final), -73.3 fast (flat)
     - 0
     - 84,716 / 4,434 (final)
     - 278 router violations

   * - top-34
     - ``top-33``'s placement with the trunk balanced to the partitions' port registers at the slow corner, the partitions' pins on level 1 and stages of the trunk below its deepest level; global route, then stopped in its detailed route after three rounds once ``top-35`` was better (record: the top's clock trunk)
     - -91.8 (global route)
     - -2,715.1 (global route)
     - -48.3 fast, -9.3 slow (global route)
     - 0
     - 84,716 / 4,445 (global route)
     - 3,681 after three rounds
   * - top-35
     - ``top-33``'s placement with the trunk balanced on the partitions' register means at both corners and two stages beside each partition's tap (clock and global route in a build folder of their own, then copied in); 13 rounds of detailed routing, final and GDS, whole sign-off run and flat timing (record: the top's clock trunk)
     - -75.2 (final), -81.4 (sign-off), -166.6 (flat, inside the engine)
     - -823.4 (final)
     - -26.5 fast, -8.0 slow (final), -27.3 fast (sign-off), -36.3 fast (flat, inside the engine)
     - 0
     - 84,716 / 4,470 (final)
     - 3 router violations, DRC passes
   * - top-36b
     - ``top-35``'s floorplan on the views of ``monitor-20`` and ``remap-15``, placed again with the TIMEOUT register beside the decoder, delay cells at the D pins of input port registers and repair once more on the last route (a first run stopped in that rule on the engine's pin, RSZ-3017); global route, then stopped in its detailed route after two rounds once the engine's final changed (record: the top's input port paths)
     - -46.5 (global route)
     - -519.2 (global route)
     - -5.0 fast, +27.3 slow (global route)
     - 0
     - 84,716 / 4,488 (global route)
     - 3,982 after two rounds
   * - top-36
     - the same flow from the floorplan on the views of ``monitor-20`` and ``remap-15t``; detailed route to no violation in the round numbered 12 (3,038 s on 6 threads), final and GDS, whole sign-off run and flat timing (record: the top's input port paths)
     - -23.4 (final), -26.5 (sign-off), -151.6 (flat, inside the engine)
     - -191.8 (final)
     - -27.7 fast, -13.6 slow (final), -24.6 fast (sign-off), -36.3 fast (flat, inside the engine)
     - 0
     - 84,716 / 4,526 (final)
     - no router violation, DRC passes (177 of 885 windows), LVS clean
   * - top-37
     - ``top-36``'s placement with the partitions' leaf repair at the clock stage (108 sinks beyond 32 um on 47 new leaves); clock and global route on 3 threads in a build folder of its own, not routed further, not landed (record: the top's clock trunk)
     - -37.6 (global route)
     - -817.4 (global route)
     - -10.0 fast (global route)
     - 0
     - 84,716 / 4,491 (global route)
     - not routed
   * - top-38
     - the flow of ``top-36`` from synthesis on the RTL of commit 16ba9be, on the views of ``monitor-20`` and ``remap-17`` with the input check derate, at 12 threads: global route, detailed route to one violation in 11 rounds, final and GDS, whole sign-off run and flat timing (record: reset edges, the MASK read and the partitions' input checks)
     - -61.0 (global route), -71.1 (final and sign-off), -237.0 (flat, inside the engine)
     - -198.8 (final)
     - -3.2 fast (global route), -52.5 fast (final and sign-off), -40.6 fast at the engine's insert pins (final)
     - 0
     - 84,716 / 4,488 (final)
     - 1 router violation (M3 spacing to VSS)
   * - top-39
     - the flow of ``top-38`` from synthesis on the RTL of commit 77ed19f with the TIMEOUT clock gate held in the west region, on the views of ``monitor-20`` and ``remap-18``, at 12 threads: global route, detailed route to no violation in the round numbered 16, final and GDS, whole sign-off run, SIGNOFF OPEN on slack, electrical, clocks and levels, and flat timing (record: the mask copies, the scan chain ends and the TIMEOUT clock gate)
     - -42.8 (global route), -22.8 (final and sign-off), -53.9 (flat, inside the engine)
     - -161.0 (final)
     - +10.0 fast (global route), -14.3 fast (final), -12.9 fast at the engine's pins (sign-off), -3.8 fast (flat)
     - 0
     - 84,716 / 4,478 (final)
     - no router violation, DRC and LVS pass
   * - top-40
     - the patch stage on ``top-39``'s final database at 12 threads: design repair of the 26 nets over the slew limit (31 buffers, one resized cell), hold repair on them (one buffer), a second leaf buffer for the two far registers of plane 3's configuration port leaf, incremental route of the 62 changed nets to no violation in 4 rounds, GDS; whole sign-off run, SIGNOFF OPEN on slack, electrical and levels, and flat timing (record: the patch stage)
     - -22.8 (patch stage and sign-off), -53.9 (flat, inside the engine)
     - -158.7 (patch stage)
     - -15.7 fast (patch stage), -14.1 fast at the engine's pins (sign-off), -3.8 fast (flat)
     - 0
     - 84,716 / 4,486 (patch stage)
     - no router violation, DRC and LVS pass

``top-40`` is the top whose whole sign-off run is recorded last;
``frr_top_final.png`` pictures it. ``top-39`` had the run before it. ``top-38`` had the run before it. ``top-36`` (release 1.0) and ``top-35``
had the runs before. The routed ``top-32`` had the first whole run at 4:1, and
``frr_top_place.png`` pictures the placed ``top-30``. ``top-22`` met the placement target of
-42 ps or better.
Hold and the electrical limits were not read on it. ``top-17`` met the target
on the first partitions and broke no slew, capacitance or fanout limit.
