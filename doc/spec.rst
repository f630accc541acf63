.. ===========================================================================
.. spec.rst : specification and plan of the fault locator
.. ===========================================================================

=============================================
twfl Traveling-Wave Fault Locator
=============================================

1. Design
=========

``twfl`` locates a fault on one transmission line from the traveling waves in
its three phase currents. It converts each sample set to alpha, beta and zero
modes, detects the first wavefront in each mode, and times it to 1/256 sample
against the time of day. It keeps a record of 4,096 samples of each mode in
SRAM and correlates a 32-sample template of the first wavefront against 3,072
lags of the stronger aerial mode. The best lag gives the single-ended
distance. A remote arrival time written by the host gives the double-ended
distance. Results leave on a 64-bit event stream, and the host reaches the
registers and the records over AXI4-Lite.

The block is hardened flat in IHP SG13G2 as one level named ``twfl``, with six
512x64 single-port SRAM macros and about 51,000 placed cells at 8 lanes
(section 6). Ports, registers and event records are given in the twfl
Interface Specification.

The RTL is frozen at commit 2e64563, together with the outline and the pin
order. From there on an RTL change needs a reason from a report, a review or
a failing test.

2. Clocks, Resets and Modes
===========================

The two clocks come from one source and are timed together. No path between
them needs a synchronizer. The clocks of releases 1.0 to 1.2 are listed
below. Release 2.0 runs at the shorter periods of section 9.

========== ========= =========== ========= ==========================================
Clock      Port      Frequency   Period    Domain
========== ========= =========== ========= ==========================================
core       ``clk``   117.5 MHz   8.51 ns   everything except the AXI slave
AXI        ``aclk``  58.75 MHz   17.02 ns  AXI4-Lite slave, divided 2:1 from the source
scan shift both      25 MHz      40 ns     mode ``shift``
========== ========= =========== ========= ==========================================

Each domain has an asynchronous active-low reset (``rst_n`` for the core,
``aresetn`` for AXI). Each reset passes a two-stage synchronizer of its own
domain, so the internal reset asserts and releases on that domain's clock
edge. Both clocks must run while either reset is applied. In test mode the
synchronizer is bypassed and the pin drives the flip-flops directly.

The AXI protocol requires a slave to hold its response valids low while the
reset is low, which a reset that asserts on a clock edge cannot do. The AXI
pin therefore first passes a synchronizer whose two stages are cleared
directly by the pin (the port reset). It clears the registers that drive
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid``. These registers copy the slave's own ready and valid
registers, and nothing inside the block reads them. The internal AXI reset
samples the port reset through two more stages, so it asserts on the second
``aclk`` edge after the pin falls, as before, and releases two edges after the
port reset. The port registers therefore load 0 until the slave is idle, and a
pulse on the pin that spans no ``aclk`` edge still resets the whole slave.

The request to the core falls through its clear pin as soon as the internal
AXI reset asserts, so that a request issued on that edge is gone before the
core's next edge. Its address, data and strobes take the reset in their data
path, so they never change while the core can still see the request. Static
timing leaves arcs from clear pins out, so an own check times every such
path between the two domains, and the fall of the five AXI outputs, at both
corners.

The core reset is sequenced so that the AXI slave never accepts a transfer
while the core is in reset. The synchronized ``rst_n`` first raises a reset
request, which stands until the internal reset has asserted, however short
the pulse on the pin was. The AXI slave samples the request. From its next
edge the slave starts no new transfer and passes no new request to the core.
The core's internal reset asserts once the request has stood for three core
cycles and the slave has taken the answer to its last request. It holds for
at least two cycles and until ``rst_n`` has been sampled high again. A
request that the core has already been given is therefore served normally
before the reset, and none can be left high across it. The registers of this
sequence have no reset of their own and take their values from the sampled
pin, so at power-up both resets must be applied together (see the twfl
Integration Notes, section 2).

A reset of one domain leaves the other running. Section 6 of the Interface
Specification gives what each port does while the logic behind it is in reset.
Every transfer between the domains is a four-phase request and acknowledge
with the data held stable, so neither side depends on the phase of the other.

The timing modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and
``shift`` (both 1, both clocks at 40 ns).

3. Arithmetic
=============

This section defines every result bit for bit. The reference model and the
RTL follow it exactly.

3.1 Rounding
------------

Two operators are used throughout. For an integer ``x`` and a shift ``k``:

* ``rnd(x, k)`` is ``x / 2^k`` rounded to nearest with ties away from zero,
  computed as ``floor((x + 2^(k-1) - s) / 2^k)`` where ``s`` is 1 for a
  negative ``x`` and 0 otherwise.
* ``sat16(x)`` clamps ``x`` to the range -32,768 to 32,767.

``rdiv(n, d)`` for ``d`` > 0 is ``n / d`` rounded to nearest with ties away
from zero, that is ``sign(n) * floor((2|n| + d) / (2d))``.

3.2 Clarke Transform
--------------------

The phase currents ``ia``, ``ib`` and ``ic`` are signed 16-bit samples. The
three modes are

.. code-block:: text

   alpha = sat16(rnd((2*ia - ib - ic) * 21845, 16))
   beta  = sat16(rnd((ib - ic)        * 37837, 16))
   zero  = sat16(rnd((ia + ib + ic)   * 21845, 16))

21,845 is 2^16/3 and 37,837 is 2^16/sqrt(3), each rounded to the nearest
integer. This is the amplitude-invariant Clarke transform.

3.3 High-Pass Stage and Threshold
---------------------------------

Each mode ``x`` passes one fixed high-pass stage, the detail filter of the
Daubechies-2 wavelet scaled by 256 and rounded to integers, undecimated:

.. code-block:: text

   d[n] = -33*x[n] - 57*x[n-1] + 214*x[n-2] - 124*x[n-3]
   w[n] = sat16(rnd(d[n], 8))
   y[n] = |w[n]|                      (0 to 32,768)

The coefficients sum to zero. The filter runs on every sample set from reset
on, and its history is zero after reset. Sample ``n`` crosses when
``y[n] >= THRESHOLD`` of its mode (a 16-bit unsigned register). From
release 3.1 every crossing is also counted (section 4.5).

3.4 Arrival Time
----------------

When a mode crosses at sample ``n0`` (section 4 says which crossing counts),
its arrival is timed by a three-point parabolic fit around the peak of ``y``:

.. code-block:: text

   p = n0 + 1   if y[n0+1] > y[n0]   else   n0
   a = y[p-1],  b = y[p],  c = y[p+1]
   D = 2*b - a - c
   frac = 0                                   if D <= 0
   frac = clamp(rdiv(128*(c - a), D), -128, 128)   otherwise

``frac`` is a signed fraction in 1/256 sample (9 bits). A positive ``frac``
places the peak after sample ``p``. The arrival time of the mode is the
``tod_ns`` value of sample set ``p`` together with ``frac``. The fit needs
samples up to ``p + 1``, so it finishes after the next sample set when
``p = n0`` and after the next two when ``p = n0 + 1``. The mode's arrival
registers read the result from then on. The fit never delays the trigger
flag.

