Kunzite-FRR partition physical design
=====================================

The plane monitor and the remap engine are hardened as blocks in ASAP7 and
placed by the top as abstracts. Each goes through ORFS synthesis and then
through the project's own Tcl stages, which find every object by query. The
top reads views written from each partition's final database
(``build/LEVEL/9_final.odb``) and its extracted parasitics.

Flow
----

Every stage is one OpenROAD session (synthesis is one ORFS run) and writes one
database. ``flow/stage.mk`` keeps a digest of each stage's inputs beside its
database, so a stage runs again only when the content of an input changes.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Stage
     - Script
     - Work
   * - synth
     - ORFS ``synth``
     - Slow corner (``CORNER = WC``), LVT, RVT and SLVT, ``SYNTH_ARGS = -noabc``,
       no adder map, DFFHQx4 kept out of mapping because it has no scan twin;
       synthesis merges equal registers, so the remap engine's mask copies
       are each a kept module of their own (``remap_mask_copy``)
   * - floorplan
     - ``floorplan.tcl``
     - Core from the cell area, macros, keep-out strips, pins, taps
   * - pdn
     - ``pdn.tcl``
     - M1 and M2 rails, M5 straps, macro vias
   * - scan
     - ``scan.tcl``
     - Plain flops rebuilt as SDFH scan flops with SE on ``scan_en``
   * - global_place
     - ``global_place.tcl``
     - Ties, port buffers, timing- and routability-driven global placement,
       chains stitched by location
   * - place
     - ``place.tcl``
     - Design repair, legalization, setup repair, reports and picture
   * - cts
     - ``cts.tcl``
     - Buffers at the scan input and output pins and at every SRAM input
       whose net also feeds logic, clock tree from the ``clk`` pin (SLVT
       BUFx12, leaf clusters of 16 sinks within 25 um), a tree buffer for each
       SRAM beside an ungated register leaf, SDC read again on the propagated
       tree, root stages up to the insertion-delay target where the level has
       one, design, setup and hold repair; in the partitions a sink more
       than 32 um from its tree buffer gets a leaf buffer of its own
       (``leaf_repair.tcl``)
   * - global_route
     - ``global_route.tcl``
     - Global route (clock nets on M4 and M5), registers over the clock
       slew limit and port registers (each scan chain's first and last
       register among them, as sign-off counts them) more than 20 ps from
       the mean of all registers at either corner moved to nearby leaves of
       their own branch
       (at most 16 sinks a leaf) and every net routed again, repair on
       routed wires, then a second whole route, antenna check; the remap
       engine repairs design on the placement estimate and routes every
       net before its timing repair; at the top, delay cells at the D pins
       of input port registers before hold repair, and design, setup and
       hold repair once more on the last route's wires, routing only the
       nets that they change
   * - detail_route
     - ``detail_route.tcl``
     - Detailed route at a fixed seed (up to the round numbered 20 in the
       remap engine and the top, 32 rounds in the monitor), antenna check
   * - eco
     - ``eco.tcl``
     - Repair on extracted wires, delay cells at the D pins of input port
       registers that hold repair leaves short, legalization of new and
       resized cells only, every signal net routed again from its guide (20
       rounds in the engine)
   * - touch
     - ``eco_touch.tcl``
     - Threshold-voltage swaps alone on extracted wires: clock buffers
       above a port register more than 20 ps early to L or R, as long as
       no register below comes 20 ps late, hold there gets no worse and
       setup stays above the block's worst; cells on setup paths under the
       margin to SL, cells on input-port hold paths to R;
       no cell moves and no wire changes; the monitor's touch takes the
       ECO's database and the remap engine's the detailed route's, since
       the ECO's route does not converge on the engine
   * - final
     - ``final.tcl``
     - Fill, DEF, netlist, extraction (SPEF), reports and the GDS by the
       platform's merge; the partitions' take the touch stage's database
       and the top's the detailed route's
   * - patch
     - ``patch.tcl``
     - On the final database and its SPEF: design repair of the nets over
       the slew or capacitance limit with every other net held, a second
       leaf buffer for the far registers of a leaf over the clock slew
       limit, free-running clock buffers that share a rail point parted
       (where the level asks), legalization of the changed cells with a
       free site on each side, and a route of only the changed nets or of
       every net; the top's layout is this stage's (``10_patch``), and the
       partitions hand over their final stage's

