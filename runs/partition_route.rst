Clock tree and global route of the partitions
=============================================

Runs ``monitor-10`` and ``remap-8`` took ``monitor-8`` and ``remap-6`` through
the clock tree stage (``make LEVEL-cts``) and then through several global
route attempts, none of which reached detailed routing. They set the clock
layers, the layer adjustment and the handling of the tree's wire rule in
``flow/scripts/global_route.tcl``, and the registered sweep index in the
remap bank. The databases were lost with the machine, so the figures below
are from the logs and reports read at the time.

Clock tree
----------

Both partitions build their tree from the ``clk`` pin with
``BUFx12_ASAP7_75t_L`` and sink clustering. The SRAM clock pins are taken
off the clock net for the build and joined afterwards to the nearest leaf net
that drives ungated registers, so the macros sit on the register tree and not
on a branch of their own. Insertion delays at the slow corner after the tree,
read as the clock arrival at every register clock pin:

============ ========== ========== ========== =========== ===========
Partition    Min (ps)   Max (ps)   Mean (ps)  Setup (ps)  Hold (ps)
============ ========== ========== ========== =========== ===========
monitor-10   230        277        254.8      -17.6       -12.3 fast
remap-8      258        410        316        +2.8        -35.6 slow
============ ========== ========== ========== =========== ===========

Setup TNS in the monitor was -362.7 ps. The engine's hold misses are all on
input ports (``scan_in`` to the first scan flop's SI with no port buffer, and
``config_read`` and ``config_write``). Hold repair stopped there with::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The port budgets use the mean register latency as the reference. In the first
tree run the SDC was read before the parasitics were estimated, and the
reference pin picked was a register at 267 ps where the mean was 316 ps. The
stage now estimates parasitics first and reads the SDC after that.

Clock layers
------------

With clock nets free on M2 to M5, the global route of ``remap-8`` spread the
engine's latencies from 258 to 410 ps to 303 to 522 ps, a setup skew of
282 ps, and the setup WNS went to -173 ps. The worst path ran from
``sweep_index`` through the 256-way read of the plane column to
``sweep_plane`` in a bank, the same path that had +47 ps with placement
estimates. The tree was sized for wires on M4 and M5. On M2 and M3 the
resistance per micrometre is about twice that, and the gated row clocks
reached 179 ps of slew. Clock nets are now held to M4 and M5. With that, the
engine stood at -196 ps before repair, still on the sweep read, the response
queue and the lookup range compare.

Two changes follow. The sweep's next index is now a register of its own
(``sweep_next``), one ahead of ``sweep_index``, so the column read selects
straight from flops without the increment in front of it. This changes no
cycle at any port. Repair then has only the 256-way multiplexer to buffer.

Layer adjustment and the tree's wire rule
-----------------------------------------

At the platform's adjustment of 0.25 the monitor's first route ended with an
overflow of 376 after about 200 rounds in which the router took the tree's
double-spacing rule off clock nets one at a time, and both partitions then
stopped in the incremental route after repair::

  [ERROR GRT-0232] Routing congestion too high. Suggest increase the
  layer adjustment to at least 0.14 for the layers.

The stage now removes the rule from every clock net before routing (the nets
keep to M4 and M5, where there is room) and sets the adjustment to 0.14. In
the first attempt at these settings, before the run was stopped, the
monitor's route ended with an overflow of 48 and the engine's with none, and
the engine's repair started from -163.4 ps over 205 endpoints.

Scan input buffers
------------------

Runs ``monitor-11`` and ``remap-9`` start from new placements (the machine
was replaced, and the engine's RTL has the registered ``sweep_next``). The
engine's placed setup WNS went from +5.3 ps (``remap-6``) to +18.3 ps.

After its tree, ``remap-9`` still missed hold by 25 ps at the fast corner and
29 ps at the slow one, on paths from ``scan_in`` ports straight into the SI
pin of the first flop of a chain::

  scan_in[1] (in)                                   326.8
  g_bank[2].u_bank.l2_sequence[17]$_DFF_P_/SI       326.8 data arrival
  library hold time                                 355.6 data required
  slack (VIOLATED)                                  -28.8

The stitch joins the port to the SI pin, and hold repair never puts delay on
a net that a port drives, so repair stopped with RSZ-0064. The clock tree
stage now gives each such scan input a buffer at its pin before the tree. The
engine's hold after the tree went from -21.6 ps (fast) and -34.1 ps (slow) to
-9.1 ps and -9.2 ps.

Repair on routed wires with overflow
------------------------------------

The monitor's first global route at 0.14 ends with 27 overflowed edges (48 in
``monitor-10``). Most are two buffered nets from the pipeline in the middle
to the west logic, which cross both counter register files on M2 and M4,
where the register files leave no horizontal track::

  violation type: Horizontal congestion
          srcs: net:net2707
          comment: capacity:0 usage:1 overflow:1
          bbox = (34.7700, 48.4500) - (35.3400, 49.0200) on Layer -

