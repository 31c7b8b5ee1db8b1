Kunzite-FRR specification
=========================

Kunzite-FRR watches the acknowledgment and heartbeat events of the four
800 Gb/s planes of the NIC, decides when a plane has failed, and moves every
in-flight sequence range of a failed plane to a healthy one. It runs on one
clock, ``clk``, at the minimum-size packet rate of one plane (800 Gb/s over
84-byte slots, 1.19 GHz), which we time at 840 ps. The ports, packet formats
and registers are given in the Kunzite-FRR interface document. This document
gives the function behind them, cycle by cycle where a test needs it, and the
physical plan.

The unit has three levels:

============================ ================== ====================================== ===========================
Level                        Module             Instances                              Macros
============================ ================== ====================================== ===========================
top                          ``frr_top``        one                                    none
plane monitor partition      ``plane_monitor``  ``u_monitor_0`` to ``u_monitor_3``     4 fakeregfile_128x64 each
remap engine partition       ``remap_engine``   ``u_remap``                            8 fakeram_256x64
============================ ================== ====================================== ===========================

The RTL is frozen at commit ebbb1d8. From there on a change under ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit, and CI runs coverage with the bench.

We use edge numbers as in the interface document: a request accepted at edge
*t*, and *t+n* for the *n*-th edge after it. A register "at *t+n*" is loaded
at that edge.

Clock and reset
---------------

All flops are clocked by ``clk``. The top synchronizes ``rst_n`` with a
two-stage synchronizer and stretches a reset that the synchronizer shows for
fewer than three cycles to three. The partitions take their reset one and two
edges after the top, and a shorter reset would let the top leave reset while a
partition still shows registers loaded before its own. The top resets its own
logic from the stretched reset. Each monitor gets a registered copy of it on
its own ``rst_n`` port and registers it once more inside. The remap engine
gets the stretched reset itself and registers it at its pin, because its reset
fans out across the whole range table. Each partition resets synchronously.
Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The top's event skid buffers and event counters are reset
from the registered partition resets, so that no event is taken while the
monitor behind it is in reset.

There is one clock domain, so the only reset is that of the whole unit, and
its effect at the ports is stated in the interface document under Reset. We
call A the first edge at which ``rst_n`` is low at the pin and R the first
edge at which it is high again. A reset that fewer than three edges sample
(R = A+1 or A+2) acts as if three edges had sampled it, and R is then A+3
here and in the interface. Each part of the unit loads its reset values at
each of its reset edges and works normally from the edge after them:

======================================================= ============ ==================
Logic                                                   Reset edges  First working edge
======================================================= ============ ==================
top: decoder, registers, aggregator, queue, ticks       A+2 to R+1   R+2
top: event skid buffers and counters; remap engine      A+3 to R+2   R+3
plane monitors                                          A+4 to R+3   R+4
======================================================= ============ ==================

Every ready is a register gated with the reset that its logic takes
(``config_ready`` with the top's, each skid buffer's with its monitor's
registered reset, ``lookup_ready`` and ``insert_ready`` with the engine's
``engine_rst_n``). So it is low at every reset edge of its logic and at the
first working edge, and it can take a transfer again at the edge after. A
transfer at the edge before the first reset edge is discarded with the other
requests in flight. The monitor's own ``event_ready`` falls one edge earlier
than its logic's reset, so a monitor takes no event at any of its reset
edges, and it rises for R+5, the edge at which the first event taken by the
top's skid buffer at R+4 reaches it.

Plane monitor
-------------

Each monitor takes one event a cycle from its plane and keeps state for 256
remote paths. A path's state is two 64-bit words in SRAM and a few bits in
flops.

Path state
~~~~~~~~~~

The low bit of the path number selects one of two SRAM pairs, and the upper
seven bits the word within the pair. Each pair is a counter register file and
a window register file (fakeregfile_128x64, one read and one write port each).

