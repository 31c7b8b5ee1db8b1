Kunzite-FRR top floorplan
=========================

The top places the four plane monitors and the remap engine as hardened
blocks, read as the abstracts and slow-corner timing views that
``make LEVEL-views`` writes from each partition's placed database. Its own
logic (about 21,300 cells after synthesis, 4,645 flops and 115 clock gates)
stands in strips between the partition rows and in the north row beside
the remap engine. Every size below is
computed by ``flow/frr_top/floorplan.tcl`` from the partitions' outlines, so
the floorplan follows the partitions whenever their views are written again.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Target
     - Script
     - Work
   * - ``frr_top-synth``
     - ORFS ``synth``
     - Partitions as black boxes (``SYNTH_BLACKBOXES``), ``ABC_AREA = 1``,
       netlist with the partitions' parameters stripped
   * - ``frr_top-floorplan``
     - ``link.tcl``, ``floorplan.tcl``, ``macros.tcl``, ``pins.tcl``
     - Netlist linked to the partition abstracts, die from their outlines,
       partitions placed and fixed, channel blockages, pins, rows and taps
   * - ``frr_top-pdn``
     - ``top_pdn.tcl``
     - Rails and M5 straps over the top logic, M8 pairs set row by row from
       the partitions' loads, M9 under the bump columns, via stacks onto the
       partitions' M5 straps, tables of the stacks and the bump feeds
   * - ``frr_top-scan``
     - ``scan.tcl`` (the partitions' own)
     - Top flops rebuilt as SDFH scan flops with SE on ``scan_en``
   * - ``frr_top-place``
     - ``place.tcl``, ``regions.tcl``, ``scan_stitch.tcl``
     - Ties and port buffers, two global placements, chain stitch, repair,
       legalization, setup repair
   * - ``frr_top-picture``
     - ``picture.tcl``
     - ``runs/frr_top_place.png`` at 0.5 um a pixel
   * - ``frr_top-cts`` to ``frr_top-final``
     - the partitions' route stages
     - Clock trunk and tree, global route, detailed route, final stage
       (``doc/physical.rst``)
   * - ``frr_top-patch``
     - ``patch.tcl``
     - Design repair of the 26 nets over the slew limit, a second leaf
       buffer for the far registers of the one leaf over the clock slew
       limit, and an incremental route of the changed nets; its database
       (``10_patch``) is the top's layout for sign-off and hand-off, and it
       reads the partitions' final views
   * - ``frr_top-picture-final``
     - ``picture.tcl``
     - ``runs/frr_top_final.png`` of the patch stage at 0.5 um a pixel:
       partitions, the top's cells and the clock's wires, without signal
       nets, power grid, physical cells or heat maps

``make LEVEL-views`` depends on the partition's placement. While a partition
is still being built, the views can be written from an earlier stage with
``make -f flow/frr_top/views.mk LEVEL=NAME FRR_VIEW_SOURCE=3_pdn views``.

Two more targets of ``flow/frr_top/stage.mk`` serve the power grid and the
outline. ``top-power-sources`` writes the ``[power]`` tables of the three
sign-off configurations from the top's grid into the build folder (see Power
grid), and
``top-power-sources-bad`` succeeds only when the table writer refuses a stack
that lies beside its strap (``tests/cases/power_sources_off_strap.txt``).
``top-outline-bad`` runs the project's target check with
``tests/cases/top_outline_bad.tcl``, which keeps the die at 4:1 but makes it
85,662 um2 and widens a channel to 12.2 um, and succeeds only when both faults
are named.

Die and partitions
------------------

From south to north the die holds:

* a skid strip of 6.48 um (24 rows) with the event skid buffers,
* the monitor row, four plane monitors placed R0 in plane order from the west,
  with plain channels between them and the skid buffers under them,
* the spine, about 10.2 um, which carries the report wires from the
  monitors' north pins, the configuration ports and registers and repair
  buffers,
* the north row, with the remap engine at the east end against the core's
  north edge and the top's west region at the west end.

There is no north strip. The remap engine's north pins face the transport
engine, and the die's lookup, insert and response pins stand straight above
them, one core margin away, so they need no buffer row of their own (see
Pins). With a strip of 6.48 um the die would be 150.66 um tall and, at 4:1,
602.64 x 150.66 um or 90,794 um2, over the specification's 85,000 um2
(``FRR_NORTH_STRIP = 6.48`` in the floorplan stage, same views).