For the double-ended distance the arrival is expressed in units of 1/256 ns
(one sample is 250 ns at 4 MS/s):

.. code-block:: text

   t_local = tod_ns[p] * 256 + frac * 250     (modulo 2^64)

3.5 Record and Template Samples
-------------------------------

The rings record the 16-bit mode samples of section 3.2. The search uses only
their 12 top bits, ``s12 = s >>> 4`` (signed, truncated). The template
``T[j]``, ``j`` = 0 to 31, and the record ``R[i]`` are both indexed in
samples from the template's first sample, which lies 8 samples before the
common trigger sample.

3.6 Correlation, Energy and Score
---------------------------------

For each lag ``k`` from 32 to 3,103:

.. code-block:: text

   c(k) = sum over j = 0..31 of T[j] * R[k + j]          (exact, 29-bit signed)
   E(k) = sum over j = 0..31 of R[k + j]^2               (exact, 28-bit unsigned)

A lag with ``c(k)`` = 0 is no candidate, because a window that does not
correlate with the template is no reflection. This includes every lag whose
window has zero energy, and every lag of a template of zeros (a common-mode
surge leaves both aerial modes at exactly zero). Among the candidates the best lag
maximizes ``c(k)^2 / E(k)``. Two lags are compared exactly by
cross-multiplication: lag ``k1`` beats lag ``k2`` when
``c(k1)^2 * E(k2) > c(k2)^2 * E(k1)`` (56-bit by 28-bit products, 84-bit
compare). An equal score goes to the smaller lag. A search without any
candidate reports that no reflection was found.

The template energy of a mode is ``sum T[j]^2`` over its own 32 template
samples. The stronger aerial mode is the one with the larger template energy,
alpha on a tie. Its template and its record are used for the search.

3.7 Distances
-------------

``LINE_LENGTH`` is in meters (20 bits). ``VELOCITY`` is the wave velocity in
units of 2^-20 m/ns (20 bits, 0.295 m/ns is 309,330). Both distances are in
meters, rounded to nearest, ties away from zero.

Single-ended, from the best lag ``k``:

.. code-block:: text

   se_distance = rnd(VELOCITY * k * 125, 20)

125 is half of the 250 ns sample period, because the reflection travels to
the fault and back. A search without a candidate gives 0.

Double-ended, from the local arrival of the common trigger's mode and the
remote arrival ``t_remote`` written by the host (1/256 ns, modulo 2^64):

.. code-block:: text

   delta = t_local - t_remote                   (modulo 2^64, read as signed 64-bit)
   delta = clamp(delta, -2^40, 2^40)
   x     = rnd(LINE_LENGTH * 2^28 + VELOCITY * delta, 29)
   de_distance = 0            and out_of_line = 1   if x < 0
   de_distance = LINE_LENGTH  and out_of_line = 1   if x > LINE_LENGTH
   de_distance = x            and out_of_line = 0   otherwise

This is ``x = (L + v * (t_local - t_remote)) / 2`` for a fault ``x`` meters
from the local end.

4. Operation
============

4.1 Arming and Capture
----------------------

The host configures thresholds, mode enables, pre-trigger length, line length
and velocity, then arms the block by writing ``CTRL.ARM``. Arming clears the
results and the per-mode flags and sets the shared ring write index to 0. From
then on every sample set is written to all three rings at the same index,
which counts modulo 4,096.

A crossing counts only while the block is armed, its mode is enabled, its
mode has not yet crossed since arming, and the crossing sample is sample set
``PRETRIGGER`` or later since arming (sample sets counted from 0). Earlier
crossings are ignored and raise no flag, so every record sample before the
trigger was captured after the arming, and no sample of an earlier record
reaches the template or the upload. A counted crossing raises that mode's
``trig_flag``, which stays high until the next arming, and starts the mode's
arrival fit. The flags therefore show only counted crossings. A crossing
while the block is disarmed, or in the first ``PRETRIGGER`` sample sets after
arming, raises none.

4.2 Common Trigger and Freeze
-----------------------------

The first counted crossing of any mode is the common trigger, at ring index
``T``. When several modes cross on the same sample set, the trigger mode is
the lowest-numbered of them (alpha, beta, zero). Every ring keeps the
``PRETRIGGER`` samples before ``T`` and continues until it has written the
sample at index ``T - PRETRIGGER + 4095`` (modulo 4,096), and then freezes.
All three records are therefore aligned. Record sample ``r`` (0 to 4,095)
lies at ring index ``T - PRETRIGGER + r``, and the trigger sample is record
sample ``PRETRIGGER``.

``PRETRIGGER`` may be 8 to 969. At 8 the template begins at record sample 0.
At 969 the last sample of lag 3,103 is record sample 4,095.

4.3 Search
----------

The search starts when the rings freeze. Both aerial templates are the 32
samples that start at ring index ``T - 8``. The search unit reads both,
computes their energies, chooses the stronger mode and loads its template
into the lanes. It then computes ``c(k)`` and ``E(k)`` for the 3,072 lags,
picks the best lag, and hands it to the distance unit. The single-ended
distance is computed and the fault record is sent on the event stream.

The lanes work on groups of ``LANES`` consecutive lags. In cycle ``i`` (0 to
31) of a group every lane multiplies the broadcast ``T[i]`` by its own record
sample. The record samples shift one lane toward lane 0 each cycle while the
ring supplies one new sample at the last lane. The shift chain holds the
first samples of the next group after ``LANES`` cycles, and a preload copy
keeps them, so groups run back to back at 32 cycles each. At 8 lanes the lane
work takes 384 groups of 32 cycles, 12,288 cycles.

The search time is counted from the sample set that completes the records
(its ``smp_valid`` cycle at the port) to the first word of the fault record
on ``evt_data``. It must not exceed ``98,304 / LANES + 208`` cycles, 12,496 at
8 lanes.

4.4 Double-Ended Distance
-------------------------

The remote arrival time reaches the host from the relay at the other end of
the line, usually milliseconds after the local search has finished. The
fault record is therefore sent as soon as the search finishes, without a
double-ended distance, and the double-ended distance follows in a record of
its own.

The host writes ``REMOTE_LO`` first and then ``REMOTE_HI``. Only the write of
``REMOTE_HI`` starts the double-ended computation, using the 64-bit value of
``REMOTE_HI`` and ``REMOTE_LO``, so a time is never made of halves written
for two faults. The computation starts only when the arrival of the current
common trigger is held (``STATUS.ARRIVAL``). Arming clears that arrival, so a
remote time written before the fault, or one left from the previous fault,
starts nothing and is only stored. The host must write it after the fault.
The result is stored in ``DE_DISTANCE`` and sent as a double-ended record.
Each further write of ``REMOTE_HI`` that is answered with OKAY computes and
sends the distance again, from the remote time that it wrote. A computation
that cannot start at once waits, one at most, and while it waits the writes
of ``LINE_LENGTH``, ``VELOCITY``, ``REMOTE_LO`` and ``REMOTE_HI`` are
refused (twfl Interface Specification, section 3.1). Each computation uses
the arrival that was held when its ``REMOTE_HI`` write was acknowledged, so
arming while one waits does not change its result.

