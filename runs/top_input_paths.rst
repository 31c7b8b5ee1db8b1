The top's input port paths
==========================

``top-35``'s whole sign-off run missed setup by 81.4 ps and hold by 7.7 ps
(SS) and 27.3 ps (FF). A session script (``report_checks`` on the final
database and SPEF, not kept) listed every endpoint under zero: all but a
few setup endpoints and all hold endpoints start at an input port of the
control complex (``config_valid``, ``config_data``) or of the transport
engine (``lookup_data``, ``insert_data``).

The decoder's timeout counter
-----------------------------

The worst setup path runs from ``config_valid`` at the west edge into
``u_decoder.remaining[12]``, the decoder's word time-out counter, which loads
the TIMEOUT register whenever a word is accepted::

  input51    BUFx12f  15.6, 126.9 um
  _36545_    BUFx6f   38.7, 136.9 um
  load_slew784        75.1, 131.5 um
  rebuffer2145        214.0, 127.4 um   108.0 ps
  _36558_    NOR2x2   213.6, 127.2 um   (its other input from u_registers.timeout)
  wire463    BUFx12f  168.8, 129.1 um
  _36559_    AO21x1    38.0, 132.0 um
  u_decoder.remaining[12]  35.3, 132.0 um            slack -75.2 ps

The TIMEOUT register is one of the configuration registers, which
``flow/frr_top/regions.tcl`` holds in the middle of the spine, and the
placer put the counter's load select beside it, 175 um east of the decoder.
The register and its clock gate now stand with the decoder in the west
region. Its read-back still crosses to the spine, from one register to the
next.

Hold cells on shared nets
-------------------------

The setup paths from ``config_data`` into the decoder's operation slots
(``stored_target``, ``stored_data``, -28.7 ps) ran through a hold cell that
drives six registers::

  config_data[16] (in)  input26 (BUFx12f)  rebuffer2209 (BUFx2)
  hold5523 (HB4xp67)  181.6 ps at 232.0 ps of slew, 6 loads
  u_decoder.gen_slot[1].stored_target[0]  setup -16.1 ps

Hold repair put the delay on the port's net, ahead of all six registers, so
each of them paid for the largest need. The same registers missed hold by
8.0 ps (SS) and 13.2 ps (FF). The slots' registers sit behind clock gates,
and their clock came 58.4 ps after the reference register's at SS
(``u_decoder.error_valid``, which ``at_mean_arrival`` picked), most of it
the 5% derate on each side of about 450 ps of latency, which the reference
pin gets no reconvergence credit for. The global route stage now puts a
delay cell at each such register's own D pin first while its hold is short
and its setup can pay for one more (``flow/scripts/port_hold.tcl``, the rule
that the partitions' ECO already used), and hold repair takes the rest.

The remap engine's pins
-----------------------

Hold at ``u_remap/lookup_data[25]`` at FF::

  reference clock (u_decoder.error_valid)   295.9 ps (early)
  lookup_data[25] (in) to u_remap's pin     0.7 ps
  u_remap/clk                               142.1 ps (late)
  the view's hold time at the pin           173.0 ps
  slack                                     -26.5 ps

The engine's registers come about 20 ps after the top's mean at FF, and the
derates on the trunk and on the engine's own tree add the rest. The top
holds these nets free of cells (``setDoNotTouch`` in
``flow/frr_top/place.tcl``), since the ports stand on the engine's own pins
one core margin from the die's north edge, with no row between. The same
arrangement fails the electrical check's rule of a buffer at each port that
switches (168 ports).

A strip of two rows north of the engine would take those buffers, and a
delay cell on each branch would then clear the hold. The die has no height
to spare (84,716 um2 against 85,000), so the strip's 1.08 um (two rows and
the partition halo) must come from another strip, for example two rows of
the skid strip's 24. The strip's rails then need a feed of their own: a
two-row strip gets no M8 pair (``top_pdn.tcl`` centres one only on strips
of at least 4.2 um), and M2 rails fed from the west region alone would run
340 um at 46 ohm/um. An M6 pair along the strip, joined to the M9 straps,
would feed it; with about 0.25 mW in 168 port buffers the drop between M9
straps 50 um apart is under 1 mV. This has not been built.

