The remap engine's repair after routing
=======================================

``remap-15`` (record: the remap engine's stray clock sinks) missed setup by
166.6 ps at 1,782 endpoints, and its final stage took the detailed route's
database, since the ECO's route of every signal net does not converge on the
engine. Two changes were tried on it in build folders of their own.

Threshold-voltage swaps on the detailed route (remap-15t)
----------------------------------------------------------

The monitor's touch stage (``eco_touch.tcl``) changes only the threshold
voltage of cells, which keeps every wire, because the kit's R, L and SL
views of a cell differ only in their implant layers. The stage now takes
the database that ``FRR_TOUCH_SOURCE`` names, and the engine's is its
detailed route. It reads the worst path of each of the 2,000 worst setup
endpoints (``FRR_TOUCH_PATHS``; 200 in the monitor), and skips paths that
end at an output port, whose slack it cannot read as a pin's. Its first run
stopped on such an endpoint::

  [WARNING STA-0363] pin 'scan_out[1]' not found.
  [ERROR STA-2200] get_property object is null.

On ``remap-15``'s detailed route (223 s, extraction included)::

  TOUCH 2380 cells to SL on setup paths, 23 cells to R on input port hold paths

==================================== ============== ==============
Final stage report (slow unless      remap-15       remap-15t
noted)
==================================== ============== ==============
setup WNS / TNS (ps)                 -166.6 /       -151.6 /
                                     -93,620        -39,269
hold WNS, fast (ps)                  -36.8          -36.8
==================================== ============== ==============

The worst path is the wire of 26 sinks that the record of the stray clock
sinks traced, so the swaps take only 15 ps off it. The engine's final stage
now takes the touch stage's database (``FRR_FINAL_SOURCE = 8_touch``).

Resistance-aware routes and repair on the last route (remap-16, not landed)
---------------------------------------------------------------------------

The record of the stray clock sinks found that the whole route after
timing repair gave the repaired nets wires other than those that repair had
timed: the worst net ran 272 um, mostly on M2 and M3 (81.5 um of M2 and
123.3 um of M3 in the final database, read by a session script that was not
kept), whose resistance per micrometre is about twice M4's and M5's. The
trial ``remap-16`` ran the global route stage from ``remap-15``'s clock stage
(6,006 s on 8 threads) with two changes:

* every global route of the stage with ``-resistance_aware
  -critical_nets_percentage 10``,
* after the last whole route, design, setup and hold repair once more on
  its wires between ``global_route -start_incremental`` and
  ``-end_incremental``, so that only the nets that repair changes are routed
  again (``FRR_GRT_LAST_REPAIR``).

=================================== ================== ==================
Global route stage (slow unless     remap-15           remap-16
noted)
=================================== ================== ==================
first route, setup before repair    -226.7             -243.2
setup after repair on it            -100.3             -91.4
last whole route                    -214.1             -55.9
repair on the last route            (none)             +5.1 (315 slew
                                                       violations, 543
                                                       buffers)
stage report, setup WNS / TNS       -214.1 / -118,460  -79.3 / -11,675
stage report, hold WNS (fast)       -31.1              -67.2
pins over the slew limit            n.r.               89
port registers from the mean        -28.9..+41.1       -11.6..+52.6
=================================== ================== ==================

(n.r.: not recorded.)

The resistance-aware route kept the repaired nets: the last whole route
read -55.9 ps against -214.1 ps. Repair on that route's wires then met setup
(+5.1 ps) before its legalization. The stage's own report after the
incremental route reads -79.3 ps, so the legalization's moves and the
routes of the changed nets still cost about 84 ps. Hold at the fast corner
went from -31.1 to -67.2 ps, and the port registers stand up to 52.6 ps
from the mean, past the 42 ps window; the clock balance moves already left
them at +58.7 ps on the second route. Hold repair in the first repair took
about 35 minutes for 8 buffers, because each change routes its nets again
while the router checks the whole grid for overflow
(``FastRouteCore::check2DEdgesUsage`` under ``RepairHold::makeHoldDelay``,
read from a stack trace of the running stage).

``remap-16`` is not landed. Any change of the engine's views rebuilds the
top from its floorplan, and the detailed route, the top and their sign-off
runs did not fit in the session after this stage. Its detailed route was
started and stopped in its first round, so that the top's route had the
cores.
