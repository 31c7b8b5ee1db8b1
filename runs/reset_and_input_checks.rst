Reset edges, the MASK read and the partitions' input checks
===========================================================

Three faults of the RTL and one gap in the top's timing were mended
together, and every level was built again from the RTL for them:
``monitor-20`` (the same netlist and layout as before), ``remap-17`` and
``top-38``.

Reset
-----

The top released its own logic two edges after the synchronizer showed
``rst_n`` high, whatever the pulse length, while each monitor took its
reset from A+4 to R+3 and the engine from A+3 to R+2. With R = A+1 or
A+2 the top worked again before a partition had been reset, so the report
spine loaded a monitor's report register of A+3 and the notification queue
the engine's sweep status of A+2. The bench reproduced both on the RTL of
commit 05b6a4c::

  report from before a reset of 2 edge(s) at e+4: notification 1000000027e00000
  sweep from before a one-edge reset two edges before its end: notification 4000000000080080

``u_reset`` now holds a reset that fewer than three edges sample for three
(the synchronized level ORed with its two previous edges unless the edge
before those was in reset too), and the partitions' resets follow the held
one, so every level's reset overlaps and a pulse of one or two edges acts as
R = A+3. A pulse of three or more edges is unchanged.

Every ready was a register that its logic's reset cleared one edge late,
so ``config_ready`` took a word at A+2 and the event, lookup and insert
readies a transfer at A+3::

  configuration transfer taken at A+2, ...
  event0 transfer taken at A+3, ...

``config_ready`` is now the decoder's ready register gated with the top's
reset, each skid buffer's ``in_ready`` its register gated with the monitor's
registered reset, and the engine's ``lookup_ready`` and ``insert_ready``
their registers gated with ``engine_rst_n``. The monitor's own
``event_ready`` already fell one edge early.

MASK read
---------

A MASK write loads the mask commands at W, the policy bits at W+1 and the
mask at W+2, and the decoder issued a following read of its packet at once,
so it returned MASK from before the write::

  MASK read 00 in the packet that wrote 100, 11 expected

The decoder now holds a read for two edges after it issues a MASK write.
The bench's new read-after-write section reads back every writable top
register, monitor 2's ACTIVE, LOSS and HB_LIMIT and the engine's PROBE in
the packet that wrote them; MASK was the only register that read back late.

Tests
-----

``+test=reset_edges`` (the stale report after one- and two-edge resets,
the stale sweep, and no transfer at any port from its first reset edge to
the first transfer of the table, for resets of one to six edges) and the
read-after-write section of ``+test=config`` fail on the RTL of commit
05b6a4c and pass on the mended RTL. The reset checks of ``+test=reset``
follow the new table. ``signoff run --only lock,design,bench,coverage,mutants``
passes at the top and at the engine on the mended RTL (bench 15 of 15, mutants
2 of 2 at each).

Input checks of the partition models
------------------------------------

The view step wrote each model from the partition's constraints with the
derates removed, on the ground that the parent derates the model's arcs.
The top's 5% derate has no ``-cell_check``, so it reaches the models' clock
to output arcs but not their setup and hold arcs, which hold the partition's
clock insertion. Keeping the derates in the model's constraints changed no
byte of the model: write_timing_model leaves derates out of the arcs it
writes (both models of ``monitor-20``'s clock stage compared equal).

A timer run on ``monitor-20``'s final slow model alone (one instance,
propagated clock) shows the split: with ``set_timing_derate -late 1.05`` the
clock to ``report_valid`` arc goes from 419.63 to 440.61 ps, and the
``event_valid`` setup arc stays at -56.23 ps, which holds the 232 ps of
clock insertion behind the pin.

The view step now adds the partition's own derate to each input pin's check
arcs after writing the model: 5% of the data path behind the pin plus 5% of
the capture clock's insertion, on the pin's worst setup path for the setup
arcs and on its worst hold path for the hold arcs. On ``monitor-20``'s clock
stage, ``config_address[0]``:

========================== ============ ============
Arc (ps)                   before       after
========================== ============ ============
setup, rise, slow          -94.39       -77.09
hold, rise, slow           118.47       134.46
setup, rise, fast          -80.76       -70.68
hold, rise, fast           92.62        102.76
========================== ============ ============

The step patches 324 check tables on the monitor's 81 input pins and 648 on
the engine's 162 at each corner. The clock files beside the models are
written without derate, as before.

Builds
------

Every level was built again from the RTL on this flow, the monitor at 4
threads, the engine at 8 (2 for touch and final) and the top at 12.