Repair after the route re-routes each net that it changes. With overflow
left, each such re-route also rips up and routes again every net through the
overflowed cells, and design repair had not passed its first net group after
40 minutes (a stack sample showed ``FastRouteCore::mazeRouteMSMD`` under
``RepairDesign::makeRepeater``). With three rounds a re-route in place of 30
it was no faster. The global route stage now repairs only a design whose
first route is free of overflow, and a design with overflow goes on with the
repair of the clock tree stage. The engine's first route has none.

Two further faults of the first stage scripts were found on the way. The
platform has no antenna diode cell, and ``repair_antennas`` found none
(GRT-0246) and dropped the global routes, so the estimate after it stopped
with EST-0005. The stages now only check antennas. The detailed route
stopped at once with DRT-0509, since ``-bottom_routing_layer`` is replaced by
``set_routing_layers``.

Routed and extracted
--------------------

Both partitions reached detailed routing with no violation left, and the
final stage wrote the GDS and the extracted SPEF. The filler step first
stopped with ``DPL-0050 No fillers found for LVTN``, since a gap beside an LVT
cell takes LVT filler. The final stage now gives each listed filler and decap
in all three threshold voltages.

The engine (``remap-9``) ends at -36.7 ps of setup and -38.9 ps of hold on
extracted wires, after repair at the global route stage (-118.5 ps before it).
The monitor (``monitor-11``) had no repair after its tree, because of its
overflow, and ends at -389.1 ps and -153.3 ps. Its worst setup path shows
both faults at once::

  clock network delay (propagated)                  373.6 launch
  place3577/Y (BUFx5_ASAP7_75t_L)   54.8 fF          92.4 slew
  place3576/A (BUFx3_ASAP7_75t_L)                   387.1 slew, 127.4 wire
  _39580_/Y (OAI21x1_ASAP7_75t_R)   16.1 fF         312.7 slew
  u_heartbeat.held_set$_SDFF_PN0_/D                1425.2 arrival
  clock network delay (propagated)                  245.7 capture
  slack (VIOLATED)                                 -389.1

The buffer trees built at placement drive wires across the register file
columns, which the repair on routed wires would have split, and the clock
tree, built for M5 wires, reaches 128 ps of skew between the launch and the
capture flop once its horizontal wires go round the register files on M4.
The monitor's worst hold misses (-153.3 ps) are at the SRAM pins of
``g_pair[1].u_window``, whose clock pin joined a leaf that the router made
late. Both call for a monitor route without overflow, so that the repair on
routed wires runs, and for a tree whose leaves the router cannot stretch.

Top on early views
------------------

While the partitions routed, run ``top-23`` took the top through its clock
tree on views written from the partitions' global route databases (not
their finals). Its first global route stopped at pin access::

  [ERROR DRT-0073] No access point for u_monitor_3/scan_en (plane_monitor).

on 424 partition pins, because the partitions were placed off the top's M4
and M5 track grid. They now go on a multiple of both pitches, and the next
attempt routed with no overflow. Its repair on routed wires then stopped
with::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
  (54, 175) usage=65535 limit=3400

in the incremental route after setup repair (from -200.0 ps over 1,075
endpoints). The usage figure is the largest 16-bit value, which points at
the router rather than the design. It was not looked into further in this
run, and the top has not been routed.

Sign-off of the routed partitions
---------------------------------

``signoff run signoff/LEVEL.toml --record`` on ``monitor-11`` and
``remap-9`` (whole runs, 15 and 20 minutes):

============= ============================================================
Partition     Verdict
============= ============================================================
plane_monitor SIGNOFF FAIL, 20 passed; failed gatesim, equiv, rtl, ir,
              slack, clocks, electrical
remap_engine  SIGNOFF FAIL, 18 passed; failed mutants, gatesim, equiv,
              rtl, power, ir, slack, clocks, electrical
============= ============================================================

DRC, LVS (metal traced to the cell pins, since the kit has no LVS deck),
routing, grid, placement, macros, structure, crossings, parasitics, corners,
constraints and coverage pass at both. Each failure is a row of
``signoff/pending`` with its figure. The equivalence and gate-level failures
have one cause::

  fail macros: 8 of 584 macro inputs differ from the synthesised netlist:
  g_pair[1].u_window.u_regfile/rclk, g_pair[1].u_window.u_regfile/wclk, ...