We stitch the chains in the global placement session and repair in a fresh
one. Repair in the same session as the stitch stopped with a segmentation
fault in ``RepairDesign::repairDriver`` (and ``ORD-2018`` on the remap
engine), because the stitch edits the netlist through odb while the timer
holds its graph.

Floorplan
---------

Each partition is a strip of fixed height, and its width follows from 53%
starting utilization. The floorplan stage sums the cell area of the
synthesized netlist with every flop counted at the area of its scan twin
(DFFHQNx1 at 0.292 um2 becomes SDFHx1 at 0.365 um2), adds the macros, divides by
0.53 and rounds the core width up to an even number of sites. The core margin is 0.54 um
(two rows) on each side.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 18 18 14

   * - Partition
     - Cells at scan area (um2)
     - Macros (um2)
     - Core (um)
     - Die (um)
     - First estimate (um)
   * - plane_monitor
     - 3,491.2
     - 1,123.6
     - 139.64 x 62.37
     - 140.72 x 63.45
     - 118 x 57
   * - remap_engine, RANGE_DEPTH 1,024
     - 5,826.2
     - 5,617.9
     - 340.42 x 63.45
     - 341.50 x 64.53
     - 312 x 50

The figures are from the floorplan stage of runs ``monitor-19`` and
``remap-13`` (the ``FLOORPLAN`` line of ``2_floorplan.log``). At RANGE_DEPTH
2,048 and a height of 50.22 um the engine's cells came to 9,655.2 um2 and its
core to 586.44 x 49.14 um (run ``remap-1``).

The heights come from the 4:1 die. At most 85,000 um2 at 4:1 leaves 63.45 um
for the monitor (235 rows of the top) and about 64.5 um for the engine row
once the top's north strip is folded into it. Height alone does not clear
the routing there. The macros block M1 to M4, M5 runs vertically, and a net
across a macro column has only the M2 and M4 tracks above the macro's top. In
the first arrangements, at 62.64 um, the trial route overflowed by 5,882 and
8,168 (run record: partition height and the 4:1 outline). The arrangements
below cut the nets across the columns instead (run record: partition
arrangements for the 4:1 outline). At 70.2 um, the first pass's height, both
partitions had cleared, but the die was 3.17:1.

Macros
~~~~~~

Every macro has its pins on the west edge of its R0 outline, so a mirrored
(MY) macro faces east. We place each one so that its pins face the logic that
uses them.

* Plane monitor. The four fakeregfile_128x64 stand at mid-height, a pair at
  each end of the core: pair 0 (the paths with an even number) at the west
  end, mirrored, and pair 1 at the east end, R0, so every file faces the
  middle. The window file is the outer one, against the core edge, and the
  counter file the inner one, 6.48 um further in, with a pin channel between
  them. The pipeline and the heartbeat and epoch flop arrays take the middle,
  so no flop array talks across a file. The order from west to east is MY,
  MY, R0, R0. Every file moves towards the middle to the power straps (see
  Power grid).
* Remap engine. The eight fakeram_256x64 stand on the south edge in four
  facing pairs (MY on the west, R0 on the east) with each pair's bank logic
  between the two. The lookup centre takes a slot of a tenth of the core
  width in the middle. After a first global placement each bank's registers
  and clock gates are held in the half of its pair's gap on its pins' side,
  and a second placement draws the gates after them (``groups.tcl``). The
  rows above the banks carry the buses between the centre and the pairs and
  the broadcast of the lookup and insert fields, about 500 nets across each
  pair of banks that stand back to back, so they are kept free of global
  placement by soft blockages.

Each macro has a halo of 1.08 um, which the row cut keeps free of cells. A
soft blockage 2.16 um wide stands beside the pins, outside the halo. Global
placement leaves it empty, and legalization can still use it for the hold
buffers that the SRAM inputs need after the clock tree. It is soft because
the endcaps and taps of the cut rows stand in it.

Pins
~~~~

