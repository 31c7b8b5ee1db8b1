Flat timing across the levels
=============================

``make -j4 flat-timing`` runs ``flow/scripts/flat_timing.tcl`` in four timer
sessions, slow and fast corner each in the functional and the shift mode,
with the top's SDC and budgets. It links the top's final netlist of
``top-25`` with the final netlists of ``monitor-13`` (all four instances) and
``remap-10``, and annotates each instance with its own extracted SPEF by
``read_spef -path``. These are the databases inside ``top-25``'s layout.

The first session stopped in the annotation check::

  Error: flat_timing.tcl, 193 invalid command name "NULL"

The clock trees' dummy loads (``clkload*``) have no net on their outputs, and
the check asked each unannotated driver's net for its loads. A driver with
no net now counts as a driver without load. The bad-input cases
(``make flat-timing-bad``) still stop on a missing SPEF and on the monitor's
parasitics given to the remap engine.

Results, from ``build/flat/CORNER/MODE_summary.txt``:

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -151.0       -72,675.3    -148.1       -11,102.0
slow, shift   +4,090.8     0.0          -65.9        -1,349.3
fast, func    +132.3       0.0          -96.9        -12,482.0
fast, shift   +4,236.6     0.0          -77.9        -1,666.8
============= ============ ============ ============ ============

Every driver with a load is annotated (2,295 drivers without load are not,
clock tree dummy loads and unused SRAM outputs). ``check_setup`` lists
``rst_n`` without an input delay and the first stage of the reset
synchronizer as unconstrained, which is the reset crossing; in the shift
mode 27,404 functional endpoints are unconstrained, since shift times only
the chains.

Worst paths in the functional mode::

  -151.0  gen_plane[3].u_config_port.config_write  ->  u_monitor_3/u_config.write_q   (slow, setup)
  -124.1  u_monitor_N/e4_counter[12]  ->  u_monitor_N/u_ratio.scaled_sends[17]      (slow, setup, each monitor)
  -148.1  config_data[16]  ->  u_decoder.gen_slot[3].stored_data[16]                 (slow, hold)
   -96.9  event3_valid  ->  gen_plane[3].u_skid.in_ready                             (fast, hold)

Worst slack of the paths through each partition's pins (slow, func):

============ ============ ============
Instance     Setup (ps)   Hold (ps)
============ ============ ============
u_monitor_0  +27.6        -23.6
u_monitor_1  +193.2       -23.6
u_monitor_2  -50.5        +106.2
u_monitor_3  -151.0       +37.3
u_remap      -109.7       +61.2
============ ============ ============

So flat timing does not close with the budgets. Inside the monitor it
repeats the partition's own miss of ``monitor-13`` (the E4 to E5 sums and
multiply, since split over three stages in the RTL). Across the boundary,
the configuration bus to the far monitor misses by 151 ps, where the top's
final stage on the monitor's views read 100.9 ps for the same path: the
top's wire to the east end already takes more than the budget leaves it.
The other 50 ps lie on the monitor's side of the pin, which its view gives
as one setup arc; that difference has not been taken apart yet. Hold misses at the slow corner at the configuration and event
ports repeat the top's clock balance between corners (earlier in this
record). Each session took four to six minutes and under 3 GB.

Run on ``top-26``
-----------------