The core margin is 0.54 um. The die height is the sum of the strips, the two
partition rows and the margins, and the die width is four times the height.
The monitors then spread over the width, and the three channels take what
is left, on the site grid and between a least channel of 4.05 um and the
specification's 12 um. If the monitor row with the least channels (or the
remap engine beside the smallest west region of 60.048 um) were wider than
the 4:1 width, the floorplan would widen the die and say so, and the outline
check would reject it. The monitors stand on M4 and M5 tracks, so the engine
goes down to the track below the core's edge, and the spine gets what the
rounding leaves (10.182 um against the nominal 10.26).

.. list-table:: Floorplan of the trial run ``top-29`` on the placed partitions of the new outlines
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Placed at (um)
   * - plane monitor, measured outline
     - 140.724 x 63.450
     - x = 0.576, 145.488, 290.448, 435.360, y = 7.056
   * - remap engine, measured outline
     - 350.352 x 62.910
     - 225.792, 80.688
   * - channels between monitors
     - 4.188, 4.236, 4.188
     -
   * - spine
     - 10.182 high
     - y = 70.506
   * - west region of the north row
     - 225.252 x 62.910
     - 0.540, 80.688
   * - die
     - 576.720 x 144.180 (83,151 um2), 4.000:1
     -

Runs ``top-18`` to ``top-28`` had the 70.2 um partitions, a north strip and a
die of 522.5 to 526.5 x 164.7 um, about 3.2:1. Runs ``top-1`` to ``top-17``
were on the first partitions (154.656 x 57.240 um and 438.804 x 50.220 um)
and a die of 637.848 x 127.440 um, 5.0:1.

``flow/scripts/check_targets.tcl`` holds the top to the outline: 4:1 within
1% (3.96 to 4.04), at most 85,000 um2, channels of at most 12 um with no cell
in them, and the pin sides. ``make targets TARGET_STAGE=5_place`` runs it on
placed databases.

Channels and strips
~~~~~~~~~~~~~~~~~~~

* Each channel between monitors has a hard placement blockage over the
  monitors' height, and the row cut reaches half a channel from each monitor,
  so a channel holds no row, tap or cell.
* The rows next to a partition's north and south edges are cut for a halo of
  0.54 um.
* The skid strip and the spine run the full width of the die. The west
  region of the north row holds the west group at its west end and the
  aggregator's group between that and the remap engine (see below).

Groups of top logic
~~~~~~~~~~~~~~~~~~~

Most top cells keep no module name after flat synthesis, but every flop and
clock gate does. ``regions.tcl`` takes the registers and gates of each group
from a first timing-driven global placement, moves them into the group's box
and holds them there, and a second global placement then places every other
cell around them. In each box the registers are cut into one band for each
row by their height and spread evenly along it, so that no two overlap.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Group
     - Members
     - Box
   * - skid, one a plane
     - ``gen_plane[q].u_skid.*``
     - the skid strip, 40 um wide, under the middle of monitor q, where its
       event pins stand
   * - west
     - ``u_decoder.*``, ``u_notify.*``, the TIMEOUT register
       (``u_registers.timeout*``) and its clock gate
     - the west end of the north row, 60 um wide, beside the configuration
       and notification pins
   * - centre
     - ``u_aggregator.*``, ``gen_plane*.u_spine.*``, ``u_ticks.*``,
       ``u_reset.*``
     - the north row between the west group and the remap engine, or the
       middle 35% of the spine, whichever is larger
   * - registers
     - ``u_registers.*`` but the TIMEOUT register
     - the middle ten rows of the middle 35% of the spine when the centre
       group is in the north row, otherwise with the west group
   * - ports
     - ``gen_plane[q].u_config_port.*``, ``u_remap_config_port.*``
     - 40 um of the spine's twelve rows next to each partition's
       configuration pins (the monitors' north pins, the remap engine's
       south pins), when the centre group is in the north row

