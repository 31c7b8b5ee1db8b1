Open items and the attempts on them
===================================

Each row of ``signoff/pending`` has a section below with the figure of the
layout handed over, the best figure where an earlier layout did better, and
a table of the attempts that the run records describe
on that miss, with the figures that those records give. A miss stays in the
pending list with its best figure and cause once three different,
well-founded attempts have not closed it, so each section ends with the
count. A second form of one idea is listed beside the first and counted
once. Figures are from whole sign-off runs unless the table names a stage.
Rows that follow from other rows, or that stand on the frozen RTL, say so
and count no attempts of their own.

flat_timing
-----------

Handed over, ``top-40`` with ``monitor-20`` and ``remap-18``: setup -53.9 ps
(slow, func) inside the remap engine, its own worst path into
``g_bank[2].u_bank.sweep_plane[0]``, and hold -3.8 ps (fast, func) between
two of the aggregator's mirror words. Every other corner and mode meets
both checks. Paths through the partitions' pins meet them too except at
``u_remap``'s pins, whose worst hold is -0.7 ps at the fast corner (+49.6 ps
of setup, slow). The best figure is ``top-39``'s, with the same worst
slacks and +0.9 ps of hold at ``u_remap``'s pins: on ``top-40`` the patch
stage's router moved part of the trunk's root net, and the top's registers
are clocked about 1.4 ps earlier at the fast corner (record: the patch
stage).

The row follows from two others: the setup repeats the engine's own
sign-off run (``remap_engine:slack``) and the hold the top's own logic
(``frr_top:slack``). The table gives the runs that moved the flat figures
on the 4:1 levels.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``top-35``
     - The trunk balanced on the partitions' register means at both
       corners, since the engine's registers came about 86 ps after the
       top's mean at the fast corner
     - ``top-33``: -166.6 ps setup, -72.1 ps hold (fast), -72.1 ps hold at
       ``u_remap``'s pins
     - -166.6 ps setup, -36.3 ps hold (fast), -30.2 ps hold at
       ``u_remap``'s pins
     - the top's clock trunk
   * - ``top-36``
     - The top's input port changes (``frr_top:slack``) on the views of
       ``remap-15t``, whose final took threshold-voltage swaps
     - ``top-35``: -166.6 ps setup, -61.5 ps setup at ``u_remap``'s pins
     - -151.6 ps setup, -12.7 ps setup and -31.3 ps hold at ``u_remap``'s
       pins
     - flat timing across the levels
   * - ``top-39``
     - The engine's mask copies kept apart and the TIMEOUT clock gate held
       with its registers (``remap-18``, ``top-39``)
     - ``top-38``: -237.0 ps setup, -52.5 ps hold (fast)
     - -53.9 ps setup, -3.8 ps hold (fast)
     - the mask copies, the scan chain ends and the TIMEOUT clock gate
   * - ``top-40``
     - Not aimed at the row: the patch stage's slew repair and clock leaf,
       with hold repair on the repaired nets
     - ``top-39``: +0.9 ps hold (fast) at ``u_remap``'s pins
     - -53.9 ps setup, -3.8 ps hold (fast), -0.7 ps hold at ``u_remap``'s
       pins
     - the patch stage

No attempt is aimed at this row alone. Its figures move with the engine's
own slack and with the top's hold, whose attempts are counted under those
rows.

plane_monitor:slack
-------------------

