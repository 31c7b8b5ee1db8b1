Kunzite-FRR timing budgets
==========================

Kunzite-FRR runs on one clock, ``clk``, timed at 840 ps in functional mode and
at 10 ns while the scan chains shift. Every level closes on its own against
the port budgets below, and flat timing across the top and its five partition
instances closes with the same numbers. Each partition port is registered at
its pin, so a budget is the share of the cycle that the far side of the pin
may use, counted from the mean clock arrival at the level's registers. Port
delays follow the clock tree in this way, and a partition's insertion delay
does not move its budget.

Clock and margins
-----------------

We apply these margins at every level and in both modes:

* Setup uncertainty is 25 ps and hold uncertainty is 8 ps.
* Cell and net delays are derated 5% early and 5% late.
* The SRAM macros (fakeram_256x64 in the remap engine, fakeregfile_128x64 in
  the plane monitor) have a typical view alone, which every corner reads. We
  derate their cell delays by 10% each way in place of the 5%. Slack on paths
  through them is therefore an estimate.
* Every input is driven by a BUFx4_ASAP7_75t_L and every output carries
  4 fF, at the top as the specification's limits say, and at the partitions
  alike.
* Every minimum delay is 0, so hold is checked against data that may change
  right at the mean clock arrival.

Shift mode holds ``scan_en`` at 1 and functional mode holds it at 0, both by
case analysis. Shift runs at 10 ns with the same percentages as functional
mode. The flow times one functional view with ``scan_en`` left free, so that
the shift paths get hold repair as well.

Top ports
---------

The top's budgets are the specification's percentages of the period. The
plane MACs abut the south edge and take 40%. The transport engine on the
north edge takes 45%. Configuration and notification run to the control
complex and take 55%. The scan ports take 40% of the shift clock.

``rst_n`` has no clock outside the unit. Only the first stage of the reset
synchronizer samples it, so we bound that wire with a maximum delay of 504 ps
(60% of the cycle, the inside share that the top keeps for a plane input),
counted without clock latency. Hold is not checked on it, since the
synchronizer takes a change at any time. While the chains shift, the tester
holds reset released, and the shift constraints set ``rst_n`` to 1.

Partition ports
---------------

A partition port that meets top logic (the report spine, the configuration
bus, the tick generator, the mask register and the reset synchronizer or its
copies) gives 70% of the cycle to the top and keeps 30%. The partition
registers such a port within a few micrometres of its pin, so 252 ps covers
the pin's buffer, its wire, the register's setup and the 25 ps of
uncertainty. The top's 588 ps
must carry the longest of these wires, about 180 um from monitor 3's report
register to the spine beside the aggregator, after a register's clock to
output. The scan ports of the partitions take the same 70/30 split of the
shift clock.

Two groups of partition ports meet the top's own pins, or the register right
behind them, with only a short piece of top wire in between:

* The remap engine's ``lookup_*``, ``insert_*`` and ``response_*`` pins face
  the die's north pins across the top's port buffer and a few micrometres of
  wire.
* The plane monitor's ``event_*`` pins face the skid buffer in the 6 um strip
  under it, which stands at the plane pins.

These ports take the top's budget for their interface plus an allowance of
5% of the cycle (42 ps) for that buffer and wire. We sized it with OpenSTA's
delay calculation (``report_dcalc``) on the kit's SS library. The flow's port
buffer, a BUFx2_ASAP7_75t_L, driving 20 um of the platform's signal wire
(0.173 fF and 32 ohm per um) takes 28 ps rising and 29 ps falling, which is
31 ps with the 5% derate, and the wire itself adds about 1 ps. At 40 um of
wire the sum is 43 ps. The remap engine's north edge lies within a few
micrometres of the die's north pins, and each skid buffer stands in the 6 um
strip right under its monitor, so 42 ps covers both wires with about 10 ps to
spare. The remap engine's north ports therefore give 50% outside and the
monitor's event ports 45%.

Every boundary then adds up to one cycle. For a lookup word, the transport
engine's 378 ps and the top's 42 ps of wire make the engine's 420 ps outside,
and the engine keeps 420 ps to its L0 register. For a report, the monitor's
252 ps to its pin and the top's 588 ps to the spine register make 840 ps.

Budget table
------------