The architecture puts the aggregator in the spine at the die's centre. With
the placed remap engine 438.804 um wide, the north row has 138 um of free
width west of it, and that box (6,900 um2) is larger than the middle of the
spine (2,050 um2). A group of 2,600 registers stretched along the spine's
9 um of rows had wires of 100 um inside one cycle, and in the north row the
same logic closes. The report wires from the monitors' north pins to the
spine registers beside the aggregator then run about 370 um from monitor 3,
in a cycle of their own (588 ps of the top's budget), and they meet. The
reset synchronizer is in this group because its output resets every top
register in the next cycle.

The configuration registers take the middle of the spine because a read of
an event counter selects the counter in the same cycle as the decoder's
operation register. The counters stand at the event pins under each monitor
and the decoder at the west end, so the select and the data cross the die in
one cycle. From the middle of the spine each leg is at most about 300 um.
With the registers beside the decoder that read missed by 147 ps. The
TIMEOUT register is the exception. The decoder's word time-out counter
loads it at every accepted word, so with the register in the spine the
counter's load select ran from ``config_valid`` at the west edge to the
spine and back in one cycle (-75.2 ps on top-35). Beside the decoder only
its read crosses the die, from one register to the next. Each
configuration port is held at its partition's pins, because a port left
free drove 120 um of wire from an INVx1 into the partition and broke the
slew limit.

Placement regions were tried first and dropped. The placer treats a region
as a fence for every cell outside its group. Since most top cells belong to
no group, they had only the ends of the spine, and global placement did not
converge (the record on register groups).

Pins
----

Die pins that go straight into a partition stand on the partition pin's
line and layer, in bit order, and step over the top's M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Edge
     - Place
   * - ``eventN_valid``, ``eventN_data``, ``eventN_ready``
     - south
     - under monitor N's event pins, valid, data[0] to data[63], ready from
       west to east, which is the MACs' pin order
   * - ``lookup_*``, ``insert_*``, ``response_*``
     - north
     - exactly over the remap engine's pins of the same names, 0.582 um
       of M5 above them, with no port buffer
   * - ``notify_*``
     - north
     - centred over the west region's 60 um
   * - ``clk``
     - north
     - centre of the edge
   * - ``config_*``, ``rst_n``
     - west
     - centred on the north row
   * - ``scan_in``
     - west
     - facing monitor 0's ``scan_in`` pins
   * - ``scan_en``, ``scan_out``
     - west
     - centred on the spine

No top M5 strap runs above the remap engine, so the transport pins do not
step aside, and the floorplan stops if a pin would leave the line of its
engine pin. Their nets are marked dont_touch before the port buffers are
inserted, so neither ``buffer_ports`` nor any later repair puts a cell on
them. The engine registers these ports beside its pins, and the SDC budgets
of the transport ports are unchanged.

Every monitor is placed R0, so one pin assignment serves all four. A
monitor's ``scan_out`` pins on its east edge stand at the heights of its
``scan_in`` pins on the west edge, so the next monitor's inputs face them
across the channel.

Power grid
----------

The top's grid carries power on M8 and M9 and joins each partition's M5
straps by via stacks. The partitions draw nothing above M5. The static drop
is shared out as 1% in a partition and 2% at the top, both taken against the
slow corner's 0.63 V, so a partition may lose 6.3 mV and the top 12.6 mV.

.. list-table:: Grid of ``top-29``
   :header-rows: 1
   :widths: 14 18 68

   * - Layer
     - Width (um)
     - Straps
   * - M1, M2
     - 0.018
     - rails on every row of the top logic
   * - M5
     - 0.312
     - over the top logic only, VDD at x = 2.5 + 10k and VSS at
       x = 7.5 + 10k in die coordinates, the partitions' pattern
   * - M8
     - 1.6
     - VDD and VSS pairs 2.6 um apart (centre to centre), seven over each
       partition row and one centred on each strip
   * - M9
     - 2.0
     - four straps under each bump column, of the column's net, spread over
       its 16 um pad

Sheet resistances are the platform's (``setRC.tcl``): 0.0193 kohm/um for M5
and 0.0704 and 0.0462 kohm/um for M1 and M2 at their minimum widths, which is
0.463 ohm/sq for M5, and 11.8 and 8.2 ohm a cut for V5 to V7. The platform
gives M8 and M9 none, and we take the 0.01 kohm/um at 0.04 um (0.4 ohm/sq)
that the sign-off's IR run gives them. An M5 strap of 0.312 um then has
1.485 ohm/um, an M8 strap 0.25 ohm/um and a group of four M9 straps
0.05 ohm/um.

M8 pitch over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's current runs along the partition's M5 straps that cross its supply
bars to the top's via stacks, and between two stacks of one net p apart the
drop in the middle is j r p\ :sup:`2`/8, for a load j per micrometre on a
strap of r per micrometre. The load is set by the macro's current over its
height and by the fewest straps of one net that cross such a macro.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Partition
     - Heaviest macro
     - Straps of one net across it, at least
     - Load (mA/um)
     - Pitch for 3.15 mV
   * - plane monitor
     - register file, 3 mW over 33.6 um
     - 1
     - 0.142
     - 10.95 um
   * - remap engine
     - bank, 4 mW over 42 um
     - 1 (banks 0, 2 and 3 on VSS, 4, 5 and 7 on VDD)
     - 0.151
     - 10.60 um

A bank draws half the density of a register file (5.7 against 10.7 uW/um2),
but at the partitions' 5 um step of straps some banks are crossed by only one
strap of a net, so the heaviest strap of the engine carries as much as a
register file's. The strap takes half of the partition's share (3.15 mV), and
the rest is left to the cells' rails and the vias into the macros.
``top_pdn.tcl`` takes the loads from ``FRR_STRAP_LOADS`` and gives each row
the fewest pairs, in an odd number, whose pitch keeps to that. Each row gets
seven pairs, every 9.432 um over the monitors and 9.356 um over the engine,
so the strap's drop is 2.34 and 2.46 mV. The outer pairs stand half a pitch
from the partition's edges less half the pair step, so that no strap end
hangs out farther than half a pitch, and the first pair over the engine
lies 3.4 um above the south edge, where the banks stand. The middle pair
lies across the middle of the straps. One more pair is centred on the skid
strip and one on the spine. At the earlier 19.64 um pitch the same strap
lost 10.2 mV over a register file.

Bumps and M9
~~~~~~~~~~~~

Bumps stand 25 um apart along the die, VDD and VSS in alternate columns, and
50 um across it, with 16 um pads. ``top_pdn.tcl`` centres the array on the
die and adds rows until no point of the die lies farther from a row than half
the row pitch. On ``top-29`` there are three rows, at y = 22.09, 72.09 and
122.09 um, so the die's north and south edges are 22.09 um from a row and
every other point less. ``top-25`` had its rows at 12, 62 and 112 um on a die
164.7 um tall, which left the north 52.7 um without a row, and its worst drop
was at the remap engine. The 23 columns start at x = 13.36 um, VDD on the
even ones, so VDD has a column 13.36 um from both ends of the die and VSS
38.36 um, which an alternating array cannot avoid at both ends for both
nets.

Each column has four M9 straps of its own net, 2.0 um wide (the layer's
greatest width), at -7, -2.33, 2.33 and 7 um from the pad's centre. A bump
feeds each strap at its centre and 6 um either side.

Via stacks
~~~~~~~~~~

Every VDD and VSS M5 strap of a partition gets a via stack from each M8
strap of its net that crosses it. The stacks use a cut pitch of 0.08 um on
V5 to V7 and 0.114 um on V8, because pdngen's default arrays break the
spacing rules of the kit's deck above M6. A stack would also fill the whole
crossing of an M5 strap and an M8 strap on M6 (1.57 um, where M6 may be at
most 640 nm tall), so each M5 to M8 connection has at most six cut rows,
which leaves M6 pads of 454 nm.

.. list-table:: Via stacks from M8 to the partitions' M5 straps (``top-29``)
   :header-rows: 1
   :widths: 22 12 12 54

   * - Partition
     - VDD
     - VSS
     - Rows of stacks (partition y, um)
   * - each plane monitor
     - 102
     - 102
     - VDD 2.12, 11.55, 20.98, 30.41, 39.85, 49.28, 58.71; VSS 4.72, 14.15,
       23.58, 33.01, 42.45, 51.88, 61.31
   * - remap engine
     - 245
     - 245
     - VDD 2.08, 11.44, 20.79, 30.15, 39.50, 48.86, 58.22; VSS 4.68, 14.04,
       23.39, 32.75, 42.10, 51.46, 60.82

The monitor has two straps besides the 5 um pattern (a VDD strap at
x = 128.556 um and a VSS one at 11.052 um, each about 36 um long in a pin
channel), and they take stacks too. ``frr_top-pdn`` writes every stack's
position in the partition's own coordinates to ``3_pdn_stacks.txt`` and the
bump feeds to ``3_pdn_bumps.txt``. It stops if a stack lies on no M5 pin
shape of its own net in the partition's abstract, or if a strap of the
abstract taller than an M8 pair takes no stack. ``make -f flow/frr_top/stage.mk
top-power-sources`` turns the tables into the ``[power]`` sources that stand in
``signoff/plane_monitor.toml`` (u_monitor_0; the four monitors have the same
points), ``signoff/remap_engine.toml`` and ``signoff/frr_top.toml``, and
checks each partition point against the abstract again. Every point of
``top-29`` lies on a strap of its net.

IR drop estimates
~~~~~~~~~~~~~~~~~

Before any run we estimate each level from the strap resistances above, the
macros' currents (3 mW a register file and 4 mW a bank, at 0.63 V) and the
cells' share from the partitions' last sign-off power (44.7 mW a monitor and
70.7 mW the engine, macros included).

.. list-table:: Hand estimates at 0.63 V (mV)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part of the drop
     - Plane monitor
     - Remap engine
     - Share
   * - M5 strap over the heaviest macro, stacks 9.4 um apart
     - 2.34
     - 2.46
     - partition, 6.3
   * - cells: M5 strap (10 um of cells a strap) and rails (M1 and M2,
       fed every 10 um)
     - 1.13 and 0.64
     - 0.62 and 0.36
     - partition, 6.3
   * - M9 between bump rows, 34 um between the pads, 50 um of die a column
     - 2.87
     - 1.84
     - top, 12.6
   * - M8 between M9 groups, 36 um apart
     - 3.03
     - 1.94
     - top, 12.6
   * - M8 at the die's ends, 31.4 um beyond the last VSS group
     - 9.24
     -
     - top, 12.6
   * - via stacks (24 cuts a level)
     - 0.82
     - 0.54
     - top, 12.6

By hand each partition keeps well within 6.3 mV, and the top's mid-die sum
is 6.7 mV over a monitor, with the VSS ends of the die as the weak place. The
hand estimate leaves out the macros' own supply bars, which OpenROAD's
analysis counts (below).

We then ran OpenROAD's ``analyze_power_grid`` on our own databases, with
``set_layer_rc`` of 0.01 kohm/um on M8 and M9 as the sign-off does, at
0.63 V. The figures are estimates on placed databases, not sign-off
figures: the partitions are placed and not routed, the cells' power is
OpenSTA's at its default activity, and the macros take 3 and 4 mW.

.. list-table:: Top grid trials on the floorplan of ``top-29`` (partitions at 44.7 and 70.7 mW, no top cells, one source per bump pad)
   :header-rows: 1
   :widths: 52 24 24

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - one M9 strap of 1.6 um a column, five M8 pairs a row, 3 um apart
     - 20.4
     - 19.4
   * - four M9 straps of 2.0 um a column
     - 12.3
     - 12.5
   * - and seven M8 pairs a row, 2.6 um apart (``top-29``)
     - 9.7
     - 10.5

The worst place is a monitor in every trial. The analysis draws a
partition's current at the middle and the ends of each of its pin shapes and
carries it along the M5 shape to the nearest stack, so even with M8, M9 and
their vias at no resistance it read 4.6 and 4.5 mV at the monitors. That
part lies inside the partition and is counted again in the partition's own
run, so the top's figure is pessimistic by about that much.

On the placed database of ``top-29`` (``make -f flow/frr_top/stage.mk
top-place``), with the top's own cells at OpenSTA's default activity
(12.8 mW) and the partitions at 44.7 and 70.7 mW, the analysis read 9.7 mV
on VDD and 10.5 mV on VSS, 1.54% and 1.66% of 0.63 V, both at
``u_monitor_0`` and within the top's 2%. The remap engine read 6.6 and
6.3 mV, and the top's own cells at most 4.6 mV (the aggregator's registers in
the north row) and 4.3 mV (the west region).

