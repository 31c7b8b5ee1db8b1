Open items and the attempts on them
===================================

Each row of ``signoff/pending`` has a section below with its best figure,
the figure of the current build where the row gives another, and a table of
the attempts that the run records describe
on that miss, with the figures that those records give. A miss stays in the
pending list with its best figure and cause once three different,
well-founded attempts have not closed it, so each section ends with the
count. A second form of one idea is listed beside the first and counted
once. Figures are from whole sign-off runs unless the table names a stage.
Rows that follow from other rows, or that stand on the frozen RTL, say so
and count no attempts of their own.

flat_timing
-----------

Best figure, on ``top-36`` with ``monitor-20`` and ``remap-15t``: setup
-151.6 ps (slow, func) and hold -18.2 ps (slow, func) and -36.3 ps (fast,
func), all inside the remap engine, and -22.4 ps of hold (fast, shift) at
``u_remap``'s lookup pins. Through the engine's pins setup reads -12.7 ps
and hold -31.3 ps (fast, func). Every path through the monitors' pins meets
both checks.

The current build, ``top-38`` with ``monitor-20`` and ``remap-17``: setup
-237.0 ps (slow, func) inside the engine, hold -9.7 ps (slow, func) between
two of the aggregator's mirror words, -52.5 ps (fast, func) into the TIMEOUT
register and -6.5 ps (fast, shift) at ``u_remap``'s insert pins. Through the
engine's pins setup reads -29.4 ps and hold -12.5 ps (fast, func).

The row follows from two others. The worst paths inside the engine repeat
the engine's own sign-off run (``remap_engine:slack``), and the hold at the
engine's lookup pins is the top's hold miss at the fast corner
(``frr_top:slack``). The table gives the runs that moved the flat figures on
the 4:1 levels.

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

No attempt is aimed at this row alone. Its figures move with the engine's
own slack and with the top's hold at the engine's lookup pins, whose
attempts are counted under those rows.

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

Best figure, routed ``remap-15`` at 4:1 with threshold-voltage swaps on its
detailed route (``remap-15t``, no ECO): setup 151.6 ps short at SS on 752
endpoints, worst ``pair_mask[3][2]`` into ``u_response_queue.output_word[3]``
through one net of 26 sinks over 125 um, and 143.2 ps at ``scan_out[1]``.
Hold is 36.8 ps short at FF on 239 endpoints (``g_bank[2].u_bank.buffer_word[5]``
into its SRAM's ``wd_in[5]``) and 19.7 ps at SS.

The current build, ``remap-17`` (the same flow on the RTL with the ready
gates, built again from synthesis), misses setup by 239.1 ps at SS on 1,451
endpoints, again through ``pair_mask[3][2]``'s long net, now into
``u_response_queue.g_entry[5].stored_word[3]``, and by 118.0 ps at
``scan_out[1]``, and hold by 35.6 ps at FF on 87 endpoints and 6.9 ps at SS.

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

Five different attempts are recorded. The best routed figure is
``remap-15t``'s, and ``remap-16``'s better setup is a global route figure
that no detailed route has confirmed. No attempt on the hold miss at
``g_bank[2]``'s SRAM input is recorded (the swaps to R act on input port
hold paths only), and none on ``scan_out[1]``.

remap_engine:electrical
-----------------------

Best figure, routed ``remap-15``: 1,703 pins over the 320 ps slew limit at
SS, the worst 789 ps at ``g_bank[5].u_bank.l1_sequence[30]/SI`` on
``scan_en`` and 730 ps at ``place12114/A`` on the long net of the worst
setup path, and 2 pins over the capacitance limit (49.0 fF at
``g_bank[6].u_bank.l2_high_less_one[1]/QN`` against 46.08 fF).

The current build, ``remap-17``: 1,565 pins over the slew limit at SS (worst
876.6 ps at ``g_bank[2].u_bank.l1_sequence[17]/SI`` on ``scan_en``) and 3
over the capacitance limit.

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