Shares are of the period of the mode, so the shift column is the same share
of 10 ns. Inside is what the level itself keeps in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 10 10 12

   * - Level
     - Ports
     - Share
     - Func max (ps)
     - Inside (ps)
     - Shift max (ps)
   * - top
     - ``event0_*`` to ``event3_*``
     - 40%
     - 336
     - 504
     - 4,000
   * - top
     - ``lookup_*``, ``insert_*``, ``response_*``
     - 45%
     - 378
     - 462
     - 4,500
   * - top
     - ``config_*``, ``notify_*``
     - 55%
     - 462
     - 378
     - 5,500
   * - top
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 40%
     - 336
     - 504
     - 4,000
   * - top
     - ``rst_n`` (maximum delay to the synchronizer, no hold)
     - 60%
     - 504
     - 
     - held at 1
   * - plane_monitor
     - ``event_valid``, ``event_data``, ``event_ready``
     - 45%
     - 378
     - 462
     - 4,500
   * - plane_monitor
     - ``report_*``, ``config_*``, ``epoch_tick``, ``heartbeat_tick``,
       ``rst_n``
     - 70%
     - 588
     - 252
     - 7,000
   * - plane_monitor
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 70%
     - 588
     - 252
     - 7,000
   * - remap_engine
     - ``lookup_*``, ``insert_*``, ``response_*``
     - 50%
     - 420
     - 420
     - 5,000
   * - remap_engine
     - ``failed_mask``, ``config_*``, ``status_*``, ``rst_n``
     - 70%
     - 588
     - 252
     - 7,000
   * - remap_engine
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 70%
     - 588
     - 252
     - 7,000

Each budget applies to inputs and outputs alike. For an input it is the
maximum input delay, and for an output the maximum output delay. The
minimum is 0 throughout.

Exceptions
----------

The constraints hold no multicycle path and no false path between registers.
Every exception below has its reason in a comment right above it in the
constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Level
     - Mode
     - Exception
     - Reason
   * - every level
     - func
     - ``set_case_analysis 0`` on ``scan_en``
     - Scan multiplexers and clock gate test inputs stay on the functional
       side.
   * - every level
     - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - Scan multiplexers take the scan input and every clock gate is open.
   * - top
     - shift
     - ``set_case_analysis 1`` on ``rst_n``
     - The tester keeps reset released while the chains shift.
   * - top
     - both
     - ``set_max_delay -ignore_clock_latency`` of 60% of the period (504 ps
       in functional mode) and ``set_false_path -hold`` from ``rst_n``
     - The reset has no clock outside the unit and only the synchronizer's
       first stage samples it.
   * - top
     - both
     - ``set_case_analysis 0`` on ``u_remap/response_data[15:6]``,
       ``u_remap/response_data[63:44]`` and ``u_remap/status_data[15:9]``
     - The engine ties these pins low (reserved response fields, and the
       status word's cycle count above its 9-bit counter). Its timing view
       has no arc to a tied pin, so without the constant the top's ports and
       registers behind them read as unconstrained. A change of the sweep
       counter or of the response format must revisit this list.

Early checks
------------

CI holds every level's constraints to the limits before routing with
``signoff run signoff/LEVEL.toml --early``, on the remap engine's placed
database and on the synthesized netlists of the other two levels. These
runs judge the constraints as read, the constrained endpoints, the
exceptions and the tap rule, with ideal clocks and no parasitics. We ran
them on the placed databases of all three levels, with the top linked to
the partitions' views written from their stitched placements. Every level
ends in SIGNOFF PARTIAL, the best verdict of an early run, with lock,
placement, sdc, constrained and exceptions passed:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Input
     - Timed endpoints
   * - plane_monitor
     - ``build/plane_monitor/5_place.odb``
     - 15,230
   * - remap_engine
     - ``build/remap_engine/5_place.odb``
     - 26,900
   * - frr_top
     - ``build/frr_top/5_place.odb``
     - 19,951

An earlier top run failed constrained on 8 scan inputs of the top's chains.
They are driven by ``u_remap/scan_out``, which had no arc in remap engine
views written before the engine's chains were stitched. The views must
therefore come from a stitched placement.

A whole CI run (``.ci/run`` in a fresh copy of the checkout, with an empty
build folder and home) took 760 s before mutants joined it. The remap
engine's flow through placement took 641 s of it (synthesis 189 s, global
placement 284 s, detailed placement and repair 148 s), and the other steps
ran beside it. With mutants, the three sign-off steps took 333 s
(plane_monitor), 368 s (remap_engine) and 519 s (frr_top), still beside the
placement, and that run stopped at 849 s on a fault of the placement script
of that copy.

What this leaves out
--------------------

The partitions' timing views are written from the routed partitions, and the
top is timed with them. Paths inside a partition are judged at its own level
and again in the flat run across both levels, which is where the budgets
above are shown to add up. On the first routed top (``top-25`` with
``monitor-13`` and ``remap-10``) they do not yet: the configuration bus from
the top's port register to the far monitor misses setup by 151.0 ps at the
slow corner, against 100.9 ps on the monitor's views at the top, and the
configuration and event pins miss hold at both corners (run record: flat
timing across the levels). Margins on the SRAM paths rest on the
typical-only views and are estimates until slow and fast views exist.
