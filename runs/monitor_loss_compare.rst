Loss compare of the monitor
===========================

Run ``monitor-12`` rebuilt the monitor from its placed database with the
clock tree stage that hangs SRAM clocks only on ungated leaves and buffers
the scan outputs. Its global route had overflow again, so the stage now
repairs on the first route's wires and routes every net a second time in
place of the incremental re-route (``FRR_GRT_REPAIR = reroute``). The repair
took the worst setup slack from -331.9 ps to -121.1 ps on the first route's
wires::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
        0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -331.942 |
     final  |      13 |     583 |       40 |      7 |    83 |    +0.2% | -121.089 |

and the second route, whose detours differ from the first, left -211.6 ps
(TNS -47,749 ps) and -102.5 ps of hold at the fast corner. The run was
stopped at the start of detailed routing.

The worst path runs from the LOSS threshold register through the multiply
and compare of the E6 stage into the loss report, which the heartbeat
scanner and the report register both wait for::

  clock network delay (propagated)                    321.8 launch
  u_config.threshold[6]$_SDFF_PN0_/QN                 381.9
  place3681/Y (BUFx6f_ASAP7_75t_SL)   36.9 fF         404.8
  ... 18 cells of the 7 x 11 multiply and the compare
  _38965_/Y (OA22x2_ASAP7_75t_SL)     22.3 fF        1045.1
  ... loss report, scanner hold
  u_heartbeat.scan_path[6]$_SDFFE_PN0N_/D            1258.8 arrival
  clock network delay (propagated)                    253.0 capture
  slack (VIOLATED)                                   -211.6

About 650 ps of the cycle is the multiply and compare. The same path was
-17.9 ps on placement estimates after the tree, so the route alone did not
make it. The 69 ps between the late clock of the gated configuration
registers and the scanner's clock came on top.

Fix
---

The product T x SS and the minimum-sends test are now taken from the E4
words before the E5 register, which holds them in place of SS, and E6 keeps
an 18-bit compare and the report logic. No port cycle changes. The threshold
and minimum sends apply as they stand between e+4 and e+5 rather than
between e+5 and e+6, which the specification (Loss ratio) and the model now
state. The bench passed at the monitor level and the monitor's mutants
passed (``signoff run signoff/plane_monitor.toml --only mutants``).

The monitor was then rebuilt from synthesis as ``monitor-13``.

Result
------

``monitor-13`` (the new RTL from synthesis, the same flow) against
``monitor-12``:

=================== ============ ============ ============
Stage               Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-12 cts      -17.9        -258.1       -13.1 fast
monitor-12 grt      -211.6       -47,749.0    -102.5 fast
monitor-13 place    -101.5                    -11.0 (ideal)
monitor-13 cts      -114.1       -8,140.8     +8.6 fast
monitor-13 grt      -139.2       -14,817.8    -66.2 fast
=================== ============ ============ ============

Neither global route of ``monitor-13`` left overflow. The worst path moved to
E4 to E5, where the eight-way sums and the multiply now stand in one cycle
(-139.2 ps into ``u_ratio.scaled_sends``), and the next is the forwarding
select into the E4 window word (-127.1 ps). On both the launch flop's clock
arrives late: 363.7 ps against a capture of 286.2 ps on the second, with
264.7 ps of slew at the launch flop's clock pin. Two further causes were read
on the way. A hold cell of 121 ps sits at the output of an E4 register,
because the same net feeds the register file's write data, whose pins need
about 50 ps of hold, and the ratio's adders, so repair delayed both loads.
And the routed clock leaves of the monitor reach slews that the tree, built
for M5 wires, did not plan for.

So the split of the compare does not close the monitor by itself. What the
runs call for next:

* one more register stage between the sums and the compare, which uses one of
  the spare cycles of the event to mask budget (the bench measures 11 of 13),
* a buffer that gives each register file input a net of its own ahead of hold
  repair, so that the hold delay goes on the macro's branch only,
* a clock tree whose leaves keep their slew once routed.

Clock stage and register file inputs
------------------------------------