4.5 Threshold Crossing Counters
-------------------------------

From release 3.1 the block counts the crossings of each mode, so that the
host can measure the noise of a healthy line against a threshold before it
arms. A mode's counter holds the number of sample sets with
``y[n] >= THRESHOLD`` of that mode (section 3.3), as found by the threshold
compare of cycle 7 (section 5). These are not the crossings that count in
section 4.1. Every sample set is counted from reset on, whether the block is
armed or not, whether the mode is enabled or not, and whatever
``FLAG_MASK`` holds. The counts of alpha, beta and zero are read in
``CROSSINGS_ALPHA``, ``CROSSINGS_BETA`` and ``CROSSINGS_ZERO`` at 0x0034,
0x0038 and 0x003C (twfl Interface Specification, section 3.4).

A sample set is counted at the ``clk`` edge at which its trigger flag would
be set, 7 cycles after its ``smp_valid`` cycle. It is compared with the
threshold register as it stands before that edge, so a threshold write
applies from the first compare after the edge that takes the write, as it
does for the trigger flag. A count stops at 65,535 and holds there until it
is cleared.

A write with all four strobes clears its counter, whatever its data. When a
clear and a count fall on the same edge the clear wins, and that sample set
is lost. A core reset clears all three counters. An AXI reset alone leaves
the counts and the counting unchanged, and arming does not clear them.

5. Pipeline and Latency
=======================

A sample set arrives at most once every 29 core cycles. The trigger path from
the sample port to ``trig_flag`` takes 7 cycles against the limit of 9:

============ ================================================
Cycle        Stage
============ ================================================
0            ``smp_valid`` and the sample set at the port
1            input registers
2 to 4       Clarke transform, rounding and saturation
5 to 6       high-pass stage, rounding and saturation
7            threshold compare, ``trig_flag`` register
============ ================================================

The trigger latency is the number of core cycles from the cycle in which
``smp_valid`` is high at the port to the first cycle in which the flag is
high at the port.

From release 1.2 the flag register of cycle 7 reaches ``trig_flag`` through
the gate of its mask bit (section 8), in the same cycle, so the latency stays
7 cycles.

6. Units
========

The units are listed in data-flow order. Each is one Verilog module.

======================== ========== ==================================================
Module                   Instances  Work
======================== ========== ==================================================
``twfl_frontend``        1          input registers, Clarke transform, ring write index
``twfl_detector``        3          high-pass stage, threshold, flag, arrival fit
``twfl_ring``            3          capture, freeze, search and host access to two SRAMs
``twfl_sram``            6          macro wrapper, BIST tied inactive, ``A_DLY`` at 1
``twfl_search``          1          templates, stronger mode, sample stream, lag groups
``twfl_lane``            ``LANES``  record shift stage, product, accumulator, result
``twfl_energy``          1          sliding energy of each lag window
``twfl_peak``            1          exact score compare, tournament per group
``twfl_distance``        1          single-ended and double-ended distance
``twfl_event``           1          record FIFO and 64-bit event stream
``twfl_axi``             1          AXI4-Lite slave in ``aclk``
``twfl_regs``            1          registers, control sequence, record window
``twfl_crossings``       1          crossing counters in ``twfl_regs``, release 3.1
``twfl_clock_gate``      many       wrapper of the kit's clock gate with test enable
``twfl_reset_sync``      1          AXI reset synchronizer with test bypass
``twfl_reset_async``     1          AXI port reset, asserted by the pin, test bypass
``twfl_core_reset``      1          core reset synchronizer, request and sequence
======================== ========== ==================================================

``LANES`` may be set from 8 to 16 and is 8 by default. A read-only register
reports it. The requirements estimated about 31,000 placed cells with the lane
count as the sizing parameter. The first synthesis gave 46,506 cells at 12
lanes, with about 980 cells in each lane, so the lane count went to 8, the
lower end of its range. The plan since RTL freeze is the measured one: about
43,000 synthesized and 51,000 placed cells at 8 lanes, against the
specification's ceiling of 62,000 placed cells. Layout adds the clock tree,
the port, repair and hold buffers, the antenna diodes and the tap cells.

The next table gives the cells and registers of each unit in the synthesized
netlist of the frozen RTL at 8 lanes. Registers, clock gates and macros are counted
by their instance path. A gate is counted with the unit of the nearest
register, macro or output port that it feeds, so logic that one unit computes
for another is counted with the reader. The table is printed by
``scripts/cells_by_unit.py`` from the netlist of ``make synth``.

================================= ====== =========  ======
Unit                               Cells Registers   Share
================================= ====== =========  ======
twfl_frontend                       1783       398    4.1%
twfl_detector (3)                   6372       918   14.8%
twfl_ring (3)                       1137       764    2.6%
twfl_sram (6), with ties               7         0    0.0%
twfl_search, control                3413       749    7.9%
twfl_lane (8)                       6749       848   15.7%
twfl_energy                         1304       502    3.0%
twfl_peak                          15246      1237   35.4%
twfl_distance                       2579       241    6.0%
twfl_event                          2658      1073    6.2%
twfl_axi                             312       139    0.7%
twfl_regs                           1517       226    3.5%
reset synchronizers                   19        11    0.0%
not attributed (unread, constant)     10         0    0.0%
total                              43106      7106  100.0%
================================= ====== =========  ======

The peak unit holds a third of the cells, in its squarer, its pipelined
56 x 28-bit multiplier and the tournament compares, which the exact score
compare of section 3.6 needs. A lane is about 840 cells and 106 registers.

7. Memories
===========

Each mode has one ring of two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros,
4,096 samples of 16 bits in 1,024 words of four samples, which is 1.02 ms at
4 MS/s. Words 0 to 511 lie in the first macro and 512 to 1,023 in the second.
A capture write stores one sample with the macro's bit mask, so no word is
read and written back. Read data appear about 6.5 ns after the clock at the
slow corner and are registered beside the macro before they travel. The
search read port has a latency of 3 core cycles.

Each macro is 784.48 x 191.34 um, with every signal pin on Metal2 along one
long edge and its supply stripes upright on Metal4. The BIST inputs are tied
inactive. Memory test goes through the record window of the register map.

8. Changes in Release 1.2
=========================

8.1 Requirement
---------------

The host can keep a mode's trip flag from the trip logic while the mode
still triggers capture, times its arrival and takes part in the location.
This serves a line on which one mode's flag is not trusted for tripping, for
example the zero mode where the ground return varies, while its records are
still wanted. The register ``FLAG_MASK`` at 0x0030 (twfl Interface,
section 3.3) holds one mask bit for each mode; while a bit is set, the
mode's ``trig_flag`` is low. The flag inside the detector, the common
trigger, STATUS, capture, the arrival fit, the search and every record are
unchanged. With ``FLAG_MASK`` at its reset value 0 the block behaves as
release 1.1, except that 0x0030 now answers OKAY.

8.2 Gate after the Register
---------------------------

