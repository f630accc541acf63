.. ===========================================================================
.. interface.rst : ports, registers and event records of twfl
.. ===========================================================================

==========================================
twfl Interface Specification
==========================================

1. Ports
========

The block has 319 signal pins, all on the north edge. They are listed below
from west to east, which is the frozen pin order along the acquisition and
fabric channel. Within a bus the least significant bit is furthest west.

===== ================== ===== ====== ======== ==========================================
No.   Port               Width Dir    Clock    Function
===== ================== ===== ====== ======== ==========================================
1     ``smp_valid``      1     in     clk      sample set strobe
2     ``smp_ia``         16    in     clk      phase A current, two's complement
3     ``smp_ib``         16    in     clk      phase B current
4     ``smp_ic``         16    in     clk      phase C current
5     ``tod_ns``         64    in     clk      time of day in ns, valid with ``smp_valid``
6     ``trig_flag``      3     out    clk      per-mode trigger (bit 0 alpha, 1 beta, 2 zero),
                                               masked by ``FLAG_MASK``
7     ``clk``            1     in              core clock (section 1.1)
8     ``rst_n``          1     in              core reset, asynchronous, active low
9     ``evt_valid``      1     out    clk      event word valid
10    ``evt_last``       1     out    clk      last word of an event record
11    ``evt_data``       64    out    clk      event word
12    ``evt_ready``      1     in     clk      event sink ready
13    ``aclk``           1     in              AXI clock (section 1.1)
14    ``aresetn``        1     in              AXI reset, asynchronous, active low
15    ``s_axi_awaddr``   16    in     aclk     write address
16    ``s_axi_awvalid``  1     in     aclk
17    ``s_axi_awready``  1     out    aclk
18    ``s_axi_wdata``    32    in     aclk     write data
19    ``s_axi_wstrb``    4     in     aclk     write strobes
20    ``s_axi_wvalid``   1     in     aclk
21    ``s_axi_wready``   1     out    aclk
22    ``s_axi_bresp``    2     out    aclk     OKAY (0) or SLVERR (2)
23    ``s_axi_bvalid``   1     out    aclk
24    ``s_axi_bready``   1     in     aclk
25    ``s_axi_araddr``   16    in     aclk     read address
26    ``s_axi_arvalid``  1     in     aclk
27    ``s_axi_arready``  1     out    aclk
28    ``s_axi_rdata``    32    out    aclk     read data
29    ``s_axi_rresp``    2     out    aclk     OKAY (0) or SLVERR (2)
30    ``s_axi_rvalid``   1     out    aclk
31    ``s_axi_rready``   1     in     aclk
32    ``scan_en``        1     in     both     scan shift enable
33    ``test_mode``      1     in     both     test mode, bypasses the reset synchronizers
34    ``scan_in``        8     in     both     chain inputs (0 to 6 core, 7 AXI)
35    ``scan_out``       8     out    both     chain outputs
===== ================== ===== ====== ======== ==========================================

Every output is driven by a register, except ``trig_flag``. Each bit of
``trig_flag`` is its mode's flag register gated by the mode's bit of
``FLAG_MASK`` (section 3.3), and both are registers of ``clk``, so
``trig_flag`` is settled within its output budget and must be sampled with
``clk``. Every input is registered before any logic, except ``evt_ready``,
``s_axi_bready`` and ``s_axi_rready``. Those three drive the load enables
of their own registered output stage, because a ready seen one cycle late
would repeat or drop a beat. From release 2.1 ``smp_valid`` also drives the
enable of the clock gate of the sample and time input registers, whose latch
takes it at the same edge as a register would, within the same input
budget. ``scan_out`` is driven by the last scan
flip-flop of each chain and reads 0 in the RTL, where the chains are not yet
stitched.

1.1 Clocks and Speed Grades
---------------------------

At its ports the block comes in two speed grades, which differ only in
their clock frequencies. The clocks of each grade are listed below. At both
grades ``aclk`` is ``clk`` divided by 2, and each rising edge of ``aclk``
coincides with a rising edge of ``clk``.

