Kunzite-FRR integration notes
=============================

Kunzite-FRR goes to chip integration as one hard block, ``frr_top``, which
holds four placements of the ``plane_monitor`` partition and one of
``remap_engine``. The integrator places the block in the slot between the
plane MACs on the south edge and the transport engine on the north edge,
feeds it power from the bumps above it and times it at its ports. The
views carry the layout, the netlists, the timing models and the constraints.
What they do not carry is given here. The design is not signed off, and each
figure below names the run that it comes from.

Hand-off views
--------------

``make handoff`` builds every view from the final databases of the three
levels into ``build/handoff/``, and brings the flow up to date first. None of
these files is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``frr_top/frr_top.gds``
     - The top's layout from its patch stage, with both partitions' layouts
       merged in
   * - ``frr_top/frr_top.v``
     - The top's final netlist, partitions as instances of their modules
   * - ``frr_top/frr_top_slow.spef``, ``frr_top_fast.spef``
     - The top's extracted parasitics at the slow and the fast corner
   * - ``frr_top/frr_top.func.sdc``, ``frr_top.shift.sdc``
     - The top's constraints of each mode
   * - ``LEVEL/LEVEL.lef``
     - The partition's abstract, for ``plane_monitor`` and ``remap_engine``
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - The partition's timing model at each corner, each written in a timer
       session with that corner alone, from constraints without a driving
       cell (OCV below)
   * - ``LEVEL/LEVEL.v``
     - The partition's final netlist, without taps and fill
   * - ``LEVEL/LEVEL_slow.spef``, ``_fast.spef``
     - The partition's extracted parasitics
   * - ``LEVEL/LEVEL.func.sdc``, ``.shift.sdc``
     - The partition's constraints of each mode
   * - ``LEVEL/LEVEL_budgets.rst``
     - The partition's pins and budgets (below)
   * - ``scan/``
     - Each level's chain record and one table of the joined chains
   * - ``flat/``
     - The reports and summaries of flat timing across the levels
   * - ``check_views.txt``, ``SHA256SUMS``
     - The view check's result and a digest of every file

The steps of ``make handoff`` can also run alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Work
   * - ``handoff-plane_monitor``, ``handoff-remap_engine``
     - The partition's views (``LEVEL-views``), its constraints of each mode
       and its parasitics
   * - ``handoff-frr_top``
     - The top's layout, netlist, constraints and parasitics, and a check that
       the layout holds four monitors and one remap engine, each as the
       partition's own layout (``make handoff-gds-bad`` shows it failing on a
       spoiled copy)
   * - ``budgets``, ``handoff-budgets``
     - The budget tables of the partitions, written into ``flow/LEVEL/`` or
       compared with those
   * - ``handoff-scan``
     - The chain records and their table
   * - ``handoff-flat``
     - The four sessions of ``make flat-timing``, copied whether they meet
       timing or not
   * - ``handoff-check``
     - The view check (below)

``HANDOFF_SOURCE=5_place`` (or another stage) writes the partitions' views,
constraints and budgets from an earlier database while the flow is being
built, and then brings nothing up to date. Parasitics need a routed
database, so on a placed one that step stops with the database named.

Each level's constraints are written out by OpenSTA's ``write_sdc`` in a
session that reads the mode's project constraints on the level's database
and parasitics. So every budget is a number and the file sources nothing.
The file starts with ``set_units -time ps -capacitance fF``, so that a timer
with libraries in other units stops at it. A second session reads the
written file alone, and the step fails unless both sessions give the same
worst and total slack at both corners and the second writes the same file
again (``make handoff-sdc-bad`` shows it failing on a spoiled copy).

The port delays after the clock tree carry a ``-reference_pin``: the clock
pin of the register nearest the mean clock arrival, chosen with both corners
loaded. A delay therefore counts from that pin's clock arrival, as the
budgets do, and a timer with the netlist and parasitics reads it as written.

SPEF
~~~~

ASAP7 has one set of extraction rules. The final stage extracts each level
once with it, and that one file is the hand-off's SPEF at both corners, so
the two files of a level are the same. A level whose source stage has no
SPEF is extracted in the hand-off step, which fails on a database without
routed wires.