On ``monitor-13`` the forwarding registers (``u_forward.earlier_hit`` and
others) shared their leaf net with the register files' ``rclk`` and ``wclk``
pins, read from the global route database::

  u_forward.earlier_hit$_SDFF_PN0_ leaf clknet_4_4__leaf_clk_regs loads 8
    g_pair\[1\].u_counter.u_regfile fakeregfile_128x64 rclk
    g_pair\[1\].u_counter.u_regfile fakeregfile_128x64 wclk

The clock tree stage now gives each SRAM a tree buffer of its own, fed from
the net that feeds the chosen leaf's buffer, so the SRAM is clocked at the
leaf's level and the leaf keeps its load. It also puts a buffer between every
SRAM input and the rest of its net where that net feeds other logic, so that
hold repair delays the SRAM's branch alone. The scan input and output
buffers now share one procedure with it.

The stage was tried on the placed database of ``monitor-13`` (a scratch run,
not kept):

=================== ============ ============ ============
Clock tree stage    Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-13          -114.1       -8,140.8     +8.6 fast
with the changes    -114.2       -4,808.1     +8.8 fast
=================== ============ ============ ============

The forwarding paths went from -92.2 ps to -59.8 ps. The worst path, the
E4 to E5 sums and multiply, did not move, so the extra register stage
followed.

Three compare stages (``monitor-14``)
-------------------------------------

E5 now registers the two window sums, E6 the threshold product and the
minimum-sends test, and E7 compares and takes the report register. A report
reaches the L3 mask copies at e+12 against the limit of 13. The model and the
bench follow the specification, and every bench run passes at the unit and at
the monitor with a detect latency of 12. The monitor's mutants read 96.7% of
all and 90% of control mutants.

=================== ============ ============ ============
Stage               Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-14 place    +2.5                      -10.7 (ideal)
monitor-14 cts      +1.5         0.0          +0.5 fast
monitor-14 grt      -46.9        -991.0       -7.7 fast
=================== ============ ============ ============

The global route had no overflow. Of the 20 worst paths, 17 start at the E6
path register ``u_ratio.sum_path`` and run through the loss latch array into
the scanner and the report register. The launch clock is the compare stage's
gated clock and arrives 107 ps after the capture::

  clock network delay (propagated)                    355.1 launch
  u_ratio.sum_path[0]$_DFF_P_/QN                      410.4
  place3066/Y (BUFx12f_ASAP7_75t_SL)   26.0 fF        459.2
  ... 256-way latch select and the loss report
  u_heartbeat.scan_path[4]$_SDFFE_PN0N_/D            1089.2 arrival
  clock network delay (propagated)                    247.9 capture
  slack (VIOLATED)                                    -46.9

The tree builder puts the clock gates on a tree of their own (``Clock net
"clk" for macros has 49 sinks``), and the gated leaves come out later than
the free ones. The option ``-balance_levels`` is obsolete in this OpenROAD
(CTS-0132) and left the tree as it was. The other two paths start at
registers with weak drivers on long nets (an ``INVx1`` at 16 fF with 176 ps
of slew), -36.0 ps from ``out_of_reset`` to a clock gate's enable and
-31.9 ps from the configuration address into the scanner's ``held_set``.

The detailed route of ``monitor-14`` was stopped in its first round.

Compare stages on the free clock (``monitor-15``)
-------------------------------------------------

The E5 and E6 registers lost their clock gates, so they are clocked with the
report and scanner registers. The bench passes at the monitor.

=================== ============ ============ ============
Stage               Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-15 place    +2.0                      -11.0 (ideal)
monitor-15 cts      +5.2         0.0          +8.5 fast
monitor-15 grt      -66.0        -1,488.1     -27.9 fast
=================== ============ ============ ============

The path from ``u_ratio.sum_path`` into the scanner came back to -40.5 ps.
The worst paths now start at the ACTIVE row registers, whose outputs run
through the 256-way selects of the scanner and of the held loss result::

  clock network delay (propagated)                    326.1 launch
  u_config.g_active[5].row_bits[28]$_DFF_P_/QN  26.0 fF, 343.9 ps slew  494.7
  _33650_/Y (INVx1_ASAP7_75t_R)                       650.1
  ... ACTIVE select, scanner request
  u_report.report_word[7]$_SDFF_PN0_/D               1110.5 arrival
  clock network delay (propagated)                    250.3 capture
  slack (VIOLATED)                                    -64.8