========== ========= ===================== =====================
Clock      Port      Release 1.x           Release 2.0
========== ========= ===================== =====================
core       ``clk``   117.5 MHz, 8.51 ns    130 MHz, 7.69 ns
AXI        ``aclk``  58.75 MHz, 17.02 ns   65 MHz, 15.38 ns
scan shift both      25 MHz, 40 ns         25 MHz, 40 ns
========== ========= ===================== =====================

The behavior at the ports is the same at both grades, cycle for cycle.
Every cycle count in this document holds at both, and a time that follows
from a count of cycles scales with the period. The port budgets are delays
outside the block and keep their values in ns at both grades (twfl
Integration Notes, section 3). So do the bounds that section 6 gives in
ns, for the fall of the AXI outputs after ``aresetn`` falls and for a short
``aresetn`` pulse. The register map is the same at both grades, and no
register tells them apart.

2. Sample Port
==============

A sample set is taken in every ``clk`` cycle in which ``smp_valid`` is high.
``smp_ia``, ``smp_ib``, ``smp_ic`` and ``tod_ns`` are valid in that cycle.
Sample sets must be at least 29 cycles apart. The port ignores ``smp_valid``
while the core is in reset.

``trig_flag[m]`` rises 7 cycles after the sample set whose crossing counts
(see the specification, section 5) and stays high until the block is armed
again, unless ``FLAG_MASK[m]`` is set (section 3.3).

3. Registers
============

The AXI4-Lite slave decodes a 16-bit byte address. Registers are 32 bits wide
at word addresses. A write needs all four strobes set, in the registers and in
the record window. A write with any strobe clear is answered with SLVERR and
changes nothing. An address that is not a multiple of 4 counts as unmapped.
An unmapped address, a write to a read-only register, or a write that this
section refuses is answered with SLVERR and changes nothing. A read of an
unmapped address returns 0 with SLVERR. Reserved bits read 0. An idle slave
raises each of its readies for one ``aclk`` cycle at a time, so a request
may wait one ``aclk`` cycle for its ready.

The registers are listed in the following table.

======= =================== ====== =========== ============================================
Offset  Name                Access Reset       Content
======= =================== ====== =========== ============================================
0x0000  ``ID``              RO     0x7477_666C block identifier
0x0004  ``LANES``           RO     ``LANES``   number of correlation lanes
0x0008  ``CTRL``            RW     0           [0] ARM, [6:4] mode enable (alpha, beta, zero)
0x000C  ``STATUS``          RO     0           see the next table
0x0010  ``THRESHOLD_ALPHA`` RW     0xFFFF      [15:0] threshold of alpha
0x0014  ``THRESHOLD_BETA``  RW     0xFFFF      [15:0] threshold of beta
0x0018  ``THRESHOLD_ZERO``  RW     0xFFFF      [15:0] threshold of zero
0x001C  ``PRETRIGGER``      RW     64          [9:0] pre-trigger length, 8 to 969
0x0020  ``LINE_LENGTH``     RW     0           [19:0] line length in m
0x0024  ``VELOCITY``        RW     0           [19:0] velocity in 2^-20 m/ns
0x0028  ``REMOTE_LO``       RW     0           remote arrival [31:0], 1/256 ns
0x002C  ``REMOTE_HI``       RW     0           remote arrival [63:32], written after
                                               ``REMOTE_LO``; a write starts the
                                               double-ended computation
0x0030  ``FLAG_MASK``       RW     0           [2:0] mask of ``trig_flag`` (alpha, beta,
                                               zero), see section 3.3
0x0034  ``CROSSINGS_ALPHA`` RC     0           [15:0] crossings of alpha, see section 3.4
0x0038  ``CROSSINGS_BETA``  RC     0           [15:0] crossings of beta
0x003C  ``CROSSINGS_ZERO``  RC     0           [15:0] crossings of zero
0x0040  ``ARRIVAL_LO_m``    RO     0           ``tod_ns`` [31:0] of mode m's arrival
0x0044  ``ARRIVAL_HI_m``    RO     0           ``tod_ns`` [63:32]
0x0048  ``ARRIVAL_FRAC_m``  RO     0           [8:0] frac, sign-extended to 32 bits
0x0070  ``RESULT_LAG``      RO     0           [11:0] best lag, 0 when none was found
0x0074  ``SE_DISTANCE``     RO     0           [19:0] single-ended distance in m
0x0078  ``DE_DISTANCE``     RO     0           [19:0] double-ended distance in m,
                                               [31] out of line