View check
~~~~~~~~~~

``make handoff-check`` holds the views to each other and to the pin order
files. For each partition every LEF pin must be a netlist port and a pin of
the slow, typical and fast models, with one direction everywhere, and the
models must give ``clk`` its clock tree paths. For the top every die pin of
the final layout must be a netlist port. At every level each pin must stand
on the edge that its pin order file gives, in the file's order along that
edge, and no pin or obstruction may lie above the level's top layer (M5 in
a partition, M7 at the top). A die pin that faces a partition must stand in
line with it. ``make handoff-check-bad`` spoils the views in memory with one
fault of each kind (``tests/cases/handoff_views_bad.tcl``) and succeeds only
when the check names them all.

Outline and pins
----------------

The routed top of run ``top-40`` is 582.120 x 145.530 um (4.000:1,
84,716 um2) with plain channels of 5.964 and 6.012 um between the monitors,
on the final databases of ``monitor-20`` and ``remap-18``. Figures below
name their run; those of ``top-25`` and earlier are on the first outline,
whose partitions were 70.2 um tall.

From south to north the die holds the skid strip (6.48 um), the four
monitors in plane order from the west (all R0, with plain channels between
them), the spine, and the north row with the remap engine at its east end.
On the 70.2 um partitions a north strip of 6.48 um stood above the north
row, and on the 4:1 outline the remap engine stands against the core's north
edge. The Kunzite-FRR top floorplan note derives these sizes.

Pin order files
~~~~~~~~~~~~~~~

Each level's ports stand in a pin order file, ``flow/LEVEL/pin_order.txt``.
A section names an edge and a placement rule, and lists its ports in order
along the edge, from west to east on the north and south edges and from south
to north on the west and east edges, with bit ranges written in that order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Section
     - Placement
   * - ``EDGE row ANCHOR``
     - One row at the pin pitch (0.192 um), centred at a share of the edge or
       at a place that the floorplan measures (``west_region``,
       ``north_row``, ``spine`` at the top)
   * - ``EDGE spread``
     - Evenly over the whole edge
   * - ``EDGE bands``
     - Bit i of every bus in the middle of the i-th of as many bands
   * - ``EDGE facing INSTANCE``
     - Each die pin in line with the partition pin that it meets, named
       beside it where the names differ

``flow/scripts/pin_order.tcl`` reads a file and places it with the
floorplan's own pin procedures. On the 4:1 floorplans it placed every pin of
all three levels exactly where the levels' pin plans (``flow/LEVEL/pins.tcl``)
put them, 581 top pins, 195 monitor pins and 329 remap engine pins, compared
shape by shape. All four monitors are placed R0, so the monitor's one file
serves every placement. A monitor's scan pins stand in two rows on each of
its west and east edges, below and above the register files, and each
``scan_out`` pin stands within a pin pitch of the height of the
``scan_in`` pin of the same chain, so the next monitor's inputs face it
across the channel. Over a partition against the core's edge no top strap
runs, and the top's facing pins there keep exactly to the partition's pin
lines.

The top's pins by edge:

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Ports
     - Edge
     - Place
   * - ``eventN_valid``, ``eventN_data[0:63]``, ``eventN_ready``
     - south
     - under monitor N's event pins, in this order from west to east, which is
       the MACs' pin order
   * - ``lookup_*``, ``insert_*``, ``response_*``
     - north
     - over the remap engine's pins of the same names
   * - ``notify_valid``, ``notify_data[0:63]``, ``notify_ready``
     - north
     - centred over the west region of the north row
   * - ``clk``
     - north
     - centre of the edge
   * - ``config_valid``, ``config_data[0:31]``, ``config_ready``, ``rst_n``
     - west
     - centred on the north row
   * - ``scan_in[0:7]``
     - west
     - facing monitor 0's ``scan_in`` pins
   * - ``scan_en``, ``scan_out[0:7]``
     - west
     - centred on the spine

The pins of the partitions, with their positions in the partition's own
coordinates, are in the budget tables below.