Each bit of ``trig_flag`` is the mode's flag register gated by its mask bit,
``trig_flag[m] = flag[m] & ~FLAG_MASK[m]``. The other way, a new output
register after the gate, was not taken, for these reasons:

- The trigger latency stays 7 cycles of the 9 allowed. An output register
  would make it 8, one cycle closer to the limit for no gain in function.
- Both inputs of the gate are registers of ``clk``, so the output stays a
  ``clk`` output without combinational paths from any input. Its output
  budget of 3.8 ns is timed through the gate in every corner and mode,
  like that of every other output.
- The change is made on the spare cells of release 1.1 without a change of
  the base layers. A gate needs three spare flip-flops (the mask) and
  combinational spares. An output register would need three more spare
  flip-flops near the outputs, where every spare flip-flop hangs on a gated
  clock leaf whose gate is not open when the flag changes.

A glitch on ``trig_flag`` can occur only just after a ``clk`` edge at which
both the flag and its mask bit change, which the output budget covers; a
receiver samples ``trig_flag`` with ``clk``, as twfl Interface, section 1
states. A change of the mask reaches ``trig_flag`` at the ``clk`` edge at
which the core acknowledges the write, at least one ``clk`` cycle before
``s_axi_bvalid`` rises for it (twfl Interface, section 3.3). Software that
has seen the write response can rely on the new mask.

9. Release 2.0, Speed Grade at 130 MHz
======================================

Release 2.0 is a faster grade of the same block, for a chip that clocks the
locator at 130 MHz. The function is bit-exact with release 1.2, and the
register map with ``FLAG_MASK``, the event records, ``LANES`` = 8 and the six
ring macros are unchanged. So are the outline, the pins and their order, the
supply pins on TopMetal1 and the signal layers Metal1 to Metal5, and the
block takes the same slot of the chip floorplan. The layout is new from
synthesis on, with new base layers. The testbench and its cases are those of
release 1.2, unchanged.

9.1 Clocks
----------

The clocks of release 2.0 are listed below beside those of release 1.x.
``aclk`` is still ``clk`` divided by 2, with rising edges aligned.

========== ========= =========== ========= ======================
Clock      Port      Frequency   Period    Release 1.x
========== ========= =========== ========= ======================
core       ``clk``   130 MHz     7.69 ns   117.5 MHz, 8.51 ns
AXI        ``aclk``  65 MHz      15.38 ns  58.75 MHz, 17.02 ns
scan shift both      25 MHz      40 ns     25 MHz, 40 ns
========== ========= =========== ========= ======================

The setup uncertainty of 0.25 ns, the hold uncertainty of 0.05 ns, the 5%
OCV at the slow and fast corners and the 0.5 ns of skew allowed between the
two clock pins are those of release 1.x. The constraints set 7.69 ns and
15.38 ns. The own check ``check-periods`` fails where the constraints, the
design file or a testbench run sets a longer period, so that a slower setting
cannot pass.

9.2 Port Budgets
----------------

The port budgets are delays outside the block, so they keep their values in
ns, and the share left inside the block falls with the period. Each share is
the period less the budget outside and the setup uncertainty of 0.25 ns. A
path between the two clocks has no budget outside. It gets one core period,
because every rising edge of ``aclk`` is a rising edge of ``clk``, less
0.75 ns of setup uncertainty, which includes the 0.5 ns pin skew.

The budgets outside and the shares inside at 117.5 MHz (release 1.x) and
at 130 MHz (release 2.0) are given below.

========================================= ======= =========== ===========
Path                                      Outside Inside, 1.x Inside, 2.0
========================================= ======= =========== ===========
samples to their input registers          3.4 ns  4.86 ns     4.04 ns
time of day to its input registers        4.25 ns 4.01 ns     3.19 ns
flag and mask registers to ``trig_flag``  3.8 ns  4.46 ns     3.64 ns
event output registers to the stream      3.8 ns  4.46 ns     3.64 ns
``evt_ready`` to the event output stage   3.8 ns  4.46 ns     3.64 ns
AXI inputs and outputs, on ``aclk``       9.4 ns  7.37 ns     5.73 ns
``clk`` to ``aclk`` and back                      7.76 ns     6.94 ns
========================================= ======= =========== ===========

The time of day keeps the smallest share, 3.19 ns, for its pin buffer, its
wire and the setup of its input registers. The test ports are the exception
to fixed budgets. They are budgeted at a quarter of the period and scale with
it (twfl Integration Notes, section 2.3).

9.3 SRAM Read
-------------

The SRAM read sets the ceiling of the grade. Read data are registered beside
their macro, and the read stays a one-cycle path with no multicycle
exception. The budget of a read at the slow corner is given below.

=============================================== =========== ===========
Item                                            117.5 MHz   130 MHz
=============================================== =========== ===========
period                                          8.51 ns     7.69 ns
clock-to-output of the macro, 5% late derate    6.75 ns     6.75 ns
setup of the capturing scan flip-flop, about    0.30 ns     0.30 ns
setup uncertainty                               0.25 ns     0.25 ns
left for the wire and the clock skew            1.21 ns     0.39 ns
=============================================== =========== ===========

The macro's clock-to-output at the slow corner is about 6.43 ns, and
6.75 ns with the derate. A one-cycle read therefore needs about 7.30 ns
before any wire or skew, which alone bounds the grade at about 137 MHz. The
wire from the ``A_DOUT`` pin and the derate on the clock paths that the
macro and its register do not share come on top, so the ceiling lies near
134 MHz (7.46 ns).

In release 1.x the global placer left some read data registers several
hundred microns from their macro (run pnr-09). Such a register needs a
buffer on its read data wire and sits on another branch of the clock tree,
and at 7.69 ns the buffer and the derate on that branch take most of the
0.39 ns. Every read data register of the six macros, of the search and the
host banks alike, is therefore placed by script before global placement and
fixed. Those of the alpha and beta rings stand in the ring channel facing
their macro's pins, and those of the zero ring in the rows just above their
macro. Each macro and its read data registers hang below one shared clock
buffer, so that the macro clock pin never arrives later than its capture
registers and the derate acts only on the short paths after that buffer.
The routed check of the sliced registers also bounds the distance of each
read data register from its macro pin and the length of each ``A_DOUT``
net. A clock skew scheduled on purpose needs a written reason and is checked
for hold at the fast corner.

9.4 Clock Crossings
-------------------

A path between ``clk`` and ``aclk`` gets its 6.94 ns only when the two trees
arrive together. The clocks enter on separate ports, so the timer gives such
a path no credit for a common clock path, and the difference between the
insertion delays of the two trees is lost in one direction or the other. In
release 1.x the ``clk`` tree was about 1.6 ns deep and the ``aclk`` tree
about 0.9 ns (twfl Floorplan, section 9). A ``clk`` to ``aclk`` setup path
launched at 1.67 ns with the late derate (1.75 ns) and captured at 0.89 ns
with the early derate (0.85 ns) loses 0.91 ns and keeps about 6.03 ns. In
the other direction the same offset adds to the 0.55 ns of hold
uncertainty, and more delay cells are needed.

