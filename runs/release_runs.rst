Release runs
============

Release 1.0 build
-----------------

Release 1.0 is the build that one ``make signoff`` gave from a clean
checkout. It ran in a fresh clone of commit 8976271 with an empty build
folder and an empty HOME, with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE
set, as CI runs. It rebuilt every level from the RTL, judged each one whole
and ran the project's checks, on two make jobs beside other work on the
machine. The engine's route was held for 20 minutes between its global and
detailed route, so that its detailed route and the monitor's ECO route did
not need more memory at once than the machine has.

Its steps, in the order they ended (``make signoff``, 17,404 s in all,
from 09:22 to 14:12 on the machine's clock)::

  PASS     final-plane_monitor       6398 s
  OPEN     signoff-plane_monitor      593 s
  PASS     final-remap_engine       10130 s
  OPEN     signoff-remap_engine       703 s
  PASS     final-frr_top             5058 s
  PASS     targets                      6 s
  PASS     targets-bad                  6 s
  PASS     xcheck                       3 s
  PASS     xcheck-bad                   2 s
  PASS     scan-sim                   736 s
  PASS     scan-sim-bad                30 s
  FAIL     flat-timing               1214 s
  PASS     flat-timing-bad             90 s
  OPEN     signoff-frr_top           2215 s
  signoff: 14 of 14 steps not passed (SIGNOFF OPEN is not passed)

The whole runs ended as follows, each with ``record`` passing (22, 22 and
24 items):

* plane_monitor: SIGNOFF OPEN, 26 passed, open: slack.
* remap_engine: SIGNOFF OPEN, 22 passed, open: routing, drc, lvs, slack,
  electrical.
* frr_top: SIGNOFF OPEN, 25 passed, open: slack, clocks, electrical, levels.

``flat-timing`` fails on the four misses that the ``flat_timing`` row
lists (setup -151.6 ps and hold -18.2 ps slow, hold -36.3 ps fast in the
functional mode, hold -22.4 ps fast in the shift mode).

The count on the last line is wrong. The steps wrote their results to the
CI results folder, since the CI folder that the Makefile exports overrode
the one that ``make signoff`` set, and the count read a folder that did not exist, so
it counted every step as not passed. The right count is 4 of 14 (three
whole runs open and ``flat-timing`` failed). The results folder now goes to
the sub-make on its command line. A run of ``make signoff`` with its step
list cut to the three finals, ``targets``, ``targets-bad``,
``flat-timing-bad`` and ``flat-timing`` on the main build then wrote its
results to their own folder and ended ``signoff: 1 of 7 steps not passed``,
the one being ``flat-timing``.

``make handoff`` on the release build ended with no failure in its view
and GDS checks (1,831 s). Of its 59 files, 48 are byte-identical to the
hand-off that the main build gave; the SPEF files differ in their date line
alone, the merged GDS in its time stamps alone, and the flat timing
summaries in the file paths and run times that they print.

Every level came out exactly as the builds that the README's figures come
from (``monitor-20`` with its touch stage, ``remap-15t`` and ``top-36``).
Each stage report, path report, electrical report, route DRC report and
netlist of the three levels is byte-identical to the main build's (25 files
of the monitor, 22 of the engine, 16 of the top), the final SPEF differs
only in its date line and the GDS only in its time stamps (compared record
by record). Each whole run's ``record`` check compared its figures with
``runs/signoff.csv`` and found them equal. The
``lock`` check is not applicable in a clone outside the project's working
folder, since no locked limits are reachable from there; in the main
checkout it passes.

``signoff run --release`` applies the release bars, under which an item
that ``signoff/pending`` lists fails. Each run had its own ``--out`` folder
and four threads:

* plane_monitor, on the release build: SIGNOFF FAIL, 26 passed, failed:
  slack (1,323 s).
* remap_engine, on the release build: SIGNOFF FAIL, 22 passed, failed:
  routing, drc, lvs, slack, electrical (1,473 s).
* frr_top, in the main checkout on ``top-36``, whose stage reports, netlist
  and SPEF the release build repeats: SIGNOFF FAIL, 26 passed (``lock``
  among them), failed: slack, clocks, electrical, levels (4,430 s). It ran
  there so that it could start while the release build's top was still
  being routed.

Every failure is an item that ``signoff/pending`` lists, and no other item
failed.

Earlier release runs
--------------------

Each run below was made in the
main checkout on the build named, with its own ``--out`` folder, on four
(monitor) or three (engine) threads, beside the top's clock and routing
stages.

plane_monitor (monitor-20 with the touch stage), 1,336 s::

  SIGNOFF FAIL plane_monitor (not signed off): 27 passed; failed: slack;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

The one failure is the hold miss of 4.0 ps at the fast corner on 7 input
ports (worst ``config_address[4]`` into ``u_config.address_q[4]``), in
both modes, which ``signoff/pending`` lists (record: the monitor's last
violations). Setup is met.

remap_engine (remap-15, detailed route without the ECO), 2,111 s::

  SIGNOFF FAIL remap_engine (not signed off): 23 passed; failed: routing,
  drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults

The five failures are the engine's rows in ``signoff/pending``: 91 router
violations, 2 M4.S.2 markers and 10 LVS shorts beside two banks' SRAM pins,
-166.6 ps of setup on the response queue's long net, and 1,703 pins over the
slew limit.

frr_top (top-35 on the views of monitor-20 and remap-15), 4,597 s, beside
the whole run of the same build::

  SIGNOFF FAIL frr_top (not signed off): 18 passed; failed: gatesim, equiv,
  rtl, routing, power, drc, lvs, slack, clocks, electrical, levels, record;
  not applicable: frozen, antenna, rebuilt, faults

Of these, gatesim, equiv, rtl, power, drc and clocks passed every item of
the design and failed only because ``signoff/pending`` still listed a row
for them (from ``top-32``); those rows are now gone. ``record`` compared the
figures with ``runs/signoff.csv`` before the whole run rewrote it (hold
-27.3 ps against the recorded -96.7 ps, and a power figure not yet
recorded). Routing (3 violations), LVS (1 short), slack, electrical and
levels are the top's open rows.