Layers and supply
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails on every row, signals on M2
     - rails on the top logic's rows, signals on M2
   * - M3, M4
     - signals, clock nets on M4, pins on M4 on the west and east edges
     - signals, pins on M4 on the west edge
   * - M5
     - signals and clock nets, straps, pins on the north and south edges;
       the partition's top layer
     - signals, straps over the top logic, pins on the north and south edges
   * - M6, M7
     - none
     - signals; M7 is the top's top signal layer
   * - M8, M9
     - none
     - power only

A partition's supply pins are its M5 straps. They are 0.312 um wide and
alternate VDD and VSS every 5 um (VDD at x = 2.5 + 10k um and VSS at
x = 7.5 + 10k um in the partition's own coordinates), and they run over the
macros. The top carries power on M8 pairs of 1.6 um straps, VDD and VSS
2.6 um apart centre to centre, seven pairs over each partition row and one
centred on each strip of top logic that is at least 4.2 um tall (the skid
strip and the spine). Under each bump column stand four M9 straps of the
column's net, 2.0 um wide, at -7, -2.33, 2.33 and 7 um from the column's
centre. Every M8 strap drops a via stack, of at most six cut rows, onto each
M5 strap of its net that it crosses.

The IR figures assume bumps on a 25 um pitch along the die and 50 um across
it, with VDD and VSS in alternate columns, so that each rail's bumps stand
50 um apart both ways, and the array centred on the die. On the
582.12 x 145.53 um die there are 23 columns, column c centred at
x = 16.06 + 25c um (VDD for even c), and three rows, at y = 22.765, 72.765
and 122.765 um. Each bump feeds each of the four M9 straps under its 16 um
pad at three points, level with the pad's centre and 6 um either side of it.
This plan, from the grid of run ``top-30``, stands in the top's sign-off
configuration, and the integrator's bump map must match it or the drop must
be analysed again. The specification's 3% of static drop is shared as 1% in
a partition and 2% at the top, against the slow corner's supply, and a
partition's own run is fed only at the top's via-stack points.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Level
     - VDD
     - VSS
     - Run
   * - frr_top (2% share)
     - 1.03%
     - 1.25%
     - ``top-33``, worst in the monitors
   * - plane_monitor (1% share)
     - 0.555%
     - 0.621%
     - ``monitor-20``, fed at ``top-30``'s stacks
   * - remap_engine (1% share)
     - 0.83%
     - 1.149%
     - ``remap-18``, fed at ``top-39``'s stacks

Every level but the remap engine meets its share at 4:1. The engine's VSS
drop misses at two clock buffers that abut midway between two VSS straps
(``signoff/pending``).

Clock
-----

``clk`` enters at the middle of the north edge on M5. A trunk of equal
BUFx12 stages runs from it down to the spine and along it, branching down
to a node spacing of about 30 um and going on as unbranched stages beside
each node below that. Each partition clock pin has a BUFx24 tap beside it,
on level 1 of the trunk, directly (the engine) or through one or two
stages of its own (the monitors), and each partition builds its own tree
from its pin. Each partition's views stage writes the mean clock latency of
its registers at the slow and the fast corner beside its timing models
(``LEVEL_slow.clock`` and ``LEVEL_fast.clock``), and the trunk hangs the
partitions' pins and the taps of the top's register groups so that the
top's registers and every partition's registers meet at one mean at both
corners. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Insertion delay
     - Slow corner
     - Fast corner
     - Run
   * - top, mean of the top's registers, extracted (patch stage)
     - 467.2 ps
     - 282.1 ps
     - ``top-40``
   * - monitor, view's ``min_clock_tree_path`` and ``max_clock_tree_path``
     - 232.0 and 305.6 ps
     - 147.9 and 206.4 ps
     - ``monitor-20``
   * - remap engine, the same
     - 205.7 and 305.9 ps
     - 131.7 and 214.4 ps
     - ``remap-18``
   * - monitor and remap engine, mean of all registers, as written beside
       their views
     - 257.5 and 265.8 ps
     - 158.9 and 172.8 ps
     - ``monitor-20``, ``remap-18``

The two partitions' register means stand 8.3 ps apart at the slow corner
and 13.9 ps at the fast one, within the plan's 15 ps, and the trunk still
hangs the monitors' pins one or two stages below the engine's, as it was
built when they stood 35 ps apart. On ``top-40`` the top's port registers
stand within -33.5 to +21.5 ps of its register mean at the slow corner and
-22.5 to +16.6 ps at the fast one (patch stage report). Its sign-off clocks
check passes: port skew 32.5 ps at SS, 26.7 ps at TT and 23.4 ps at FF, and
clock slew 44.7 ps at TT.
Before the trunk balanced on the register means (``top-33``), the engine's
registers came about 86 ps after the top's mean at the fast corner and hold
at its lookup pins missed by 97.8 ps; on ``top-40`` it misses by 14.1 ps at
its response pin. The partitions' models carry both clock tree paths at
every corner, and ``make handoff-check`` prints them for each hand-off.

Reset
-----

``rst_n`` is active low and has no clock outside the unit. The top takes it
through a two-stage synchronizer (``u_reset.u_reset_synchronizer``, two flops
without reset), so its assertion and its release both take effect two edges
after they reach the pin. ``u_reset`` stretches a reset that the synchronizer
shows for fewer than three cycles to three. The top resets its own logic from
that reset, each monitor gets a registered copy on its own ``rst_n`` pin and
registers it again inside, and the remap engine registers it at its pin, so
the engine leaves reset one edge after the top and the monitors two. Every
flop has a synchronous reset or none. The least low time of ``rst_n`` and
what reset does at each port are specified in the Kunzite-FRR interface,
Reset.

The wire from the pin to the synchronizer's first stage is bounded to
504 ps (60% of the cycle) with ``set_max_delay -ignore_clock_latency``, and
its hold is not checked. The tester keeps reset released while the chains
shift, and the shift constraints hold ``rst_n`` at 1.

Scan
----

The unit has eight chains, from ``scan_in[i]`` through monitor 0 to
monitor 3, the remap engine and the top's own flops to ``scan_out[i]``. Every
flop is an SDFH scan flop with SE on ``scan_en``, and the clock gates take
``scan_en`` on their test enable. ASAP7's scan flop has only QN, so each
chain inverts at every flop, and the chain records say so.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Mode
     - ``scan_en``
     - Settings
   * - func
     - 0
     - 840 ps, every scan multiplexer and clock gate test input on its
       functional side
   * - shift
     - 1
     - 10 ns (100 MHz), every multiplexer on its scan input, every clock gate
       open, ``rst_n`` held at 1

Each level cuts its flops into eight equal bands, so its chains differ by at
most one flop. On the placed databases of the frozen RTL, on the 70.2 um
partitions and on the 4:1 outline alike, a monitor's chains hold 457 or 458
flops and the remap engine's 795 or 796. The top's synthesis of the same RTL has
4,729 flops, about 591 a chain. A chain is then about 3,220 flops long, and
one load takes about 32.2 us at 100 MHz. The top's part has not been read
from a placed top of this RTL, so the total is an estimate until the
hand-off's ``scan/chains.txt``, which joins the chain records of the final
databases, gives it. ``make scan-sim`` shifts a pattern through every chain
of every level's netlist.

Budgets and constraints
-----------------------

The top's port budgets are the specification's, counted from the mean clock
arrival at the top's registers, with every minimum delay 0. Every input is
driven by a BUFx4_ASAP7_75t_L and every output carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 14 16

   * - Ports
     - Share
     - Func (ps)
     - Shift (ps)
     - Outside
   * - ``event0_*`` to ``event3_*``
     - 40%
     - 336
     - 4,000
     - plane MACs
   * - ``lookup_*``, ``insert_*``, ``response_*``
     - 45%
     - 378
     - 4,500
     - transport engine
   * - ``config_*``, ``notify_*``
     - 55%
     - 462
     - 5,500
     - control complex
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40%
     - 336
     - 4,000
     - tester
   * - ``rst_n``
     - 60%
     - 504, no hold
     - held at 1
     - board

Both modes have 25 ps of setup and 8 ps of hold uncertainty and derate cell
and net delays by 5% each way. The top's constraints also hold at 0 the
remap engine's tied output pins (reserved response bits, the status word's
upper bits, the read data above bit 24), because its timing view has no arc
to them, and set the cells' 320 ps transition limit on the whole design.
The Kunzite-FRR timing budgets note gives the reason for every exception.