Best figure, routed ``monitor-20`` after the touch stage: setup met
(+3.2 ps at SS), hold 4.0 ps short at FF on 7 endpoints (21.3 ps in all),
on input ports into their first registers. The worst is ``config_address[4]``
into ``u_config.address_q[4]``. Those registers are clocked about 32 ps after
the register mean at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``monitor-19``, second ECO
     - Hold repair in the ECO with 25 ps of margin in place of 10, for the
       input ports whose registers are clocked up to 45 ps after the mean
     - -14.8 ps, 20 endpoints (first ECO)
     - -12.1 ps, 19 endpoints
     - partition arrangements for the 4:1 outline
   * - ``monitor-20``
     - Port registers moved towards the mean of all registers at both
       corners, at most 16 sinks a leaf, since ``monitor-19`` aimed at the
       port registers' own mean at one corner. A delay cell at the D pin of
       each input port register still short after the ECO's hold repair,
       where setup has the margin and 40 ps, since that repair left the
       input ports alone. A form that allowed cells in series placed the
       same 40 cells.
     - -12.1 ps, 19 endpoints (``monitor-19``)
     - -6.1 ps, 13 endpoints
     - macro straps and port registers at the register mean
   * - ``monitor-21``
     - The delay cell rule asked for the margin, what the last cell took
       and 5 ps, since one more cell took 31 ps where the rule asked 45 ps
       (a second form of the delay cells)
     - final stage: -7.0 ps hold, -0.3 ps setup
     - final stage: -7.3 ps hold, -8.1 ps setup, taken back
     - the monitor's last violations
   * - touch stage, first form
     - Repair on the ECO's extracted wires (3 delay cells at input ports,
       4 threshold-voltage swaps, one pin swap), with only the 24 changed
       nets routed again so that no other wire moves
     - final stage: -7.0 ps
     - router stopped (``checkConnectivity break``, segmentation fault),
       dropped
     - the monitor's last violations
   * - ``monitor-20`` touch
     - Threshold-voltage swaps alone, which keep every wire: 38 cells on
       input port hold paths to R and 13 on setup paths to SL
     - -6.1 ps, 13 endpoints (final stage -7.0 ps)
     - -4.0 ps, 7 endpoints (final stage -4.9 ps)
     - the monitor's last violations

Three different attempts are recorded: the larger hold margin of the ECO,
the clock moves with delay cells at the input port registers, and the
threshold-voltage swaps. ``monitor-21`` and the first form of the touch
stage are further forms of the delay cells and gave no better figure. Every
cell on the worst input path is now R, and one more HB1xp67 (31 ps) would
leave setup under the margin.

remap_engine:slack
------------------

Handed over, routed ``remap-18`` at 4:1 (detailed route to the round
numbered 20, threshold-voltage swaps on it, no ECO): setup 53.9 ps short at
SS on 8 endpoints, worst ``g_bank[2].u_bank.sweep_next[0]`` into
``g_bank[2].u_bank.sweep_plane[0]`` through ``place11739``, a buffer of 47
sinks and 58.5 fF, after which the next gate's output comes 391.6 ps later.
Hold is 14.0 ps short at FF on 2 endpoints (``scan_in[0]`` into
``g_bank[0].u_bank.l1_sequence[20]/SI``, the first register of its chain)
and 0.8 ps at TT. This is the best figure.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``remap-15``
     - Stray clock sinks on leaves of their own (``leaf_repair.tcl``,
       32 um), which took the clock stage's slew from 189.9 to 36.2 ps.
       The leaf clusters had spread over whole bank pairs, and
       ``remap-14``'s worst setup path ran from a register clocked at
       367 ps to one at 255 ps.
     - ``remap-14``, detailed route: -156.4 ps setup, -36.4 ps hold
     - detailed route: -166.6 ps setup, -36.8 ps hold
     - the remap engine's stray clock sinks
   * - ECO on ``remap-14`` and ``remap-15``
     - Repair on the extracted wires, then every signal net routed again
       from its guide, for the setup that the routed wires lose
     - ``remap-14``: -156.4 ps, and +5.1 ps after the repair before its
       route
     - no final: stopped in round 19 after 1,186 violations (``remap-14``)
       and in round 13 at 3,717 (``remap-15``)
     - macro straps and port registers at the register mean, and the table
       of routed partition runs
   * - trial from ``remap-15``'s clock stage
     - Design repair before the route with a wire length limit of 40 um,
       for the net of 26 sinks that loses 329 ps on the worst path
     - first route before setup repair: -226.7 ps
     - -499.2 ps at the same point, 2,496 buffers, stopped, not landed
     - the remap engine's stray clock sinks
   * - ``remap-15t``
     - Threshold-voltage swaps on the detailed route (2,380 cells to SL,
       23 to R), which keep every wire, since the ECO's route does not
       converge on the engine
     - -166.6 ps setup (TNS -93,620 ps), -36.8 ps hold
     - -151.6 ps setup (TNS -39,269 ps), -36.8 ps hold
     - the remap engine's repair after routing
   * - ``remap-16``
     - Resistance-aware layer assignment, with the 10% of nets of worst
       slack preferred, in every global route, and repair once more on the
       last route's wires,
       routing only the nets it changes. The whole route after repair had
       given the repaired nets other wires (272 um, mostly on M2 and M3).
       A first trial of the layer assignment alone was stopped in hold
       repair.
     - global route stage: -214.1 ps setup, -31.1 ps hold (fast)
     - global route stage: -79.3 ps setup, -67.2 ps hold (fast), port
       registers up to +52.6 ps from the mean, not routed further, not
       landed
     - the remap engine's repair after routing
   * - ``remap-18``
     - The five mask copies as instances of a module that synthesis keeps
       apart, since Yosys had merged them into one register whose net
       crossed the engine, and the detailed route to the round numbered 20
     - ``remap-17``: -239.1 ps setup (1,451 endpoints), -35.6 ps hold
     - -53.9 ps setup (8 endpoints), -14.0 ps hold
     - the mask copies, the scan chain ends and the TIMEOUT clock gate

