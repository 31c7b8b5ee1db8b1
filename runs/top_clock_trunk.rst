The top's clock trunk
=====================

The tree builder clocked the top's registers of ``top-25`` at 700 to 950 ps
at the slow corner, behind a chain of 17 delay buffers, and its port
registers 136 ps from the mean (record: balancing the top's clock against
the partitions). ``flow/frr_top/clock_trunk.tcl`` now builds the trunk of
the plan in its place, from the clock stage, when ``FRR_CLOCK_TRUNK_TCL`` is
set (``flow/frr_top/config.mk`` sets it):

* a binary tree of equal BUFx12 stages from the ``clk`` pin down to the spine
  and along it, five levels on this die, with the second level's nodes at the
  four monitors' clock pins,
* a tap of its own (BUFx24) for each partition clock pin at the level of its
  pin,
* one tap for each column, strip (skid strip, spine, north row) and kind
  (ungated registers or clock gates) of the top's own sinks, with the tree
  builder's trees below the taps only (``clock_tree_synthesis -clk_nets``),
* each register tap hung on the trunk node, within half a monitor pitch
  across, that brings its registers nearest the partitions' mean register
  arrival (clock pin plus the view's ``min_clock_tree_path``), in two passes,
  and hung again once on the first global route's wires.

Trials
------

Both trials ran the clock and global route stages on the placed top of
``top-29`` (576.72 x 144.18 um) in a build folder of their own, on 2 threads,
against the stock tree on the same database with its repair left out. Trial
A used ``top-29``'s own views of placed partitions, which have no clock tree
(``min_clock_tree_path`` 0 and 420 fF and 864 fF at the clock pins). Trial B
used views of routed partitions (150.6 ps of insertion in the monitor and
181.0 ps in the engine at the slow corner, 2.3 fF at the pins). Port
registers are read against the mean register arrival of the whole unit, each
partition weighted by its register count, by a session script that was not
kept.

=============================================== ============ ============ ============ ============
Clock stage, slow corner unless stated (ps)     A stock      A trunk      B stock      B trunk
=============================================== ============ ============ ============ ============
monitor clock pins                              1,460-1,861  397-408      419-446      234-264
remap engine clock pin                          1,542        588          367          256
top registers, mean (range)                     2,226        434          697          415
                                                (761-2,325)  (350-458)    (638-771)    (354-445)
top port registers from the unit's mean         -508..+542   -83..-7      +48..+175    -49..+7
the same at the fast corner                     -500..+131   -74..-34     +13..+101    -19..+9
clock slew at register pins                     94           46           94           46
setup WNS                                       -1,443       -62          -166         -75
hold WNS (fast)                                 -1,041       -210         -100         -40
=============================================== ============ ============ ============ ============

The stock columns are before repair, since the stock stage was still in
hold repair (-1.6 ns on 6,496 endpoints) after 26 minutes and was stopped.
The trunk columns are after the stage's repair. On the trunk no chain of
delay buffers remains. In trial B the trunk meets the 42 ps port window at
the fast corner and misses it by 7 ps at the slow one. The early end is
taps with one to four sinks, which come 40 to 60 ps ahead even on the
deepest level. Merging them into large taps took the slew to 202 ps, a
smaller tap buffer changed nothing, and no buffer of a large tap's tree lay
within 30 um to hang them on; all three were taken out again.

After the first global route the balance does not hold:

=============================================== ============ ============
First global route, trunk (ps)                  A            B
=============================================== ============ ============
top registers, mean (range)                     464          509
                                                (375-502)    (366-587)
port registers from the top's own mean, slow    -89..+25     -120..+61
the same, fast                                  -48..+19     -73..+40
clock slew at register pins, slow               54.0         70.6
setup WNS                                       -148         -191
hold WNS (fast)                                 -226         -124
overflow                                        0            0
=============================================== ============ ============

The taps are placed on the tree builder's wire estimate, and the one re-hang
on routed wires, with the whole route and the repair after it, widened the
spread. The worst setup path is ``u_decoder.op_register`` to
``u_registers.return_data`` in both trials; the worst hold in trial B is at
``config_data`` into the decoder. The trunk routes on the flow's clock layers
(M4 to M7), not on M6 and M7 alone, because no per-net layer range was found
for the global router.

Not done: no detailed route, sign-off or flat timing ran on a trunk, and no
top has been routed at the present outline. The balance on routed wires is
the next step.

Balancing the trunk on the partitions' registers (top-34, top-35)
-----------------------------------------------------------------

Cause. Up to ``top-33`` the trunk hung the top's taps so that their
registers met each partition's clock pin plus its slow model's
``min_clock_tree_path``, the latency of the partition's earliest register.
A partition's registers stand later than that on average: on the final
views, 25.5 ps later in the monitor (257.5 against 232.0 ps at the slow
corner) and 64.3 ps in the engine (292.8 against 228.5 ps). Both levels'
port budgets count from the register mean, so on ``top-33`` the engine's
registers came about 86 ps after the top's mean at the fast corner and hold
at its lookup pins, which the top's input ports feed straight, missed by
97.8 ps (final). The trunk could not bring the top later: its deepest level
gave 330 ps at the slow corner (``top-33``, extracted) and the taps' own
trees 30 to 180 ps, against about 290 ps at the partitions' pins plus 260
to 290 ps inside them.

Changes, in ``clock_trunk.tcl`` and the top's route settings:

* Each partition's views stage writes, beside its timing models, the mean
  clock latency of all its registers and of its port registers at the slow
  and the fast corner (``LEVEL_slow.clock``, ``LEVEL_fast.clock``,
  ``views.tcl``). The top's clock stages read them and list them as inputs.
* The partitions' taps hang on the highest trunk level at which every
  partition pin has a node within one pin pitch: level 1, about 74 um from
  each monitor's pin and 26 um from the engine's, against level 2 before.
* Below the deepest branching level the trunk goes on as up to ten
  unbranched stages of its buffer beside each node, so that the top's taps
  can hang as deep as the partitions' trees; stages that no tap takes are
  removed.

``top-34`` balanced the top's taps to the mean of the partitions' port
registers at the slow corner. ``top-35`` balances them to the mean of the
partitions' registers, since both levels' budgets count from it, at both
corners at once (each tap takes the node whose larger miss of the two
corners is least), and gives each partition pin two stages of the trunk's
buffer in series beside its tap, so that the monitors, whose registers sit
about 33 ps earlier in their tree than the engine's at both corners, can
hang one or two stages lower than the engine. Both ran from ``top-33``'s
placement in the main build folder (``top-35``'s clock and global route
stages in a build folder of their own, then copied in).

=============================================== ============ ============ ============
Global route stage, extracted on its wires (ps) top-32       top-34       top-35
=============================================== ============ ============ ============
setup WNS, slow                                 -90.9        -91.8        -82.7
hold WNS, fast                                  -78.1        -48.3        -19.4
hold WNS, slow                                  -42.5        -9.3         -12.9
top registers, mean, slow                       493.1        515.0        536.8
top registers, mean, fast                                    310.0        324.3
port registers from the mean, slow              -78.9..+22.9 -19.5..+20.4 -11.0..+33.2
port registers from the mean, fast              -38.6..+10.2 -13.2..+17.1 -7.4..+28.0
clock slew at register pins, slow               88.0         88.1         76.4
overflow                                        0            0            0
=============================================== ============ ============ ============

On ``top-34`` the worst hold was the engine's lookup pins fed straight from
the input ports (-48.1 ps at ``lookup_data[25]``, fast): read on its global
route, the engine's registers came at about 348 ps at the fast corner (pin
152.4 ps plus the engine's mean of 195.5 ps) and the monitors' at about
314 ps, while the top's mean was 310.0 ps. Balanced on the slow corner
alone and on port registers, the trunk left the engine late at the fast
one. ``top-34`` was stopped in its detailed route after three rounds
(16,652, 4,174 and 3,681 violations) once ``top-35``'s global route was
better on every figure but slow hold. On ``top-35`` the re-hang on the
routed wires put monitors 0 and 1 one stage and monitors 2 and 3 two stages
below level 1 and the engine on level 1 itself; the worst hold left at the
global route is ``config_data`` into the decoder's slots (-10.2 ps fast, as
a probe read it), and the worst setup ``config_valid`` into
``u_decoder.remaining`` (-86.9 ps), inside the top.