0x007C  ``BEST_CORR``       RO     0           [28:0] c of the best lag, sign-extended
0x0080  ``BEST_ENERGY``     RO     0           [27:0] E of the best lag
0x8000  record window       RW                 see section 3.2
======= =================== ====== =========== ============================================

The arrival registers of mode m (0 alpha, 1 beta, 2 zero) lie at
``0x0040 + 16*m``. A register marked RC reads like a read-only register,
and a write with all four strobes clears it (section 3.4).

3.1 Control and Status
----------------------

Writing ``CTRL`` with ARM = 1 arms the block (specification, section 4.1),
and writing it again while armed arms it afresh. Sample set 0 is the first
set taken at or after the ``clk`` edge two cycles before the edge at which
the core acknowledges the arming write (section 3.3). When the core
acknowledges at edge A, the set taken at edge A-2 is sample set 0 and the
one taken at A-3 is not captured. Writing ARM = 0 while armed disarms it, and
capture stops. While the block is neither armed nor searching, a write with
ARM = 0 changes only the mode enables, and FROZEN, DONE and the results
stay. Reading ARM gives 1 from arming until the records freeze or
the block is disarmed. Before the common trigger the host may arm afresh or
disarm at any time. From the common trigger until the records freeze, a
write to ``CTRL`` with ARM = 1 is answered with SLVERR and changes nothing,
so a captured fault is never discarded by arming again. A write with ARM = 0
is accepted and abandons the capture, for example when the sample sets have
stopped. The arrivals stay, a fit in progress at the disarm still finishes
(only arming stops a fit), and ``REMOTE_HI`` can still start a double-ended
computation. From the freeze until the fault record of the search is queued
(STATUS SEARCHING set), every write to ``CTRL`` is answered with SLVERR, so
a search that has started always completes. A write to ``PRETRIGGER`` while
armed or searching, or with a value outside 8 to 969 (the whole 32-bit value
is compared), is answered with SLVERR and changes nothing, so the
post-trigger count of a capture never changes. In the cycle in which the
common trigger is taken, STATUS shows the crossed mode with TRIGGERED still
clear, and TRIGGERED and TRIGGER_MODE are set one cycle later.

The search results (``RESULT_LAG``, ``SE_DISTANCE``, ``BEST_CORR``,
``BEST_ENERGY``, and the status bits FOUND and STRONGER) read 0 until DONE is
set. When no reflection was found, ``RESULT_LAG``, ``SE_DISTANCE``,
``BEST_CORR`` and ``BEST_ENERGY`` read 0, as do the same fields of the fault
record. ``DE_DISTANCE`` reads 0 until DE_DONE is set. A mode's arrival registers
read 0 until that mode's fit has finished. Arming clears all of them.

A write of ``REMOTE_HI`` that the core acknowledges at ``clk`` edge E while
ARRIVAL is held starts a double-ended computation. When the distance unit is
idle and the event unit can queue the record at once (no record being
queued, no fault record waiting, room for two words), DE_BUSY is set
from edge E+1, the computation ends at E+15, and the record is queued at
E+17, where DE_BUSY clears and DE_DONE is set. ``DE_DISTANCE`` and
OUT_OF_LINE take each result at the end of its computation, not when its
record is queued, so while DE_DONE is still set from an earlier record they
can show a result whose record waits for room.

A ``REMOTE_HI`` write acknowledged while a distance computation runs, or
while the previous double-ended record waits for room in the FIFO, makes its
computation wait. It starts once no computation runs and no double-ended
record waits, and at most one computation waits. The distance unit holds the
local arrival of the trigger mode at edge E+1, so a computation uses the
arrival that was held when its write was acknowledged, whether it waits or
not. A computation reads the remote time at the first ``clk`` edge after it
starts and ``LINE_LENGTH`` and ``VELOCITY`` at the second. While one waits,
and in the first cycle of every double-ended computation, DE_BUSY is set,
and every write to ``LINE_LENGTH``, ``VELOCITY``, ``REMOTE_LO`` and
``REMOTE_HI`` is answered with SLVERR and changes nothing. Each
``REMOTE_HI`` write answered with OKAY while ARRIVAL is held therefore gives
exactly one record, computed from the arrival held and the remote time
written at its write and from the line length and velocity that stood then.