Six different attempts are recorded, and ``remap-18`` gives the best
routed figure. Its setup misses are local (a sweep compare behind one
buffer of 47 sinks, a free-slot register, a clock gate's enable), and its
hold misses are the scan input of chain 0. No attempt on those paths has
been made.

remap_engine:electrical
-----------------------

Handed over, routed ``remap-18``: 1,219 pins over the 320 ps slew limit at
SS, the worst 679.8 ps at ``g_bank[1].u_bank.sweep_next[4]/SI``, 422 at TT
and 328 at FF (worst 617.5 ps at ``g_bank[1].u_bank.l1_sequence[7]/D``), and
5 pins over the capacitance limit (worst 30.1 fF at ``hold13722/Y`` against
23.04 fF). This is the best slew figure. ``remap-15`` had 2 capacitance
misses.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``remap-16``
     - Design, setup and hold repair once more on the last route's wires,
       since the slew misses lie on long nets that the global route's
       repair left
     - not recorded at ``remap-15``'s global route stage
     - 89 pins over the limit at the global route stage (the repair on the
       last route read 315 slew violations and put in 543 buffers), not
       routed further, not landed
     - the remap engine's repair after routing
   * - ``remap-18``
     - Not aimed at the row: the mask copies kept apart took the long net
       of the worst setup path away
     - ``remap-17``: 1,565 pins over at SS
     - 1,219 pins over at SS
     - the mask copies, the scan chain ends and the TIMEOUT clock gate

One attempt is recorded on the slew misses; a second and a third have not
been made. On the five capacitance misses, all hold cells (HB4xp67, whose
limit is 23.04 fF at every threshold voltage) driving scan wires of 40 um
or more, the patch stage resized the five cells by design repair. Its
route did not keep the engine's routing and timing (``remap_engine:ir``),
so the handed-over layout keeps them, and this attempt is the first on
them (record: the patch stage).

remap_engine:routing
--------------------

Handed over, ``remap-18`` after the round numbered 20 of detailed routing:
3 router violations, 2 M3 shorts between VSS and the signal nets
``_00195_`` and ``_00905_`` at (57.43, 42.66) and (57.64, 43.74) um and one
M4 spacing between ``_01170_`` and ``g_bank[1]``'s SRAM at (59.00, 36.54)
um, all beside that SRAM's pin edge. Its DRC run passes. This is the best
figure. After ten rounds the same route had 37, 30 of them shorts at the
same place.

The table gives the runs that changed the count.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``remap-15``
     - Stray clock sinks on leaves of their own and the global route in
       its third form, for the clock slew
     - ``remap-14``: 190 after 10 rounds
     - 91 after 10 rounds
     - the remap engine's stray clock sinks
   * - ECO on ``remap-15``
     - Every signal net routed again from its guide after repair, for the
       setup
     - 91
     - 3,717 after 13 rounds, stopped
     - the table of routed partition runs
   * - ``remap-18``
     - The detailed route goes on to the round numbered 20, since ten rounds
       left 37 violations at bank 1's SRAM pins and the count was still
       falling by a third each round
     - 37 after 10 rounds
     - 3 after the round numbered 20
     - the mask copies, the scan chain ends and the TIMEOUT clock gate

One attempt aimed at the violations beside the SRAM pins is recorded, the
longer route, so two have not been made.

The place has been read on ``remap-15t``'s final database and route report.
A VSS strap on M5 runs the engine's full height at x 57.34 to 57.66 um, 1.7
um west of ``g_bank[1]``'s SRAM (west edge at x 59.35 um, top at y 42.58
um), with a via stack from M2 to M5 at every VSS rail (y 41.58, 42.12,
42.66, 43.20 and 43.74 um). Of the 91 violations, the shorts cluster
between that stack column and the SRAM's pins, around the SRAM's top
corner, and the shorts to VSS on M3 sit on the stacks' landings. This points to
the stacks taking the horizontal tracks that reach the pins near the
corner, which was not checked track by track. Leaving
the stacks out of the strip beside a macro's pin edge, or moving the strap
off it, is the next attempt; both change the engine's grid and rebuild it
from the floorplan.

