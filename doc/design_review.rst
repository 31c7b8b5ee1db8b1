Kunzite-FRR design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked through
the plan on paper. Each finding below has its failing case, its severity, the
fix now in the specification, and the test or run that covers it. Test names
are the testbench runs of the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 24 7 24 16

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sweep of the banks starved by lookups
     - A lookup to one bank every cycle leaves that bank's sweep no slot, so 256 entries stay stale past 1,024 cycles.
     - serious
     - Plane and valid bit in a flop column beside each bank. The sweep writes only the column, one lap of RANGE_DEPTH/8 cycles.
     - ``sweep`` (one bank hammered during a sweep, and a sweep under a release and an insert every cycle, the mask cleared at the bound), ``workload`` (sweep_cycles)
   * - R2
     - Sweep restarted by every mask change
     - A second failure every 1,000 cycles keeps restarting the sweep.
     - serious
     - The end mark moves to the current pointer. Clearing a bit starts nothing.
     - ``sweep`` (second failure at the last slot with each plane cleared at its own bound, repeated set and clear)
   * - R3
     - Sweep write-back overwrites a fresh insert
     - The sweep reads X, an insert writes Y, and the sweep writes X' over Y.
     - serious
     - The sweep writes only the column. An insert at the same entry and edge wins.
     - ``sweep`` (inserts written at the sweep pointer in the same and the next cycle, the mask cleared at the last rewrite)
   * - R4
     - No windowed send count
     - 10,000 clean sends then 100 sends with 50 lost read as 0.5%.
     - serious
     - Per-epoch send counts beside the per-epoch loss counts, and the ratio on the eight-epoch sums.
     - ``monitor`` (that example, halving and saturation edges), ``paths`` (every path at a decision margin on either side)
   * - R5
     - One remote endpoint masks three planes
     - Path 17's heartbeats stop on all planes and a one-report policy masks three of them.
     - serious
     - A distinct-path policy (4 by default) and the endpoint rule.
     - ``policy`` (one path stopped on all planes keeps the mask at 0000, and four or eight paths on one plane meet the 13 cycles)
   * - R6
     - Last healthy plane's failure lost
     - Planes 0 to 2 are masked, plane 3 reports once, plane 0 is cleared, and plane 3 is never masked.
     - serious
     - Policy bits kept apart from the mask, the mask recomputed at every edge, and a clear re-arms the monitor.
     - ``policy`` (plane 3 masked at the edge after the clear)
   * - R7
     - Notifications dropped
     - ``notify_ready`` low for 300 cycles drops read data. Four reports a cycle meet one write a cycle.
     - serious
     - A merged report word, counted drops, status registers with reserved words, and reserved read data with ``config_ready`` low.
     - ``stall`` (reads, reports and a sweep), ``config`` (a seventeenth read holds ``config_ready`` low), ``monitor`` (twenty reports into a held queue, eleven kept)
   * - R8
     - Truncated packet misframes the stream
     - A header and one of three words arrive, then the next header is taken as payload.
     - serious
     - Sync and count in the header, a check word, writes after the check, a word time-out and a hunt for the next header.
     - ``config``
   * - R9
     - ``insert_ready`` only at table full
     - Two inserts by a registered ready take one free slot. Free slots only in a bank that a lookup reads every cycle can never be filled.
     - serious
     - A one-entry write buffer a bank, and a ready from free slots less accepted inserts, in banks with an empty buffer.
     - ``insert`` (last slots in one bank under lookups, and a full write buffer under lookups at *t-1*, *t* or both)
   * - R10
     - IR drop on a partition's M5 straps lost
     - Fed at every pin, a partition shows no drop, and the top sees only its abstract.
     - minor
     - The partition's IR run is fed only at the top's via-stack points, and the M8 pitch over partitions is 20 um or less.
     - Partition sign-off runs with those sources
   * - R11
     - Lookup of a free or unwritten slot
     - After reset, an old handle reads undefined bank data.
     - minor
     - The valid bit is read with the plane at L1, and an invalid entry misses.
     - ``insert`` (released and unwritten handles), four-state reset simulation
   * - R12
     - Smaller faults
     - Held responses keep a failed plane. Replacement by modulo moves healthy entries. A wrapped epoch tag brings old counts back.
     - minor
     - Output-register re-check, a fixed order a class, and an epoch age that saturates at 8.
     - ``stall``, ``sweep``, ``monitor``, ``paths`` (every path silent for 0 to 9 epochs, then acknowledged at a decision margin)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 24 7 24 16

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two planes failing together are never masked
     - Planes 0 and 1 report the same 100 paths, so every path looks like an endpoint failure.
     - serious
     - A path is an endpoint failure only when every other plane on which it is active reports it. Otherwise it counts for each reporting plane.
     - ``policy`` (two planes at once, and the second once the first is masked)
   * - S2
     - Late activation masks a healthy plane
     - Paths activated after more ticks than the limit report at once.
     - serious
     - The heartbeat age of an inactive path is held at 0.
     - ``monitor`` (activation after many ticks)
   * - S3
     - Skewed endpoint loss masks a plane
     - Four remote endpoints stop, and one plane's ticks see it first and meet the policy.
     - serious
     - Heartbeat reports are held for HOLD cycles before the endpoint rule and the count.
     - ``policy`` (skewed ticks, no plane masked)
   * - S4
     - Presented response changes
     - The plane of a presented word changes while ``response_ready`` is low.
     - serious
     - A presented word is held unchanged. Only words behind it are corrected.
     - ``stall`` (payload stability assertion)
   * - S5
     - Insert corrected under the old mask
     - An insert checked under the old mask is written at the sweep's end mark and stays on the failed plane.
     - serious
     - The insert is corrected in the cycle that writes the column, with the bank's mask copy that the sweep uses.
     - ``sweep`` (inserts corrected in the cycle of the mask change, at the entries the sweep visits then, in every bank)