The ``aclk`` tree of release 2.0 is therefore built to the mean insertion
delay of the ``clk`` tree. The mean, rather than the earliest or the latest
``clk`` sink, places the ``aclk`` registers in the middle of the spread of
the ``clk`` sinks, so that neither direction, in setup or in hold, loses
more than half that spread. The derate on the two trees remains, about
0.16 ns at a depth of 1.6 ns, against 0.91 ns in release 1.x.

9.5 Clear-Pin Arcs
------------------

Sign-off leaves out the arcs through clear pins (section 2), so its setup
slack alone understates the work. Release 1.2 signed off with +0.281 ns at
8.51 ns. At 7.69 ns every ``clk`` path and every crossing loses 0.82 ns and
every path inside ``aclk`` 1.64 ns, so the worst paths of its sign-off
would miss by about 0.54 ns. Its paths through clear pins fare worse. The
table below gives them from the own reset-arc check and the flow's timing of
releases 1.1 and 1.2 (runs pnr-19 and pnr-21), with the 0.82 ns taken off at
7.69 ns.

=============================================== =========== ===========
Path, setup at the slow corner                  8.51 ns     7.69 ns
=============================================== =========== ===========
core reset into ``trig_flag[0]``, own check     +0.226 ns   -0.59 ns
core reset into ``trig_flag[0]``, flow timing   +0.097 ns   -0.72 ns
AXI reset into the core                         +0.131 ns   -0.69 ns
core reset into the outputs                     +0.286 ns   -0.53 ns
=============================================== =========== ===========

The arcs through clear pins are therefore timed in every timing-driven stage
from global placement on, so that placement, repair and the clock tree work
on these paths, and the own check reports them after the clock tree and
after routing. The clear pins of the flag, mask and event output registers
take an early branch of the core reset, and those of the AXI request
register an early branch of the AXI reset. These branches are taken off
ahead of the wide trees that serve every other register, because the far
end of such a tree arrives too late for a path that must also reach a port
or the other domain within the period. The work on the two worst paths is
0.72 ns and 0.69 ns.

9.6 Closing Timing
------------------

Paths are closed by physical means first, with sizing, buffering, placement
and the timing-driven settings of each stage, judged on the worst paths of
the placed design with the clear-pin arcs included. The RTL changes only
where a report shows a path that no physical means closes, with that path
as the reason. Such a change keeps the cycle behavior at every port as the
twfl Interface Specification gives it.

The trigger path keeps exactly 7 cycles, as the twfl Interface
Specification (section 2) and the testbench require. A miss in the front end
or the detectors is closed by physical means or by moving logic between the
stages of section 5, never by adding a stage.

9.7 Latency and Search
----------------------

The cycle counts are those of release 1.2 and the times follow from the
period, as the table below gives.

=============================================== =========== ===========
Figure                                          117.5 MHz   130 MHz
=============================================== =========== ===========
trigger latency, 7 cycles                       59.6 ns     53.8 ns
limit of the trigger latency, 9 cycles          76.6 ns     69.2 ns
search at 8 lanes, 12,402 cycles                105.5 us    95.4 us
limit of the search, 12,496 cycles              106.3 us    96.1 us
sample set period at 4 MS/s, 250 ns             29.4 cycles 32.5 cycles
=============================================== =========== ===========

Both latencies lie inside the 80 ns that the trip logic allows. The search
count is the one that the sustained workload measured on release 1.2, and
release 2.0 must not lengthen it. Sample sets may still come every 29
cycles, the minimum of the sample port, although at 4 MS/s they come every
32.5 cycles.

9.8 Base Layers
---------------

The spare cells are placed afresh on the new base layers and take the
lessons of the metal-only change of release 1.2 (twfl Floorplan,
section 12). Every cluster holds a delay cell for hold fixes, for which
release 1.2 had to use exclusive-or gates as buffers, and a tie-high cell,
so that a fix can hold an input at 1. Spare flip-flops sit on free-running
clock leaves, or behind a spare clock gate of their own, because a
flip-flop on a gated leaf serves only a fix whose enable opens that gate.
Clusters are more numerous near the register file and the AXI slave, where
changes of the host interface land and where release 1.2 used up the NAND2,
mux, buffer and flip-flop of its two busiest clusters.

Decap is placed to reach its target of 430 pF, against about 340 pF in
release 1.x. The target does not change with the grade, because power and
clock rise together and the charge switched in a core cycle stays about
43 pF. Hold buffers stay under 8% of the cell area, and the static drop
under 3% (36 mV) on each rail. Scaled by the clock, the power of the
sustained workload was estimated at about 8.1 mW (7.32 mW in release 1.2).
The layout of release 2.0 measured 8.73 mW at the typical corner, 3.52 mW
of it in the clock network, and a static drop of 0.36 mV in run pnr-23. The
power rose 1.19 times for 1.11 times the clock. The new layout has a
different clock tree, with the shared buffers of the macros, the balance
cells of ``aclk`` and the spare flip-flops on it, and the share of each in
the rise was not measured.

9.9 Both Grades from One Layout
-------------------------------

A layout closed at 7.69 ns also serves 117.5 MHz. At the longer periods
every setup check gains 0.82 ns (``clk`` paths and crossings) or 1.64 ns
(``aclk`` paths). Hold, the port budgets, the uncertainties and the bound on
the fall of the AXI outputs after ``aresetn`` do not depend on the period.
The test port budgets and the bounds on the reset wires follow the period
and gain as well. This is shown by timing and not only argued. The routed
layout of release 2.0 is also timed with the constraints set to 8.51 ns and
17.02 ns, in every mode at the slow and the fast corner. In run pnr-23 it
kept +1.200 ns of setup and the +0.054 ns of hold that it has at 7.69 ns.
Releases 1.2, 1.1 and 1.0 still rebuild from their commits.

10. Release 2.1, Power Recovery at 130 MHz
==========================================

Release 2.1 is the 130 MHz grade of release 2.0 at lower power. The function
at every port is bit-exact with release 2.0, and the register map with
``FLAG_MASK``, the event records, ``LANES`` = 8, the six ring macros, the
outline, the pins and their order, the supply pins on TopMetal1 and both
grades (7.69 ns and 8.51 ns on one layout) are kept. The testbench and its
cases are unchanged, so the sustained workload that gives the activity is
the one that measured release 2.0. Power is judged by the sign-off power run
on that workload at the typical corner and 7.69 ns, and its goal is 7.85 mW,
10% below release 2.0.

10.1 Power of Release 2.0 by Cause
----------------------------------

The sign-off power run lists the power of every instance. The list of
release 2.0 (run pnr-23) and that of release 1.2 at 8.51 ns (run pnr-22) are
summed by cell kind in the next table, with release 1.2 scaled by the ratio
of the clocks (1.106). The sums are made by ``scripts/power_kinds.tcl`` and
``scripts/power_sums.py``.

