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
     - Rails and M5 straps over the top logic, M8 and M9 over the whole die,
       via stacks onto the partitions' M5 straps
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

``make LEVEL-views`` depends on the partition's placement. While a partition
is still being built, the views can be written from an earlier stage with
``make -f flow/frr_top/views.mk LEVEL=NAME FRR_VIEW_SOURCE=3_pdn views``.

Die and partitions
------------------

From south to north the die holds:

* a skid strip of 6.48 um (24 rows) with the event skid buffers,
* the monitor row, four plane monitors placed R0 in plane order from the west,
  with plain channels between them and the skid buffers under them,
* the spine, 10.26 um (38 rows), which carries the report wires from the
  monitors' north pins, the configuration ports and registers and repair
  buffers,
* the north row, with the remap engine at the east end and the top's west
  region at the west end,
* a north strip of 6.48 um (24 rows) that holds the port buffers of the north
  pins, which would otherwise stand a full row height away below the remap
  engine. It is as tall as the skid strip, so that it stands as far above
  the spine as the spine stands above the skid strip, and the M8 pairs that
  step evenly from the skid strip to the spine land on it too.

The core margin is 0.54 um. The core width is the wider of the monitor row
(four monitors and three channels of at least 6.048 um) and the north row
(the remap engine and a west region of at least 60.048 um). When the north
row sets the width, the channels widen on the site grid up to the
specification's 12 um.

.. list-table:: Floorplan on the views of the placed partitions (floorplan and grid of runs ``top-18`` to ``top-22``, partitions of runs ``monitor-8`` and ``remap-6``)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Placed at (um)
   * - plane monitor, measured outline
     - 125.820 x 70.200
     - x = 0.540, 132.408, 264.276, 396.144, y = 7.020
   * - remap engine, measured outline (RANGE_DEPTH 1,024)
     - 312.336 x 70.200
     - 209.628, 87.480
   * - channels between monitors
     - 6.048
     - 
   * - spine
     - 10.26 high
     - y = 77.220
   * - west region of the north row
     - 209.088 x 70.200
     - 0.540, 87.480
   * - north strip
     - 6.48 high
     - y = 157.680
   * - die
     - 522.504 x 164.700
     - 

The die is 3.17:1, not the 4:1 of the slot. The monitor row sets its width.
The partitions are 70.2 um tall because the nets across their macro columns
need the horizontal tracks beside the macros, and at the 62.64 um that a 4:1
die needs both partitions overflowed their trial global route (run record:
partition height and the 4:1 outline). Runs ``top-1`` to ``top-17`` were on the
first partitions (154.656 x 57.240 um and 438.804 x 50.220 um) and a die of
637.848 x 127.440 um, 5.0:1.

Channels and strips
~~~~~~~~~~~~~~~~~~~

* Each channel between monitors has a hard placement blockage over the
  monitors' height, and the row cut reaches half a channel from each monitor,
  so a channel holds no row, tap or cell.
* The rows next to a partition's north and south edges are cut for a halo of
  0.54 um.
* The skid strip, the spine and the north strip run the full width of the
  die. The west region of the north row holds the west group at its west end
  and the aggregator's group between that and the remap engine (see below).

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
     - ``u_decoder.*``, ``u_notify.*``
     - the west end of the north row, 60 um wide, beside the configuration
       and notification pins
   * - centre
     - ``u_aggregator.*``, ``gen_plane*.u_spine.*``, ``u_ticks.*``,
       ``u_reset.*``
     - the north row between the west group and the remap engine, or the
       middle 35% of the spine, whichever is larger
   * - registers
     - ``u_registers.*``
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
With the registers beside the decoder that read missed by 147 ps. Each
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
     - over the remap engine's pins of the same names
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

Every monitor is placed R0, so one pin assignment serves all four. A
monitor's ``scan_out`` pins on its east edge stand at the heights of its
``scan_in`` pins on the west edge, so the next monitor's inputs face them
across the channel.

Power grid
----------

The top's grid carries power on M8 and M9 and joins each partition's M5
straps by via stacks. The partitions draw nothing above M5.

.. list-table::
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
     - VDD and VSS pairs 3 um apart (centre to centre), one pair centred on
       the skid strip (y = 3.78) and then every 19.64 um across the die
   * - M9
     - 1.6
     - VDD at x = 10.5 + 50k and VSS at x = 35.5 + 50k, under the bump
       columns of the power plan in the sign-off configuration

The M8 pitch is derived so that one pair is centred on the skid strip and
another on the spine. The rise between the two centres is 78.57 um, and four
equal steps give 19.64 um, under the 20 um that the partitions' IR budget
needs. The pitch then continues over the north row and lands a pair on the
north strip. On the first partitions the rise was 65.61 um and the pitch
16.40 um. Every VDD and VSS M5
strap of a partition gets a via stack from each M8 strap of its net that
crosses it.

.. list-table:: Via stacks from M8 to the partitions' M5 straps (grid of runs ``top-18`` to ``top-22``)
   :header-rows: 1
   :widths: 30 17 17 36

   * - Partition
     - VDD
     - VSS
     - Rows of stacks (partition y, um)
   * - each plane monitor
     - 41
     - 36
     - VDD 14.90, 34.54, 54.18; VSS 17.90, 37.54, 57.18
   * - remap engine
     - 93
     - 93
     - VDD 13.00, 32.64, 52.28; VSS 16.00, 35.64, 55.28

``frr_top-pdn`` writes every stack's position in the partition's own
coordinates to ``build/frr_top/3_pdn_stacks.txt``, for the partitions' own
IR runs, and ``flow/scripts/power_sources.py`` turns them into the
``[power]`` tables of the partitions' sign-off configurations. The stacks use a cut pitch of 0.08 um on V5 to V7 and 0.114 um on V8,
because pdngen's default arrays break the spacing rules of the kit's deck
above M6. A stack would also fill the whole crossing of an M5 strap and an M8
strap on M6 (1.57 um, where M6 may be at most 640 nm tall), so each M5 to M8
connection has at most six cut rows, which leaves M6 pads of 432 and 454 nm. ``check_power_grid`` finds every shape of VDD and VSS connected
(a session on the ``3_pdn.odb`` of ``top-17``). The platform gives M8 and M9
no resistance, so the flow's own drop analysis cannot run on this grid until
they get one (``set_layer_rc``). The static IR drop has not been analysed
yet.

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
  Groups of top logic).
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
``runs/frr_top_place.png`` is the picture of ``top-17``.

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
* The 4:1 die (see Die and partitions).