Each port stands on the edge that faces its neighbour in the unit's
floorplan, in the order that ``flow/LEVEL/pin_order.txt`` gives, and
``flow/LEVEL/targets.tcl`` holds the same sides for the check.
Signal pins are on
M5 (north and south) and M4 (east and west), at a pitch of 0.192 um, and clear
of the M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Partition
     - Edge
     - Ports
   * - plane_monitor
     - south, centred
     - ``event_valid``, ``event_data``, ``event_ready``
   * - plane_monitor
     - north, centred
     - ``report_*``, ``config_*``, ``epoch_tick``, ``heartbeat_tick``,
       ``clk``, ``rst_n``
   * - plane_monitor
     - west, in the rows below and above the register files
     - ``scan_in[0]`` to ``scan_in[3]`` and ``scan_en`` at 0.12 of the
       height, ``scan_in[4]`` to ``scan_in[7]`` at 0.88
   * - plane_monitor
     - east, in the rows below and above the register files
     - ``scan_out[0]`` to ``scan_out[3]`` at 0.12 of the height,
       ``scan_out[4]`` to ``scan_out[7]`` at 0.88
   * - remap_engine
     - north, centred
     - ``lookup_*``, ``insert_*``, ``response_*``
   * - remap_engine
     - south, centred
     - ``failed_mask``, ``config_*``, ``status_*``, ``scan_en``, ``rst_n``,
       ``clk``
   * - remap_engine
     - south, one pair a band
     - ``scan_in[i]`` and ``scan_out[i]`` side by side in the middle of the
       i-th eighth of the width

Power grid
~~~~~~~~~~

The standard cells have M1 and M2 rails on every row. M5 straps 0.312 um wide
alternate VDD and VSS every 5 um (VDD at x = 2.5 + 10k um, VSS at
x = 7.5 + 10k um in the partition's own coordinates) and run over the macros
unbroken. The macro grid adds only the M4 to M5 vias onto the macros' supply
bars, so every macro needs a strap of each net across its bars. A bank
(16.72 um wide) always has one. A register file (8.36 um) is narrower than the
10 um between two straps of one net, so the floorplan moves each file, by less
than 2.1 um, to the nearest place where it holds both. The partition pins are
the M5 straps, and nothing is drawn above M5.

More straps stand at the thirds of the 5 um step around each macro
(``flow/scripts/macro_straps.tcl``), VDD and VSS alternating every 1.67 um
with the core's own straps among them, so an added strap is 1.35 um clear of
its neighbours and never meets one of the other net:

* over a macro with fewer than two straps of a net, every third of that net,
* beside each side of a macro, in a band of 3.43 um from its halo, the third
  of a net nearest the macro unless a strap of that net already stands in
  the band.

The first rule spreads a register file's current over two or three straps of
each net in place of one. The second feeds the rails of the rows that start
at a macro's halo, which otherwise ran up to 7.6 um to the first strap of a
net. The added straps run the core's height and are partition pins, so the
top lands its via stacks on them as on the others, and the pin plan keeps
its M5 pins clear of them. The monitor has 45 straps (22 VDD, 23 VSS) where
it had 28, and the engine 111 where it had 68.

The partition's share of the static drop is 1% of the slow corner's 0.63 V,
6.3 mV. Its sign-off IR run is fed only where the top's via stacks land on
its straps, so the drop along the straps between two stacks is counted here.
The top places its M8 pairs from the partitions' loads (physical notes of the
top, Power grid), seven over each partition, every 9.43 um over the monitor
and 9.36 um over the engine, and ``signoff/LEVEL.toml`` lists those points.

Estimates
^^^^^^^^^

The platform's ``setRC.tcl`` gives M5 0.0193 kohm/um at 0.024 um, 1.485 ohm/um
for a 0.312 um strap, and M1 and M2 together 27.9 ohm/um of rail.

* Macros. A register file draws 4.76 mA over 33.6 um and a bank 6.35 mA over
  42 um. Each file, and banks 0, 2 and 3 on VSS and 4, 5 and 7 on VDD, have
  one strap of the net, so a strap carries 0.142 or 0.151 mA/um, and between
  stacks 9.4 um apart it loses j r p\ :sup:`2`/8 = 2.3 and 2.5 mV. At the
  19.64 um of the earlier top grid it lost 10.2 mV over a file.
* Cells. From the last sign-off power (44.7 mW a monitor and 70.7 mW the
  engine, less 12 and 32 mW of macros) the cells draw 6.8 and 3.8 uA/um2. A
  strap gathers 10 um of them and loses 1.1 and 0.6 mV, and a rail, fed every
  10 um, 0.6 and 0.4 mV.

By hand both partitions keep within 6.3 mV. The routed runs disagreed:
``monitor-18`` read 3.20% of VDD at a register file and ``remap-11`` 1.70%
of VSS at a clock buffer, both fed at the stacks of a 19.64 um grid.