``top-35`` then took 13 rounds of detailed routing on 10 threads
(2,918 s), which the top's route settings now allow, and stopped with 3
violations::

  16,580  4,181  3,487  449  95  75  73  73  ...  8  8  3  3

With the trunk's taps where this balance put them, the router cleared the
spine, where ``top-32`` and ``top-33`` had stopped at 278 after five rounds.
The final stage read, on extracted wires:

=============================================== ============ ============
Final stage (ps)                                top-33       top-35
=============================================== ============ ============
setup WNS, slow                                 -95.9        -75.2
hold WNS, fast                                  -97.8        -26.5
hold WNS, slow                                  -69.3        -8.0
top registers, mean, slow / fast                             489.1 / 294.3
port registers from the mean, slow                           -16.4..+33.1
port registers from the mean, fast                           -11.1..+26.4
clock slew at register pins, slow                            61.2
=============================================== ============ ============

Flat timing across the levels (``make -j4 flat-timing``, 213 s, top-35
with monitor-20 and remap-15), worst slack in ps:

=================== ============ ============ ============ ============
                    setup, slow  hold, slow   setup, fast  hold, fast
=================== ============ ============ ============ ============
func, top-33        -166.6       -26.2        +3.7         -72.1
func, top-35        -166.6       -18.2        +32.0        -36.3
shift, top-33       +3,970.2     -31.1        +4,129.9     -73.3
shift, top-35       +4,019.2     +31.8        +4,148.6     -23.4
=================== ============ ============ ============ ============