=========================== ============ ============ ============ =========
Kind                        1.2 (mW)     1.2 scaled   2.0 (mW)     Rise
=========================== ============ ============ ============ =========
clock tree above the gates  2.263        2.503        2.892        +0.389
clock gates                 0.207        0.229        0.229        0.000
clock tree below the gates  0.430        0.476        0.403        -0.073
registers                   3.742        4.139        4.130        -0.009
logic                       0.324        0.358        0.354        -0.004
hold and repair buffers     0.105        0.116        0.123        +0.007
macros                      0.225        0.249        0.249        0.000
spares                      0.021        0.023        0.341        +0.318
decap, fill and the rest    0.008        0.009        0.010        +0.001
total                       7.324        8.102        8.730        +0.628
=========================== ============ ============ ============ =========

The 0.63 mW that the clock does not explain lies in two lines. The spare
flip-flops of release 2.0 sit on free-running clock leaves (design review
R48), and each of the 64 takes about 5.6 uW at 130 MHz from its clock pin
alone, 0.32 mW together. The tree above the gates grew by 0.39 mW, with 297
cells against 178, because it aims its transitions at 0.20 ns, serves the
spare flip-flops and carries the balance cells of ``aclk``. Registers, logic
and macros scale with the clock.

Half of the power is in registers, and most of it in the internal power of
their clock pins. A flip-flop on a free-running leaf takes about 5.2 uW at
130 MHz, and one behind a closed gate about 0.1 uW. The 580 flip-flops on
free-running leaves take 2.97 mW, 34% of the block, although they are 8% of
the registers.

10.2 Clock Tree
---------------

The tree of release 2.0 aimed at 0.20 ns transitions and sized drivers up
above 0.24 ns, and its worst routed clock net still reached 0.281 ns, 1.17
times that resize point. Release 2.1 aims the tree at the routed margin of
0.285 ns (5% under the 0.30 ns limit) divided by that growth, 0.24 ns, and
keeps the resize points of 0.24 ns after the tree and 0.27 ns after
routing. The buffers that the ``clk`` root drives stay on the largest size,
as the driver of the 0.281 ns net was in release 2.0, and the six shared
buffers of the macros stay on ``sg13g2_buf_8``, because a slower edge at a
macro lengthens its read.

Each clock gate starts detailed placement at the mean position of the
registers that it clocks. In release 2.0 the gates stood 100 to 500 um from
their registers, so the tree below a gate was long and the tree above the
gates was delayed elsewhere to balance it. The gates of the SRAM read data
registers stay fixed beside their macro.

10.3 Sizing
-----------

The plan allowed cells to be sized down after routing on every path with
more than 1.4 ns of setup at slow, down to a floor of 1.0 ns, because a
metal-only change that wires in a spare costs 0.3 to 0.5 ns. The sums left
little to gain: logic, repair and hold buffers take 0.48 mW together, mostly
in the switching of their wires. A trial stage on a routed layout of the
release 2.0 RTL protected the early reset branches, the hold cells, the
flip-flops whose hop keeps under 0.1 ns of hold at fast with their loads,
and the fan-in of every endpoint under 1.4 ns, which is 2,823 endpoints and
33,342 cells. It sized 144 cells down and saved 0.0008 mW, with hold at fast
unchanged in both modes. The step was therefore not taken, and no path of
release 2.1 is sized down after routing.

10.4 Clock Gates Added to the RTL
---------------------------------

Clock gates serve the front end, detectors, lanes, energy, peak, distance,
event and AXI units since release 1.0. Release 2.1 adds a gate to each
register group on a free-running leaf that the sums show and whose loads
already follow a condition in the RTL, so that its contents change exactly
where they did before. Every gate is the wrapper ``twfl_clock_gate`` with
``scan_en`` as its test enable. A gate in front of registers with a reset is
also open while the reset is asserted, as the earlier gates are. The gates
are listed below with the line of the sums that each answers (release 2.0,
registers on free-running leaves).

=================  =======================================  ====  ====================================  =============
Unit               Registers                                Bits  Gate enable                           Sums, 2.0
=================  =======================================  ====  ====================================  =============
``twfl_frontend``  ``ia_q``, ``ib_q``, ``ic_q``, ``tod_q``  112   ``smp_valid``                         129, 0.609 mW
``twfl_frontend``  ``write_index_q``, ``pretrigger_met_q``  13    ``arm``, ``capture``                  same line
``twfl_search``    sequencer, ring read addresses and       97    ``accept``, ``busy_q``                174, 0.899 mW
                   selects, energy strobes
``twfl_peak``      group sequence, fetch pipeline,          64    ``search_start``, ``group_start``,    same line
                   compare tags, chain pointers                   ``active``
``twfl_event``     ``sequence_q``, record state, FIFO       32    ``push``, ``unload``                  33, 0.179 mW
                   pointers
``twfl_detector``  ``fit_state_q``, ``step_q``,             16    ``arm``, ``compare_tag_q``, a fit in  21, 0.11 mW
                   ``arrival_frac_q``, ``fit_done_q``             progress                              each
``twfl_distance``  ``state_q``, ``iterations_q``,           8     a job starting or in progress         12, 0.066 mW
                   ``double_q``
=================  =======================================  ====  ====================================  =============

The detector count is per instance. The sample and time input registers
load in every cycle in release 2.0, and Clarke stage 1 reads them only in
the cycle after ``smp_valid``, so they now hold between sample sets. Their
gate takes ``smp_valid`` from its pin, so its latch is the first element
behind that input, as a register would be, within the input share of
section 9.2. They have no reset and are unknown until the first sample set
after power-up. No output can read them before then, which the reset
scramble check shows on the RTL and the synthesized netlist.

The fetch indices, compare tags and selects of the search and peak units
keep older values between groups, where release 2.0 loaded values that no
one read. Every reader is qualified by its valid bit. The detector gate
opens on the registered compare tag, not on the threshold crossing itself,
so that the 7-cycle trigger path gains no load. The broadcast controls of
the lanes (12 bits) stay on the free clock, because ``control_load`` is still
high when a search ends. So do ``finished_q`` of the peak unit and
``evt_valid_q`` of the event unit.

Of the 516 flip-flops of the design on free-running leaves in release 2.0,
142 remain, all single control bits, the AXI handshakes and the reset
synchronizers. The 64 spare flip-flops stay on free-running leaves (design
review R48).

10.5 Power Rules
----------------

A change that saves power is invisible at the ports, so a fault that undoes
it passes the testbench. Each rule below is checked by an assertion in every
run of the testbench on the RTL (twfl Testbench, section 9).

* A ring macro is enabled only in a cycle that reads or writes it.
* The template broadcast and the operands of every lane hold their values
  while the search is idle.
* The sample and time input registers change only at an edge where
  ``smp_valid`` is high.
* Each gate of section 10.4 passes a clock edge only where its condition in
  the table holds, or a reset is asserted.

Scan shift opens every gate through its test enable, so the rules hold with
``scan_en`` low.

10.6 Reset Distribution
-----------------------