We ran OpenROAD's ``analyze_power_grid`` on the placed partitions, fed only
at the stacks of the top's trial run ``top-29``, with the macros at 3 and
4 mW and the cells at OpenSTA's default activity (17.2 mW in the monitor,
18.9 mW in the engine, about half of the sign-off power). These are estimates
on placed databases.

.. list-table:: Trial IR on placed partitions, 0.63 V (mV)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Partition and grid
     - Macros, VDD
     - Macros, VSS
     - Worst, VDD
     - Worst, VSS
   * - plane monitor, grid as built
     - 11.2
     - 11.5
     - 23.5
     - 13.3
   * - plane monitor, fed every 2 um along every strap, cells idle
     - 7.1
     - 7.4
     - 7.1
     - 7.4
   * - plane monitor, straps at thirds of the step over the macros
     - 3.8
     - 3.8
     - 5.4
     - 6.6
   * - remap engine, grid as built
     - 4.6
     - 4.3
     - 6.5
     - 5.0
   * - remap engine, straps at thirds of the step over the macros
     - 4.1
     - 4.3
     - 6.5
     - 5.0

The analysis carries a macro's current along its own supply bars to the
straps that cross them. With one strap of a net across a register file the
files stay above 6.3 mV even when every strap is fed every 2 um, so no M8
pitch at the top can bring them within the share. The grid over the macros
must get denser. The monitor's worst point, 23.5 mV, is at cells east of the
last VDD strap (x = 132.5 um of a 140.7 um die), whose rails are fed from one
side over 8 um.

These trials led to the straps around the macros above. Straps confined
to the macros were tried first: pdngen then cuts the core's straps at the
macros' halos, and the pieces over the macros were not joined to the rest of
the grid (PSM-0038). The same analysis on the placed ``monitor-20`` and
``remap-14``, fed at the stacks of the grid run ``top-30``, read 4.9 mV on
VDD and 4.4 mV on VSS in the monitor and 5.0 and 4.3 mV in the engine (cells
at OpenSTA's default activity, macros at 3 and 4 mW, 43.1 and 45.7 mW in
all). These are estimates on placed databases; the sign-off figures are in
the run records.

Scan
~~~~

The scan stage rebuilds every DFFHQNx1, x2 and x3 as the SDFH flop of the
same drive and threshold voltage, under its own name, and ties SE to
``scan_en``. The clock gates are ICG cells behind the ``clock_gate`` wrapper,
with SE on ``scan_en`` from the RTL. The eight chains are stitched after
global placement. The flops are sorted across the direction from the scan
inputs to the scan outputs and cut into eight equal bands, so the lengths
differ by at most one. Where inputs and outputs face each other (the monitor)
a chain runs straight across its band. Where both are on one edge (the remap
engine) it runs out along one half of its band and back along the other. ASAP7
scan flops have only QN, so each chain inverts at every flop, and the chain
description in ``build/LEVEL/scan_chains.json`` says so.

Placement
~~~~~~~~~

* Signals route on M2 to M5 and clocks on M4 and M5. The place stage's
  trial route takes the platform's global-route adjustment of 0.25, the
  routing stage 0.14 (run record: clock tree and global route of the
  partitions), and global placement keeps 0.5 in its own congestion
  estimate.
* Global placement is timing- and routability-driven at a target density of
  0.62.
* Design repair, legalization, setup repair with up to 100% of the violating
  endpoints, legalization again and mirroring.
* Timing is at the slow corner with the flow SDC and ideal clocks, so the
  25 ps of uncertainty and the 5% derate (10% on the SRAMs) are in. The flow
  reads the SDC in one functional view with ``scan_en`` free.

The flow adds one exception of its own to that view. A path from ``scan_en``
gets four cycles for setup and keeps its hold check at the same edge. The
tester changes ``scan_en`` only at the 10 ns shift clock, and functional mode
holds it at 0, so in neither mode does it change within one 840 ps cycle.
Four cycles leave 2,772 ps inside the partition after the 70% port budget,
less than the 3,000 ps that shift mode gives, so the flow is never looser than
sign-off. Without it, the buffer tree from the pin to several thousand SE pins
has to fit in 227 ps, which it cannot across the remap engine.

Checks
------

``make LEVEL-check`` runs two scripts on the placed database, and
``make ci-place`` runs them on the remap engine.