Review of the revision after the first full pass
------------------------------------------------

The revision of the outline, the clock distribution, the power grid and the
configuration bus after the first full pass was reviewed in the same way, by
a reviewer who had only the requirements and the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 4 16 24 7 24 16

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A shorter engine has less free height than the one that overflowed
     - At 58 um the band beside a 42 um bank is 16 um, against 20.64 um that overflowed and 28.2 um that cleared.
     - high
     - The nets across the macro columns are cut instead of the height raised: a fence for each bank's logic beside its bank, the monitor's register files at the ends with the flop arrays between them, and the north strip folded into the engine row.
     - trial global route of each arrangement at the routing stage's adjustment (runs record: partition outline)
   * - T2
     - The outline arithmetic left out a margin and whole rows
     - Four monitors and three channels come to 582.1 um against a 582 um die, and 63.3 and 58 um are not whole rows.
     - medium
     - The outline starts from the 85,000 um2 limit at 4:1 with 0.54 um margins: the monitor is 140.72 x 63.45 um (235 rows of the top) and the engine row 62.91 um.
     - the project's outline, utilization and channel checks, which pass on the routed top-32 with the final partitions: 582.12 x 145.53 um, 4.000:1, 84,716 um2, 53.0% in both partitions, channels of 5.964 and 6.012 um
   * - T3
     - A stage added on some paths only breaks ordering
     - A broadcast register at some bank pairs only answers a slow pair's lookup and a later fast pair's lookup in one cycle.
     - medium
     - A stage is added on every path of its kind or on none. No stage was added, and every partition is reached through the same number of configuration stages.
     - bench cases ``pair_order`` (13 back-to-back lookups through every ordered pair of bank pairs, each answered in acceptance order at t+5) and ``read_order`` (one read of every target in the same number of cycles, then reads of monitors 3, 0, 0 and 3 with ``notify_ready`` low, with the queue empty and full, in read order and none lost)
   * - T4
     - The M8 pitch was derived over a bank, and a register file draws twice the density
     - 3 mW over 280.9 um2 is 10.7 uW/um2 against 5.7 for a bank, so a 20 um pitch gives about 8.6 mV over a register file.
     - medium
     - The M8 pitch is set for each partition from its own density, with a strap within half a pitch of the macros' edge.
     - each partition's sign-off IR check fed at the top's via-stack points, which passes on monitor-20 (0.555% VDD, 0.621% VSS) and remap-15t (0.76% VDD, 0.68% VSS) against the 1% share
   * - T5
     - An insertion-delay ceiling does not bound port skew
     - A monitor tree at 160 ps and an engine tree at 250 ps both meet the ceiling, and their port registers stand 90 ps apart.
     - medium
     - Both partitions build to one insertion-delay target set by the remap engine, matched within 15 ps and recorded at the fast corner.
     - sign-off clocks check at every level, which passes on monitor-20, remap-15t and top-35 (top port skew 32.0 ps at SS, 27.5 ps at FF); on top-36 its port skew items pass (27.1 ps at SS, 15.9 ps at FF) and its clock slew fails at five registers (81.7 ps at TT, listed); and flat timing at both corners on top-36 (through the monitors' pins every slack is met, through the engine's -12.7 ps setup and -31.3 ps hold); the partitions' register means in the views of monitor-20 and remap-18 stand 8.3 ps apart at the slow corner and 13.9 ps at the fast one, within the 15 ps of the fix