remap_engine:lvs
----------------

Handed over, ``remap-18``: one short, VSS to the signal nets ``_00195_`` and
``_00905_``, at the router's two shorts beside ``g_bank[1]``'s SRAM. This is
the best figure. The row follows from ``remap_engine:routing`` and has no
attempt of its own.

remap_engine:ir
---------------

Handed over, ``remap-18``: VSS drop 1.149% against 1% (8.04 mV at SS) at
``clkbuf_2_0_0_clk`` and ``clkbuf_2_1_0_clk``, two BUFx12 of the register
tree's second level that abut at (102.49, 35.10) um on one M1 rail, midway
between the VSS straps at x 97.5 and 107.5 um. Three rail points stand over
7 mV, and VDD passes. ``remap-17`` met the limit at 0.94% with the same grid
rule; ``remap-18``'s core is 0.86 um narrower, which moved the straps beside
the banks, and its tree put the two buffers side by side. No attempt has
been made on the handed-over layout.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``remap-18`` patch
     - Nine buffers of the free-running tree moved off the rail points that
       they shared, ``clkbuf_2_1_0_clk`` five rows from
       ``clkbuf_2_0_0_clk``, with the 24 changed nets routed again alone
       (new guides, then old guides)
     - 3 router violations
     - 374 and 272 router violations after their last rounds; drop not
       read
     - the patch stage
   * - ``remap-18`` patch
     - The same moves with every net routed again from a new global route,
       and more rounds on that route
     - 3 router violations, -53.9 ps setup
     - 29 router violations (58 after more rounds), -107.0 ps setup in the
       stage report; drop not read
     - the patch stage

The moves go by the rule that the drop calls for, but no route of them kept
the engine's routing and timing, so the handed-over layout stays
``remap-18``'s. One attempt is counted (the rail moves, in three routing
forms). A VSS strap at x 100.833 or 104.167 um, which needs the engine's
grid and route again, has not been tried.

frr_top:slack
-------------

Handed over, ``top-40`` (``top-39`` with the patch stage): setup 22.8 ps
short (SS, func, 21 endpoints), ``gen_plane[1].u_spine.spine_path[6]`` into
``u_aggregator.gen_plane[1].u_list.endpoint[7]`` through 778 ps of the
aggregator's path-list compare. Hold is 14.1 ps short at FF on 40
endpoints, in both modes, the worst at the remap engine's response, insert
and lookup pins (``response_ready``), whose nets the top holds free of cells
and whose checks carry the engine's own 5% OCV. Apart from those pins the
patch stage's report reads -5.8 ps at FF (``event2_data[62]`` into
``gen_plane[2].u_skid.spare_data[62]``). This is the best setup figure. The
best hold figure is ``top-39``'s, -12.9 ps at the engine's pins and -4.5 ps
apart from them: the patch stage's router moved part of the trunk's root
net (``clock_trunk_0_0_net``, 1.1 fF less), the branch to the top's
registers comes 1.4 ps earlier at FF and 1.9 ps at SS, and the port
budgets, which count from the register mean, come earlier with it (record:
the patch stage). ``top-36`` had -24.6 ps of hold at the engine's pins
before their checks carried the engine's OCV.

The TIMEOUT register's clock gate now stands with its registers in the west
region, and their clocks come 32 ps before the register mean at SS on the
final stage's extraction (436.9 to 437.4 ps against 469.1 ps), where
``top-38``'s came 127 ps after it.