``make -j4 flat-timing`` on ``top-26``'s final netlist and SPEF, with
``monitor-16`` in all four monitor instances and ``remap-10`` (232 s a
session, 2.6 GB). ``top-26`` has the partition clock delay of the global
route stage (record: balancing the top's clock against the partitions) and
two rounds of detailed routing (2,953 router violations left). Its final
stage read -226.4 ps of setup and -30.1 ps of hold on the views.

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -226.4       -60,127.4    -6.0         -46.1
slow, shift   +3,968.7     0.0          -2.7         -3.6
fast, func    +28.7        0.0          -30.1        -1,750.1
fast, shift   +4,150.8     0.0          -18.2        -195.3
============= ============ ============ ============ ============

Worst slack of the paths through each partition's pins (slow, func), with
``top-25``'s for comparison:

============ ============ ============ ============ ============
Instance     top-25 setup top-26 setup top-25 hold  top-26 hold
============ ============ ============ ============ ============
u_monitor_0  +27.6        -110.3       -23.6        +54.9
u_monitor_1  +193.2       +8.9         -23.6        +3.8
u_monitor_2  -50.5        -76.2        +106.2       +52.7
u_monitor_3  -151.0       -108.3       +37.3        +20.7
u_remap      -109.7       -118.2       +61.2        0.0
============ ============ ============ ============ ============

Hold across the levels fell from -148.1 to -6.0 ps at the slow corner and
from -96.9 to -30.1 ps at the fast one, and the shift mode's from -77.9 to
-18.2 ps. Setup through the far monitor improved by 43 ps, while the paths
that leave the partitions toward the top lost the slack that the late top
registers had given them. The worst setup path is inside the top, the same
one as at its final stage (hold buffers and a slew on
``u_registers.epoch_period[21]``). The paths through the partitions' pins at
-76 to -118 ps have not been read one by one yet.

Run on ``top-27``
-----------------

``make -j2 flat-timing`` on ``top-27``'s final netlist and SPEF, with
``monitor-18`` in all four monitor instances and ``remap-11`` (295 to 382 s a
session, 2.9 GB). ``top-27`` has the read return stage, the design-wide
transition limit and the clock step that corrects every delay chain of the
tree (record: balancing the top's clock against the partitions). Its final
stage read -235.6 ps of setup and -85.4 ps of hold on the views.

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -235.6       -65,478.3    -45.9        -102.1
slow, shift   +3,996.2     0.0          -37.8        -191.1
fast, func    +25.8        0.0          -37.6        -1,428.4
fast, shift   +4,187.1     0.0          -59.7        -1,431.0
============= ============ ============ ============ ============

Worst slack of the paths through each partition's pins (slow, func):

============ ============ ============ ============ ============
Instance     top-26 setup top-27 setup top-26 hold  top-27 hold
============ ============ ============ ============ ============
u_monitor_0  -110.3       -22.1        +54.9        -5.7
u_monitor_1  +8.9         +58.9        +3.8         +36.8
u_monitor_2  -76.2        +35.7        +52.7        +41.4
u_monitor_3  -108.3       +7.0         +20.7        +33.7
u_remap      -118.2       -82.9        0.0          -2.5
============ ============ ============ ============ ============

The paths through the partitions' pins gained 35 to 115 ps of setup, and
three monitors now meet setup across the boundary. The read data path into
the decoder is gone from the list, since the return is registered in the
spine. The worst boundary path now runs from ``lookup_data`` into the remap
engine's L0 registers, and carries three delay cells (358 ps): two at the
top from its clock stage and one inside the engine. The worst setup path of
all is inside the top, the same as at its final stage. Hold got worse:
-45.9 ps at the slow corner against -6.0 ps (from a skid buffer's
``out_valid`` into the monitor 0 configuration port, inside the top), and
-59.7 ps in shift at the fast corner, from ``response_ready`` into the remap
engine's response queue.

Run on ``top-36``
-----------------

``make flat-timing`` (610 s for the four sessions in all) on ``top-36``'s
final netlist and SPEF, with ``monitor-20`` in all four monitor instances
and ``remap-15t``, whose final took threshold-voltage swaps on its detailed
route (records: the top's input port paths, the remap engine's repair after
routing). ``top-35`` had the same monitor and ``remap-15``.

============= ============ ============ ============ ============
Corner, mode  Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
============= ============ ============ ============ ============
slow, func    -151.6       -38,410.7    -18.2        -34.3
slow, shift   +4,081.5     0.0          +13.6        0.0
fast, func    +61.2        0.0          -36.3        -3,102.5
fast, shift   +4,229.4     0.0          -22.4        -518.5
============= ============ ============ ============ ============

Worst slack of the paths through each partition's pins:

============ ============ ============ ============ ============
Instance     Setup, slow  Hold, slow   Setup, fast  Hold, fast
============ ============ ============ ============ ============
u_monitor_0  +23.8        +51.1        +325.4       +10.4
u_monitor_1  +92.7        +120.6       +412.3       +30.6
u_monitor_2  +119.2       +85.6        +407.9       +30.1
u_monitor_3  +43.1        +102.6       +322.0       +19.2
u_remap      -12.7        +27.9        +206.8       -31.3
============ ============ ============ ============ ============

The worst setup and hold paths are inside the remap engine and repeat its
own sign-off run (``pair_mask[3][2]`` into the response queue, and
``g_bank[2].u_bank.buffer_word[5]`` into its SRAM at the fast corner).
Across the boundary the engine's pins read -12.7 ps of setup (the top's
reset synchronizer into the engine's reset register; -61.5 ps on
``top-35``) and -31.3 ps of hold at the fast corner (``lookup_data[20]``
into the engine's L0 register, whose net the top holds free of cells). Every
path through the monitors' pins meets both checks at both corners.