The monitor's RTL did not change, and its stages repeated ``monitor-20``:
the global route report and the final report are the same figures (setup
+3.2 ps, hold -4.9 ps at FF, 8.1% SLVT, 4,033.3 um2), and its whole run is
again SIGNOFF OPEN on slack alone, with the 20 figures of
``runs/signoff.csv`` unchanged.

The engine's two gates moved its placement. ``remap-17``'s global route
read -274.0 ps, its detailed route ended with 13 violations after its 10
rounds (``remap-15``: 91), and its touch stage took setup from -326.4 ps to
-239.1 ps (3,306 cells to SL, 16.4% SLVT). The worst path is again
``pair_mask[3][2]``'s long net, now into bank 1's entry planes, with 244 ps
and 270 ps on two of its buffers.

The top, ``top-38``, was built from synthesis on those views at 12 threads
(the top's count from now on; ``top-36`` had 6). Its global route read
-61.0 ps of setup with no overflow, its detailed route stopped at one
violation after 11 rounds (M3 spacing between VSS and ``net1993`` at
(27.585, 109.104) um), and its final reads:

=============================== ============ ============
Final, extracted                ``top-36``   ``top-38``
=============================== ============ ============
setup WNS, SS (ps)              -23.4        -71.1
hold WNS, FF (ps)               -27.7        -52.5
clock latency mean, SS (ps)     n.r.         442.8
router violations               0            1
SLVT share                      18.2%        16.9%
=============================== ============ ============

Both timing misses are at the TIMEOUT register, whose gated clock arrives
at 569.6 ps at SS against the register mean of 442.8 ps (408.9 against
264.5 ps at FF), so the decoder's ``op_wdata`` into ``u_registers.timeout``
misses hold and ``timeout[9]`` into ``return_data[9]`` misses setup::

  569.6  569.6   clock network delay (propagated)
         ^ u_registers.timeout[9]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
  ...
  -71.1   slack (VIOLATED)

Why the TIMEOUT register's branch came out late has not been traced. Hold
at the engine's insert pins reads -40.6 ps at FF in the final stage
(``insert_data[41]``), where ``top-36`` read -24.6 ps at the lookup pins;
the pins' hold arcs now carry the engine's own OCV (5% of its data and
clock paths behind each pin), and the nets from the ports stay free of
cells.

Sign-off and checks
-------------------

Whole runs (``signoff run signoff/LEVEL.toml -j N --record``):

================ ====================================================
Level            Verdict
================ ====================================================
plane_monitor    SIGNOFF OPEN on slack (hold -4.0 ps at FF)
remap_engine     SIGNOFF OPEN on routing, lvs, slack, clocks and
                 electrical, after its pending rows were written for
                 ``remap-17`` (the first run on the old rows ended FAIL
                 on drc, whose row no longer matched a miss, and on
                 clocks)
frr_top          SIGNOFF FAIL on routing, whose one violation had no
                 row when the run started (the row is now listed), and
                 OPEN on slack, clocks, electrical and levels; DRC (the
                 deck on 177 of the die's 885 windows), LVS, IR, equiv,
                 gatesim, bench and mutants pass, power 186.9 mW
================ ====================================================

A run of the top's routing, slack, clocks, electrical and levels checks
alone on the rows as now listed (``--only``, a folder of its own) ended
with all five OPEN.

Flat timing (``make -j4 flat-timing``) on ``top-38`` with ``monitor-20`` and
``remap-17``:

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -237.0       -81,073.2    -9.7         -30.8
slow, shift   +4,070.1     0.0          +26.6        0.0
fast, func    -0.1         -0.1         -52.5        -1,431.8
fast, shift   +4,226.0     0.0          -6.5         -27.1
============= ============ ============ ============ ============

Through the partitions' pins the monitors meet every slack, and the engine
reads -29.4 ps of setup (slow, func) and -12.5 ps of hold (fast, func).
``make targets`` passes all five targets on the three final databases,
``make scan-sim`` shifts every chain of every level on their final netlists
(8 chains each, 1,300, 1,976 and 6,824 shift cycles), and
``make xcheck`` passes on the RTL of commit 16ba9be (its bad case still
fails on ``config_ready``).
``make handoff`` on these databases passes its view check (0 failures over
the three levels) and its GDS check, with 59 files listed, after ``make
budgets`` wrote the engine's budget table from ``remap-17``'s final database
(its pins stand 0.048 to 0.384 um west of ``remap-15``'s, and its readies read as
``engine_rst_n`` with their ready registers).