On ``top-35`` the worst setup and the worst hold of the functional mode at
both corners lie inside the remap engine (its own misses, record: the remap
engine's stray clock sinks); through the partitions' pins every slack is met
at the monitors, and the engine's pins read -61.5 ps setup (slow) and
-30.2 ps hold (fast). The shift mode's fast hold is ``lookup_data[25]``
into the engine's pin.

Whole sign-off run of ``top-35`` (``signoff run signoff/frr_top.toml -j 4
--record`` in the main checkout, 4,661 s, DRC alone 4,656 s on 177 of 885
windows)::

  SIGNOFF FAIL frr_top (not signed off): 18 passed; failed: gatesim, equiv,
  rtl, power, drc, clocks; open: routing, lvs, slack, electrical, levels

The six failed checks passed every item of the design and failed only on
pending rows left from ``top-32``, which are now removed.

=================================== ====================== ======================
Sign-off figure                     top-32                 top-35
=================================== ====================== ======================
setup WNS, SS (ps)                  -76.0                  -81.4
hold WNS, SS / TT / FF (ps)         -71.4 / n.r. / -96.7   -7.7 / -9.4 / -27.3
port skew, SS / TT / FF (ps)        79.6 / 59.5 / 48.5     32.0 / 29.1 / 27.5
clock slew, TT (ps)                 76.6 (2 pins)          56.0
pins over the slew limit, SS        51                     49
router violations                   278                    3
LVS shorts                          24                     1
DRC rules beyond a stock block's    5 (16 markers)         none
static drop, VDD / VSS              not run                1.03% / 1.25%
power, TT, workload (mW)            not run                260.2
=================================== ====================== ======================

(n.r.: not read for that run.) The worst setup is ``config_valid`` into
``u_decoder.remaining[12]`` (65 endpoints at SS), inside the top; the worst
hold at SS and TT is ``config_data[28]`` into the decoder's slot registers,
and at FF ``lookup_data[25]`` straight into the engine's pin (75
endpoints), on nets that the top holds free of cells from port to pin.
Setup in the shift mode and at TT and FF is met. The electrical check also
fails on 168 lookup, insert and response ports that reach the engine's pins
with no buffer, by the same rule of the top's placement; ``top-32``'s run
failed that item too, which its pending row did not say.

Not done: the hold left at the engine's pins at FF (-27.3 ps) and in the
flat run (-30.2 ps) says the trunk still brings the top's registers early
against the engine's at the fast corner; the trunk balances the larger of
the two corners' misses, and the monitors and the engine differ by 35 ps
in their own trees. No ECO ran on the top.

Stray clock sinks at the top (top-37, trial)
--------------------------------------------

``top-36`` failed clock slew at TT (81.7 ps against 60 ps) at five
registers of one gated mirror word, whose tree-builder leaf drove registers
up to 56 um away. The partitions already give such sinks a leaf of their
own (record: the remap engine's stray clock sinks). ``top-37`` took
``top-36``'s placement and ran the clock and global route stages again with
that repair at the top (``FRR_LEAF_REACH`` 32 um, at most 16 sinks to a new
leaf), in a build folder of its own on 3 threads. It was not routed further
and is not landed.

The clock stage found 108 sinks beyond 32 um of their buffers and put them
on 47 new leaves, nearly all below the aggregator's word and path clock
gates::

  CTS 108 clock sinks beyond 32.0 um of their buffers, on 47 new leaves

========================================= ================ ================
Global route stage report                 top-36           top-37
========================================= ================ ================
clock slew, worst register pin, SS (ps)   95.8             50.4
setup WNS, SS (ps)                        -26.0            -37.6
setup TNS, SS (ps)                        -166.9           -817.4
hold WNS, FF (ps)                         -27.0            -10.0
register clock mean, SS / FF (ps)         552.5 / 331.1    574.9 / 351.1
port registers from the mean, SS (ps)     -29.5 to +13.6   -30.8 to +20.8
pins over the slew limit, SS              5                10
========================================= ================ ================

The repair does what it is for: the worst clock slew halves. The register
mean, 2.3 ps apart from ``top-36``'s at the clock stage (521.6 against
519.3 ps at SS), came out about 20 ps later at both corners after the global
route, where the trunk's second pass hangs the top's register groups again
from the routed wires. Which change moved it was not traced. The hold at
the engine's lookup pins gains from the later mean, and the worst setup
path, ``config_data[0]`` into ``u_decoder.config_ready``, loses. Its input
delay is counted from the mean arrival, and its capture clock path read
68.5 ps before that reference on ``top-37`` against 52.4 ps on ``top-36``
(488.6 against 541.0 ps), so the register's clock gained about 16 ps less
than the mean did.

Most of that gap is the derate, not the tree. The capture clock is read
early with the 5% derate on about 500 ps of clock path, while the reference
is the late mean. On ``top-36``'s final database the register's own late
arrival at SS is 516.2 ps against a register mean of 519.0 ps, so a clock
move toward the mean would gain it about 3 ps, not the 26.5 ps that it
misses by.

For the next top the leaf repair goes into the top's clock stage, with the
register mean held where ``top-36`` had it.