Arming leaves the distance unit as it is. A double-ended computation that
runs or waits to start at the arming completes, and a record that waits is
still sent. Each such record carries the previous fault's result, and when it
is queued it sets DE_DONE, ``DE_DISTANCE`` and OUT_OF_LINE again after the
arming.

The status bits are listed below.

===== ============= ===========================================================
Bit   Name          Meaning
===== ============= ===========================================================
0     ARMED         capturing, from arming until freeze or disarm
1     TRIGGERED     a common trigger has been taken since arming
2     FROZEN        the records are frozen
3     SEARCHING     from the freeze until the fault record is queued
4     DONE          the fault record of the latest search is queued
5     FOUND         the search found a reflection
6     STRONGER      the searched mode (0 alpha, 1 beta)
7     ARRIVAL       the trigger mode's arrival fit has finished
8     DE_BUSY       a double-ended computation runs or waits to start, or its
                    record waits for room in the FIFO; clears at the edge at
                    which that record is queued
9     DE_DONE       the double-ended record has been queued
10    OUT_OF_LINE   the double-ended result lay outside the line
13:11 CROSSED       modes that crossed since arming (alpha, beta, zero)
15:14 TRIGGER_MODE  mode of the common trigger (0 alpha, 1 beta, 2 zero)
===== ============= ===========================================================

3.2 Record Window
-----------------

The record window maps each ring word as two 32-bit halves. Byte address
``0x8000 + ring * 0x2000 + word * 8 + half * 4`` reaches ``ring`` (0 alpha,
1 beta, 2 zero), ``word`` 0 to 1,023 and ``half`` 0 (bits 31:0) or 1 (bits
63:32). Ring index ``i`` (section 4 of the specification) lies in word
``i / 4`` at bits ``16*(i mod 4) + 15`` down to ``16*(i mod 4)``. Ring 3
(0xE000 to 0xFFFF) is unmapped.

A record read waits for a free cycle of its ring. Capture writes have
priority over search reads, and search reads over host reads. The search
leaves its ring free at least one cycle in every 8, so a host read waits at
most 16 core cycles for its ring.

A record write reaches a ring only while the block is idle: not armed, and no
search pending or running. At any other time it is answered at once with
SLVERR and writes nothing. This holds for the zero ring too. Memory test is done by writing and reading back
idle rings through this window.

3.3 Trip Flag Mask
------------------

``FLAG_MASK`` keeps a mode's flag from the trip logic while the mode still
takes part in everything else. While ``FLAG_MASK[m]`` is set,
``trig_flag[m]`` is low. The mode's flag inside its detector is not changed,
so the mode still counts its crossings, can be the common trigger, starts
capture, times its arrival, and shows in STATUS (CROSSED, TRIGGER_MODE), in
the search and in every record as before. Clearing the bit shows the flag at
the port again if it is still set. Bits 31 to 3 are reserved and read 0.

``FLAG_MASK`` can be written at any time, armed or not, during a capture and
during a search, and a write with all four strobes is answered with OKAY. A
write with any strobe clear is answered with SLVERR and changes nothing, as
for the other registers. The register is cleared by a core reset and not by
arming.

The mask register loads at the ``clk`` edge at which the core acknowledges
the write to the AXI slave, and ``trig_flag`` shows the new mask from that
edge on. That edge comes at least one ``clk`` cycle before ``s_axi_bvalid``
rises for the write, so ``trig_flag`` shows the new mask at every ``clk``
edge from the first one at which ``s_axi_bvalid`` is high for that write.
Until the write's last handshake has been registered by the slave, one
``clk`` edge after it, ``trig_flag`` shows the old mask. Releases before 1.2
answer an access to 0x0030 with SLVERR, which is how software tells them
apart.

3.4 Threshold Crossing Counters
-------------------------------