============ ========= ==========================================================
Word         Bits      Field
============ ========= ==========================================================
counter      8e+7:8e   sends of epoch slot e (e = 0 to 7), 8 bits
window       7e+6:7e   losses of epoch slot e (e = 0 to 7), 7 bits
window       63:56     zero
============ ========= ==========================================================

The flops per path are:

================ ====== ================================================================
Flop             Bits   Meaning
================ ====== ================================================================
active           1      The path is watched (ACTIVE registers)
epoch age        4      Epoch ticks since the last update, saturating at 8
heartbeat age    4      Heartbeat ticks since the last heartbeat, saturating at 15
loss latch       1      A loss report was sent and the path has not recovered
heartbeat latch  1      A heartbeat report was sent and no heartbeat has come since
================ ====== ================================================================

The monitor keeps a 3-bit epoch number, which ``epoch_tick`` advances. Epoch
slot e holds the counts of the most recent epoch whose number is e. At reset
and when a path changes from inactive to active, its epoch age is set to 8,
its heartbeat age to 0 and both latches are cleared. Writing 1 to an active
path changes nothing. While a path is inactive its heartbeat age stays at 0
and its events have no effect.

Pipeline
~~~~~~~~

An event accepted by the top at edge *e* passes these registers:

===== ========= ====================================================================
Edge  Stage     Work
===== ========= ====================================================================
e     skid      Top skid buffer at the south edge
e+1   E1        Monitor input register at the south pins; SRAM read addresses
e+2   E2        Both SRAMs of the path's pair read
e+3   E3        Read data registered
e+4   E4        Update computed and registered; the write port writes at e+5
e+5   E5        Window sums registered
e+6   E6        Threshold product and minimum-sends test registered
e+7   E7        Ratio compared; report register at the north pins
===== ========= ====================================================================

Up to three earlier updates of the same path can be in flight when an event
reads, because the SRAM returns the old word when it is written at the edge
of the read. The update stage therefore takes the newest of: the update in
E4, the two words written at the previous two edges, and the SRAM word. No
event ever sees an older value than the one its plane's previous event left.

Update
~~~~~~

At the update stage (between e+3 and e+4) with epoch number E and the path's
epoch age a, the slots of epochs that have passed since the last update are
cleared first: all eight when a is 8, otherwise slots E-a+1 to E (modulo 8),
which is none when a is 0. Then, for an acknowledgment with sends s and losses
l (l taken as at most s):

* S = sends[E] + s and L = losses[E] + l.
* When S is above 255, S and L are both halved (shifted right by one). S is
  at most 510, so one halving is enough.
* L saturates at 127.
* sends[E] = S and losses[E] = L, and the epoch age becomes 0.

An epoch tick at the same edge as an update makes the path's epoch age 1,
because the update used the epoch number from before the tick. A heartbeat
clears the path's heartbeat age and heartbeat latch at e+4 and leaves both
words unchanged. An event of a reserved kind or of an inactive path changes
nothing. An event reads its path's ACTIVE bit between e+2 and e+3, and that
bit decides everything the event does, including a report at e+7.

Loss ratio
~~~~~~~~~~

From the updated words, E5 holds the window loss sum SL (sum of the eight
loss counts, up to 1,016) and the send sum SS (sum of the eight send counts,
up to 2,040). E6 holds T x SS and whether SS reaches the minimum sends, with
T and the minimum sends of the LOSS register as it stands between e+5 and
e+6. At E7 the path crosses its threshold when both hold:

* SS is at least the minimum sends of the LOSS register, and
* SL x 256 is greater than T x SS, where T is LOSS threshold (0 to 127).

The ratio is compared without a divider and is exact on the stored counts.
The stored counts differ from the true counts in two ways, and the model does
the same. Halving drops at most one packet from each count of an epoch at each
halving. Saturation of an epoch's loss count at 127 can only happen with more
than 127 losses among at most 255 sends, which is a ratio above 127/255; a
window that mixes such an epoch with clean ones reads low by the lost excess.

