Balancing the top's clock against the partitions
================================================

Flat timing of ``top-25`` missed setup by 151 ps on the configuration bus
into the far monitor, where the top's own timing on the partitions' views
read -100.9 ps. The path itself is short. The clock is not::

  952.7  gen_plane[3].u_config_port.config_write$_SDFF_PN0_/CLK   (top register, launch)
  581.7  u_monitor_3/u_config.write_q$_SDFF_PN0_/CLK              (monitor register, capture)

What the routed tree looks like
-------------------------------

Sessions on ``top-25``'s databases (not kept) read the clock arrivals of the
top's register groups and of the partition clock pins, once on the clock
tree database with placement estimates and once on the final database with
its extracted SPEF:

======================================= ============== ==============
Slow corner (ps)                        cts estimate   final, extracted
======================================= ============== ==============
top registers, by group                 466 to 668     703 to 953
u_decoder, u_aggregator, u_notify       611 to 632     780 to 811
partition clock pins                    not read       322 to 448
======================================= ============== ==============

The tree builder put the partitions' clock pins and the 115 clock gates on
its macro tree, and gave the free register tree a chain of 17 delay buffers
(455 ps) at its root, so that the registers met the partition pins plus the
insertion delay of the views (``max_clock_tree_path`` 350 ps in the
monitor's slow view, 436 ps in the engine's). On placement estimates that
balance held. Routed, the register tree below the chain came out at 477 ps
where the estimate had 155: its branches run from the H-tree's sub-region
centres to register groups at the die's edges and in the spine, and the
router took them long ways round on M6 and M7::

  ratio  routed  box  net
  3.89   264     68   delaynet_61_clk              (M6 65 um, M7 197 um)
  3.11   282     91   clknet_4_11__leaf_clk_regs   (M6 66 um, M7 196 um)

(routed length over half-perimeter, um; 1,011 clock nets route 1.29 times
their boxes in all). The partitions' earliest registers were then at the pin
plus the views' ``min_clock_tree_path`` (222 ps in the monitor, 256 ps in
the engine), 560 to 670 ps, against 780 to 950 ps for the top's registers.

Delay at the partition clock pins
---------------------------------

The delay has to go on the partition side: shortening the root chain of the
free registers would move them away from the gated registers, which hang on
the macro tree. ``flow/frr_top/clock_latency.tcl`` runs in the global route
stage after the first route. It takes the mean clock arrival of the top's
registers, each partition pin's arrival and the view's
``min_clock_tree_path``, and puts a chain of clock buffers at the pin, one
buffer for each 23.6 ps of difference (the median delay of the tree's own
delay buffers). On ``top-25``'s final database with its SPEF the script gave::

  CLOCK top registers at 799.6 ps (mean of 4696), one clock buffer 23.6 ps
  CLOCK u_monitor_0 pin at 338.9 ps, earliest register 222.2 ps later, 10 buffers
  CLOCK u_monitor_1 pin at 447.9 ps, earliest register 222.2 ps later, 5 buffers
  CLOCK u_remap pin at 322.3 ps, earliest register 255.8 ps later, 9 buffers

and the configuration bus path into ``u_monitor_3`` read +56.7 ps on the
views instead of -100.9 ps. The fast corner moves with it: the chain is
cell delay, as the partitions' own trees are.