``CROSSINGS_ALPHA``, ``CROSSINGS_BETA`` and ``CROSSINGS_ZERO`` count the
sample sets of their mode with ``y[n] >= THRESHOLD`` (specification,
sections 3.3 and 4.5). Every sample set that the sample port takes is
compared, from reset on, whether the block is armed or not, whether the
mode is enabled or not, and whatever ``FLAG_MASK`` holds. Bits 15 to 0 hold
the count and bits 31 to 16 read 0. A count stops at 65,535 and holds there
until it is cleared.

A sample set is counted at the ``clk`` edge at which its trigger flag would
be set, 7 cycles after its ``smp_valid`` cycle (section 2). It is compared
with the threshold register as it stood before that edge. A threshold write
therefore applies from the first compare after the edge at which the core
acknowledges the write, as it does for ``trig_flag``.

A read returns the count of every sample set counted at a ``clk`` edge
before the edge at which the core acknowledges the read. A sample set
counted at that edge is not included, and the next read shows it.

A write with all four strobes clears the counter, whatever its data, and is
answered with OKAY. The counter reads 0 from the edge at which the core
acknowledges the write, and a sample set counted at that same edge is lost.
A write with any strobe clear is answered with SLVERR and changes nothing.
Arming and disarming leave the counters as they are. Section 6 gives what
each reset does to them.

4. Event Stream
===============

Records leave on a 64-bit valid/ready stream in ``clk``. A word moves in each
cycle in which ``evt_valid`` and ``evt_ready`` are both high. ``evt_data`` and
``evt_last`` are stable while ``evt_valid`` is high and ``evt_ready`` is low.
``evt_last`` marks the last word of a record. Records are queued in a FIFO of
16 words, the output register included. When the FIFO cannot take a whole
record, the unit that makes the record waits, so no record is lost. While a
fault record waits for room, no double-ended record starts, so the fault
record goes first even when the two words of a waiting double-ended record
would fit.
``SEQUENCE`` counts records from 0 after reset, modulo 2^16, across both
types.

A record is queued at the ``clk`` edge at which its last word enters the
FIFO. At that edge a fault record sets DONE and clears SEARCHING, and a
double-ended record sets DE_DONE. A fault record that enters an empty FIFO
is queued 3 cycles after its first word appears on ``evt_data``.

The fault record (type 0x01, 4 words) is sent when a search completes.

==== ========= ==============================================================
Word Bits      Content
==== ========= ==============================================================
0    63:56     type, 0x01
0    55:40     ``SEQUENCE``
0    39:37     modes crossed (bit 37 alpha, 38 beta, 39 zero)
0    36:35     trigger mode (0 alpha, 1 beta, 2 zero)
0    34        searched mode (0 alpha, 1 beta)
0    33        found
1    63:0      ``tod_ns`` of the trigger mode's arrival
2    63:55     frac of the trigger mode's arrival
2    54:43     best lag (0 when none was found)
2    42:23     single-ended distance in m
3    63:35     c of the best lag
3    34:7      E of the best lag
==== ========= ==============================================================

The double-ended record (type 0x02, 2 words) is sent when a double-ended
computation completes.

==== ========= ==============================================================
Word Bits      Content
==== ========= ==============================================================
0    63:56     type, 0x02
0    55:40     ``SEQUENCE``
0    32        out of line
0    19:0      double-ended distance in m
1    63:0      ``delta`` after clamping, 1/256 ns, signed
==== ========= ==============================================================

All bits that the tables do not name are 0.

5. Requests That Meet
=====================

A request reaches the core in the ``clk`` cycle that ends at the edge at
which the core acknowledges it (section 3.3). A register write, ``CTRL``
included, takes effect at that edge, and the flags that an arming clears
fall one ``clk`` cycle after it. The following table gives the outcome
wherever requests meet on one address or resource.

=================================================== ==============================================
Case                                                Outcome
=================================================== ==============================================
capture write, search read and host read on a ring  capture first, then search, then host; the
in one cycle                                        host read waits (at most 16 cycles)
host write to a capturing ring                      SLVERR, nothing written
host write to a ring pending or under search        SLVERR, nothing written
host write to an idle ring                          written, OKAY
a second crossing of a mode after its first         ignored until the next arming
a crossing of another mode after the trigger        raises its flag and times its arrival;
                                                    the trigger stays
