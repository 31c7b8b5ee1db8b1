The mask copies, the scan chain ends and the TIMEOUT clock gate
================================================================

The rebuild for the reset and MASK mends (``remap-17``, ``top-38``) lost
timing and clock figures that the layouts before them had met or listed.
Three causes were traced, none of them in the mends themselves, and every
level was built again with their fixes: ``remap-18``, ``monitor-20`` again
and ``top-39``.

Mask copies merged in synthesis
-------------------------------

The engine registers ``failed_mask`` at its south pins and loads one copy
beside each bank pair and one at the centre. The five copies are equal
registers with equal inputs, and Yosys merged them into one, so that
``pair_mask[3]`` alone remained in the netlist and its net crossed the whole
engine. On ``remap-17``'s final, the worst path left that register at
x = 172 um, went west to bank 0's logic at x = 51 um and came back to the
response queue at x = 179 um::

  place13032/Y (BUFx3_ASAP7_75t_SL)     59.9 fF  168.0 ps slew
  place13031/A                                  163.1 ps of wire
  _49414_/Y (OA33x2_ASAP7_75t_SL)       42.2 fF
  place10630/A                                  115.1 ps of wire
  slack                                        -239.1 ps

``remap-15``'s worst path started at the same register, so the merge is
older than the mends. Neither ``(* keep *)`` on
the registers nor on their cells stops it in this Yosys, so each copy is now
an instance of ``remap_mask_copy``, a module that carries
``(* keep_hierarchy *)``. Synthesis keeps the five instances apart (20
registers, against 4), and the placer puts each beside its loads: the pair
copies at x = 99, 114, 226 and 284 um and the centre copy at x = 163 um on
``remap-18``'s clock stage. The netlist's cell names inside the copies carry
the hierarchy, as ``g_pair_mask[0].u_copy/mask[2]$_SDFF_PN0_``.

The top's tick copies (``epoch_tick`` and ``heartbeat_tick``, one register a
monitor in the RTL) are merged the same way, into ``epoch_tick[0]`` and
``heartbeat_tick[0]``. They were not changed here. Each of the two drives
the four monitors' pins, and on ``top-39``'s final the worst setup from
either is +170.4 ps at SS (into ``u_monitor_3``) and the worst hold +10.6 ps
at FF, so the merge costs no timing at this placement.

Scan chain ends as port registers
---------------------------------

Sign-off counted 253 port registers in ``remap-17``, and the flow counted
238, because it left the scan ports out. The 15 others are the chains' first and
last registers: a chain's last register drives its ``scan_out`` port through
buffers alone, so it is a port register in the functional mode too. The
global route stage never balanced them, and on ``remap-17`` the ends of
chains 6 and 7 stood +49.1 and +60.0 ps from the register mean at SS, which
gave the 55.4 ps of port skew. The flow's port registers now include them,
and its counts equal sign-off's in both partitions of the handed-over build
(252 in ``remap-18``, 132 in the monitor). In ``top-39`` the flow counts 839
against sign-off's 838, one apart as on ``top-38``.

The new rule moved one chain end at ``remap-18``'s global route, and two
chain ends on bank 5's first lookup branch were left about 45 ps early, since
every leaf of that gated branch is early. The touch stage, which changes
only threshold voltages, now slows the clock buffers above such a register,
from its leaf up to its gate, to L and then to R, as long as no register
below the buffer comes more than 20 ps after the mean and setup and hold
there stay met or no worse. Tried on ``remap-18``'s global route database, it
brought both registers from -47.1 and -45.2 ps to -38.5 and -27.6 ps at SS.

On ``remap-18``'s detailed route that rule still left ``l1_sequence[17]``
at -45.2 ps, since the one swap to R that brought it within the limit took
the setup of its branch from -8.9 to -12.2 ps, with the block at -129.0 ps.
A later clock at a launching register is what such a swap makes, so the
branch's setup is now held to the block's worst and not to its own. The
touch log of the handed-over build::

  TOUCH clock buffer clkbuf_0_g_bank\[5\].u_bank.l1_clock to R (41 registers below):
    g_bank\[5\].u_bank.l1_sequence\[17\]$_DFF_P_ at -23.7 ps (slow) and -29.2 ps (fast)
  TOUCH 6 clock buffer swaps for early port registers

================================ ================ ================
``remap-18`` final report        old rule         new rule
================================ ================ ================
port registers from mean, SS     -45.2..+31.8     -23.9..+31.7
port registers from mean, FF     -34.5..+25.8     -29.3..+25.7
setup WNS / TNS, SS (ps)         -54.0 / -215.0   -54.0 / -210.0
hold WNS, FF (ps)                -6.5             -3.9
================================ ================ ================

Both columns are on the wires of the ten-round detailed route.

In the monitor the new port registers were already within 15 ps of the
mean. Its rebuild from the clock stage moved the same 25 port registers at
global route, and its detailed route database is byte for byte the one of
``monitor-20``. The monitor was then built once more from the RTL for the
hand-off, and its touch stage made no clock swap and the same 13 and 38
threshold-voltage swaps as before. Its whole sign-off run again reads
SIGNOFF OPEN on slack alone, with setup +3.2 ps and hold -4.0 ps.

The TIMEOUT register's clock gate
---------------------------------