In ``top-26`` (the top on ``monitor-16``'s views) the global route stage
stopped twice after the chains went in::

  [ERROR EST-0104] inconsistent parasitics state

first in ``repair_design`` on the first route's parasitics, then in an
incremental route of the chains. The script now legalizes the chains and
routes the whole design again (the first route took 3 minutes) before the
parasitics are estimated for repair.

Via stacks and M6.W.2
---------------------

The 206 M6.W.2 markers of ``top-25``'s DRC (M6 at most 640 nm tall) stood at
the grid's via stacks. Each stack filled the crossing of a 0.312 um M5 strap
and a 1.6 um M8 strap on M6, a pad 1.552 to 1.574 um tall, and all 1,900
stacks had one (an odb read of the via boxes of ``3_pdn.odb``); the DRC read
181 of the die's 901 windows. With ``-max_rows 6`` on the M5 to M8
connections the pads are 432 and 454 nm tall, which is neither above the
limit nor an even multiple of the minimum width (M6.W.3). A stack then has
six cut rows on each via layer instead of about nineteen, so about a third
of the cuts; no drop run has read the grid since.

Global route of ``top-26``
--------------------------

``top-26`` is the top on ``monitor-16``'s and ``remap-10``'s final views,
with the partition clock delay and the stacks of at most six cut rows. After
the first route the script read::

  CLOCK top registers at 859.6 ps (mean of 4696), one clock buffer 23.7 ps
  CLOCK u_monitor_0 pin at 423.6 ps, earliest register 223.9 ps later, 9 buffers
  CLOCK u_monitor_1 pin at 478.1 ps, earliest register 223.9 ps later, 7 buffers
  CLOCK u_monitor_2 pin at 466.3 ps, earliest register 223.9 ps later, 7 buffers
  CLOCK u_monitor_3 pin at 424.0 ps, earliest register 223.9 ps later, 9 buffers
  CLOCK u_remap pin at 365.6 ps, earliest register 255.8 ps later, 10 buffers

The stage took 3,410 s with three whole routes and left no overflow:

=================== ============ ============ ==================
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ==================
top-25 grt          -165.0       -38,276.7    -77.7 fast
top-26 grt          -299.6       -27,938.1    -53.1 fast
=================== ============ ============ ==================

TNS fell by a quarter and hold by 25 ps. The repair on the first route now
starts from the read-back register (``u_decoder.read_word``, -346 ps before
repair, -127 ps after), since the partitions' read data launches as late as
the top's registers and crosses to the decoder at the west end in one cycle.
The worst path at the end of the stage is one that repair itself made: three
hold buffers (375 ps) on ``u_registers.epoch_period[21]`` and an INVx1
driving 39 fF with a 620 ps slew on the wires of the last route, into
``u_registers.return_data[21]`` (-299.6 ps). Slews that the last whole route
makes after repair are open at the monitor too.

Final stage of ``top-26``
-------------------------

The detailed route ran its two rounds in 2,244 s on 8 threads and left
2,953 violations (3,325 on ``top-25``). The final stage read:

=================== ============ ============ ==================
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ==================
top-25 final        -111.4       -21,200.9    -67.0 fast, -75.1 slow
top-26 final        -226.4       -37,742.1    -30.1 fast, -8.4 slow
=================== ============ ============ ==================

Hold came close to closing at the slow corner. Setup is worse: the path
with three hold buffers and a slow slew into ``u_registers.return_data[21]``
(-226.4 ps), then the event valid ports into the skid buffers' clock gates
(-152.5 ps) and ``config_data`` into ``u_decoder.config_ready``
(-145.4 ps). Flat timing on ``top-26`` is in the record on flat timing
across the levels. ``top-26`` has had no whole sign-off run, and its DRC has
not been read, so the via stacks' M6 pads have not yet been judged by the
deck.

The top's own tree on routed wires
----------------------------------

Flat timing on ``top-26`` still missed on both sides of the partition pins:
the remap engine's read data into ``u_decoder.read_word`` (-118.2 ps, launch
at 899.7 ps against capture at 678.5 ps) and the event and configuration
inputs into the skid buffers' clock gates and ``u_decoder.config_ready``
(-152.5 ps and -145.4 ps inside the top). A session on ``top-26``'s final
database read the clock arrival of every top register at the slow corner:
714 to 973 ps, mean 802 ps, with the groups' means from 735 ps (skid
buffers) to 849 ps (configuration registers).

Every top register sat behind 10 to 21 of the tree builder's delay buffers
(``delaybuf_*``, 154 in all, about 21 ps each). The 1,479 ungated registers
hang below one chain of 18 at the root of their tree (``clk_regs``). The
gated ones come off the macro tree, which held the partitions and the 115
clock gates in clusters of up to four, each cluster with a chain of its
own. The tree builder sized all these chains on its estimate. On the routed
wires the ungated registers came 54 ps after the gated ones (898 against
844 ps at the global route), and both 150 to 250 ps after the partitions'
earliest registers, which the partition pin chains then had to follow.

The clock step after the first global route now corrects every delay
chain, from the root down, before it sizes the partition pin chains. Each
chain loses buffers from its end, or gains them at its start, until the
mean arrival of the sinks below it meets one target. A partition counts as
a sink at its pin's arrival plus the view's ``min_clock_tree_path``. The
target is the latest partition's earliest register, so no partition is
held back and the insertion delay falls where the tree builder overshot.

On ``top-26``'s clock tree database (a session of its own, the first
route, the new step and the second route; not routed further):

=========================== ============ ============
Sinks, slow corner          Before (ps)  After (ps)
=========================== ============ ============
gated top registers, mean   844.0        718.1
ungated top registers, mean 897.8        703.0
partition earliest regs     593 to 704   701 to 727
target                                   704.1
=========================== ============ ============