The partitions' timing models carry their own share of that OCV as follows.
The timer derates a model's delay arcs (clock to output and input to
output) like any cell's, so the parent's 5% covers the partition's clock
insertion and the data path behind an output pin. It derates no setup or
hold arc, and write_timing_model leaves derates out of the arcs it writes,
so the view step adds the partition's own 5% to each input pin's checks: a
setup arc gains 5% of the data path behind the pin and 5% of the capture
clock's insertion on the pin's worst setup path, and a hold arc the same
on its worst hold path. A parent that derates check arcs itself must not
derate the models' check arcs, or it counts the partition's OCV twice.

Each partition closes standalone against the budget of each pin, counted
from its own mean register arrival. The share is what the partition leaves
outside, to the top, and the partition keeps the rest of the cycle. The
tables are written by ``make budgets`` (``flow/scripts/budgets.tcl``) from
the hand-off constraints of both modes and the partition's database. The
register is the one behind the pin, from the timer's fanin or fanout of the
pin. The committed tables are those of the final databases (``monitor-20``
and ``remap-18``), and ``make handoff`` stops when the final databases give
other ones.

plane_monitor
~~~~~~~~~~~~~

.. include:: ../flow/plane_monitor/budgets.rst

remap_engine
~~~~~~~~~~~~