One attempt is recorded; a second and a third have not been made. No
attempt on ``scan_en``'s reach into the bank flops' SI pins or on the two
capacitance misses is recorded.

remap_engine:routing
--------------------

Best figure, ``remap-15`` after its 10 rounds of detailed routing: 91 router
violations, 46 of them shorts, most at x 55 to 60 um and y 41 to 46 um
beside the pins of ``g_bank[1]``'s and ``g_bank[2]``'s SRAMs.

The current build, ``remap-17``: 13 violations after its 10 rounds (9
shorts, 3 metal spacing, 1 end of line), at the pins of ``g_bank[5]``'s and
``g_bank[6]``'s SRAMs and at x 47 um, y 42 um. Its DRC run passes.

The table gives the runs that changed the count. Neither was aimed at these
violations.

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

No attempt aimed at the violations beside the SRAM pins is recorded, so
three have not been made.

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

Best figure, ``remap-15``: 10 shorts, VDD and VSS to signal nets among them,
at the router's violations. The row follows from ``remap_engine:routing``
and has no attempt of its own.

The current build, ``remap-17``: 2 shorts, VDD and VSS each to signal nets.

remap_engine:clocks
-------------------

Figure, ``remap-17``: port skew 55.4 ps at SS against 42 ps, 3 of 253 port
registers over, the worst ``g_bank[7].u_bank.l2_high_less_one[5]`` at 342.9
ps against a mean of 287.5 ps, and 52.7 ps at TT and 51.5 ps at FF.
``remap-15`` met the limit with the same clock flow (35.8 ps at SS). The
miss came with the rebuild for the RTL's ready gates, which moved the
placement. Its cause has not been traced, and no attempt has been made.

frr_top:slack
-------------

Best figure, ``top-36``: setup 26.5 ps short (SS, func, 23 endpoints),
``config_data[16]`` into ``u_decoder.config_ready`` through 283.7 ps of the
decoder's header and check word compares behind the 55% input budget. Hold
is 13.6 ps short at SS (one endpoint, ``gen_plane[2].u_skid.out_valid`` into
``gen_plane[2].u_config_port.config_address[7]/SI``), 11.0 ps at TT and
24.6 ps at FF (39 endpoints, ``lookup_data[20]`` into ``u_remap``'s pin, on a
net that the top holds free of cells), in both modes.

The current build, ``top-38`` (the RTL's mends and the input check derate
in the partitions' views): setup -71.1 ps at SS (``u_registers.timeout[9]``
into ``u_registers.return_data[9]``) and hold -52.5 ps at FF
(``u_decoder.op_wdata[11]`` into ``u_registers.timeout[11]``), both on the
TIMEOUT register, whose gated clock arrives 127 ps after the register mean
at SS and 144 ps at FF; at the engine's insert pins hold is -40.6 ps at FF
in the final stage, with the engine's own OCV now in the pins' checks. The
cause of the late TIMEOUT clock has not been traced.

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

Three different attempts are recorded: the trunk's balance on the
partitions' registers, the TIMEOUT register beside the decoder and the delay
cells at input port registers. The last two went into one run, so the
record gives their figures together. The setup path that remains stands on the frozen
RTL, since only a register at the configuration port takes the decoder's
compares out of the port's cycle. A clock move does not close it: on
``top-36``'s final database ``u_decoder.config_ready``'s late arrival at SS
is 516.2 ps against a register mean of 519.0 ps (record: the top's clock
trunk). The hold at the engine's lookup pins has no
attempt of its own. A strip of two rows north of the engine for port buffers
and delay cells is proposed in the record of the top's input port paths and
has not been built. The scan hold into ``gen_plane[2].u_config_port`` has no
attempt.

frr_top:routing
---------------

Figure, ``top-38``: one router violation after 11 rounds of detailed
routing, M3 spacing between VSS and ``net1993`` at (27.585, 109.104) um.
``top-36`` routed clean with the same flow at 6 threads. No ECO or further
round has been run on ``top-38``, so no attempt has been made.