.. list-table:: Partition trials, fed only at the stacks of ``top-29`` (mV)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Partition and grid
     - Macros, VDD
     - Macros, VSS
     - Worst, VDD
     - Worst, VSS
   * - plane monitor, partition grid as built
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
   * - remap engine, partition grid as built
     - 4.6
     - 4.3
     - 6.5
     - 5.0
   * - remap engine, straps at thirds of the step over the macros
     - 4.1
     - 4.3
     - 6.5
     - 5.0

The cells drew 17.2 mW in the monitor and 18.9 mW in the engine at
OpenSTA's default activity, against about 32.7 and 38.7 mW in the partitions'
last sign-off runs, so the cells' part of these figures is low by about half.
The register files exceed the monitor's share even when every strap is fed
every 2 um, because the analysis carries each file's current along its
supply bars to the one strap of each net that crosses it. So the M8 pitch
alone cannot bring a file within 1%, and the partition's own M5 grid must
get denser over the macros. We propose, for the partitions' power stage,
straps at the thirds of the 5 um step wherever a macro has fewer than two
straps of a net, VDD and VSS alternating every 1.67 um with the partition's
own straps among them. Every added strap then stands 1.35 um clear of its
neighbours and never meets a strap of the other net, and runs the core's
height to the core's edge, so it takes the rails and the top's stacks. This
change is not yet in the partitions' flow. The worst monitor figure of the
grid as built, 23.5 mV, is at cells east of the last VDD strap (x = 132.5 um
of 140.7), whose rails are fed from one side over 8 um; the added straps over
the east register files remove it as well.