Two causes are read from this. The flop drives 26 fF with 344 ps of slew,
which repair on the first route's wires did not see, because the second
route took other detours; nothing repairs after the second route. And the
gated ACTIVE rows are clocked 76 ps after the report register again. The
other paths: the configuration write pin into the input registers' clock
gate (-53.1 ps, a pin budget of 70% against a clock gate's early clock) and
the event path into the heartbeat ages (-34.0 ps).

The detailed route of ``monitor-15`` ran on 4 threads beside the top's runs.
Its violations went from 20,701 after the first round to 55 after the 17th,
in about three hours, and the 18th round ended at 282. The route was then
stopped to leave the cores to the top's sign-off run. It has no final.

Selects a cycle ahead (``monitor-16``)
--------------------------------------

Three RTL changes follow from those paths, with no change at any port:

* The loss latch that a compare reads is selected a cycle ahead from the E6
  path, with the coming edge's clears and writes applied, so the 256-way
  select no longer lies between the compare and the report register.
* The configuration input registers take the free clock.
* The scanner's cancel of its latch set loses the activation term: an
  activation needs an inactive path, which never requests.

Every bench run passes at the unit, the design check passes and the
monitor's mutants pass.

At the global route of ``monitor-16`` (on 3 threads, judged there only):

=================== ============ ============ ============
Stage               Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-16 place    +1.9                      (ideal)
monitor-16 cts      +3.1         0.0          -17.0 fast
monitor-16 grt      -54.7        -490.0       -13.0 fast
=================== ============ ============ ============

TNS fell to a third of ``monitor-15``'s. The worst path is now the new
select itself, from ``u_ratio.total_path[1]`` into ``u_report.compare_latch``
through a buffer that drives 34 loads (146 ps) and twelve levels of AND3 and
OR3 cells. Its launch clock arrives 336.8 ps after the edge and its capture
clock 257.4 ps. After the tree, on placement estimates, both registers read
231 to 233 ps, and the free registers spread over 220 to 240 ps and the
gated ones over 180 to 220 ps (a probe session on the clock tree database,
not kept). So about 100 ps of the launch's latency comes from the routed
clock wires on M4 and M5, which the tree builder did not plan for. The next
runs have to look at those clock routes and at repair after the last global
route; the RTL changes of this section stay.

A read of the global route guides of ``monitor-16`` (a short odb session)
shows where the launch's latency comes from. The tree's upper nets take M4
and M5 as the route settings ask, but the leaf nets are routed on M1 to M3,
and the launch's leaf takes a long way round::

  clknet_leaf_1_clk_regs   9 pins, 19.9 um box, guides 69.0 um on M1 to M3
  clknet_leaf_10_clk_regs 13 pins,  8.9 um box, guides 33.6 um on M1 to M3

so the leaf nets' layers and detours are the next item for the clock stage.

Whole sign-off run of ``monitor-13``
------------------------------------

``monitor-13`` is the monitor in the top's run ``top-25``, so it got the
whole run (``signoff run signoff/plane_monitor.toml --record``). Its RTL is
that of commit 3370f23, and the run was made in a checkout of that commit so
that the RTL, equivalence and gate-level checks compare the layout with its
own RTL. That checkout has no lock folder beside it, so the lock check reads
N/A in this run; CI compares the lock on every landing. The run took
2,688 s on 3 cores::

  FAIL  lvs          6 of 7 items passed   2 shorts: VDD to _22121_, g_pair[0].u_counter.read_data[1] to read_data[32]
  OPEN  electrical   7 of 13 items passed  slew/func/SS: 197 pins over; worst place5139/A 0.402 ns
  OPEN  slack        29 of 36 items passed setup/func/SS: -0.1241 ns; hold/func/FF: -0.042324 ns
  FAIL  routing      4 of 8 items passed   1 M4 spacing, 5 shorts at g_pair[0].u_counter
  OPEN  ir           0 of 2 items passed   VDD: a source point lies on no wire of VDD; VSS 2.9349 %
  OPEN  clocks       8 of 10 items passed  slew/func/TT: 237.48 ps at u_forward.earlier_hit/CLK
  PASS  drc, macros, crossings, bench, coverage, mutants, power, sdc, constrained and the rest

Equivalence, RTL and the gate-level bench failed only on their pending rows
from ``monitor-11``, whose SRAM clock fault is gone: nothing failed under
them, and the rows are removed. The figures are in ``runs/signoff.csv``.

Route and whole sign-off run of ``monitor-16``
----------------------------------------------

``monitor-16`` went on from its global route to the detailed route on 8
threads (5,058 s, 32 rounds), the final stage and the views::

  [INFO DRT-0199]   Number of violations = 16074.     (round 0)
  [INFO DRT-0199]   Number of violations = 47.        (round 9)
  [INFO DRT-0199]   Number of violations = 4.         (round 31)

=================== ============ ============ ============
Stage               Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-16 grt      -54.7        -490.0       -13.0 fast
monitor-16 final    -122.2       -2,148.6     -5.7 fast
=================== ============ ============ ============

Setup lost 68 ps from the global route to the extracted wires, on the same
path. On the final database the select's launch clock is at 332.8 ps and its
capture clock at 250.8 ps, the select lines pass three buffers (the last
drives 36 loads) and one OA211 input behind a long wire takes 199 ps::

  332.8  u_ratio.total_path[1]$_DFF_P_/CLK
  617.2  place3392/Y (BUFx6f_ASAP7_75t_L)      36 loads
  816.5  _48518_/Y (OA211x2_ASAP7_75t_R)
  1193.0 u_report.compare_latch$_SDFF_PP0_/D   slack -122.2

With no clock skew the path would still miss by about 40 ps, so the 256-way
select does not fit one cycle on routed wires as it is placed. Either the
select is split over two cycles, or the latch array and its select tree are
kept together by placement. The split was taken (``monitor-18`` below).

``signoff run signoff/plane_monitor.toml --record`` on ``monitor-16`` in
this checkout took 688 s::

  OPEN  slack        setup/func/SS -0.12216 ns (149 endpoints); hold/func/FF -0.005655 ns (3 endpoints)
  OPEN  electrical   slew/func/SS 156 pins over, worst _46881_/A1 0.446 ns; one pin 0.9 fF over its capacitance
  OPEN  routing      1 M4 spacing and shorts on M2, M3 and M4 at g_pair[0].u_counter (50.6, 18.3 um)
  OPEN  lvs          1 short: g_pair[0].u_counter.read_data[34] to read_data[53] to net2318
  OPEN  ir           VDD 3.2033 %, VSS 2.9366 % against 1 %
  FAIL  clocks       nothing fails under the pending row plane_monitor:clocks
  PASS  lock, drc, macros, equiv, rtl, gatesim, bench, coverage, mutants, power, crossings and the rest

The clock check passes now that each SRAM has a clock buffer of its own
(monitor-13 read 237 ps of clock slew), so its pending row is removed. The
router's last violations sit at the same pins of ``g_pair[0].u_counter`` as
on ``monitor-13``, which points at pin access there rather than at chance.

Trial: bounded leaf clusters (``monitor-17``)
---------------------------------------------

``monitor-17`` took ``monitor-16``'s placement through the clock stage and
the global route with ``FRR_CLUSTER_SIZE=10`` and ``FRR_CLUSTER_DIAMETER=20``
(the tree builder had chosen 20 sinks over 50 um for the free register
tree). It was judged at the global route and not routed further:

=================== ============ ============ ============
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-16 grt      -54.7        -490.0       -13.0 fast
monitor-17 cts      +5.5         0.0          -24.4 fast
monitor-17 grt      -28.7        -223.7       -28.4 fast
=================== ============ ============ ============

The leaf nets hardly changed: 455 leaf nets against 456, with guides 2.7
times their boxes in both (an odb read of each run's guides). Most leaves sit
behind the clock gates of the latch and age rows, where a row of 32 flops is
spread over 40 um by placement, and the bounds do not reach them. The worst
paths still have 40 to 55 ps of launch against capture clock. So the bounds
are not taken into the flow's settings, and the gated row leaves are the
next thing to look at.

Two-cycle latch select (``monitor-18``)
---------------------------------------

The E4 path now picks, in each of the eight latch rows, the latch's value
after the coming edge (its clears and the held write applied) into
``u_report.row_latch``. The E5 path then takes the row and applies the next
edge's clears and writes, which gives the same value as the single select
did. The clear term ``activate[next_path]`` was a 256-way select of its own
(``active_next & ~active``), so each row also registers the ACTIVE bit after
the coming edge (``row_active``), and the E5 path combines it with the
ACTIVE write's row decode and data bit. No port cycle changes, so the
specification, the model and the bench stay as they are. The bench passes
every run at the unit and through the monitor, and the monitor's mutants
pass (``signoff run --only design,bench`` and ``--only mutants``).

``monitor-18`` took the new RTL from synthesis to the global route on 4
threads:

=================== ============ ============ ============
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ============
monitor-16 grt      -54.7        -490.0       -13.0 fast
monitor-18 cts      +1.4         0.0          -11.5 fast
monitor-18 grt      -47.9        -2,145.7     -11.7 fast
=================== ============ ============ ============

The row pick reads -43.6 ps, with a hold buffer of 154 ps on the held path's
compare that the latch flops share, and the worst paths are now the
heartbeat age clear from ``e3_path`` into the age counters of row 0
(-47.9 ps, launch 282.4 ps against capture 265.0 ps). TNS went up, almost
all of it on those age counters.

Route and sign-off of ``monitor-18``
------------------------------------

The detailed route took 3,548 s on 8 threads and left 2 violations, and the
final stage 101 s. ``signoff run signoff/plane_monitor.toml --record`` in
this checkout took 669 s::

  OPEN  slack        setup/func/SS -0.094196 ns, e3_path[6] to u_heartbeat.g_row[0].g_path[30].age[1] (234 endpoints); hold/func/FF -0.008327 ns (3 endpoints)
  OPEN  electrical   slew/func/SS 58 pins over; worst _39120_/A2 0.4224 ns, place2916/A 0.4224 ns
  FAIL  clocks       port_skew/func/SS/clk 0.047858 ns (at most 0.042); slew/func/TT 72.632 ps (at most 60), 12 of 3660 pins
  OPEN  routing      rules/Metal_Spacing/M4 and rules/Short/M4 at g_pair[1].u_counter.u_regfile (35.5, 22.9 to 26.7 um)
  FAIL  lvs          nothing fails under the pending row plane_monitor:lvs
  OPEN  ir           drop/VDD did not run: ['M5', 86.22, 34.538] lies on no wire of VDD
  PASS  lock, drc, macros, equiv, rtl, gatesim, bench, coverage, mutants, power, crossings and the rest

LVS passes, so its row is removed. The clock check fails again, so it has a
row of its own. The VDD point off the straps came from top-26's via stacks;
the table now comes from top-27's grid, which puts that stack at the strap's
centre (86.508 um), and a run of the ir check alone read 3.20% on VDD and
2.94% on VSS.

=================== ============ ============ ============ ===========
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)    Slew misses
=================== ============ ============ ============ ===========
monitor-16 final    -122.2       (not read)   -7.9 fast    156
monitor-18 grt      -47.9        -2,145.7     -11.7 fast   3
monitor-18 final    -94.2        -8,067.8     -13.9 fast   58
=================== ============ ============ ============ ===========

The two-cycle pick holds better than the single select but does not close:
the worst pick, from ``u_report.held_path[1]`` into ``row_latch[2]``, reads
-69.2 ps in the sign-off run against -122.2 ps for the single select. The
234 failing endpoints are spread over the heartbeat age clears (92), the
forwarding registers ``e4_window`` and ``e4_counter`` (86), the epoch ages
(19), the report word, the latch row pick and the ratio. The worst path is
electrical rather than deep::

  e3_path[6]/QN     (SDFHx1, 9 loads)   slew 251.7   164.1 ps
  _34777_/Y         (AND2x2)            slew 239.2   153.9 ps
  _38212_/Y         (AND3x1, 3 loads)   slew 388.2   202.0 ps
  place2917/Y       (BUFx2, 12 loads)                151.1 ps
  4 gates into u_heartbeat.g_row[0].g_path[30].age[1]/D            -94.2

The decode's three nets were already over the limit after the global
route's repair (365 ps) and rose to 422 ps on the last route. With cells
sized for their loads the same decode would take about half of its 870 ps,
so the cause is repair against the wires of the last route and not the
logic's depth. The next step is repair on the extracted wires of the
routed database (the post-route ECO stage).
