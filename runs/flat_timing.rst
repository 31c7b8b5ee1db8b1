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
