Kunzite-FRR interface
=====================

Kunzite-FRR has one clock, ``clk``, and one reset, ``rst_n``. Every stream is a
valid/ready link: a transfer happens at a rising edge of ``clk`` at which both
``NAME_valid`` and ``NAME_ready`` are high, and the word is then said to be
accepted at that edge. A sender keeps ``NAME_data`` unchanged while valid is
high and ready is low. Reserved fields are written as zero by the unit and are
ignored on input.

Throughout this document, edge *t* is the rising edge at which a request is
accepted, and *t+n* is the *n*-th rising edge after it.

Top-level ports
---------------

==================================== ====== ===== =================================================
Port                                 Dir    Width Function
==================================== ====== ===== =================================================
``clk``                              in     1     Clock, 840 ps
``rst_n``                            in     1     Reset, active low, asynchronous assertion
``event0_valid`` .. ``event3_*``     in     1     Event stream of plane 0 to 3 (one set per plane)
``eventN_data``                      in     64    Event word, format below
``eventN_ready``                     out    1     Event accepted
``lookup_valid``                     in     1     Lookup request
``lookup_data``                      in     64    Lookup word
``lookup_ready``                     out    1
``insert_valid``                     in     1     Insert request
``insert_data``                      in     64    Insert word
``insert_ready``                     out    1
``response_valid``                   out    1     Lookup result and insert handle
``response_data``                    out    64    Response word
``response_ready``                   in     1
``notify_valid``                     out    1     Notification stream
``notify_data``                      out    64    Notification word
``notify_ready``                     in     1
``config_valid``                     in     1     In-band configuration packets
``config_data``                      in     32    Configuration word
``config_ready``                     out    1
``scan_en``                          in     1     Scan shift enable
``scan_in``                          in     8     Scan chain inputs
``scan_out``                         out    8     Scan chain outputs
==================================== ====== ===== =================================================

Reset
-----

``rst_n`` is synchronized in the top by a two-stage synchronizer, so its
assertion and its release both take effect two edges after they reach the
pin. Edge A is the first rising edge at which ``rst_n`` is low at the pin and
edge R the first at which it is high again. ``rst_n`` has no clock outside
the unit and must stay low for at least two periods of ``clk`` (1,680 ps), so
that one edge samples it whatever its phase. A reset that fewer than three
edges sample is held inside the unit as if three edges had sampled it, so
every port behaves as for R = A+3. The whole unit is one clock domain and is
reset as a whole: every register of the top and of the five partitions
returns to its reset value, every request in flight is discarded, the range
table is empty, the mask is 0000 and every configuration register holds its
default. SRAM contents are not cleared, and no output depends on them until
they are written again.

Every ready is gated with the reset that the logic behind its port takes, so
a port takes no transfer from the first edge at which that logic is in reset
up to and including the first edge at which it works again. The last
transfer in the table is discarded with the other requests in flight. For R
of A+3 or later:

======================================================== ============== ============ ==============
Port                                                     Last transfer  Low          First transfer
======================================================== ============== ============ ==============
``config_ready``                                         A+1            A+2 to R+2   R+3
``eventN_ready``, ``lookup_ready``, ``insert_ready``     A+2            A+3 to R+3   R+4
``notify_valid``                                                        A+3 to R+2
``response_valid``                                                      A+4 to R+3
======================================================== ============== ============ ==============

With ENABLE at its default and the queues empty, every ready is high at its
first edge in the table, so a request held valid from before that edge is
accepted there. The first insert after a reset goes to bank 0, and with
``response_ready`` high the response word for requests accepted at R+4 is
accepted at R+9.

Plane events
------------

Each plane's events arrive on ``eventN_*``. A plane accepts one event a cycle
at full rate. ``eventN_ready`` is low while plane N is disabled in the top's
ENABLE register and during reset.

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
63:62       kind       0 acknowledgment, 1 heartbeat, 2 and 3 reserved
61:56       reserved
55:48       path       Remote path, 0 to 255
47:16       reserved
15:8        sends      Packets covered by this acknowledgment, 0 to 255
7:0         losses     Of those, packets reported lost
=========== ========== ====================================================

An event of a reserved kind, or for a path that is not active in its plane's
monitor, is accepted and has no effect. ``losses`` greater than ``sends`` is
taken as equal to ``sends``. A heartbeat's ``sends`` and ``losses`` are
ignored. Events of one plane take effect in acceptance order, so
back-to-back events to one path see each other's updates.