The chains lost 42 buffers and gained one, and the partition pins took 22
(7, 6, 3, 3 and 3 for ``u_monitor_0`` to ``u_monitor_3`` and ``u_remap``).
Top-level insertion delay fell by about 150 ps, which is 15 ps less on-chip
variation on every path between the levels.

Two more changes go with it into ``top-27``. The top's SDC sets the cells'
320 ps transition limit on the whole design, since the views give the
partition pins no limit and the top-level report could not see the tick
nets into the far monitors (1,429 ps at ``u_monitor_3/heartbeat_tick`` in
flat timing). With it, the top's report on ``top-26`` lists 21 more pins,
all partition inputs. And the merged read return is registered in the
middle of the spine (the RTL change of this step), so that read data no
longer crosses the die in one cycle.


Run ``top-27``
--------------

``top-27`` is the top on ``monitor-18``'s and ``remap-11``'s final views, with
the read return stage, the design-wide transition limit and the chain
correction, built from synthesis. The tree builder made longer chains than
on ``top-26`` (the ungated registers at 972 ps on the first route), and the
step read::

  CLOCK target 778.2 ps, one clock buffer 23.7 ps
  CLOCK chain delaybuf_204_clk of 22 buffers, 1512 sinks at 972.3 ps, -8 buffers
  CLOCK chain delaybuf_198_clk of 6 buffers, 2225 sinks at 962.0 ps, -6 buffers
  CLOCK u_monitor_0 earliest register at 579.5 ps after the chains, 8 buffers
  CLOCK u_remap earliest register at 719.0 ps after the chains, 3 buffers

The 28 chains lost 57 buffers and gained 2, and the pins took 26.

=================== ============ ============ ==================
Run, stage          Setup (ps)   TNS (ps)     Hold (ps)
=================== ============ ============ ==================
top-26 grt          -299.6       -27,938.1    -53.1 fast
top-27 cts          -147.6       -24,876.2    -54.2 fast
top-27 grt          -268.5       -13,627.7    -90.3 fast
top-26 final        -226.4       -37,742.1    -30.1 fast, -8.4 slow
top-27 final        -235.6       -9,836.3     -85.4 fast, -56.9 slow
=================== ============ ============ ==================

The global route took 3,294 s and the detailed route's two rounds 2,919 s
(2,982 violations). TNS fell to a quarter of ``top-26``'s, and flat timing
across the pins improved by 35 to 115 ps (record: flat timing across the
levels), but the worst slack did not move and hold got worse. The worst
paths are now inside the configuration registers:

* ``u_decoder.op_register[0]`` into ``u_registers.return_data`` (-235.6 ps),
  the register read select, where an AND2x2 drives 49 fF at a 397 ps slew
  after the last route;
* ``u_registers.epoch_period[0]`` into ``epoch_last`` (-191.3 ps), with two
  delay cells of 148 and 188 ps in the middle of the path.

The delay cells come from the clock stage. Its hold repair ran against the
tree builder's balance, in which the partitions' port registers were
clocked 150 to 250 ps before the top's, and it found 3,968 failing hold
endpoints. The netlist of ``top-27`` holds 4,733 HB4xp67 cells. The
corrected tree no longer needs most of them, and the global route's own
hold repair, which runs after the correction, left them in place.

Trial: the clock stage's hold buffers taken out (``top-28``)
------------------------------------------------------------

``top-28`` took ``top-27``'s clock tree database through the global route
again, with the clock step also removing every hold buffer of the clock
stage (each ``holdN`` cell whose output drives no port) before the second
route, so that hold would be repaired once, on the corrected tree. The step
read::

  CLOCK 3960 hold buffers of the clock stage removed

and the global route's hold repair then found::

  [INFO RSZ-0046] Found 3531 endpoints with hold violations.
  0 |  0 |  0 |  0 | +0.0% | -222.099 | -86874.469 | gen_plane[3].u_skid.out_valid$_SDFFE_PN0P_/SI

So most of those buffers answer real hold needs on the corrected tree too,
the worst on scan paths into the skid buffers' SI pins, and not only the
tree builder's estimate. The repair was still in its first round after 40
minutes, and the run was stopped there, so the trial was not
judged, and the removal was taken out of the clock step again. What the
delay cells cost the top's setup paths stays open; the next thing to read
is where the hold repair puts them, since a cell on a shared net delays the
setup path too (the same pattern as the monitor's held path, record: post-
route ECO trial).