Scan
----

The top's 4,645 flops become SDFH scan flops in ``frr_top-scan``. The RTL
already joins the partitions' chains: ``scan_in`` feeds monitor 0, each
monitor feeds the next, monitor 3 feeds the remap engine. After global
placement ``scan_stitch.tcl`` puts the top's flops behind the remap engine,
between its ``scan_out`` pins and the die's ``scan_out`` pins. The flops are
cut into eight bands from south to north, one a chain, and each band runs
from east to west, the way from the remap engine to the west edge. The first
stage of the reset synchronizer never ends a chain. ``build/frr_top/scan_chains.json``
lists the top's part of each chain.

Placement and timing
--------------------

* Signals route on M2 to M7. Clocks are ideal until the tree is built.
* Ports are buffered, and ties are split, before placement.
* Global placement is timing-driven at a target density of 0.55, twice (see
  Groups of top logic). The second one runs on 256 by 256 bins. On the
  default 1,024 by 256 bins of 0.56 um the held registers alone read 39% of
  overflow, and in ``top-29`` it diverged (GPL-0305) at 0.45 and 0.55 of
  density, with and without timing weights, and on the 4:1 outline, on one
  with 6.048 um channels and on one with a north strip. On the coarser grid it
  starts at 16%, comes to about 20% and then turns, and the placer goes back
  to its step of least wire length (GPL-0999, iteration 312 at 20.5% in
  ``top-29``). Legalization takes the rest.