``CTRL`` with ARM = 1 written from the common       SLVERR, nothing changes, the capture and
trigger until the fault record is queued            search complete
``CTRL`` with ARM = 0 written after the trigger     OKAY, the capture is abandoned and no
and before the freeze                               search starts; the arrivals stay
``CTRL`` with ARM = 0 acknowledged at the ``clk``   OKAY, ARMED clears and the mode enables
edge at which the records freeze                    change, and the search starts and completes
``CTRL`` written during the search                  SLVERR, nothing changes
``CTRL`` with ARM = 1 reaching the core in the      SLVERR, the trigger is taken
cycle in which the common trigger is taken
``CTRL`` with ARM = 0 reaching the core in the      OKAY, the trigger is taken (flag, TRIGGERED,
cycle in which the common trigger is taken, or one  arrival fit), and the capture is then
cycle before                                        abandoned as after the trigger; a disarm two
                                                    cycles before prevents the trigger
``CTRL`` with ARM = 1 reaching the core one cycle   OKAY, the block is armed afresh; the flag of
before the common trigger would be taken            the crossing shows for one cycle and falls
``CTRL`` acknowledged at the ``clk`` edge at which  SLVERR, DONE is set at that edge
the fault record is queued
``PRETRIGGER`` written during the post-trigger      SLVERR, the register and the post-trigger
capture                                             count keep their values
AXI read and write pending in the same cycle        the write is done first, so a read of the same
                                                    register returns the new value; a write that is
                                                    kept pending holds reads back
pre-trigger write outside 8 to 969                  SLVERR, the register keeps its value
remote time giving a distance outside the line      distance clamped to 0 or the line length,
                                                    out-of-line bit set
event FIFO full                                     the record waits, nothing is lost; the search
                                                    and double-ended units hold their result
``REMOTE_HI`` written without a held arrival        value stored, no computation, OKAY; a remote
(before the fault, or left from the previous one),  time written before the fault must be
none waiting                                        written again after it
``REMOTE_HI`` acknowledged at the ``clk`` edge at   value stored, no computation, OKAY; a write
which the trigger mode's fit finishes               starts a computation only when ARRIVAL was
                                                    set before the edge that acknowledges it
``REMOTE_LO`` written with a held arrival, none     value stored, no computation, OKAY
waiting
a transfer accepted by the AXI slave in the cycle   SLVERR (read data 0), not passed to the core
in which it first sees the core reset request
a write whose address or data alone the slave       the other half is still accepted, also after
holds while the readies are kept low for a core     the core reset has ended, and the write is
reset (section 6)                                   answered with SLVERR; nothing is written
a read accepted before the core reset request but   SLVERR (read data 0), because it is not
still waiting behind a write, or held with a write  passed to the core
half of the row above
a request passed to the core before the core reset  served normally; the internal reset waits
request                                             for it
``REMOTE_HI`` written during a double-ended         value stored; the running computation
computation, none waiting                           completes, and one more starts after it
``LINE_LENGTH``, ``VELOCITY``, ``REMOTE_LO`` or     SLVERR, nothing changes; DE_BUSY is set in
``REMOTE_HI`` written while a double-ended          both cases, so these writes are never
computation waits to start, or in the first cycle   refused while it is clear
of a double-ended computation
a first crossing on the sample set that completes   ignored, because the block disarms as that
the records                                         sample is written
``FLAG_MASK`` bit set while its flag is high        ``trig_flag`` falls at the edge at which the
                                                    core acknowledges the write; STATUS, capture
                                                    and search are unchanged
``FLAG_MASK`` bit cleared while its flag is high    ``trig_flag`` rises at the edge at which the
                                                    core acknowledges the write
``FLAG_MASK`` bit set by a write that is            the flag is never seen at the port; the
acknowledged at the ``clk`` edge at which its flag  trigger is taken as usual
rises
``LINE_LENGTH`` or ``VELOCITY`` written during a    OKAY; a computation has read both by the
distance computation, none waiting                  second ``clk`` edge after it starts, and a
                                                    write acknowledged from that edge on applies
                                                    to the next one (section 3.1)
