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