The clock tree stage hung each SRAM clock pin on the nearest leaf whose own
driver is not a clock gate, and after the tree every gated branch is
buffered, so that test passed on gated leaves. A walk back from the SRAM
clock pins of ``monitor-11`` through the tree found an ICG on every one. The
stage now walks each leaf back to the clock port; the partitions have not
been rebuilt with it. The remap engine's power and IR checks could not run,
because their workload fails on the same netlist.

The engine's mutant score fell to 83.3% (25 of 30) because the registered
``sweep_next`` changed the draw. Two survivors (a connection bit, which no
port returns, and a free-search bit above RANGE_DEPTH/8) cannot be seen at
the ports; the sweep end mark survivor calls for a check of the sweep
notification's timing in the bench.

``make scan-sim-plane_monitor scan-sim-remap_engine`` on the final netlists
passed all eight chains of each partition (1,286 and 1,976 shift cycles), and
``make xcheck`` passed (17 control outputs known from edges 5 to 416).

What was not checked
--------------------

``monitor-10`` and ``remap-8`` reached no detailed route, so no DRC or
extracted figure comes from them. Hold at the fast corner after routing was
not read on them.

Run ``remap-11``: SRAM clock buffers in the engine
--------------------------------------------------

``remap-11`` took ``remap-10``'s placement through the clock stage that
gives each SRAM a clock buffer of its own and each shared SRAM input a
buffer, then the global route (4 threads), the detailed route (5 threads,
7,807 s, no violation left), the final stage and the views, in a folder of
its own. Its first global route stopped after repair::

  Error: global_route.tcl, 81 invalid command name "ir/7_antennas.rpt"

because the script was edited while the stage ran and the timer read the
rest of it from the new file; the stage ran again from the clock tree.

=================== ============ ============ ============
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
remap-10 cts        -6.6         -8.9         -10.3 fast
remap-10 final      -37.8        -2,780.2     -24.8 fast
remap-11 cts        +5.6         0.0          -11.6 fast
remap-11 grt        -5.8         -18.5        -8.7 fast
remap-11 final      -36.4        -219.2       -22.2 fast
=================== ============ ============ ============

TNS at the final stage fell to a twelfth. ``top-26`` was built on
``remap-10``'s views, so ``remap-11`` joined ``build/remap_engine`` only for
``top-27``.
Its whole sign-off run was made in a checkout of commit f9bbd3d whose build
folder holds ``remap-11`` (no lock folder beside it, so lock reads N/A; its
figures stay out of ``runs/signoff.csv``, which holds ``remap-10``'s)::

  OPEN  slack       setup/func/SS -0.036368 ns (22 endpoints); hold/func/SS -0.021572 ns, scan_in[7] to an SI pin
  OPEN  clocks      slew/func/TT 161.47 ps against 60 (261 of 6,367 pins); port_skew/func/SS 76 ps against 42 (3 of 251)
  OPEN  electrical  slew/func/SS 37 pins over, worst g_bank[7].u_bank.u_i1_gate.u_icg/SE 0.4207 ns
  OPEN  ir          VDD: power.sources ['M5', 0.148, 12.986] lies on no wire of VDD; VSS 1.6954 %
  PASS  the other 22 checks, equiv, rtl, gatesim, drc, lvs and routing among them

Clock slew fell from 194 to 161 ps and the slow slew misses from 25 pins
to 37 on the scan enables of the clock gates. The VDD drop did not run: the
source table regenerated from ``top-25``'s stacks has a point at x = 0.148
um, where the engine has no VDD strap, which is the next thing to read in
the table's generator.

The point came from ``top-25``'s grid, whose stacks were wider. Written
again from the grid of the six-row stacks (``top-26`` and ``top-27`` give
the same table for the engine), it has no point off the straps.
``remap-11`` then went into ``build/remap_engine``. Its clock stage had run
before the pin buffer procedures moved from the clock script into a file of
their own, with no other change, so that stage's stamp was written again
rather than running it and every later stage. A whole run in this checkout
(``signoff run signoff/remap_engine.toml --record``) read the same figures
as the run above, and the VDD drop now runs::

  OPEN  ir          drop/VDD 1.3569 % at hold7220; drop/VSS 1.6951 % at clkbuf_2_2__f_clk (at most 1)
  OPEN  slack, clocks and electrical as above
  PASS  23 checks, lock, equiv, rtl, gatesim, mutants, drc, lvs and routing among them
