Routing the top
===============

Run ``top-24`` continues ``top-23`` from its placed database, which was built
on views written from the partitions' global route databases of
``monitor-11`` and ``remap-9``. The partitions' outlines and pins have not
changed since, so the top's layout stands against their final views, while
its repair was done against the earlier timing views.

Clock tree
----------

The clock tree stage ran again with the buffers at the scan outputs and ended
where ``top-23`` did: -100.8 ps of setup at the slow corner, -43.8 ps of hold
at the fast corner and -58.3 ps of hold at the slow corner. The top's
registers sit at about 700 ps of clock latency at the slow corner, because
the tree balances them to the partitions' clock pins plus the insertion delay
that the views give.

Global route
------------

``top-23`` stopped in the incremental route after setup repair::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
  (54, 175) usage=65535 limit=3400

The top (and the monitor) now repair on the first route's wires without the
incremental router and then route every net a second time
(``FRR_GRT_REPAIR = reroute``). The first route had no overflow. Repair took
the setup slack from -232.5 ps over 1,235 endpoints to -125.9 ps over 50.
Hold repair found 1,288 endpoints at up to -108.5 ps and stopped with
RSZ-0064 with nearly all of them left. After the second route the stage
reported -171.8 ps of setup, -57.0 ps of hold at the fast corner and
-81.1 ps at the slow corner, in 2,751 s.

The worst setup path enters at a plane event port and reaches the skid
buffer's spare register through four hold cells::

  clock network delay (propagated)                  778.8 reference
  input external delay                              336.0
  event3_data[30] (in)                             1116.7
  hold6538/Y (HB4xp67_ASAP7_75t_R)                 1231.2
  hold3207/Y (HB4xp67_ASAP7_75t_R)                 1361.5
  input270/Y (BUFx2_ASAP7_75t_L)                   1396.7
  hold6539/Y (HB4xp67_ASAP7_75t_R)                 1524.5
  hold3208/Y (HB4xp67_ASAP7_75t_R)                 1652.6 arrival
  clock network delay (propagated)                  686.4 capture
  slack (VIOLATED)                                 -171.8

and the worst hold path enters at ``config_data[9]``::

  clock network delay (propagated)                  426.9 reference
  u_decoder.gen_slot[0].stored_data[9]/D            445.1 arrival
  clock network delay (propagated)                  490.1 capture
  slack (VIOLATED)                                  -57.0

The port budgets count from the mean register latency at each corner. The
skid registers at the south edge are 92 ps earlier than that mean at the slow
corner, and the decoder's registers at the west end 63 ps later than it at
the fast corner. The extracted wire resistance is the same at both corners in
ASAP7 while cell delay nearly halves at the fast one, so branches whose
latency is mostly wire (the long runs to the south edge and the west end)
move against the mean between the corners. Hold repair at the fast corner
then puts delay that the slow corner cannot afford. The top's tree has to be
balanced so that each port's registers keep their place against the mean at
both corners; that is the next change to the top's clock stage.

Detailed route
--------------

On 3 threads the router spent 8 minutes on pin access and reached 30% of its
first round with 4,247 violations after 25 minutes. It was stopped, so that
the monitor's detailed route had the memory, and started again on 8 threads
once the remap engine's detailed route ended.

On 8 threads the router took 2,463 s. The setting of one round gave two
(``-droute_end_iter 1`` ends after the round numbered 1), and the route ended
with 3,547 violations::

  Completing 100% with 3320 violations.
  [INFO DRT-0199]   Number of violations = 3547.

Final stage
-----------

The final stage wrote the database, netlist and extracted SPEF, and read
-203.0 ps of setup (TNS -30,422 ps) at the slow corner, -57.2 ps of hold at
the fast corner and -77.5 ps at the slow corner. Its layout merge stopped::

  ERROR: RuntimeError: Unable to open file: .../plane_monitor/views//plane_monitor.gds

because the monitor's views were still those written from its global route
database, which has no layout. The merge, the top's sign-off run and the
flat timing across the levels wait for the monitor's final views
(``monitor-13``), whose detailed route was at 5 violations when this record
was written. None of them has run.

Run ``top-25``: the top on the monitor's final views
----------------------------------------------------