* Design repair runs with a fanout limit of 24. Without it the repair built
  one chain of 40 buffers for ``scan_en`` across the die.
* Setup repair takes every violating endpoint (``-repair_tns 100``), then
  legalization and ``improve_placement``. A second round of setup repair is
  followed by design repair again, legalization and mirroring.

Timing is at the slow corner with the flow SDC, so the 25 ps of uncertainty,
the 5% derate, the scan flops and the clock gates are in. Partition paths
count through their slow views, which carry each partition's inside share of
the budget.

Results
-------

The figures are from run ``top-17`` (``make frr_top-place``), on the views of
the partition runs ``monitor-5`` and ``remap-4``, and from a session on its
database. The run records in ``runs/`` give the way there, and
``runs/frr_top_place.png`` was then the picture of ``top-17``; it now
pictures the placed ``top-30``.

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Figure
     - Target
     - ``top-17``
   * - top cells after synthesis (partitions as black boxes)
     - about 10,000 estimated
     - 21,301
   * - top cells placed, taps excluded
     - 
     - 24,366 (3,831 um2)
   * - utilization of the top's rows
     - 
     - 18.5% of 20,657 um2
   * - setup WNS, slow corner, ideal clocks
     - -42 ps or better
     - -0.4 ps
   * - setup TNS
     - 
     - -0.5 ps, 3 endpoints
   * - hold WNS, ideal clocks
     - 
     - +11.9 ps
   * - slew, capacitance and fanout misses
     - none
     - none
   * - channels between monitors
     - at most 12 um, no cells
     - 6.048 um, no rows
   * - M8 pitch over the partitions
     - 20 um or less
     - 16.4 um
   * - ``signoff run --early`` on ``5_place.odb``
     - PARTIAL with no failure
     - PARTIAL, lock, placement, exceptions, constrained and sdc pass