a write with all four strobes to a crossing counter the counter reads 0 and that sample set is
acknowledged at the ``clk`` edge at which a sample  lost, OKAY
set of its mode is counted
a read of a crossing counter acknowledged at the    the count before that edge, without that
``clk`` edge at which a sample set of its mode is   sample set, which the next read includes
counted
a threshold write acknowledged at the ``clk`` edge  that sample set is compared with the old
at which a sample set of its mode is compared       threshold for the flag and the counter alike,
                                                    and the new one applies from the next sample
                                                    set
a write with any strobe clear to a crossing counter SLVERR, the count is unchanged and counting
                                                    goes on
=================================================== ==============================================

6. Resets
=========

``rst_n`` resets the core domain and ``aresetn`` the AXI domain, each through
its own two-stage synchronizer. Each reset alone does the following.

============= ====================================================================
Reset         Effect
============= ====================================================================
``rst_n``     the core raises its reset request 2 core cycles after the first
              ``clk`` edge at which ``rst_n`` is low, and holds it until the
              internal reset asserts. From the next ``aclk`` edge the AXI slave
              starts no new transfer and passes no new request to the core. A
              write of which the slave holds only the address or only the data at
              an ``aclk`` edge while the readies are kept low for the core reset
              still takes its other half, also after the core reset has ended, and
              is answered with SLVERR without being written. Any other transfer
              that the slave has accepted but not passed on is answered with
              SLVERR (read data 0), as is a read address held with such a write
              half. A request already passed to the core is served normally. The
              internal reset asserts 3 core cycles after the request, and not
              before the slave has taken the answer to its last request, at most
              32 core cycles after the first edge at which ``rst_n`` is low. It
              lasts at least 2 core cycles. Every core register then goes to its
              reset value: disarmed, flags low, FIFO empty, ``evt_valid`` low,
              search stopped, registers at reset values. A record that was being
              sent ends without ``evt_last``, and the sink must drop it. Ring
              contents are kept. The crossing counters read 0, and a sample set
              that is still in the pipeline when the internal reset asserts is
              neither counted nor written to its ring. With edge R the first
              ``clk`` edge at which ``rst_n`` is sampled high, the internal reset
              releases at edge R+3, or two cycles after it asserted when that is
              later. The readies stay low from the first ``aclk`` edge after the
              request. An idle slave raises them at the first ``aclk`` edge after
              the ``clk`` edge that follows the release, which is the first
              ``aclk`` edge after R+4 (R+5 or R+6) when the internal reset
              asserted before R.
``aresetn``   ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
              ``s_axi_bvalid`` and ``s_axi_rvalid`` fall within 3 ns after
              ``aresetn`` falls, without waiting for an ``aclk`` edge, and stay
              low until the readies rise again. They are low at every ``aclk``
              edge at which ``aresetn`` is low, from the first one that comes at
              least 3 ns after the fall. A response that was pending when
              ``aresetn`` fell is dropped, and a beat that the master holds
              through the reset is taken only after the readies rise again. The
              slave's internal state returns to idle from the second ``aclk`` edge
              that comes at least 1 ns after ``aresetn`` falls, also after a pulse
              of at least 1 ns that spans no ``aclk`` edge. A request to the core
              that is withdrawn before its acknowledge is abandoned by the core,
              except a record write already granted to its ring, which lands. The
              core keeps running, and the crossing counters keep their counts
              and go on counting. The slave raises its readies again at the fourth
              ``aclk`` edge after the first one at which ``aresetn`` is high, when
              the core is ready. When ``aresetn`` is released while the core is in
              reset, the readies stay low until the core has left reset.
============= ====================================================================

The first access after a reset ends is served normally. The ring contents are
not reset, so a record read after a core reset returns what the SRAM holds.
A read or a clear of a crossing counter that was passed to the core before
the core reset request is served before the internal reset asserts, like
every other request, and the reset then clears the counters.

7. Changes in Release 1.2
=========================

