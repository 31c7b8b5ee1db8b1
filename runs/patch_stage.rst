The patch stage: the top's slew and clock slew, the engine's supply rail and capacitance
=========================================================================================

The rebuild ``remap-18`` and ``top-39`` left four figures worse than the
layouts before them: the engine's VSS drop (1.149% against its 1% share),
the engine's capacitance misses (5 pins), the top's slew misses at SS (63
pins) and the top's clock slew at TT (67.0 ps at one register). A patch
stage (``flow/scripts/patch.tcl``, settings in ``flow/patch_settings.mk``
and each level's own ``patch_settings.mk``) now takes a level's final
database, mends what it can read there and routes again. The top's patch
is ``top-40``. The engine's patch was tried four ways, none of which kept
its routing and timing, so the engine hands over ``remap-18`` unchanged.

What the patch does
-------------------

* Nets with a pin over the limits of ``FRR_PATCH_CHECKS`` in the report on
  the final stage's SPEF go to design repair with a 10% margin, and every
  other net is held with dont_touch, so the rest of the layout keeps its
  wires.
* A leaf of the clock tree with a register over the clock slew limit at the
  slow corner (60 ps) gets a second buffer of the leaf's own kind, driven
  from the leaf's input and placed among the far registers, which it then
  drives. Those registers keep the depth of their tree.
* Where a level sets ``FRR_PATCH_RAIL_REACH`` (the engine, 1.0 um), a
  free-running clock buffer that shares a rail point with another within
  that reach goes to the nearest free place, one site clear of its
  neighbours, in a row whose rails no other such buffer touches.
* Hold repair then takes the repaired nets and the nets that repair made,
  with every other net still held, because a repaired net is faster and
  its loads can lose the hold that its slow edge had given them.
* Only the new, resized and moved cells are legalized, each with a free
  site on either side. ``FRR_PATCH_ROUTE`` chooses the route: only the
  changed nets from an incremental global route (the top), or every net
  from a new global route (tried on the engine).
* Detailed routing stops with ``DRT-1231`` when a pin of a kept net has no
  access point in the window being routed. The stage reads the pin from its
  own log, takes that net's wires off and routes again. In every engine
  attempt the pin was ``u_centre.c2_tag[13]$_DFF_P_/SE`` (net ``net12085``),
  far from any patched cell.

The top: top-40
---------------

The patch found 26 nets with pins over the slew limit at SS, repaired them
with 31 buffers and one resized cell, put one hold buffer on them, and split
the leaf
``clknet_2_0_0_gen_plane[3].u_config_port.bus_clock``, whose buffer stood at
x = 489 um with registers as far west as x = 418 um. Its two far registers
(``config_address[1]`` and ``config_wdata[0]``) now hang on
``clkbuf_2_0_0_gen_plane[3].u_config_port.bus_clock_far`` at (432.9, 73.7) um.
62 nets changed, and the incremental route went from 1,401 violations after
its first round to 47, 15 and none by the fourth::

  PATCH 26 nets over a limit
  [INFO RSZ-0038] Inserted 31 buffers in 26 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  PATCH 1 clock leaves split
  PATCH 62 nets changed
  [INFO DRT-0199]   Number of violations = 0.

A first form of the stage had no hold step. Its slew repair sped up the net
from ``u_registers.window[11]`` to the scan input of
``u_registers.epoch_last[5]``, whose capture clock comes 48 ps later, and
flat timing read -5.0 ps of hold there (the handed-over -3.8 ps is between
two of the aggregator's mirror words). The hold step put one buffer on that
net, and flat timing reads -3.8 ps again.

Its whole sign-off run (``signoff run signoff/frr_top.toml -j 8 --record``)
is SIGNOFF OPEN on slack, electrical and levels; the clocks row of the
pending list went before the run, and the clocks check passes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off unless said)
     - ``top-39``
     - ``top-40``
     - Asked
   * - Pins over the slew limit at SS
     - 63 (391.5 ps)
     - 3 (321.0 ps)
     - at most 6
   * - Clock slew at TT
     - 67.0 ps
     - 44.7 ps
     - at most 60 ps
   * - Port skew at SS, TT, FF
     - 32.4, 26.5, 23.3 ps
     - 32.5, 26.7, 23.4 ps
     - no worse
   * - Setup
     - -22.8 ps
     - -22.8 ps
     - no worse
   * - Hold at FF (the engine's pins)
     - -12.9 ps
     - -14.1 ps
     - no worse
   * - Hold at FF apart from the engine's pins (stage report)
     - -4.5 ps
     - -5.8 ps
     - no worse
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - no worse
   * - IR drop VDD, VSS
     - 1.03%, 1.25%
     - 1.03%, 1.25%
     - 2%
   * - Flat timing: setup (slow), hold (fast), hold at ``u_remap``'s pins
     - -53.9, -3.8, +0.9 ps
     - -53.9, -3.8, -0.7 ps
     - no worse

Three hold figures got worse by 1.2 to 1.6 ps. The top's registers are
clocked 1.4 ps earlier at FF and 1.9 ps at SS, every one of them but those
of plane 3's configuration port leaf, and the partitions' taps are not.
The arrival at the input of ``clock_trunk_1_0``, the trunk buffer that
feeds the top's register groups, moved by -1.42 ps, and the arrival at its
sibling ``clock_trunk_1_1`` by -0.12 ps. Their common net
``clock_trunk_0_0_net`` has 1.1 fF less capacitance in the patch's
extraction (66.0 against 67.1 fF): its pins did not change, so the detailed
router moved part of its wire while it cleared the violations of the
changed nets. The port budgets count from the register mean, so the
engine's input checks, which the top holds free of cells, lose what the
top's registers gained. A threshold-voltage swap of ``clock_trunk_1_0`` to
L, tried on the patch database in a session of its own, moved the mean
15.9 ps at SS and 4.9 ps at FF, far more than the 1.4 ps lost, and was not
made.

Port skew at SS reads 32.5 ps against ``top-39``'s 32.4 ps, at
``u_decoder.gen_slot[1].stored_register[7]``, 32.5 ps before the register
mean. The power check reads 258.9 mW, against 187.1 mW on ``top-39``. It
counts each partition with its own whole run, and ``top-39``'s run was made
while the engine's was in progress: 187.1 mW is the four monitors
(4 x 44.41 mW) and 9.5 mW of the top's own, and 258.9 mW adds the engine's
71.81 mW to the same.

The remap engine
----------------

The rail rule moved nine buffers of the free-running tree by one to five
rows (``clkbuf_2_1_0_clk`` from y = 34.83 to 33.48 um, away from
``clkbuf_2_0_0_clk``, and ``clkbuf_1_0_0_clk``, ``clkbuf_0_clk``,
``clkbuf_2_0_0_clk_regs`` and five others off rails they shared), and design
repair resized the five hold cells over the capacitance limit. 24 nets
changed. Each way of routing them was judged on the router's count:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Route
     - Threads
     - Result
   * - only the 24 nets, guides from an incremental global route
     - 8
     - 375 violations after the first round and 374 after the 20th, nearly
       all shorts and spacing between the rerouted clock and hold nets and
       the kept wires around them (``clknet_2_0_0_clk_regs`` 79,
       ``net15324`` 45, ``clknet_2_3_0_clk`` 40)
   * - only the 24 nets, on their old guides
     - 7
     - 609 after the first round, 272 from the third on; stopped
   * - every net from a new global route (overflow 13), 20 rounds
     - 12
     - 25,760 after the first round and 29 after the 20th (``remap-18``:
       3); setup -107.0 ps and hold -0.5 ps FF in the stage report, since
       the touch stage's threshold voltages were chosen for the old wires
   * - more rounds on that route
     - 7
     - 78 after the first round (once ``net12085`` lost its wires), 66 and
       58 after the next two; stopped

No form kept the engine's 3 router violations and -53.9 ps of setup, so the
engine's final database is still ``remap-18``'s final stage, and its VSS
drop (1.149%) and capacitance misses (5) stand. ``make remap_engine-patch``
still builds the whole-route form on that database; no build target or
sign-off reads it.

The engine's drop was not read on any of these databases: none reached the
engine's routing and timing, so no sign-off run was made on them. Whether
the moves alone bring the VSS drop within 1% is therefore not measured.

Not checked
-----------

* The engine's attempts ran on the stage before its hold step (commit
  1048c7b); the engine's IR, capacitance and timing were read only in the
  stage reports named above.
* On ``top-40`` the project's own checks were run again: ``make targets``
  (and ``targets-bad``), ``make scan-sim`` (every chain of every level
  passes on the patch netlist, 6,828 shift cycles at the top) and
  ``make -j4 flat-timing``. ``make xcheck`` reads the RTL alone, which the
  patch does not change, and was not run again.
* The monitor (``monitor-20``) and the engine (``remap-18``) each had a whole
  sign-off run again, with the same verdicts and figures as before.