Each internal reset reaches its clear pins through a buffer tree that the
flow builds by location before placement repair, and that repair leaves
alone. The loads are grouped in clusters of at most eight, the fanout
limit, with a buffer at the centre of each, level by level up to one buffer
beside the reset's test multiplexer. The early branches of section 9.5
start at the same multiplexer and have trees of their own, one level
shallower. In release 2.0 repair had built the core reset into chains up to
20 buffers deep, and timing-driven global placement had removed the early
branch buffers.

10.7 Targets
------------

The targets of release 2.1 are those of release 2.0, with power added. The
own margins keep 5% under each limit after routing.

=============================================== ================== ==================
Figure                                          Release 2.0        Release 2.1 target
=============================================== ================== ==================
power, workload, typical corner, 7.69 ns        8.73 mW            7.85 mW or less
setup at slow, 7.69 ns and 8.51 ns              +0.380, +1.200 ns  0 or more
hold at slow and fast, every mode               +0.203, +0.054 ns  0 or more
data transition, routed                         0.882 ns           0.95 ns or less
clock transition, routed                        0.281 ns           0.285 ns or less
clock spread, routed                            0.215 ns           0.285 ns or less
setup floor of sizing down                      none               1.0 ns
standard cell area                              907,822 um2        907,822 um2 or less
hold cells                                      1.95%              under 8%
trigger latency, search                         7, 12,402 cycles   7, 12,402 or fewer
decap                                           431 pF             430 pF
=============================================== ================== ==================

10.8 Measured Power
-------------------

The layout of release 2.1 measured 6.29 mW on the workload at the typical
corner and 7.69 ns, 2.83 mW of it in the clock network, and 5.69 mW at
8.51 ns (run pnr-27). Against release 2.0 the registers take 1.75 mW less
and the tree above the gates 0.75 mW less. The sums by unit and kind before
and after stand in the run record of release 2.1.

11. Release 3.0, Derivative ``twfl_compact``
============================================

The derivative ``twfl_compact`` fits the locator into a smaller strip. Each
mode's ring is one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` in place of two
512x64 macros. Ports, function, register map, event format, ``LANES`` = 8,
clocks, modes, both grades (7.69/15.38 ns and 8.51/17.02 ns on one layout)
and pin order are those of release 2.1, so the same testbench judges both
products. ``twfl`` itself stays at release 2.1.

11.1 Build
----------

The top module of both products is ``twfl``, built from one RTL tree. The
define ``TWFL_COMPACT`` selects the larger macro and the two-cycle read of
this section. Only the derivative's design file sets it, and the testbench
overrides no parameter. Make builds ``twfl`` by default and the derivative
with ``PRODUCT=twfl_compact``, in a build folder of its own. The hand-off
views of both carry the cell name ``twfl``, and a chip uses one set.

11.2 Memories
-------------

The next table compares the memories of the two products. Read times are
at the slow corner.

=============================================== ======================== ========================
Quantity                                        ``twfl``                 ``twfl_compact``
=============================================== ======================== ========================
ring macros                                     6 x 512x64               3 x 1024x64
macro size                                      784.48 x 191.34 um       784.48 x 336.46 um
macro area                                      0.901 mm2                0.792 mm2
clock to read data, with 5% derate              6.75 ns                  7.64 to 7.81 ns
read                                            one cycle                two cycles
search read latency                             3 cycles                 4 cycles
read data registers                             576                      288
=============================================== ======================== ========================

Each aerial ring of the derivative has a 64-bit host bank and a 48-bit
search bank (bits 4 to 15 of each sample), and the zero ring a host bank
only, 112 + 112 + 64 = 288 registers.

11.3 Two-Cycle Read
-------------------

The larger macro's clock-to-output at the slow corner is 7.27 to 7.44 ns,
7.64 to 7.81 ns with the derate, which a 7.69 ns cycle cannot hold. Every
read of the three macros is therefore a two-cycle path in both grades. A
macro edge is a read where ``A_MEN`` and ``A_REN`` are high at the rising
edge of ``A_CLK``. Two rules make the path safe:

* A macro is never accessed, read or write, at the edge after a read.
* A read data register loads at the second edge after its macro's read,
  and at no other edge.

The kit's model keeps ``A_DOUT`` until the next read, but the Liberty arc
from ``A_CLK`` has no condition, so the first rule and not the model keeps
the data stable for two cycles. The model also puts ``A_DOUT`` out at the
read edge with no delay, so a register that loads at the first edge passes
simulation while it would miss in silicon.

Each ring registers its macro inputs one cycle after it grants a request. A
request granted in cycle ``c`` is therefore the macro edge at the end of
cycle ``c + 1``. A ring grants no request in the cycle after it granted a
read. The bank's clock gate opens in the cycle before its load edge, two
cycles after the grant.

The functional constraints set a multicycle of 2 for setup and 1 for hold
from each macro's ``A_CLK`` to its read data registers. Hold at the fast
corner is then checked against the launch edge with the macro's fast
clock-to-output of 2.64 ns. The shift mode needs no exception at 40 ns.
Both rules are assertions in every run of the testbench on the RTL
(section 11.8).

11.4 Stream Reads
-----------------

A run of the sample stream reads its first word at its first sample and
then a word wherever the ring index is a multiple of 4. Every group base has
the remainder of the trigger index ``T`` modulo 4, so with a remainder of 3
the first two reads of a run would fall in consecutive cycles. In the
derivative a run that starts on the last sample of a word reads that word
one cycle early: the first run in a cycle set aside before it, and every
later run in cycle 0 of its group, in which no sample enters the stream. The
search bank keeps the word until the next read lands two cycles later. The
cycles of a group in which its reads fall are given below.

======================== =============================== =========================
``T`` mod 4              reads in cycles of a group       gap to the next group
======================== =============================== =========================
0                        1, 5, 9, ... 29                  4
1                        1, 4, 8, ... 28                  5
2                        1, 3, 7, ... 31                  2
3                        0, 2, 6, ... 30                  2
======================== =============================== =========================

Moving the first read early for every remainder would not work, since with
a remainder of 2 the last read of the previous group falls in cycle 31.

The cycle set aside before the first run is spent in every search, and the
longer read latency moves the whole stream one cycle later against the
sequencer. Neither adds a cycle to a group.

11.5 Template Reads and Host Reads
----------------------------------

The two templates are read from both aerial rings in 9 words, at counts 0,
2, 4, 6, 8, 12, 14, 16 and 18 of the template phase, where count 0 is the
cycle in which the search starts. Counts 10 and 11 leave a slot for a host
read, at a cost of 2 cycles. A ring grants a host read only in a cycle that
follows no read and in which the search requests no read for the next
cycle, so that a host read never closes the cycle of a search read. The
stronger mode is chosen at count 27 (24 in ``twfl``).

A host read that arrives at the first template read is granted at count 11.
The capture write of the last sample set can fall in the cycle before the
search starts, so a host read that arrives with it waits one cycle more and
is granted at count 11 as well. In the sample stream the reads of a ring
are at least 2 cycles apart and at most 2 in any 4 cycles, so a host read
waits at most 7 cycles there. The longest wait of a host read for its ring
is therefore 12 core cycles, within the bound of 16 that the Interface
Specification gives.