Release 1.2 adds the register ``FLAG_MASK`` at 0x0030 (section 3.3), which
was unmapped before. ``trig_flag`` is now gated by it after its register,
so section 1 no longer holds that every output is driven by a register. The
trigger latency stays 7 cycles. With ``FLAG_MASK`` at its reset value the
block behaves as release 1.1 at every port, except that an access to 0x0030
is answered with OKAY. Every other register, record and timing is unchanged.

8. Derivative ``twfl_compact``
==============================

The derivative of release 3.0 holds each ring in one 1024x64 macro. Its
ports, pin order, registers, record window, event stream, resets and the
outcomes of section 5 are those above. The host and the chip see the
differences in the next table, all of them in timing only.

=============================================== ======================== ========================
Figure                                          ``twfl``                 ``twfl_compact``
=============================================== ======================== ========================
record read, from the grant of the ring to its  3 core cycles            4 core cycles
data
longest wait of a record read for its ring      16 core cycles           12 core cycles
search, sample set to first event word          12,402 core cycles       12,407 core cycles
=============================================== ======================== ========================

A capture write that meets the cycle after a record read of its ring waits
one cycle and is never lost, so a record read during capture returns what
the ring holds at its grant, and the frozen record is the same as without
the read.

9. Changes in Release 3.1
=========================

Release 3.1 adds the crossing counters ``CROSSINGS_ALPHA``,
``CROSSINGS_BETA`` and ``CROSSINGS_ZERO`` at 0x0034, 0x0038 and 0x003C
(section 3.4), which were unmapped before. They are read like read-only
registers, and a write with all four strobes clears them. Both products,
``twfl`` and ``twfl_compact``, have the counters from release 3.1 on. Every
other register, the record window, the event stream, ``trig_flag`` and its
latency, the resets apart from the counters, and the figures of section 8
are unchanged.

Releases 1.0 to 3.0 answer an access to 0x0034, 0x0038 or 0x003C with
SLVERR, and a read there with data 0, which is how software tells them
apart from release 3.1.

10. Changes from Release 3.1
============================

Releases 3.2 and 3.3 change outcomes at the ports of both products with the
crossing counters, ``twfl_crossings`` and ``twfl_compact_crossings``. Each
changed outcome is listed with that of the release before it.

10.1 Release 3.3
----------------

Release 3.3 changes one outcome, listed below with that of release 3.2.

=== =============================== =============================== ===============================
No. Case                            Release 3.3                     Release 3.2
=== =============================== =============================== ===============================
5   ``CTRL`` written with ARM = 1   the computation completes with  the computation read the local
    while a double-ended            the previous fault's result,    arrival when it started: the
    computation waits to start      from the arrival held at its    alpha detector's time of day
                                    ``REMOTE_HI`` write (section    with frac 0, or the new
                                    3.1)                            capture's arrival once a new
                                                                    trigger was taken
=== =============================== =============================== ===============================

10.2 Release 3.2
----------------

Release 3.2 changes four outcomes, listed below with those of release 3.1.

=== =============================== =============================== ===============================
No. Case                            Release 3.2                     Release 3.1
=== =============================== =============================== ===============================
1   ``LINE_LENGTH``, ``VELOCITY``,  SLVERR, nothing changes, so     OKAY; the value was stored, a
    ``REMOTE_LO`` or ``REMOTE_HI``  each ``REMOTE_HI`` write        second request joined the
    written while a double-ended    answered with OKAY gives one    waiting one, and the computation
    computation waits to start      record (section 3.1)            read the registers as they stood
                                                                    when it started
2   DE_BUSY while a double-ended    set until the record is queued  clear from the end of the
    record waits for room                                           computation
3   a fault record and a double-    the fault record goes first     the double-ended record went
    ended record both waiting for                                   first once its two words fitted
    room
4   a write with one half held      SLVERR, nothing is written; a   done on the core after the
    while the readies are kept low  read address held with the      reset and answered with OKAY
    for a core reset and the other  half is answered with SLVERR
    half after the reset
=== =============================== =============================== ===============================

Every other outcome, the register map, the record formats, the resets apart
from case 4 and the figures of section 8 are unchanged. Releases up to 3.1
give the outcomes of the last column in cases 1 to 4, and release 3.2 that
of case 5. No register tells the releases apart.