``top-25`` rebuilds the top from its floorplan on the views written from the
final databases of ``monitor-13`` and ``remap-10``, with the clock stage that
buffers each SRAM's clock (no SRAM sits at the top, so only the scan buffers
apply there). The monitor's final outline is 126.792 um wide, and the first
floorplan stopped::

  [ERROR MPL-0034] Cannot place u_monitor_3 at (399.072, 7.056) (525.864, 77.256),
  outside of the core (0.54, 0.54) (525.852, 164.16).

Each partition's origin is rounded up onto an M5 track and the rows end on a
whole site, so the floorplan now leaves one M5 pitch and one site beyond the
monitor row (die 526.494 x 164.700 um).

========================= ============ ============== ======================
Stage                     Setup (ps)   TNS (ps)       Hold (ps)
========================= ============ ============== ======================
top-25 place              -23.8        -23.8          (ideal)
top-25 cts                -133.7       -28,579.2      -45.5 fast, -72.4 slow
top-25 grt                -165.0       -38,276.7      -77.7 fast, -75.4 slow
top-25 final              -111.4       -21,200.9      -67.0 fast, -75.1 slow
========================= ============ ============== ======================

The global route took 2,176 s and left no overflow. The detailed route ran
its two rounds in 2,809 s on 8 threads and ended with 3,325 violations
(16,449 after the first round), mostly end-of-line keep-outs, shorts and
spacing on the lower layers of the top-logic region at the west end. The
final stage wrote the layout (177 MB).

The worst setup paths at the final stage run from the configuration port
registers into the clock gates of the aggregator's ACTIVE mirror words
(-111.4 ps), from the decoder's operation register into the read-back
register (-101.3 ps), from ``config_data`` into the decoder's slots
(-101.2 ps) and from ``response_ready`` into the remap engine (-95.2 ps).
The worst slews are 511 ps against the 320 ps limit, on nets that the second
global route took on new detours after repair.

Whole sign-off run of ``top-25``
--------------------------------

``signoff run signoff/frr_top.toml --record`` on 6 cores took 5,077 s, most
of it in the DRC deck over 181 of the die's 901 windows::

  PASS  lock, placement, size, design, equiv, parasitics, corners, grid, bench, power,
        macros, rtl, exceptions, constrained, gatesim, sdc, coverage, mutants, goals
  FAIL  structure    17 constant outputs not listed: notify_data[44] ... (fixed since)
  FAIL  crossings    7 crossings with no entry: u_remap.config_rdata[31] ... (fixed since)
  FAIL  slack        setup/func/SS: -0.12266 ns, config_data[3] to u_decoder.gen_slot[1].stored_data[3]; 803 of 9980 endpoints
                     hold/func/SS: -0.058049 ns; hold/func/FF: -0.053151 ns, event3_valid to gen_plane[3].u_skid.in_ready
  FAIL  clocks       port_skew/func/SS/clk: 0.13639 ns, gen_plane[3].u_skid.accepted at 0.8889, mean 0.7525; 265 of 834
  FAIL  electrical   slew/func/SS: 97 pins over; worst _38135_/A 0.5109 ns
  FAIL  routing      4 of 39 items passed (the router's 3,325 violations)
  FAIL  lvs          185 shorts, VDD to VSS among them
  FAIL  drc          12 rules that stock blocks do not break, 206 of them M6.W.2 along the spine strip
  ERROR ir           power.sources: ['M9', 560.5, 6] lies on no wire of VDD
  FAIL  levels       no run of its own has judged the monitor's GDS; remap-10's report predates the RTL changes

Three of those were faults of the configuration, mended after the run:
the seven read-data bits that the remap engine ties low now have case
analysis in the top's SDC, like its other tied outputs; the notification
word's bits 59:44 and 63, which no notification type uses, are listed as
constant outputs; and the bump table, which ran to x = 635.5 um on a die
526.494 um wide, now holds the 21 columns that lie on the die. A run of
``structure``, ``crossings`` and ``ir`` alone after that passed the first two
and read the top's drop at 3.15% on VDD and 3.68% on VSS against its 2%
share, worst at the remap engine.

The M6.W.2 markers stand every 5 um along the spine strip between the
monitor row and the remap engine (y 80 to 87 um), where the grid's via
stacks land; they were read off the run's markers and not yet traced to a
grid rule. The top's figures are in ``runs/signoff.csv``.
