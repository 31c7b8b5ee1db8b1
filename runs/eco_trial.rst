Post-route ECO trial
====================

The ECO stage (``flow/scripts/eco.tcl``, ``make LEVEL-eco``) was tried on
routed databases of the remap engine. It extracts the routed wires, repairs
design, setup and hold with the incremental global router open, legalizes
only the cells that repair added or resized, removes the wires of every net
whose pins changed or moved, and routes again. The final stage does not take
its database yet.

First trial, on ``remap-9``
---------------------------

The first version stopped inside setup repair::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Removing a buffer merges the routes of its two nets, and on a database whose
nets carry detailed routes that merge failed. Setup repair now runs with
``-skip_buffer_removal``. With that, the repair and the incremental global
route ran through (the detailed route was left out of this trial): setup went
from -36.7 ps to +5.1 ps on the estimates of the changed nets, 44 hold
buffers went in and -53.9 ps of hold stayed at SCAN SI pins (RSZ-0064), and
713 nets lost their wires.

Second trial, on ``remap-10``
-----------------------------

The whole stage on 6 threads. Repair took setup from -37.8 ps to +6.8 ps and
inserted 69 hold buffers, leaving -25.1 ps on the first SI pin after
``scan_in[7]``. 429 nets lost their wires. The detailed route then read::

  Completing 20% with 0 violations.
  Completing 30% with 758756 violations.
  Completing 60% with 1220833 violations.
  Completing 80% with 1682277 violations.

and was stopped at 80% of its first round, since it was not converging and
the monitor's detailed route needed the memory. The markers fall on many
nets, most of which repair did not touch, so the router does not take the
kept wires as they stand. This has not been diagnosed yet. The next step is
to read the markers of one small window against the kept wires, and to try
the variant in which every signal wire is removed and the guides are kept.

Third trial, on ``monitor-18``
------------------------------

The stage in its present form, where every signal net loses its wires and
keeps its guide, ran on a copy of ``monitor-18``'s routed database on 6
threads (``make -f flow/route.mk LEVEL=plane_monitor eco`` in a build folder
of its own). On the extracted wires it found 9 slew-violating nets and 169
failing setup endpoints. Repair put in 9 buffers, resized 108 cells (91 of
them to a faster threshold voltage) and added one hold buffer, and left
setup at +5.2 ps on its own estimate; 459 nets changed. The detailed route
from the guides took 1 hour 44 minutes (peak 19 GB) and left 5 violations,
and the whole stage 6,699 s. The final stage, run on that database in the
same folder, read:

=================== ============ ============ ============ ===========
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)    Slew misses
=================== ============ ============ ============ ===========
monitor-18 final    -94.2        -8,067.8     -13.9 fast   58
monitor-18 ECO      -68.2        -1,079.8     -18.8 fast   47
=================== ============ ============ ============ ===========

So the stage runs through now, and TNS fell by seven eighths, but the new
routes took back 73 ps of the repair's +5.2 ps. The worst path after it is
the latch row pick from ``u_report.held_path[2]`` into ``row_latch``, with a
149 ps hold buffer (``hold6137``) that sits on the held path's own output
ahead of the select. Not done: a sign-off run on the ECO database, and the
final stage taking the ECO, so ``build/plane_monitor`` and ``top-27`` hold
``monitor-18`` without it. A hold buffer on a net that also carries setup
paths calls for hold repair at the hold endpoint's own pin, which the ECO
does not do yet.