Lookup
------

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
31:0        sequence   Sequence number to look up
42:32       handle     Entry handle: bank in 42:40, index in 39:32
43          release    Free the entry after the read
47:44       reserved
63:48       tag        Returned unchanged in the response
=========== ========== ====================================================

Insert
------

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
31:0        start      First sequence number of the range
45:32       length     Number of sequence numbers in the range, 0 to 16,383
61:46       connection Connection number
63:62       plane      Plane on which the range was sent
=========== ========== ====================================================

Response
--------

Each response word carries one lookup result, one insert handle, or both. A
lookup accepted at edge *t* and an insert accepted at the same edge return in
the same word. Lookup results return in lookup acceptance order and handles
in insert acceptance order. With ``response_ready`` high, the word for
requests accepted at edge *t* is accepted at edge *t+5*.

=========== ================ ==================================================
Bits        Field            Meaning
=========== ================ ==================================================
0           lookup_valid     This word carries a lookup result
1           hit              Entry valid and ``sequence - start`` (modulo 2^32) less than ``length``
2           entry_valid      The entry was valid when read
4:3         plane            Plane to use (the entry's plane after replacement); 0 when the entry is not valid
5           released         The release flag was set and the entry was valid, so it is now free
15:6        reserved
31:16       tag              The lookup's tag
32          insert_valid     This word carries an insert handle
43:33       handle           Handle of the new entry: bank in 43:41, index in 40:33
63:44       reserved
=========== ================ ==================================================

In a word that carries only an insert handle, bits 31:0 are zero, and in one
that carries only a lookup result, bits 43:32 are zero.

The plane returned is checked against the failed-plane mask twice: once at
pipeline stage L3 and again when the word is loaded into the output register.
Once ``response_valid`` is high, ``response_data`` stays unchanged until the
word is accepted, so a plane that fails while a word is presented does not
change that word. Words that wait behind it are corrected.

Notification
------------

=========== ===========================================================================
Bits        Meaning
=========== ===========================================================================
63:60       type
59:0        by type, below
=========== ===========================================================================

===== ============== ==========================================================================
Type  Name           Fields
===== ============== ==========================================================================
1     report         For plane q (0 to 3), bits 10q+9:10q: valid in 10q+9, cause in 10q+8
                     (0 loss ratio, 1 missed heartbeats), path in 10q+7:10q
2     endpoint       path in 7:0, planes that reported it in 11:8
3     mask           mask in 3:0, policy bits in 7:4
4     sweep          cycles in 15:0, mask swept in 19:16
5     read data      data in 31:0, register in 39:32, target in 43:40
6     config error   kind in 1:0 (1 time-out, 2 check word, 3 bad length)
7     dropped        entries dropped since the last such notification in 15:0 (saturates)
===== ============== ==========================================================================

Report and endpoint notifications are lossy. All other types are held in
status registers until they are written to the queue, so they are never lost.
A mask or sweep notification that is still waiting when the status changes
again carries the newest status.

Configuration packets
---------------------

A packet is a header word, one to four operations of two words each, and a
check word. Words outside a packet are discarded until a header is found.

========= ======================================================================
Word      Contents
========= ======================================================================
header    sync 8'hA5 in 31:24, zero in 23:20, operation count (1 to 4) in 19:16, zero in 15:0
address   write (1) or read (0) in 31, zero in 30:20, target in 19:16, zero in 15:8, register in 7:0
data      write data; zero for a read
check     bitwise inverse of the XOR of every earlier word of the packet
========= ======================================================================

Targets are 0 for the top, 1 to 4 for monitors 0 to 3 and 5 for the remap
engine. A read of another target or of an unmapped register returns zero and a
write to one is ignored.

The packet's operations are carried out in order after its check word matches.
A packet whose header has a non-zero reserved field or a count outside 1 to 4
is dropped with a bad-length error. A packet whose check word does not match
is dropped whole with a check-word error. A packet whose next word does not
arrive within TIMEOUT cycles of the previous one is dropped with a time-out
error. After any error the decoder takes the next word as a possible header.
Each read returns one read-data notification, in packet order.
``config_ready`` is low from the edge after the check word. It is high again
at the edge after the packet's last write is carried out and two edges after
its last read data is written to the queue, whichever is later. A packet
dropped with an error does not lower it. The edges at which operations are
carried out are given under Configuration decoder in the Kunzite-FRR
specification.

Registers
---------

Reads of POLICY, TIMEOUT and HB_LIMIT return the bits as written, and their
clamps act only where the value is used.

Top (target 0)
~~~~~~~~~~~~~~

======== =============== ==== ============ ===================================================
Address  Name            Type Reset        Function
======== =============== ==== ============ ===================================================
0x00     ID              R    0x4B5A4652   Fixed identifier
0x01     ENABLE          RW   0xF          Bit N enables plane N's event port
0x02     EPOCH_PERIOD    RW   16384        Cycles between epoch ticks, 23:0; 0 stops them
0x03     HB_PERIOD       RW   4096         Cycles between heartbeat ticks, 23:0; 0 stops them
0x04     POLICY          RW   4            Distinct paths that meet a plane's policy, 3:0 (0 is used as 1, above 8 as 8)
0x05     WINDOW          RW   8192         Report window in cycles, 15:0
0x06     HOLD            RW   8192         Cycles a heartbeat report is held before it counts, 15:0
0x07     MASK            RW   0            Read: mask in 3:0, policy bits in 7:4. Write: 1 in bit q (3:0) clears plane q, 1 in bit 8+q sets plane q's policy bit
0x08     TIMEOUT         RW   1024         Configuration word time-out in cycles, 15:0 (0 is used as 1)
0x09-0C  EVENTS0-3       R    0            Events accepted on plane 0 to 3, modulo 2^32
0x0D     DROPPED         R    0            Report and endpoint notifications dropped, modulo 2^32
0x0E     ERRORS          R    0            Configuration packets dropped, modulo 2^32
======== =============== ==== ============ ===================================================

Plane monitor (targets 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== =============== ==== ============ ===================================================
Address  Name            Type Reset        Function
======== =============== ==== ============ ===================================================
0x00-07  ACTIVE0-7       RW   0            Bit b of ACTIVEi marks path 32i+b active
0x08     LOSS            RW   0x0010001A   Threshold in 6:0 (losses per 256 sends), minimum sends in the window in 25:16
0x09     HB_LIMIT        RW   3            Heartbeat ticks without a heartbeat before a path is reported, 3:0 (0 is used as 1)
0x0A     REARM           W    -            Any write clears every report latch of the monitor. A read returns 0
0x0B     REPORTS         R    0            Reports sent, modulo 2^32
======== =============== ==== ============ ===================================================

Remap engine (target 5)
~~~~~~~~~~~~~~~~~~~~~~~

======== =============== ==== ============ ===================================================
Address  Name            Type Reset        Function
======== =============== ==== ============ ===================================================
0x00     OCCUPANCY       R    0            Valid entries
0x01     DEPTH           R    RANGE_DEPTH  Entries in the range table
0x02     PROBE           RW   0            Handle to probe, 10:0
0x03     PROBE_DATA      R    -            The probed entry: valid in 0, plane in 2:1, 0 when the entry is not valid
0x04     SWEEPS          R    0            Completed sweeps in 15:0, cycles of the last in 31:16 (RANGE_DEPTH/8, also when a gain moved the end mark)
0x05     MASK            R    0            The mask in force at L3, 3:0
======== =============== ==== ============ ===================================================

A read of PROBE_DATA returns the entry's plane column as the sweep pointer
passes it, so the read takes up to RANGE_DEPTH/8 + 4 cycles. A handle whose
index names no entry reads 0 at once.

Where requests meet
-------------------

=================================================== ========================================================================================================================================
Case                                                Outcome
=================================================== ========================================================================================================================================
Back-to-back events to one path                     Each sees the updates of every earlier event of its plane
Heartbeat and heartbeat tick at one edge            A heartbeat whose update at *e+4* falls on the tick edge wins, and the path's age stays 0
Acknowledgment and epoch tick at one edge           An update at *e+4* on the tick edge goes into the epoch before the tick, and the path's epoch age is 1 after it
ACTIVE write and an event of that path              The event follows ACTIVE as it stands between *e+2* and *e+3*
LOSS write and an acknowledgment                    The compare uses LOSS as it stands between *e+5* and *e+6*
REARM and a report at one edge                      The report is sent and the latch is left clear
Lookup and insert accepted at the same edge         The lookup does not see the insert
Lookup accepted after an insert                     The lookup sees the insert (its handle is only known from the response)
Release and a later lookup of the same slot         A lookup accepted at *t+1* or later sees the slot free
Release and a later insert                          The slot may be given to an insert accepted at *t+3* or later; which free slot an insert gets is not specified beyond the bank rule
Lookup and insert on one bank                       The insert waits in the bank's write buffer; the lookup is answered from the buffer when it names that slot
Insert and sweep on one entry in one cycle          The insert is written, corrected with the same mask that the sweep uses
Release and sweep on one entry in one cycle         The release wins and the entry is free
Mask change and a lookup in flight                  The lookup uses the mask in force at its L3 stage (edge *t+3* to *t+4*)
Mask change and a presented response word           The presented word is unchanged; words behind it are corrected
Configuration write during traffic                  Takes effect at the edge given for it under Configuration decoder in the Kunzite-FRR specification; requests before it use the old value
Configuration read during traffic                   Returns the value after every earlier write of its packet, including the policy bits and mask that a MASK write produced, at the edge given under Configuration decoder in the Kunzite-FRR specification
Configuration read and notify_ready low             The read waits; ``config_ready`` stays low; no data is lost
Notification sources waiting for one free word      One is written a cycle, in the order of priority under Notification queue in the Kunzite-FRR specification
Reports from several planes in one cycle            Merged into one report notification
ACTIVE write and an endpoint decision on that path  The decision uses the aggregator's copy of ACTIVE, which changes one edge before the monitor's register
MASK clear and a report entering that plane's list  At one edge the clear wins, and the report is notified but not written to the list
MASK write that clears and sets one plane           The policy bit is set and the plane's list is emptied
Several planes meet their policy at one edge        They join the mask in plane order while fewer than three are masked
=================================================== ========================================================================================================================================

Partition ports
---------------

The two partitions are also handed over as blocks of their own. A
partition's ``rst_n`` is registered at its pin and resets the partition
synchronously: the edge after one that samples it low is a reset edge, and
the edge after the first that samples it high again is the first working
edge. The configuration and tick inputs and ``failed_mask`` are registered at
the pins too, and below, *p* is the edge that samples them.

Plane monitor
~~~~~~~~~~~~~

================================= ====== ===== ==========================================================================
Port                              Dir    Width Function
================================= ====== ===== ==========================================================================
``clk``                           in     1     Clock
``rst_n``                         in     1     Reset, active low
``event_valid``                   in     1     Event stream of the plane, format as ``eventN_data``
``event_data``                    in     64
``event_ready``                   out    1     Registered, low at every reset edge and at the first working edge and high otherwise
``report_valid``                  out    1     High for one cycle per report, with no backpressure
``report_data``                   out    32    Path in 7:0, cause in 8 (0 loss ratio, 1 missed heartbeats), zero in 31:9
``config_write``, ``config_read`` in     1     One-cycle pulses, sampled with ``config_address`` and ``config_wdata``. A write acts at *p+1*
``config_address``                in     8     Register, as in the plane monitor's register table
``config_wdata``                  in     32    Write data
``config_rvalid``                 out    1     High for one cycle from *p+1* to answer a read
``config_rdata``                  out    32    Read data, loaded at *p+1*
``epoch_tick``                    in     1     One-cycle pulse that advances the epoch at *p+1*
``heartbeat_tick``                in     1     One-cycle pulse that advances the heartbeat ages at *p+1*
``scan_en``                       in     1     Scan shift enable
``scan_in``, ``scan_out``         in/out 8     Scan chains
================================= ====== ===== ==========================================================================

Remap engine
~~~~~~~~~~~~

========================================== ====== ===== ==========================================================================
Port                                       Dir    Width Function
========================================== ====== ===== ==========================================================================
``clk``                                    in     1     Clock
``rst_n``                                  in     1     Reset, active low, registered at the pin as ``engine_rst_n``
``lookup_*``, ``insert_*``, ``response_*``              As the top's ports of the same names, which connect to them directly
``lookup_ready``, ``insert_ready``         out    1     Registered and gated with ``engine_rst_n``, so low from the first reset edge to the first working edge
``failed_mask``                            in     4     The mask, registered at the pin and loaded into the L3 mask copies at *p+1*
``config_write``, ``config_read``          in     1     One-cycle pulses, sampled with ``config_address`` and ``config_wdata``. A write acts at *p+1*
``config_address``                         in     8     Register, as in the remap engine's register table
``config_wdata``                           in     32    Write data, 10:0 used
``config_rvalid``                          out    1     High for one cycle to answer a read, from *p+1* or, for PROBE_DATA, once the sweep reaches the entry
``config_rdata``                           out    32    Read data, loaded with ``config_rvalid``
``status_valid``                           out    1     High for one cycle at the end of a sweep
``status_data``                            out    32    Cycles in 15:0, mask swept in 19:16, zero in 31:20
``scan_en``                                in     1     Scan shift enable
``scan_in``, ``scan_out``                  in/out 8     Scan chains
========================================== ====== ===== ==========================================================================