* ``check_place.tcl`` fails on a constraint whose object query matches
  nothing (the queries are wrapped before the SDC is read), on any line from
  ``check_setup`` (unconstrained endpoints, unclocked registers, loops), on a
  macro that is not fixed inside the core, on the manufacturing grid and clear
  of the other macros' halos, on an illegal standard cell, on a supply pin off
  VDD or VSS and on a grid that ``check_power_grid`` finds open.
* ``check_floorplan.tcl`` holds the design to the targets in
  ``flow/LEVEL/targets.tcl`` and to the flow's settings. It checks 53%
  starting utilization on the scan stage's database, the macro orientations
  from west to east and room on each pin side, that no cell lies in a halo and
  that each keep-out strip is there, the side of every pin, M1 to M5 for the
  settings, pins and power, and it traces every chain from ``scan_in`` to
  ``scan_out`` through SI and QN (and repair buffers) for count, balance and
  coverage, with SE of every scan flop and clock gate back to ``scan_en``.

``make ci-place`` took 518 s from an empty build folder on 4 threads, with
the machine shared (synthesis 126 s, global placement 242 s, placement 74 s
with its trial route, the checks about 40 s), on the flow of ``remap-6``.

Each script has a bad case under ``tests/cases``, which spoils the placed
remap engine in memory. ``make check-floorplan-bad`` and
``make check-place-bad`` succeed only when the check fails and names every
kind of fault in its case.

Results
-------

Placed timing at the slow corner, with the scan flops, clock gates, 25 ps of
uncertainty and the 5% and 10% derates in, and with ideal clocks. The
partition run table has every run.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 14 30

   * - Partition (run)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Utilization placed
     - Trial global route overflow at 0.25
   * - plane_monitor (``monitor-8``)
     - -4.1
     - -8.1
     - -10.9
     - 53.7%
     - 138 (M2 79, M3 43, M4 3, M5 13)
   * - remap_engine (``remap-6``)
     - +5.3
     - 0.0
     - -8.5
     - 53.5%
     - 0

* The target is a worst setup slack no worse than -42 ps at each partition,
  and both meet it. The monitor's worst path runs from a configured
  threshold register to the heartbeat scanner's ``held_set`` register. The
  engine's runs from the L3 length register of bank 1 to the response queue's
  output word.
* Threshold voltages after placement: the monitor has 23.2% LVT, 68.5% RVT
  and 8.2% SLVT cells, and the engine 22.0%, 72.3% and 5.7%, under the
  specification's 25% SLVT.
* Hold is negative by up to 10.9 ps before the clock tree, on scan links
  between neighbouring flops (SI pins, 8 endpoints in the monitor and 3 in the
  engine). Hold repair belongs to the clock tree stage, once the tree's skew
  is known.
* The trial global route at 0.25 is free of overflow in the engine and
  overflows by 138 in the monitor, by one or two in each of 130 global-route
  cells around the west pin channel. At 0.5 the floorplans of runs
  ``monitor-6`` and ``remap-5`` (70.2 um tall, register files not yet moved
  to the straps) overflowed by 10,040 and 9,033 over the macro columns (run
  record: partition height and routing congestion).
  Detailed routing alone can say which adjustment holds.
* ``signoff run --early`` on both placed databases (``monitor-8`` and
  ``remap-6``) ended SIGNOFF PARTIAL with lock, placement (taps),
  exceptions, constrained and sdc passed.

Routed partitions (runs ``monitor-13`` and ``remap-10``, whole sign-off
runs on extracted parasitics, worst corner for each):

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Partition
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations
     - Repair after global route
   * - plane_monitor
     - -124.1
     - -42.3
     - 6
     - design, setup and hold on the first route, then a second whole route
   * - remap_engine
     - -37.8
     - -19.8
     - 0
     - design, setup and hold, incremental re-route

``monitor-13`` is the monitor inside the top's run ``top-25``. The monitor's
RTL has changed since: the compare is split over E5 to E7 and the latch
select moved a cycle ahead. On that RTL (``monitor-16``) the global route
reads -54.7 ps of setup and -13.0 ps of hold, and no detailed route of it has
ended. Neither partition closes yet, and the post-route ECO stage is not yet
part of the flow (run record: post-route ECO trial). The SRAM views
are typical only, so slack on paths through the macros is an estimate.