The three setup misses are two ``notify_data`` outputs (-0.4 and -0.1 ps)
and ``u_decoder.config_ready`` (0.0 ps). Each ``notify_data`` bit is a
16-to-1 multiplexer of the queue's registers with no output register, inside
the 353 ps that the 55% outside budget leaves, so it has no margin to give
to the clock tree.

The remap engine ties some response and status bits low, and the SDC holds
them at 0 by case analysis, which keeps design repair off their wires. The
last design repair releases them for its own run, so that the wires from
``status_data[9]`` to ``[15]`` to the notification queue get buffers (they
reached 1,108 ps of slew without).

These figures are those of ``top-17``, on partitions 57.24 um and 50.22 um
tall. On the 70.2 um partitions the top has not met the placement target
yet: runs ``top-18`` to ``top-22`` and their fixes are in the run record on
the top logic on the 70.2 um partitions.

Placed top on the 4:1 outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top-29`` is a trial run in a build folder of its own, on views written
from the placed databases of the partitions with the new outlines
(``FRR_VIEW_SOURCE=5_place``), through ``frr_top-place``.

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Figure
     - Target
     - ``top-29``
   * - die
     - 4:1, at most 85,000 um2
     - 576.720 x 144.180 um, 4.000:1, 83,151 um2
   * - channels between monitors
     - at most 12 um, no cells
     - 4.188 and 4.236 um, no cells
   * - top cells placed, taps excluded
     -
     - 24,885 (3,820 um2)
   * - utilization of the top's rows
     -
     - 16.9% of 22,607 um2
   * - setup WNS, slow corner, ideal clocks
     - -42 ps or better
     - -26.1 ps
   * - setup TNS
     -
     - -37.4 ps, 2 endpoints
   * - cells on the lookup, insert and response nets
     - none
     - none (198 ports)
   * - M8 pitch over the partitions
     - from each partition's load
     - 9.432 um (monitors), 9.356 um (engine)
   * - static drop at 0.63 V, estimate on the placed database
     - 12.6 mV (2%)
     - 9.7 mV VDD, 10.5 mV VSS

The two setup misses run from ``config_valid`` into the decoder's
``remaining`` count (-26.1 and -11.3 ps). ``make targets TARGET_STAGE=5_place``
on this build passes all five targets, and ``make -f flow/frr_top/stage.mk
top-outline-bad`` fails the outline and the channels as it should. Hold, the
electrical limits and the sign-off runs were not read on ``top-29``.

Routed top
----------

Run ``top-25`` took the top from its floorplan to GDS on the final views of
``monitor-13`` and ``remap-10``. The monitor's final outline (126.792 um)
made the die 526.494 x 164.700 um, since the floorplan leaves one M5 pitch
and one site beyond the monitor row for the partitions' track rounding. The
clock tree, repair on the first global route, a second global route, two
rounds of detailed routing and the final stage gave -111.4 ps of setup and
-67.0 ps of hold on extracted wires, with 3,325 router violations left,
most in the spine strip. Its whole sign-off run, flat timing across the
levels and their figures are in the run records on routing the top and on
flat timing across the levels.

Not run
-------

* More rounds of detailed routing at the top, and the post-route ECO.
* The clock balance between corners at the port registers, which the
  sign-off run reads as 136 ps of port skew at the slow corner.
* A routed top with the partition clock delay of the global route stage and
  with the stacks of at most six cut rows.
* The 4:1 die beyond placement. ``top-29`` ran no clock tree, routing or
  sign-off, so the IR figures above are estimates on placed databases.
* The sign-off's electrical check on the transport ports, which now meet the
  remap engine's pins with no buffer at the top. The check asks for a buffer
  or pad at each port that switches, and it has not read such a port yet.
* The partitions' power stage with the straps over the macros (see IR drop
  estimates), and the partitions' IR runs fed at the stacks of a top grid.