The top holds the TIMEOUT register and its clock gate in the west region,
beside the decoder. The gate's pattern was written in a braced list, whose
parsing turns ``\[4\]`` into ``[4]``, a bracket expression in ``string
match``, so the pattern matched no instance and the gate stayed with the
other setting gates in the spine, at (373.5, 75.1) um, 411 um from its 16
registers. The tree builder then moved the gate beside its registers and hung
it on a copy of the spine's tap, ``clone_1_clock_tap_14``, at the end of
350 um of wire with three repair buffers::

  clock_trunk_4_9/Y                     267.97 ps
  max_length2354, wire2353, wire2352    406.87 ps
  clone_1_clock_tap_14/Y                488.60 ps
  u_registers.timeout[9]/CLK            569.59 ps (register mean 442.8 ps)

That one branch gave both of ``top-38``'s timing misses. The pattern is now
written with escaped backslashes, and the region procedure stops on any
pattern, of members or of exceptions, that matches no instance. On
``top-38``'s scan database it reports::

  ERROR: region west_test: pattern u_registers.gen_setting_gate[4].* matches no instance

for the old list and holds 17 cells (16 registers and the gate) for the new
one. No other clock gate of the top stood more than 30 um from its registers
after the clock stage, and no other cell of ``top-38`` is a clone.

A trial from ``top-38``'s scan database on ``remap-17``'s views (6 threads,
not landed) placed the gate in the west region, where it joined the north
gate tap of the decoder, and built no clone:

=================================== ================ ================
Global route stage report           ``top-38``       trial
=================================== ================ ================
setup WNS, slow (ps)                -61.0            -25.2
setup TNS, slow (ps)                -257.4           -200.1
port registers from the mean, slow  -43.3..+33.5     -17.6..+17.7
=================================== ================ ================

Its detailed route was stopped in its fourth round to free memory for the
engine's.

On ``top-39`` the gate stands at (13.4, 121.5) um among its 16 registers,
on a leaf of the decoder's tap (``clkbuf_2_0_0_clock_tap_15_net``), and its
final netlist holds no clone. On the final stage's extraction the
registers' clocks arrive at 436.9 to 437.4 ps at SS against a register mean
of 469.1 ps, within the port skew limit, where ``top-38``'s came 127 ps
after the mean.

Other changes
-------------

The engine's detailed route now goes on to the round numbered 20. After ten
rounds ``remap-18`` had 37 violations, 30 of them shorts between signal
wires and the M3 rails beside the pins of bank 1's SRAM (x 47 to 59 um, y 42
to 48 um), against ``remap-17``'s 13. The rounds went on from 37 to 31, 9
and then 3, and the last four rounds left 3 (3,583 s on 8 threads, against
2,728 s for ten rounds)::

  Short          _00905_ and VSS    (57.636, 43.723) um on M3
  Short          _00195_ and VSS    (57.420, 42.643) um on M3
  Metal Spacing  _01170_ and g_bank[1]'s SRAM   (58.979, 36.528) um on M4

Final setup moved from -54.0 to -53.9 ps.

The top's detailed route may now go on to the round numbered 20. ``top-38``
stopped at the round numbered 12 with one M3 spacing violation that its last
four rounds had left, at 18 s a round.

Builds
------

Every level was built again from the RTL of commit 77ed19f in an empty
build folder, at the pinned thread counts: ``remap-18`` (its detailed route
to the round numbered 20 in a build folder of its own, then taken into the
main one), the monitor, and ``top-39`` on their views. A first top on
``remap-18``'s ten-round views reached the same global route figures and was
stopped in its detailed route once the engine changed. Each level had a
whole sign-off run, and flat timing ran on the three final databases. The
engine's run was made a second time once its IR row was listed, and the
top's whole run, made in the meantime, read no finished run of the engine
in its levels item. A levels-only run afterwards (``signoff run
signoff/frr_top.toml --only levels``) reads both partitions' runs as OPEN.
The project's checks (``make targets``, ``xcheck``, ``scan-sim`` and
their bad inputs, and ``flat-timing-bad``) pass on these builds, and ``make handoff`` writes 59
files with its view and GDS checks passing.

=================================== ============= =========== ============
Sign-off figure                     remap-15t,    remap-17,   remap-18,
                                    top-36        top-38      top-39
=================================== ============= =========== ============
engine setup WNS, SS (ps)           -151.6        -239.1      -53.9
engine hold WNS, FF (ps)            -36.8         -35.6       -14.0
engine port skew, SS (ps)           35.8          55.4        29.2
engine router violations            91            13          3
engine VSS drop                     0.68%         0.94%       1.149%
top setup WNS, SS (ps)              -26.5         -71.1       -22.8
top hold WNS, FF (ps)               -24.6         -52.5       -12.9
top router violations               0             1           0
top port skew, SS (ps)              27.1          43.2        32.4
top slew pins over, SS              14            6           63
flat setup, slow, func (ps)         -151.6        -237.0      -53.9
flat hold, fast, func (ps)          -36.3         -52.5       -3.8
=================================== ============= =========== ============

The top's worst hold on ``top-36`` and ``top-39`` lies at the engine's
pins, whose checks carry the engine's own OCV since ``top-38``; apart from
them ``top-39``'s final stage reads -4.5 ps at FF.

Two figures got worse. The engine's VSS drop now misses its 1% at two
clock buffers of the register tree that abut at (102.49, 35.10) um, midway
between the VSS straps at x 97.5 and 107.5 um (8.04 mV), and the top has 63
pins over the slew limit at SS, the worst on a net that an INVx1 drives
90 um along the spine. No attempt on either has been made. The engine's
first sign-off run also stopped its IR check at a source on no wire: the
engine's core came out 0.86 um narrower from synthesis, so the straps
beside its banks moved, and the source tables were written again from
``top-39``'s grid (``make top-power-sources``); the monitor's and the top's
came out the same.