A crossing of an active path whose loss latch is clear sends a report (cause
0) and sets the latch at e+7. An acknowledgment that leaves the path not
crossing clears its loss latch at e+7, and the path may report again later.
Only an acknowledgment is compared against LOSS and can clear the loss latch,
and a heartbeat does neither.

Heartbeats
~~~~~~~~~~

``heartbeat_tick`` adds one to the heartbeat age of every active path
(saturating at 15); a heartbeat or an activation of the path at the same
edge wins and leaves 0. A scanner visits one path a cycle, 0 to 255 in turn.
When the visited path is active, its heartbeat latch is clear and its
heartbeat age is at least HB_LIMIT, it sends a report (cause 1) and sets the
latch. A loss report at E7 takes the report register first. The scanner
stays on its path for the next cycle after every loss report, whether or not
the path it visits is due. It stands at path 0 while the monitor is in reset,
so with no loss report since, it visits path (*x* - R - 3) modulo 256 in the
cycle after edge *x*. So every path over the limit is reported within 256
cycles plus the number of loss reports in that time.

REARM clears every loss and heartbeat latch at the write edge. A clear wins
over a report at the same edge, whether it comes from REARM, from making the
path active or from a heartbeat: the report is still sent, decided on the
latch as it stood before the edge, and the latch is left clear.

Reports
~~~~~~~

``report_valid`` is high for one cycle per report, with the path in
``report_data[7:0]`` and the cause in ``report_data[8]``; other bits are zero.
The monitor has no backpressure and ``event_ready`` is high whenever the
monitor is out of reset.

Remap engine
------------

The range table holds RANGE_DEPTH entries (1,024, chosen under Size below) in
eight banks of fakeram_256x64. Each bank uses RANGE_DEPTH/8 of its words. An entry's handle is
its bank and index. Beside each bank, a plane column in flops holds each
entry's valid bit and its 2-bit plane. The bank word is:

======= ============
Bits    Field
======= ============
31:0    start
45:32   length
61:46   connection
63:62   zero
======= ============

A handle whose index is RANGE_DEPTH/8 or more names no entry and always
misses.

Replacement
~~~~~~~~~~~

Each entry has a class, the low three bits of its index, and each class has a
fixed order of the four planes:

===== ========== ===== ==========
Class Order      Class Order
===== ========== ===== ==========
0     0 1 2 3    4     0 3 2 1
1     1 2 3 0    5     1 0 3 2
2     2 3 0 1    6     2 1 0 3
3     3 0 1 2    7     3 2 1 0
===== ========== ===== ==========

replace(plane, mask, class) is the plane itself when its mask bit is clear,
and otherwise the first plane in the class's order whose mask bit is clear.
The mask never holds all four planes. The lookup at L3, the output register,
the insert and the sweep all use this one function, so a later failure moves
only the entries on the plane that failed. After the failure of plane 0 the
classes move to planes 1, 1, 2, 3, 3, 1, 2 and 3, so the three healthy planes
take 3, 2 and 3 of the eight classes.

Mask copies
~~~~~~~~~~~

``failed_mask`` is registered at the engine's south pins and then copied into
one register beside each pair of banks and one at the lookup centre, all
loaded at the same edge. These are the L3 mask copies. The lookup's L3 check,
the insert's correction and the sweep at a bank use that bank's copy, and the
output register uses the centre copy. All copies hold the same value at every
edge.

Lookup pipeline
~~~~~~~~~~~~~~~

===== ===== ======================================================================
Edge  Stage Work
===== ===== ======================================================================
t     L0    Input register at the north pins
t+1   L1    Address register at the target bank; valid bit and plane read from the column
t+2   L2    Bank reads; column values registered; a release clears the valid bit
t+3   L3    Bank data registered; then the mask check, replacement and range check
t+4   L4    Response word at the lookup centre
===== ===== ======================================================================

With ``response_ready`` high the word is accepted at *t+5*, against the limit
of 9. An entry that is not valid at L1 is a miss with plane 0, whatever the
bank holds. When the bank's write buffer holds the named slot at *t+2*, the
data come from the buffer instead of the bank. The L3 check uses the mask
copy as it stands between *t+3* and *t+4*.