frr_top:electrical
------------------

Best figure, ``top-36``: 14 pins over the 320 ps slew limit at SS (worst
369.5 ps at ``_36774_/B2``) and 1 at TT and FF. 168 lookup, insert and
response ports meet the remap engine's pins with no buffer, since the top
holds those nets free of cells where the ports stand one core margin from
the engine's pins with no row between.

The current build, ``top-38``: 6 pins over the slew limit at SS (worst
359.0 ps at ``_37050_/A``) and 1 at FF, and the same 168 unbuffered ports.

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

One attempt is recorded, on the slew misses; a second and a third have not
been made. The unbuffered ports have no attempt on the 4:1 outline. The
north strip that held the north pins' port buffers on the first outline
(record: port buffers of the north and scan pins) was folded into the engine
row to keep the die within the specification's area (record: the top at
4:1 with the north strip folded), and the strip of two rows proposed in the
record of the top's input port paths has not been built.

frr_top:clocks
--------------

Best figure, ``top-36``: 81.7 ps of clock slew at TT at 5 register clock
pins against 60 ps (``u_aggregator.gen_plane[2].u_mirror.gen_word[3].stored_word[8]``).
The tree builder's leaf of that gated word at (148.0, 124.2) um drives 6
registers spread up to 56 um from it. ``top-35`` read 56.0 ps on the same
floorplan, and ``top-36`` was placed again (record: the top's input port
paths).

The current build, ``top-38``: the clock slew passes, and port skew at SS
is 43.2 ps against 42 ps at 39 of 839 port registers.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``top-37``
     - The partitions' leaf repair at the top's clock stage (sinks more
       than 32 um from their buffer get a leaf of their own), since the tree
       builder hung one word's registers up to 56 um from their leaf. Global
       route only, not landed.
     - ``top-36`` global route: 95.8 ps clock slew (SS)
     - 50.4 ps clock slew (SS), setup -37.6 ps against -26.0 ps
     - the top's clock trunk

One attempt is recorded, at the global route alone. It is not routed, and
the sign-off figure at TT is not known for it.

frr_top:levels
--------------

The top's levels check reads each partition's own whole run. The monitor's
(``monitor-20``) is SIGNOFF OPEN on hold, and the engine's (``remap-17``)
SIGNOFF OPEN on setup, hold, routing, LVS, port skew and slew. The row follows from
``plane_monitor:slack`` and from the engine's rows, and has no attempt of
its own.

partition_insertion_match
-------------------------

Best figure: the plan has both partitions build to one insertion delay,
matched within 15 ps. The register means of their views are 257.5 ps
(``monitor-20``) and 292.8 ps (``remap-15``) at the slow corner and 158.9
and 195.5 ps at the fast one, 35 to 37 ps apart. The current build's views
give 257.5 and 277.5 ps (``monitor-20``, ``remap-17``) at the slow corner
and 158.9 and 181.1 ps at the fast one, 20.0 and 22.2 ps apart.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Run
     - Change and cause
     - Before
     - After
     - Record
   * - ``monitor-19`` on
     - Root stages of the monitor's own tree up to the engine's insertion
       delay, for the plan's one target
     - not recorded
     - three stages up to the engine's 274 ps at the clock stage
       (``remap-13`` 275.2 ps). On the final views 257.5 against 292.8 ps.
     - partition arrangements for the 4:1 outline, the top's clock trunk
   * - ``top-35``
     - The top's trunk hangs monitors 0 and 1 one stage and monitors 2 and
       3 two stages below the engine's level, to make up the difference at
       the top
     - ``top-33`` final: -97.8 ps hold (fast)
     - -26.5 ps hold (fast). The partitions stay apart.
     - the top's clock trunk

One attempt on the match itself is recorded, the monitor's root stages, and
it holds at the clock stage only. The trunk's hang makes up the difference
at the top without matching the partitions. A second and a third attempt
have not been made.
