The monitor's last violations
=============================

``monitor-20``'s whole sign-off run left setup 0.3 ps short at one endpoint
(``u_forward.earlier_hit`` to ``e4_window[55]``) and hold 6.1 ps short at
the fast corner on 13 input ports into ``u_config`` (record: macro straps
and port registers at the register mean). Three attempts on that hold were
made before: the ECO's hold margin at 10 ps and at 25 ps, and delay cells at
the D pins of input port registers.

Setup at those registers
------------------------

A session script (not kept) timed ``monitor-20``'s final database on the
sign-off run's own parasitics at the slow corner. ``u_config.address_q[4]``,
the worst hold endpoint, had 42.1 ps of setup slack, and the ECO's rule for
one more delay cell asked for the margin and 40 ps (45 ps), though such a
cell took 31 ps on ``monitor-19``. Its hold path at the fast corner::

  config_address[4] (in)  hold3454 (HB4xp67)  input308 (BUFx2, L)  port_hold7124 (HB1xp67)  D
  clock of the register   clkbuf_leaf_7_clk_regs, 51.8 ps for its stage, 211.4 ps at the pin
  launch reference        153.4 ps

monitor-21: the cost of each cell measured
------------------------------------------

The ECO's rule was changed to ask, before each cell after the first, for
the margin, what the last cell took and 5 ps. ``monitor-21`` ran the ECO
again on ``monitor-20``'s detailed route (1,947 s on 6 threads) and its
final:

====================================== ============= =============
Final stage report                     monitor-20    monitor-21
====================================== ============= =============
delay cells at input port registers    40            42
setup WNS (slow)                       -0.3          -8.1
hold WNS (fast)                        -7.0          -7.3
====================================== ============= =============

Two more cells went in, and the ECO's whole route again moved the worst
setup endpoint (to ``e4_counter[54]`` into ``u_ratio.send_sum[10]``). The
rule was taken back out and ``monitor-20``'s ECO and final databases were
put back.

The touch stage, first form: keep every wire
--------------------------------------------

A stage after the ECO (``make LEVEL-touch``) repaired the endpoints under
the margin on the ECO's extracted wires (4 cells to a faster threshold
voltage, one pin swap, 3 delay cells at input ports; 24 nets changed), took
the wires off the changed nets only and ran the detailed router. The router
stopped with ``checkConnectivity break`` on hundreds of nets that had not
changed (``u_report.latch_next[*]``, clock nets, ``config_wdata[28]``) and a
segmentation fault. The form was dropped.

The touch stage: threshold voltage alone
----------------------------------------

The platform's R, L and SL views of a cell differ only in their implant
layers (a session script compared all 212 cells of the three LEF files), so
a swap keeps every wire. ``flow/scripts/eco_touch.tcl`` now only swaps:
cells on setup paths under the margin to SL, unless the hold through them
falls under the hold margin, and cells between an input port and its first
register that are short of hold to R, while that register's setup keeps the
margin. Nothing is placed or routed again, and the final stage takes this
stage's database.

On ``monitor-20``'s ECO database (72 s): 13 cells to SL, 38 cells to R.

====================================== ============= =============
Final stage report                     monitor-20    touch stage
====================================== ============= =============
setup WNS / TNS (slow)                 -0.3 / -0.3   +3.2 / 0.0
hold WNS / TNS (fast)                  -7.0 / -56.1  -4.9 / -27.3
SLVT share of cells                    8.1%          8.1%
====================================== ============= =============

The first whole sign-off run on it (``SIGNOFF FAIL``: routing, drc and lvs
failed, slack open) found 8,293 Min_Area markers on M2, 2,922 corner
spacing markers on M3 and 8 wires of the database missing from the GDS,
with the note that no wire had a patch. The stage had extracted in its own
session before it wrote its database, and extraction drops the router's
patches. The extraction now runs in a session of its own
(``eco_touch_extract.tcl``), which writes the SPEF and no database.

After it, ``u_config.address_q[4]`` stands at -4.9 ps of hold with 33.7 ps of
setup; every cell on its input path is R already, and one more HB1xp67
(31 ps) would leave less than the 5 ps margin. A delay cell there needs a
route, which only the ECO's whole route gives.

Whole sign-off run
------------------

``signoff run signoff/plane_monitor.toml -j 6 --record`` on that database
(recorded in ``runs/signoff.csv``)::

  SIGNOFF OPEN plane_monitor (not signed off): 26 passed; open: slack
  fail hold/func/FF: -0.004016 ns (at least 0), config_address[4] to u_config.address_q[4]$_DFF_P_/D;
    7 of 7671 endpoints miss, by 0.02126 ns in all

Setup passes at every corner (+3.2 ps at SS); hold at FF went from -6.1 ps
on 13 endpoints to -4.0 ps on 7; routing, DRC, LVS and IR pass.
