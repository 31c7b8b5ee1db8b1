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