A lookup with the release flag clears the entry's valid bit at *t+2* when it
was valid, and its response says released. A lookup accepted at *t+1* or
later sees the slot free.

Insert and allocation
~~~~~~~~~~~~~~~~~~~~~

An insert accepted at edge *t* is given a bank and a free slot of that bank at
*t*. Its column entry (valid, and the plane corrected by replace() with the
bank's mask copy between *t+1* and *t+2*) is written at *t+2*, and its bank
word is loaded into the bank's one-entry write buffer at *t+2*. The buffer is
written into the bank at the end of the first later cycle in which no lookup
reads that bank. A lookup accepted at *t+1* or later sees the insert. A
lookup accepted at *t* does not.

The bank is chosen in turn: the first bank after the last one chosen, in the
order 0 to 7 and round again, that can take the insert. Bank b can take the
insert accepted at edge *t* when all of these hold:

* Bank b has a free slot not yet given to an insert. A slot freed by a lookup
  accepted at *r* counts here from the insert accepted at *r+5*, because the
  release returns to the bank's free count through the response path.
* Bank b was not given the insert accepted at *t-1*. Its next free slot is
  found from the column, which that insert writes only at *t+1*.
* The bank's write buffer will be empty at *t+2*. A buffer that still holds an
  earlier insert after edge *t* is written at *t+1* unless a lookup of bank b
  was accepted at *t-1*, and at *t+2* unless one was accepted at *t*. So only
  lookups of bank b accepted at both *t-1* and *t* keep the bank from taking
  the insert. A lookup counts for the bank in its handle also when its index
  names no entry.

Which free slot of the bank is given is not specified. With lookups idle and
every bank free, consecutive inserts therefore go to banks 0, 1, 2 and so on.
OCCUPANCY counts an insert accepted at *t* from *t+2* and a release by a
lookup accepted at *r* from *r+5*.

``insert_ready`` is registered. It is high at edge *t* only when some bank can
take an insert at *t*. It is loaded at *t-1*, so it must allow for an insert
at *t-1* and for lookups of any bank at *t-1* and *t*. So:

* an accepted insert always gets a slot that was free;
* with the table full (counting accepted inserts) ``insert_ready`` is low;
* when the only free slots are in one bank and a lookup reads that bank in
  every cycle, exactly one insert is accepted and ``insert_ready`` stays low
  until the lookups stop, after which it rises within 3 cycles;
* with lookups idle and a free slot that counts, ``insert_ready`` is high
  within 2 cycles, so after a release by a lookup accepted at *r* alone an
  insert can be accepted at *r+7*.

Response queue
~~~~~~~~~~~~~~

The lookup result and the insert handle of one edge travel together and
enter the response queue at *t+4* as one word. The queue holds eight words,
including the output register that drives ``response_data``.
``lookup_ready`` and ``insert_ready`` are also low when the queue could not
take every word in flight and one more, so no word is ever lost and a low
``response_ready`` stops both request ports within a few cycles.

A word is corrected with replace() and the centre mask copy as it is loaded
into the output register. Once presented, it stays unchanged until accepted.

Sweep
~~~~~

A sweep pointer visits one index a cycle in every bank at once, in the order
0 to RANGE_DEPTH/8-1 and round again. At the visited index of each bank, a
valid entry whose plane is masked in that bank's copy is rewritten with
replace(). A rewrite happens at the edge after the visit. A visit sees an
insert or a release written at the edge that starts it, and an insert or a
release of the same entry at the rewrite edge wins over the sweep.

The pointer stands at index 0 while the engine is in reset. When ``rst_n`` is
first high at the pin at edge *R*, the engine leaves reset at *R+3* (two
synchronizer stages and the partition's reset register), so the index
visited in the cycle after edge *x* is (*x* - *R* - 2) modulo RANGE_DEPTH/8.

When the mask copies gain a plane at edge *m*, the sweep's end mark is set to
the index visited in the cycle after *m*, and the sweep runs until the
pointer comes back to the end mark. Every entry is then visited once under
the mask in force at its visit, and the last rewrite is at *m* + RANGE_DEPTH/8.
A mask that gains another plane while a sweep runs moves the end mark again,
so the sweep always ends RANGE_DEPTH/8 cycles after the last gain. Clearing a
mask bit starts nothing. At the end, the engine sends a status word on
``status_valid`` and ``status_data`` (cycles in 15:0, which is RANGE_DEPTH/8,
and in 19:16 the mask swept, which is the bank copies' mask during the
sweep's last visit), and the top turns it into a sweep notification.
For a sweep that ends at edge *m* + RANGE_DEPTH/8, ``status_valid`` is high in
the cycle after that edge and the top's sweep status is set at the next one.
When the queue has room and no higher source writes, the notification is
written two edges after the end, so on an empty queue with ``notify_ready``
high it is accepted three edges after the end.

The bound of the requirements is half a cycle per entry (512 cycles at
1,024 entries). The sweep needs RANGE_DEPTH/8 cycles, an eighth of a cycle per
entry, however the traffic falls, because it writes only the column and never
a bank. A sweep through single-port banks could not be bounded, since a bank
that a lookup reads in every cycle has no idle slot and no port may stall.

Top
---

Event distribution
~~~~~~~~~~~~~~~~~~

Each plane has a two-entry skid buffer at the south edge with a registered
ready, its ENABLE bit and an accepted-event counter. The buffer passes events
to its monitor, which never holds them back. The counter takes an event
accepted at edge *t* at *t+1*, from a register of the accept, so that the
event pins do not drive its carry chain.

Report spine and health aggregator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each monitor's report register drives a spine register beside the
aggregator at the die's centre (*e+8* for the event of edge *e*). The
aggregator keeps for each plane a list of eight report entries, each with a
path, the time it was written and a state: pending, counted or endpoint. It
also keeps a copy of every monitor's ACTIVE registers, which the
configuration bus writes one edge before the monitor's own. An ACTIVE write
carried out on the bus at edge *W* (see the configuration decoder) loads the
copy at *W+1* and the monitor's register at *W+2*.

At the edge after a report reaches the spine register (*e+9*):

* A report for a path that already has a valid entry in its plane's list, as
  the list stood before that edge, is ignored.
* Otherwise the report is written to its plane's next entry in turn, from
  entry 0 after a reset or a MASK clear of the plane, so it takes a free
  entry when there is one and otherwise the oldest. A loss report (cause 0)
  is counted at once. A heartbeat report (cause 1) is pending.
* An entry is valid for WINDOW cycles after it was written. An entry written
  at *w* is invalid from *w* when the WINDOW in force at *w* is 0, and
  otherwise it becomes invalid at the first edge *x* at which *x-w* is at
  least the WINDOW in force at *x-1*. Once invalid, it stays invalid.

A pending entry is resolved once it is HOLD cycles old. Entries are resolved
one at a time, each in four cycles, so a pending report counts HOLD+4 cycles
or more after it was written. With no other entry being resolved, an entry
written at *w* is chosen at the first edge *s* at which *s-1-w* is at least
the HOLD in force at *s-1*. Of the eligible pending entries of the lowest
plane, the lowest-numbered is chosen first. The decision reads the other
planes' lists and the ACTIVE copies as they stand after *s*, and the entry
becomes counted or endpoint at *s+3*. The next entry can be chosen at *s+4*.
The resolution is an endpoint failure when the path is active on at least
one other plane and every other plane on which it is active has a valid
entry for it. An endpoint failure turns every valid entry
for that path into the endpoint state and sends an endpoint notification with
the planes that reported it. Otherwise the entry becomes counted. An entry
that leaves its slot (replaced, cleared or expired) at *s* or *s+1* is not
decided. From *s+2* its decision stands: an endpoint failure is notified and
marks the path's other valid entries, and the entry now in the slot keeps its
own state.

Each plane's scanner stays on its path for every loss report of its plane,
so two planes' scanners can reach one path up to a lap apart. HOLD must
therefore cover one heartbeat interval of the remote endpoints, one heartbeat
tick period (HB_PERIOD) and one scanner lap (256 cycles plus the plane's loss
reports in that time), so that a remote endpoint whose heartbeats stop on
every plane is seen on every plane before any of its reports counts. The
defaults (HOLD 8192, HB_PERIOD 4096) leave 3,840 cycles, less the loss reports
of a lap, for the remote endpoints' heartbeat interval.

A plane's policy is met when its list holds at least POLICY valid counted
entries. The policy bit is then set at that same edge (*e+9* for a loss
report). Policy bits stay set until configuration clears them.

At each edge the mask is recomputed from the policy bits. Planes whose policy
bit is clear leave the mask. Then, in plane order 0 to 3, each plane whose
policy bit is set and which is not masked joins the mask while fewer than
three planes are masked. So the last healthy plane is never masked, reports of
one cycle resolve in plane order, and a blocked failure of the last healthy
plane is applied at the edge after another plane is cleared. The mask is
registered at *e+10* and drives ``failed_mask`` of the remap engine, which
registers it at *e+11* and loads the L3 mask copies at *e+12*.

A write of 1 to MASK bit q clears plane q's policy bit and its list at the
edge at which policy bits change, and re-arms monitor q at the edge at which
a REARM write in its place would. A report that would enter plane q's list at
that edge is not written. A write of 1 to MASK bit 8+q sets plane q's policy
bit, and a write with both bits of a plane sets the bit and empties the list.

Detection latency
~~~~~~~~~~~~~~~~~

An acknowledgment accepted at edge *e* that meets its plane's policy changes
the L3 mask copies at *e+12*, so lookups accepted at *e+9* and later see the
new mask, and those accepted at *e+8* and earlier do not. The limit is 13.
The stages are the skid, E1 to E7, the spine, the aggregator, the mask
register, the engine's input register and the L3 copies.

Notification queue
~~~~~~~~~~~~~~~~~~

The queue is a flop FIFO of sixteen 64-bit words with one write a cycle.
``notify_data`` comes from a head register that always holds the word at the
read pointer, so the port is driven by a flop. The sources, highest priority
first, are:

1. read data of the configuration decoder,
2. the mask status (set when the mask or a policy bit changes),
3. the sweep status (set by the engine's status word),
4. the configuration error status (a second error before the first is
   written replaces its kind),
5. the report word, which merges the reports of the four spine registers of
   one cycle,
6. the endpoint notification,
7. the dropped-report count, when it is not zero.

Sources 1 to 4 and 7 are status registers that hold their value until written.
A report or endpoint word is written only when no higher source writes in that
cycle and at least six words are free. Otherwise it is dropped and counted in
DROPPED and in the dropped-report count. A report word is written at *e+10*
for the spine registers loaded at *e+8*, and an endpoint notification at *s+4*
for an entry chosen at *s*, or each is dropped at that edge. The five words
left when lossy words stop are shared by the status sources, and the dropped
count may take several of them while reports keep being dropped. The other
statuses then wait for a free word. The dropped count comes last, so it is
written in the first cycle with no other source. Were it above the report
word, its own write would drop the report of that cycle and every later one
while reports arrive each cycle. The mask itself never waits for the queue.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

The decoder hunts for a header, collects the packet's operations, compares the
check word, and then carries out the operations one at a time on a registered
configuration bus that reaches the top's registers, each monitor and the remap
engine. A write takes one cycle. For a check word accepted at edge *c*, the
first operation is carried out at *W* = *c+2*, and an operation that follows a
write one edge after it, unless it is a read that waits as below. After a
read, the next operation is issued when the read's data reaches the decoder,
and a write is then carried out at the edge after the data can first be
written to the queue (the edge of that write when the queue has room). A read
is carried out no earlier than two edges after the data of the packet's
previous read is written to the queue, and no earlier than *W+3* after a MASK
write of its packet carried out at *W*, so that it returns the policy bits and
the mask that the write produced (loaded at *W+1* and *W+2*). A write loads
the top's own settings at the edge *W* that carries it out. A write to a
monitor or to the remap engine takes effect two edges after the top's
settings, because the bus is registered once at the top and once at the
partition's pins. So a LOSS, HB_LIMIT, ACTIVE or REARM write takes effect one
edge after a MASK write in the same place of a packet would.

Each setting of the top takes effect at a fixed edge after *W*. POLICY,
WINDOW and HOLD reach the aggregator through one more register, so they are in
force from *W+2*.

============= ===================================================================================
Setting       First edge at which a write carried out at *W* acts
============= ===================================================================================
ENABLE        *W+2*: ``eventN_ready`` at *W+2* follows the new value, at *W+1* the old one
EPOCH_PERIOD  The counter restarts, and the first tick of a period P reaches the monitors'
              epoch at *W+P+4*, then every P edges. A period of 0 stops the ticks
HB_PERIOD     As EPOCH_PERIOD, for the heartbeat ages
POLICY        *W+2*: the policy bits of that edge use the new count
WINDOW        *W+2*, so the expiry of entries at *W+3* is the first decided by the new value
HOLD          *W+3*: the first choice of a pending entry under the new value
MASK          *W+1*: policy bits and lists; monitor q is re-armed at *W+2*
TIMEOUT       The next packet, whose header cannot be accepted before *W+1*
============= ===================================================================================

A read waits for the target's ``config_rvalid``, which the top registers
once more in the spine before the decoder takes the data. The rules for
errors and ``config_ready`` are in the interface document.

Tick generator
~~~~~~~~~~~~~~

Two counters make ``epoch_tick`` every EPOCH_PERIOD cycles and
``heartbeat_tick`` every HB_PERIOD cycles. Each tick passes the same number of
registers to every monitor, so all four see it at one edge. A write of
EPOCH_PERIOD or HB_PERIOD restarts its counter, so the next tick leaves the
counter a full new period after the write, whatever the count was before it.
A period P written at *W* advances the epoch or the heartbeat ages at *W+P+4*
first. A tick of the old period due at *W+1* to *W+3* still reaches the
monitors, and a later one does not.

Size
----

We counted cells at the first synthesis of each level (ORFS synthesis at the
slow corner with the settings in the physical notes, plain flops before the
scan swap, macros and taps left out):

=============================== ======= ====== =========== ======
Level                           Cells   Flops  Clock gates Macros
=============================== ======= ====== =========== ======
plane_monitor                   27,080  3,605  49          4
remap_engine, RANGE_DEPTH 2,048 75,723  9,374  311         8
remap_engine, RANGE_DEPTH 1,024 44,192  6,302  (see note)  8
frr_top logic                   19,951  4,643  115         0
=============================== ======= ====== =========== ======

At 2,048 entries the unit came to 4 x 27,080 + 75,723 + 19,951 = 203,994
cells, against about 112,000 in the requirements. The range table moves size
most, because the plane column and the allocator's free bits are flop arrays
with a read and a write path per entry. Its accepted depths run from 1,024 to
4,096, and the 256-word banks hold at most 2,048. We set RANGE_DEPTH to 1,024,
the accepted depth that comes nearest 112,000, which gives
4 x 27,080 + 44,192 + 19,951 = 172,463 cells. The monitor (27,080 against
20,000) and the top (19,951 against 10,000) are over their estimates because
of the per-path age, latch and list flops, which the function needs. The
banks keep their 256 words and use the lower 128. The count at 1,024 comes
from the second synthesis of the remap engine, whose cell report does not
split out clock gates.

These first-synthesis counts are the planned size of the unit: 27,080 cells
for the monitor, 44,192 for the remap engine at RANGE_DEPTH 1,024, 19,951 for
the top logic and 172,463 for the unit. The estimate of about 112,000 in the
requirements was made before the per-path state and the range table had been
sized, and we corrected the plan to the counts of the function as built,
without padding or cutting logic.

Physical plan
-------------

The unit fills a long slot between the plane MACs on the south edge and the
transport engine on the north edge. The floorplan, pins, power grids, scan and
placement are given in full in the Kunzite-FRR partition physical design and
Kunzite-FRR top floorplan notes, and the budgets in the Kunzite-FRR timing
budgets note. This section keeps the plan and its main sizes.

Floorplan
~~~~~~~~~

* Each partition's core is sized for 53% starting utilization, cells (flops at
  their scan twins' area) and macros over the core. Its height is fixed by the
  horizontal tracks that the nets across its macro columns need, because the
  macros block M1 to M4 and the partitions route only to M5. Both partitions
  are as tall as a 4:1 die of at most 85,000 um2 allows, and the widths
  follow: the monitor is 140.72 x 63.45 um and the remap engine 341.50 x
  64.53 um (runs ``monitor-19`` and ``remap-13``). The monitor's register
  files stand in pairs at the ends of its core, and the engine's bank
  registers are held beside their own banks, so that few nets cross a macro
  column.
* From south to north the die holds a 6.48 um strip with the event skid
  buffers, the four monitors in plane order (all R0, with 6 um plain channels
  that hold no cells), a 10.26 um spine, the north row with the remap engine
  in the east and the top's west region in the west, and a 6.48 um north
  strip for the north port buffers.
* The aggregator stands in the north row beside the remap engine rather than
  in the spine, because the spine is too narrow for its registers. The report
  wires from the monitors keep their own register stage (the spine register),
  and they meet timing there.
* The die comes to about 3.3:1, not the 4:1 of the slot. A 4:1 die needs
  partitions about 62.6 um tall, and at that height both overflowed their
  trial global route. This stays open.

Clocks
~~~~~~

There is one clock tree at the top, from the ``clk`` pin at the middle of the
north edge, down to the spine and along it to the five partition clock pins.
Each partition builds its own tree from its pin, of SLVT clock buffers, with
leaf clusters of at most 16 sinks within 25 um. Its SRAM clock pins are kept
off the tree builder's macro tree and each is clocked by a buffer of its own,
fed at the level of the nearest ungated register leaf. Both partitions build
to one insertion delay, the mean register latency of the remap engine's tree
at the slow corner (274 ps at the clock stage of ``remap-13``), and the
monitor's smaller tree reaches it with clock buffers of its own at the root
(three on ``monitor-19``, 275.8 ps). After the first global route a
partition moves a register whose clock slew is over 60 ps at the slow corner,
or a port register more than 20 ps from the port registers' mean, to a
nearby leaf of its own gated or ungated branch. The top's clock is a
trunk of equal BUFx12 stages from the pin down to the spine and along it,
branching down to a node spacing of about 30 um and going on below that as
unbranched stages beside each node. Each partition pin has a BUFx24 tap
beside it, hung with the others on the highest trunk level at which every
pin has a node within one pin pitch, directly or through up to two stages of
its own. Each partition writes beside its timing models the mean clock
latency of its registers at the slow and the fast corner; a partition's
registers arrive at its pin plus that mean, and the budgets of both levels
count from it. The partitions' pins take the depth that brings their
registers nearest the latest partition's at both corners, and the tree
builder's tree under each tap of the top's register groups then hangs on
the trunk node, of any level or stage, at which the larger of its two
misses of the partitions' mean is least. After the first global route the
taps hang again on the routed wires. Clock gates are ICG cells behind a
wrapper with SE on ``scan_en``. Flat timing across the levels is the judge.

Power
~~~~~

The partitions carry power on M1 and M2 rails and M5 straps, VDD and VSS
alternating every 5 um. The top carries it on M8 pairs at a pitch of at most
20 um and on M9 straps under the bump columns, and joins the partitions' M5
straps by via stacks wherever an M8 strap crosses them. The static IR limit
of 3% is shared as 1% inside a partition and 2% at the top. A partition's
own IR run is fed only at the top's via-stack points, so the drop along its
M5 straps counts there.
