Routing the top at 4:1
======================

No top had been routed at the 4:1 outline. ``top-30`` was placed at
582.12 x 145.53 um on views of placed partitions and given the clock trunk
(record: the top's clock trunk). Two runs followed, each in a build folder
of its own.

top-31: global and detailed route on placed views
-------------------------------------------------

``top-31`` took ``top-30``'s clock stage database through global route and
the first rounds of detailed routing on 6 threads. The global route had no
overflow after 14 extra rounds (M2 31.8% used, M4 24.8%, M3 16.9%) and took
1,143 s. Its hold figures mean little, because a placed partition's view
has no clock tree: the worst, -237.1 ps at the fast corner, is at the remap
engine's insert and lookup pins.

The detailed router's rounds on the top at this outline::

  [INFO DRT-0199]   Number of violations = 16304.    round 0, 13 min 35 s
  [INFO DRT-0199]   Number of violations = 4020.     round 1
  [INFO DRT-0199]   Number of violations = 3560.     round 2

It used 19 GB. It was stopped in its fourth round, so that ``top-32`` and
the remap engine's ECO had the memory, and wrote no violation report. The
flow's top now stops after the round numbered 4 (``FRR_DRT_END_ITER``), not
after the first, so that a whole sign-off run still fits behind it.

Cell density of the top's logic, read on ``top-32``'s clock stage database
in 5 um bins (cells over bin area, taps and fill left out), shows where the
router has least room: 56 of 801 occupied bins over 60%, 21 over 70% and 6
over 80%. The densest lie in the west region (x 20 to 35 um, y 92 to
122 um, 0.73 to 0.85), the centre box of the aggregator (x 82 to 142 um,
y 97 to 132 um, up to 1.01) and the spine at y 77.5 um between x 212 and
232 um (0.72 to 0.92). The target density of the top's placement is 0.55;
the boxes that ``regions.tcl`` holds the register groups in pack them
harder than that.

top-32: the top on routed partitions
------------------------------------

``top-32`` runs the top from its floorplan on the final views of
``monitor-20`` (with the touch stage) and on views of ``remap-15``'s
detailed route, extracted in a session of its own, while the engine's ECO
was still running. The ECO's route did not converge and the engine's final
stage now takes the detailed route (record: the remap engine's stray clock
sinks), so these are the engine's final views too.

==================================== ============ ============
Slow corner unless stated (ps)       clock stage  global route
==================================== ============ ============
setup WNS                            -138.8       -90.9
hold WNS, fast                       -87.3        -78.1
hold WNS, slow                       -55.8        -42.5
register latency, mean               456.0        493.1
port registers from the mean         -74.6..+9.5  -78.9..+22.9
port registers from the mean, fast   -32.4..+8.7  -38.6..+10.2
clock slew                           63.1         88.0
overflow                                          0
==================================== ============ ============

The worst hold paths enter at the top's lookup ports and run straight into
the remap engine's pins, whose nets the top holds untouched so that the
engine's pins stand on the port pins::

   298.2  298.2   clock network delay (propagated)
     0.0  298.2 v input external delay
     0.8  299.0 v lookup_data[25] (in)
          299.0   data arrival time
   196.2  196.2   clock network delay (propagated)
     8.0  204.2   clock uncertainty
          204.2 ^ u_remap/clk (remap_engine)
   173.0  377.1   library hold time
   -78.1          slack (VIOLATED)

The engine's capture registers sit about 86 ps after the top's register
mean at the fast corner (its clock pin at 196.2 ps plus its port registers'
mean of 186.8 ps, against 297.5 ps). The trunk hangs each partition on the
level at its pin and balances the top's taps to the partitions' mean
arrival, taken as the clock pin plus the slow view's
``min_clock_tree_path``: 228.5 ps in the engine and 232.0 ps in the monitor.
Those are the earliest registers. The port registers of the routed
partitions sit later, at 309.4 ps in the engine and 290.5 ps in the monitor
at the slow corner, so the partitions' ports come 58 to 81 ps after the
target there. The top's taps cannot follow them, since the latest of them
(536.8 ps) is already at the trunk's deepest level. The next change to the
trunk is to balance on the partitions' port registers at both corners,
which needs the partition pins hung one level higher or more stages above
the top's taps.

Detailed route, final and sign-off of top-32
--------------------------------------------

On 6 threads the five rounds of detailed routing took 2,563 s::

  [INFO DRT-0199]   Number of violations = 16474.    round 0
  [INFO DRT-0199]   Number of violations = 4124.     round 2
  [INFO DRT-0199]   Number of violations = 3413.     round 3
  [INFO DRT-0199]   Number of violations = 278.      round 4

Of the 278 left, 255 lie in x 230 to 250 um, y 70 to 80 um: the spine,
where the configuration registers and the read return stage are held in a
box between the partitions' port rows, and where the density map above has
bins at 0.72 to 0.92. 133 are end-of-line keep-outs and 75 shorts.

The final stage read -95.2 ps of setup and -88.3 ps (fast) and -58.6 ps
(slow) of hold. The whole sign-off run was made on ``top-32`` in a checkout
of its own whose build folder held ``top-32`` and the partitions' views
(``signoff run signoff/frr_top.toml -j 4 --record``, DRC alone 3,899 s)::

  SIGNOFF FAIL frr_top (not signed off): 12 passed; failed: gatesim, equiv,
  rtl, structure, crossings, power, parasitics, goals; open: routing, ir,
  drc, lvs, slack, clocks, electrical, levels

=================================== ================== ==================
Sign-off figure                     top-25             top-32
=================================== ================== ==================
die (um)                            522.5 x 164.7      582.12 x 145.53
die area (um2)                      86,714             84,716
setup WNS, SS (ps)                  -122.7             -76.0
hold WNS, SS / FF (ps)              -58.0 / -53.2      -71.4 / -96.7
port skew, SS / TT / FF (ps)        136 / 120 / 111    79.6 / 59.5 / 48.5
clock slew, TT (ps)                 n.r.               76.6 (2 pins)
pins over the slew limit, SS        97                 51
router violations                   3,325              278
LVS shorts                          185                24
DRC rules beyond a stock block's    12 (181 windows)   5 (16 markers)
static drop, VDD / VSS              3.15% / 3.68%      not run
=================================== ================== ==================

The project's own targets pass on the routed ``top-32`` with the final
partitions: utilization 53.0% in both partitions, channels of 5.964 and
6.012 um with no cells, the outline at 4.000:1 and 84,716 um2, every pin
on its side and in order, and SLVT at 18.8%, 8.1% and 9.7% of cells. The
die-area goal is met. M6.W.2 at the grid's via stacks, 206 markers on
``top-25``, no longer appears, and every DRC marker left lies at the
router's violations in the spine.

Seven checks could not run. The trunk named each net after the buffer that
drives it (``clock_tap_0`` drove the net ``clock_tap_0``), and Yosys
refused the netlist::

  ERROR: Cannot add cell `\clock_tap_0' because a signal with the same
  name was already created

so equiv, rtl, structure, crossings, power, gatesim and ir stopped, and the
54 nets of the trunk read no parasitics. Flat timing stopped on the same
nets (54 partially annotated drivers). ``clock_trunk.tcl`` now names each
net ``NAME_net``. The levels check found the monitor's own run OPEN and no
run of the engine's yet, since the top's run began before the engine's had
written its report.

top-33: the trunk's nets named apart
------------------------------------

``top-33`` is ``make frr_top-final`` in the main build folder with the
trunk's nets named ``NAME_net``. The first attempt stopped at the clock
stage, because the list of nets handed to the tree builder still used the
buffers' names::

  [ERROR CTS-0056] Error when finding -clk_nets in DB.

and the list now takes each net's own name. The second ran through five
rounds of detailed routing (16,474 violations after the first, 278 after
the last, 2,227 s on 8 threads) and its final stage read -95.9 ps of setup
and -97.8 ps (fast) and -69.3 ps (slow) of hold. With the trunk's wires
now extracted, the top's registers sit at 449.2 ps at the slow corner
(288.7 ps on ``top-32``, whose trunk had no parasitics).

Four of the checks that stopped on ``top-32`` were run on it alone
(``signoff run signoff/frr_top.toml --only parasitics,structure,crossings,ir
--out build/signoff_top33 -j 6``, 414 s): parasitics, structure and
crossings pass, and the top's static drop is 1.03% on VDD and 1.25% on VSS
against its 2% share (3.15% and 3.68% on ``top-25``), worst over
``u_monitor_2`` and ``u_monitor_0``. Their pending rows are gone. equiv, rtl, power, gatesim and the rest of
a whole run have not been run on ``top-33``.

Flat timing on ``top-33`` with the final ``monitor-20`` and ``remap-15``
(``make -j4 flat-timing``), the first on the 4:1 levels:

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -166.6       -102,821.6   -26.2        -340.0
slow, shift   +3,970.2     0.0          -31.1        -435.4
fast, func    +3.7         0.0          -72.1        -7,088.6
fast, shift   +4,129.9     0.0          -73.3        -4,855.7
============= ============ ============ ============ ============

The worst setup path is the remap engine's own (-166.6 ps alone too). On
paths through the partitions' pins the worst are -41.6 ps of setup at
``u_remap`` and -23.5 ps at ``u_monitor_3`` (slow, func), and -72.1 ps of
hold at ``u_remap`` and -12.9 ps at ``u_monitor_1`` (fast, func). The
hold at the engine's pins is the trunk's balance above.