.. list-table::
   :header-rows: 1
   :widths: 12 40 17 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``top-34``
     - The trunk balanced to the partitions' port registers at the slow
       corner, the partitions' pins on level 1 and unbranched trunk stages
       below the deepest level. The taps had been balanced to each
       partition's earliest register, so the engine's registers came about
       86 ps after the top's mean at FF.
     - ``top-32``, global route: -90.9 ps setup, -78.1 ps hold (fast),
       -42.5 ps (slow)
     - global route: -91.8 ps, -48.3 ps, -9.3 ps, stopped in its detailed
       route
     - the top's clock trunk
   * - ``top-35``
     - The same trunk balanced on the partitions' register means at both
       corners, with two trunk stages beside each partition tap, since
       ``top-34`` left the engine late at FF (a second form of the balance)
     - ``top-32``: -76.0 ps setup, -71.4 ps hold (SS), -96.7 ps (FF)
     - -81.4 ps setup, -7.7 ps (SS), -9.4 ps (TT), -27.3 ps (FF)
     - the top's clock trunk
   * - ``top-36``
     - The TIMEOUT register and its clock gate beside the decoder in the
       west region. In the spine the counter's load select ran from
       ``config_valid`` to the spine and back in one cycle.
     - ``top-35``: -81.4 ps setup
     - -26.5 ps setup
     - the top's input port paths
   * - ``top-36``
     - A delay cell at the D pin of each input port register before hold
       repair. Hold repair had put one cell on the ``config_data[16]`` net
       ahead of six registers, so each paid the largest need in setup.
     - ``top-35``: -7.7 ps (SS), -9.4 ps (TT), -27.3 ps (FF)
     - -13.6 ps (SS), -11.0 ps (TT), -24.6 ps (FF)
     - the top's input port paths
   * - ``top-39``
     - The TIMEOUT clock gate held in the west region with its registers,
       since its pattern had matched no instance and the tree builder hung
       it on a clone of the spine's tap at the end of 350 um of wire
     - ``top-38``: -71.1 ps setup, -52.5 ps hold (FF)
     - -22.8 ps setup, -12.9 ps hold (FF) at the engine's pins
     - the mask copies, the scan chain ends and the TIMEOUT clock gate
   * - ``top-40``
     - Not aimed at the row: the patch stage's slew repair, clock leaf and
       incremental route, in which the router moved part of the trunk's
       root net
     - ``top-39``: -22.8 ps setup, -12.9 ps hold (FF)
     - -22.8 ps setup, -14.1 ps hold (FF) at the engine's pins
     - the patch stage

Four different attempts are recorded: the trunk's balance on the
partitions' registers, the TIMEOUT register beside the decoder, the delay
cells at input port registers and the TIMEOUT gate with its registers. The
second and third went into one run, so the record gives their figures
together. The setup path that remains lies in the aggregator's own compare
logic behind one register, and no attempt has been made on it. The hold at
the engine's pins has no attempt of its own. A strip of two rows north of
the engine for port buffers and delay cells is proposed in the record of
the top's input port paths and has not been built.

frr_top:electrical
------------------

Handed over, ``top-40``: 3 pins over the 320 ps slew limit at SS (worst
321.0 ps at ``_37993_/A1``) and none at TT or FF. 168 lookup, insert and
response ports meet the remap engine's pins with no buffer, since the top
holds those nets free of cells where the ports stand one core margin from
the engine's pins with no row between. This is the best slew figure
(``top-38`` had 6 pins at SS, ``top-39`` 63).

.. list-table::
   :header-rows: 1
   :widths: 12 40 17 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``top-36``
     - Design, setup and hold repair once more on the last route's wires,
       routing only the nets it changes, since ``top-35``'s last route had
       left 84 pins over the slew limit
     - ``top-35``: 49 pins over at SS
     - 14 pins over at SS
     - the top's input port paths
   * - ``top-39``
     - Not aimed at the row: the placement changed with the TIMEOUT gate in
       the west region and the engine's new views
     - ``top-38``: 6 pins over at SS
     - 63 pins over at SS
     - the mask copies, the scan chain ends and the TIMEOUT clock gate
   * - ``top-40``
     - The patch stage's design repair of the 26 nets over the limit on the
       final stage's extraction, with every other net held, and an
       incremental route of the changed nets
     - ``top-39``: 63 pins over at SS (worst 391.5 ps)
     - 3 pins over at SS (worst 321.0 ps)
     - the patch stage

Two attempts are recorded on the slew misses, ``top-36``'s repair on the
last route's wires and ``top-40``'s patch; ``top-39`` was not aimed at them.
The three pins left lie within 1.1 ps of the limit. The unbuffered ports
have no attempt on the 4:1 outline. The north strip that held the north pins' port buffers on the
first outline (record: port buffers of the north and scan pins) was folded
into the engine row to keep the die within the specification's area
(record: the top at 4:1 with the north strip folded), and the strip of two
rows proposed in the record of the top's input port paths has not been
built.

frr_top:levels
--------------

The top's levels check reads each partition's own whole run. The monitor's
(``monitor-20``) is SIGNOFF OPEN on slack, and the engine's (``remap-18``)
SIGNOFF OPEN on slack, electrical, routing, LVS and IR. The row follows from
``plane_monitor:slack`` and from the engine's rows, and has no attempt of
its own.