A record read takes one core cycle more than in ``twfl``, because its bank
also loads at the second edge.

11.6 Capture Holding Register
-----------------------------

A capture write has priority over every other request. One that meets the
cycle after a host read is stored in a holding register with its index and
sample, and written in the next cycle, which is free, since the ring granted
nothing in the cycle that it waited. Sample sets come at least 29 cycles
apart, so the holding register is always empty when a capture write
arrives, and no capture write is lost or reordered. The search never runs
while the rings capture.

11.7 Search Count
-----------------

The search takes 12,407 cycles at 8 lanes in the derivative, from the
sample set that completes the records to the first word of the fault
record, against 12,402 in ``twfl`` and the limit of 12,496. The 5 further
cycles are 1 of read latency in the template phase, 2 of the host slot, 1
set aside before the first run, and 1 of read latency in the stream. The
count does not depend on ``T``.

11.8 Verification
-----------------

The testbench of ``twfl`` judges the derivative unchanged, in all 12 runs.
The own runs below cover what no run of the testbench reaches.

============================================= ==============================================
Check                                         Covers
============================================= ==============================================
access after a read                           no macro edge follows a read edge with
                                              ``A_MEN`` high, every run of the testbench
read data register load                       each bank loads at the second edge after its
                                              macro's read and never at the first, every run
searches with ``T`` mod 4 from 0 to 3         the stream schedule of section 11.4, bit-exact
                                              against the model
host read during a search                     the host read wait, at most 16 cycles
ring read during capture, every phase         the holding register of section 11.6, the
                                              frozen record against the model
============================================= ==============================================

Each assertion and each directed run is seen to fail on a patch of the RTL:
two reads in consecutive cycles, a bank that loads at the first edge, and a
holding register that drops its write.

11.9 Targets
------------

The derivative meets every limit and own margin of release 2.1 on its own
layout, with its outline and power target as below.

=============================================== ================== ========================
Figure                                          ``twfl`` 2.1       ``twfl_compact`` target
=============================================== ================== ========================
die area, 1.6:1                                 3,112,569 um2      2,940,000 um2 or less
power, workload, typical corner, 7.69 ns        6.29 mW            6.60 mW or less
setup and hold, every mode, slow and fast       0 or more          0 or more
data transition, routed                         0.95 ns or less    0.95 ns or less
clock transition and spread, routed             0.285 ns or less   0.285 ns or less
hold cells                                      under 8%           under 8%
trigger latency, search                         7, 12,402 cycles   7, 12,407 cycles
static drop per rail                            36 mV              36 mV
decap                                           430 pF             430 pF
=============================================== ================== ========================

The power target is release 2.1 plus 5%. The larger macros take about 1.35
times the energy of an access, and the tree and the wires shrink with the
die.

11.10 Measured
--------------

The derivative's layout of run pnr-30 takes 6.24 mW on the workload at the
typical corner and 7.69 ns, and 5.64 mW at 8.51 ns, with setup at +0.727 ns
and +1.547 ns at the slow corner and hold at +0.055 ns at the fast corner.
Its die is 2,881,113 um2. The bench measured a trigger latency of 7 cycles
and a search of 12,407 cycles, and the own ring access run a longest host
read wait of 12 cycles. The run record of release 3.0 gives the rest.

12. Changes in Release 3.1
==========================

12.1 Requirement
----------------

The relay's firmware sets each mode's threshold from the noise of the
healthy line, and until release 3.0 it could see only whether a mode had
crossed since arming (STATUS CROSSED). Release 3.1 adds a count of the
crossings of each mode to both products (section 4.5). Every other
register, the trigger path, ``trig_flag`` and its latency of 7 cycles, the
event stream and the search are unchanged.

12.2 Design
-----------

The counters are the module ``twfl_crossings``, with one instance inside the
register file (``u_regs.u_crossings``). It decodes its own three words from
the request that the register file passes on, and gives the register map
its read data and whether it takes the request. The register map answers a
request at these words with SLVERR where the module does not take it, as it
does for an unmapped address.

Each detector passes its level register, which holds ``y[n]`` in the
compare stage, and the valid bit of that stage. Whenever the stage holds a
sample set, the module compares the level with the mode's threshold
register, and the mode's counter steps where the level is at or above the
threshold and the count is below 65,535. This compare is separate from that
of the trigger flag, which also depends on arming, the mode enable and the
flag itself.

The three 16-bit counters, 48 flip-flops, stand behind one clock gate,
``u_gate_counters``, a ``twfl_clock_gate`` with ``scan_en`` as its test
enable. It is open while a count or a clear is due or the core is in reset,
like the gates of section 10.4. The counters take the core reset on their
clear pins.

12.3 Functional ECO
-------------------

Both layouts are closed and released, so the counters are added as a
functional ECO on the routed databases of ``twfl`` release 2.1 (DEF md5
40aefe4a) and ``twfl_compact`` release 3.0 (DEF md5 1bc38992), and not as
a new implementation. The RTL of those releases stays as it is, and the
change to the RTL, the model and the testbench is one patch that the build
applies to a copy. The products with the counters are signed off as
``twfl_crossings`` and ``twfl_compact_crossings``, each with a sign-off
configuration of its own. The plan on the layout is given in the twfl
Floorplan, section 14.

12.4 Verification
-----------------

The testbench holds twelve runs, the most that the sign-off bench check
takes, so the counter tests join the register run of the patched
testbench: counts against the model, a clear by a write with all four
strobes, a write with a strobe clear refused, a clear that meets a counted
sample set, reads of 0x0034 to 0x003C, each reset alone and an access in
the first cycle after it. Saturation needs 65,536 counted sample sets, about
1.9 million cycles at the minimum spacing of 29 cycles, which no bench run
can hold. The directed run ``make check-crossings-saturation``, which
``make signoff`` runs, sets every threshold to 0, sends 65,536 sample sets,
reads 65,535 from all three counters, clears them and reads 0.

12.5 Targets
------------

Each product with the counters meets every limit and own margin of its
start layout on the ECO'd layout, at 7.69/15.38 ns and at 8.51/17.02 ns.
The figures that the ECO must keep are listed below.

======================================== ========================== ==========================
Figure                                   ``twfl_crossings``         ``twfl_compact_crossings``
======================================== ========================== ==========================
start layout                             ``twfl`` 2.1, 40aefe4a     ``twfl_compact`` 3.0,
                                                                    1bc38992
trigger latency, search                  7, 12,402 cycles           7, 12,407 cycles
power, workload, typical corner, 7.69 ns within 0.05 mW of the      within 0.05 mW of the
                                         start layout (6.29 mW,     start layout (6.24 mW,
                                         run pnr-30)                run pnr-30)
decap                                    430 pF                     430 pF
kept from the start layout               pins, pin order, outline,  pins, pin order, outline,
                                         the place of every cell,   the place of every cell,
                                         plain fill the only cells  plain fill the only cells
                                         removed                    removed
hand-off views                           rebuilt and read back      rebuilt and read back
======================================== ========================== ==========================