.. include:: ../flow/remap_engine/budgets.rst

A partition pin that meets top logic leaves 70% of the cycle to the top. The
monitor's event pins meet the skid buffer in the strip under them and keep
the top's 40% plus 5% for that wire, and the remap engine's north pins face
the die's transport pins and keep 45% plus 5%. The Kunzite-FRR timing
budgets note derives every share.

Flat timing
-----------

``make flat-timing`` times the top's final netlist with every partition
instance's own final netlist and SPEF, at the slow and the fast corner in
both modes, with the top's project constraints, and ``make handoff`` copies
its reports and summaries into ``build/handoff/flat/``. runs/ keeps the
summary tables of each such run in the record Flat timing across the levels.
The last, on ``top-40`` with ``monitor-20`` and ``remap-18``:

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -53.9        -681.7       +2.9         0.0
slow, shift   +4,082.8     0.0          +23.5        0.0
fast, func    +121.2       0.0          -3.8         -18.2
fast, shift   +4,239.6     0.0          +3.1         0.0
============= ============ ============ ============ ============

The worst setup path lies inside the remap engine and the worst hold path
between two of the top's aggregator mirror words. Paths through the
partitions' pins meet both checks except hold at the engine's pins, which
reads -0.7 ps (fast), with +49.6 ps of setup (slow).

The hand-off's top constraints time the top against the partitions' models.
For a flat run, take ``constraints/frr_top.MODE.sdc``, which also derates
the SRAMs inside the partitions by 10% when their cells are loaded.

Estimates and open items
------------------------

* The SRAMs (fakeram_256x64 in the remap engine, fakeregfile_128x64 in the
  monitor) have a typical view alone, which every corner reads with a 10%
  derate each way. Slack on paths through them, and the partitions' models
  built on them, are estimates.
* The SRAMs are the kit's abstracts and have no layout, so their cells in the
  merged GDS are empty. DRC and LVS leave them out.
* Both SPEF files of a level come from the kit's one set of extraction rules.
* No level meets timing: the monitor misses hold by 4.0 ps, the remap
  engine setup by 53.9 ps and hold by 14.0 ps, and the top setup by
  22.8 ps and hold by 14.1 ps at the engine's pins (the pending list of the
  sign-off). Flat timing on ``top-40`` misses setup by 53.9 ps inside the
  engine and hold by 3.8 ps in the top's aggregator, and by 0.7 ps at the
  engine's pins.
* The remap engine's route has 3 violations and 1 LVS short, so the merged
  GDS is not yet clean. The top's own route and LVS are clean
  (``top-40``).