Runs
----

Both runs placed the top again from the floorplan of ``top-35`` with the
TIMEOUT register beside the decoder, the delay cells at the D pins of input
port registers, and design, setup and hold repair once more on the last
route's wires (``FRR_GRT_LAST_REPAIR``, which the monitor does not set). On
``top-35`` that last route had left 84 pins over the slew limit.
``top-36b`` ran on the views of ``remap-15`` in a build folder of its own
and was stopped in its detailed route once the engine's final changed;
``top-36`` ran on the views of ``remap-15t`` (record: the remap engine's
repair after routing) in the main build folder.

=================================== ============ ============ ============
Global route stage (slow unless     top-35       top-36b      top-36
noted)
=================================== ============ ============ ============
delay cells at input port           (none)       235 and 10   516 and 130
registers (first and last route)
setup WNS / TNS (ps)                -82.7 /      -46.5 /      -26.0 /
                                    -1,989.8     -519.2       -166.9
hold WNS, fast (ps)                 -19.4        -5.0         -27.0
pins over the slew limit            84           9            5
port registers from the mean, slow  -11.0..+33.2 -32.7..+31.1 -29.5..+13.6
=================================== ============ ============ ============

``top-36``'s detailed route (3,038 s on 6 threads) ended with no violation
in the round numbered 12::

  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.

=================================== ============ ============
Final stage report (slow unless     top-35       top-36
noted)
=================================== ============ ============
setup WNS / TNS (ps)                -75.2 /      -23.4 /
                                    -823.4       -191.8
hold WNS, fast / slow (ps)          -26.5 / -8.0 -27.7 / -13.6
pins over the slew limit            49           14
router violations                   3            0
port registers from the mean, slow  n.r.         -29.3..+10.5
=================================== ============ ============

The worst setup path is now the decoder's own logic from ``config_data``
into ``config_ready``: 283.7 ps of eleven gates (the header and check word
compares into the next state), behind the 462 ps input delay and 60.5 ps
between the reference register's late clock and the capture register's
early one. Only a register at the configuration port takes that logic out
of the port's cycle, and the RTL is frozen. The worst hold is at the remap
engine's lookup pins, as above.

Whole sign-off run of top-36
----------------------------

``signoff run signoff/frr_top.toml -j 4 --record`` on ``top-36`` with
``monitor-20`` and ``remap-15t`` (recorded in ``runs/signoff.csv``):

=================================== ============ ============
Sign-off figure                     top-35       top-36
=================================== ============ ============
setup WNS, SS (ps)                  -81.4        -26.5
hold WNS, SS / TT / FF (ps)         -7.7 / -9.4  -13.6 / -11.0
                                    / -27.3      / -24.6
pins over the slew limit, SS        49           14
router violations                   3            0
LVS shorts                          1            0
DRC beyond a stock block's          none         none (deck on 177 of
                                                 885 windows)
clock slew, TT (ps)                 56.0         81.7
=================================== ============ ============

Routing and LVS now pass, and their pending rows are gone. The clocks check
fails on five register clock pins of one gated mirror word in the
aggregator's group, at 81.7 ps of slew at TT: the tree builder's leaf of
``u_aggregator.gen_plane[2].u_mirror.gen_word[3]``, at (148.0, 124.2) um,
drives six registers spread up to 56 um from it, as it left them at the
clock stage. The partitions give such a sink a leaf of its own
(``leaf_repair.tcl``, 32 um), and the top does not yet; the miss stands in
``signoff/pending`` (``frr_top:clocks``). The hold miss at SS is one scan
input, from a skid buffer's ``out_valid`` into monitor 2's configuration
port, 13.6 ps short.
