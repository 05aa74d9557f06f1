Neman-CORR specification
========================

Neman-CORR is a four-channel, dual-band (GPS L1 C/A and L5) GNSS-R delay-Doppler
correlator for IHP SG13G2 at 115 MHz. Each channel follows one reflection. It
removes the carrier from both bands, correlates them against local code at
``LAGS`` lags, and turns eight 0.25 ms partial sums per lag into eight Doppler
bins every 2 ms. The top level squares and sums those bins into delay-Doppler
maps, finds the leading edge of each band's waveform, steers the channels' code
NCOs and streams the maps to the payload processor.

The block has two levels. ``corr_channel`` is hardened once and placed four
times (``u_ch0`` to ``u_ch3``). ``neman_corr`` is the flat top level that holds
the sample FIFOs, the map memories, the estimator, the delay loop, the register
port and the clock gates. Ports and registers are in :doc:`interface`, which is
the reference for verification. The plan review is in :doc:`design_review`.

Sizing
------

``LAGS`` is the number of lags per band. It is a parameter of ``corr_channel``
and ``neman_corr`` with a legal range of 24 to 32, and its default is
``neman_pkg::LAGS`` (24). The top passes its value to every unit. The hardened
partition is built at the default, so a top with another value needs the
partition built again at that value. Every memory address below is written for
``LAGS`` = 32 and keeps its layout at smaller values, so some words stay unused.

Clocks and resets
-----------------

==========  ==========  ==========  ==================================================
clock       frequency   period      source
==========  ==========  ==========  ==================================================
core_clk    115 MHz     8.695 ns    chip clock pin, mid south edge
l1_clk      16.368 MHz  61.094 ns   front end, forwarded with the L1 samples
l5_clk      40.92 MHz   24.437 ns   front end, forwarded with the L5 samples
host_clk    50 MHz      20.000 ns   payload processor, forwarded with its port
==========  ==========  ==========  ==================================================

The four clocks are asynchronous to each other. The constraint periods are
rounded down, so they are slightly tighter than the nominal frequencies. In
``shift`` mode every clock port runs at 25 MHz (40 ns).

``l1_clk`` and ``l5_clk`` must run while a channel is assigned. A stopped
front-end clock only pauses its band's samples, and nothing restarts, so the two
bands' intervals no longer cover the same time. After a front-end clock has
stopped, its band must be reset (``l1_rst_n`` or ``l5_rst_n``), which restarts
both bands together.

Each clock has an active-low reset (``core_rst_n``, ``l1_rst_n``, ``l5_rst_n``,
``host_rst_n``). A reset asserts asynchronously and releases through a
two-stage synchroniser in its own domain (``reset_sync``). ``test_mode`` bypasses
the synchronisers so that scan controls every flop's reset from the pin.

Only a domain's own reset clears that domain's flops asynchronously. Where a
crossing (FIFO or handshake) must also be cleared by the other side's reset, the
other reset is first synchronised into this domain on an ungated clock and
clears the crossing synchronously. This avoids clearing a flop at an arbitrary
point of another domain's cycle, which would otherwise let a valid strobe or a
write enable change inside the setup window of running logic.

What each reset does:

============  =====================================================================
reset         effect
============  =====================================================================
core_rst_n    Clears every core-domain flop, the channel partitions, the channel
              configuration registers, the register file and the absolute sample
              counts. Both sample FIFOs and the map stream FIFO are cleared on both
              sides. Sets ``STATUS.core_restart``.
l1_rst_n      Clears the L1 front-end side of the L1 FIFO. The core side drops the
              FIFO's contents, restarts the L1 absolute count, sets
              ``STATUS.l1_restart`` and sends a restart to every channel (see
              "Restart").
l5_rst_n      As ``l1_rst_n``, for L5.
host_rst_n    Clears the host side of the register port and of the map stream FIFO.
              The core side abandons a register access in progress (a write that
              has not been performed is dropped) and restarts the map readout at
              a header.
============  =====================================================================

No port accepts a transfer while the logic behind it is in reset. While the core
side of a sample FIFO is in reset or being cleared, or the FIFO is full, samples
presented at ``l1_valid`` or ``l5_valid`` are dropped and counted in
``DROP_COUNT``. The count lives in the band's own domain and is cleared only by
that band's reset. Samples presented while the band's own reset is asserted are
not counted, because the port register itself is held in reset. While the core domain is
in reset, ``reg_ack`` stays low (it can still rise within two host cycles after
``core_rst_n`` asserts, the latency of its synchroniser) and a request stays
pending until the core leaves reset. While either side of the map FIFO is in
reset, ``map_valid`` stays low (it can still be 1 within two host cycles after
``core_rst_n`` asserts, with a word of the map being cut). From the third host
edge after ``core_rst_n`` asserts it is low until the core has left reset, and
the first word after that is a header.

Minimum reset length: every reset must be held low for at least 250 ns
(four ``l1_clk`` periods). This covers the slowest clock that a reset must reach
through a synchroniser (three ``l1_clk`` edges for ``core_rst_n`` to clear the
FIFO's write side) and the core clock's synchronisers and pipelines (29 core
cycles). Shorter pulses are outside the specification.

Sample path
-----------

Each band delivers 4-bit signed I and Q (two's complement, -8 to 7) with a valid
strobe on its own clock. An asynchronous FIFO (``sample_fifo``, 8 words, Gray
pointers, two-stage synchronisers) moves them into the core domain. The core side
reads at most one sample per band per core cycle, so it always keeps up with the
front end (0.142 L1 and 0.356 L5 samples per core cycle). A sample arriving when
the FIFO is full, or while it is cleared, is dropped and counted.

Pipeline from the FIFO to the lag accumulators (core cycles):

=====  ================================================  =========
cycle  register                                          level
=====  ================================================  =========
c0     FIFO output register                              top
c1     broadcast register, one copy per channel          top
c2     channel port register (``smp_`` inputs)           channel
c3     wipe-off register                                 channel
c4     lag accumulators                                  channel
=====  ================================================  =========

A sample reaches every lag accumulator four cycles after leaving its FIFO, in
every channel. The requirement allows six, so two stages remain for layout, and
they would be added to all channels or none. No unit on the sample path can
stall.

Absolute sample counts
~~~~~~~~~~~~~~~~~~~~~~

``sample_bcast`` keeps, for each band, a 24-bit absolute count of the samples
that left the FIFO, and a count within the current millisecond (0 to 16367 for
L1, 0 to 40919 for L5). Both run on the ungated core clock. The sample that
leaves the FIFO first after a reset has count 0. The counts travel with each
sample to the channels (``smp_l1_count``, ``smp_l5_count`` carry the millisecond
count). ``SNAPSHOT`` latches both absolute counts in one core cycle.

Aiding targets are compared with the absolute count modulo 2^24: an update with
target T is due on the first sample whose count n satisfies
``(n - T) mod 2^24 < 2^23``. When it is due, ``sample_bcast`` sets the apply
marker of that kind on that sample for that channel and clears the target. If
n differs from T the update was late, and ``STATUS.aid_late`` is set. A slot
that is armed when its band's count restarts is due on the band's next sample,
which sets ``STATUS.aid_late`` unless its count equals the target.

Restart
~~~~~~~

``smp_restart`` is broadcast to all channels with the samples and equal latency.
``sample_bcast`` raises it for one cycle just before the first sample of a band
that leaves the FIFO after a reset of that FIFO (core, L1 or L5 reset) or after
a dropped sample of that band. No sample of either band leaves in that cycle.
A channel restarts both bands together on it: dump counters, partial sums, the
DFT and its output buffer are cleared, the code and carrier NCOs keep running.
Both bands' next intervals then start on the first sample of each band after the
restart, so the L1 and L5 maps cover the same time again.

After a core reset each band's first sample brings its own restart. In a channel
assigned before the samples start, the band whose samples arrive first is
therefore restarted again just before the other band's first sample.

Channel datapath
----------------

Everything in this section happens once per valid sample of a band, and both
bands have identical hardware unless a difference is stated.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``theta`` is a 32-bit unsigned accumulator. Sample n is rotated
by ``theta_n`` and then ``theta_(n+1) = theta_n + carr_rate`` (mod 2^32).
The table index is ``theta_n[31:27]`` and the table holds
``cos_tab[k] = floor(15 cos(2 pi k / 32) + 0.5)`` and
``sin_tab[k] = floor(15 sin(2 pi k / 32) + 0.5)``. The wiped sample is
``s exp(-j theta)``::

    wi = i * cos_tab + q * sin_tab        (9-bit signed)
    wq = q * cos_tab - i * sin_tab        (9-bit signed)

On assignment (``run`` 0 to 1) ``theta`` and the code phase start from 0 and
both ``LOOP_CORR`` registers are cleared. A restart leaves them alone. A restart
or a release drops the interval in progress, so no beat of it comes out. A new
``L1_G2_INIT`` or ``L5_XB_INIT`` written while running takes effect at the next
code period.

Code NCO and generators
~~~~~~~~~~~~~~~~~~~~~~~

The code phase P is an unsigned number of chips with a 32-bit fraction. Sample n
uses chip ``floor(P_n) mod LEN`` of the band's code (LEN = 1023 for L1, 10230
for L5), and ``P_(n+1) = P_n + code_rate + step_n``, where ``step_n`` is a
signed 32-bit fraction of a chip applied on the sample that carries the step
marker and zero otherwise. ``code_rate`` is below half a chip per sample and
``|step| < 2^31``, so P moves by -1 to +1 whole chips per sample. The generator
keeps one chip of history so that a step back is exact. Two steps must be at
least two chips apart, and no step back may fall within the first chip after
assignment. Updates applied by a marker take effect exactly as described above.

A ``ctl_`` write to a rate, correction or pending register is used in the step
out of every sample that reaches the ``smp_`` inputs at least two cycles after
the write reaches ``ctl_`` (one cycle for a carrier rate or pending carrier
rate). A new carrier value therefore takes effect from the second sample after
the write, whose phase is the first to include it. A new code value is first
included in the phase of the second sample if the first sample follows the
write by at least two cycles, and otherwise in that of the third.

The effective code rate is ``CODE_RATE + LOOP_CORR`` (both 32-bit, modulo
2^32, ``LOOP_CORR`` signed), and it must stay below 2^31.

L1 C/A code. G1 is ``1 + x^3 + x^10`` and G2 is
``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10``, both 10 bits. At chip 0 G1 is all
ones and G2 holds ``L1_G2_INIT``, the G2 state that gives the satellite's code
phase (the receiver writes it from the satellite's delay). The chip is
``G1[10] xor G2[10]``, and the code repeats after 1023 chips.

L5 Q5 code. XA is ``1 + x^9 + x^10 + x^12 + x^13`` and XB is
``1 + x + x^3 + x^4 + x^6 + x^7 + x^8 + x^12 + x^13``, both 13 bits. At chip 0
XA is all ones and XB holds ``L5_XB_INIT`` (the satellite's initial XB state).
XA returns to all ones after its state 1111111111101 (8190 chips) and both
restart at chip 10230. The chip is ``XA[13] xor XB[13]``, and it is inverted
when the current bit of the 20-bit Neuman-Hoffman code ``00000100110101001110``
(first bit left) is one. The NH bit advances at each code period and restarts
with the code phase on assignment.

Code bit 0 correlates as +1 and code bit 1 as -1. The model holds the exact
register conventions and is checked against the known first chips of PRN 1.

Lag banks and staggered dump
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band has ``LAGS`` complex lags. Lag k correlates the wiped sample n with
the code chip of sample ``n - k`` (a delay line of ``LAGS`` chips), so lag 0 is
the earliest replica. Each lag accumulates ``wi * c`` and ``wq * c`` in 24-bit
signed registers (no overflow for ``DUMP_LEN`` below 2^14).

The dump counter d of a band runs from 0 to ``DUMP_LEN - 1`` and restarts. The
first sample after assignment or a restart has d = 0. Lag k closes its partial
sum when d = k: the sum so far is dumped and the accumulator restarts with that
sample's product. The first dump of each lag after assignment or a restart is
discarded. Partial m (0 to 7) of lag k therefore covers samples
``n0 + (8 i + m) L + k`` up to ``n0 + (8 i + m + 1) L + k - 1`` of interval i,
where n0 is the first sample and L is ``DUMP_LEN``. Every lag integrates exactly
L samples of the same code chips, and the lags' windows are offset by one
sample each. A dump writes one word to the band's partial-sum SRAM, so each band
has at most one write per sample.

The dumped value is ``sat16(acc >>> DUMP_SHIFT)`` for I and Q (arithmetic shift,
saturation to -32768 to 32767), stored as ``{I[15:0], Q[15:0]}`` at address
``8 k + m``.

The interval start of a band is the sample with d = 0 and m = 0. At that sample
the channel records the band's code epoch E (see below).

8-point DFT
~~~~~~~~~~~

When partial 7 of lag ``LAGS - 1`` has been written, the band's interval is
complete and ``dft8`` transforms each lag's eight partials x0..x7 into bins
X0..X7 (bin b is Doppler ``500 b`` Hz for b < 4 and ``500 (b - 8)`` Hz
otherwise). One ``dft8`` serves both bands, one lag at a time, lags in
ascending order. The transform is exactly this decimation in frequency::

    u_m = x_m + x_(m+4)                 m = 0..3
    v_m = (x_m - x_(m+4)) * W^m         W^0 = 1, W^2 = -j
    W^1 (a + jb) = R(a + b) + j R(b - a)
    W^3 (a + jb) = R(b - a) + j R(-a - b)
    R(y) = (181 y + 128) >>> 8

    X0 = (u0 + u2) + (u1 + u3)          X4 = (u0 + u2) - (u1 + u3)
    X2 = (u0 - u2) - j (u1 - u3)        X6 = (u0 - u2) + j (u1 - u3)
    X1 = (v0 + v2) + (v1 + v3)          X5 = (v0 + v2) - (v1 + v3)
    X3 = (v0 - v2) - j (v1 - v3)        X7 = (v0 - v2) + j (v1 - v3)

    bin_b = sat16(X_b >>> 3)

All intermediate values are exact integers (20 bits are enough). The
partial-sum SRAM gives writes priority over reads, and the DFT of a band must end
before that band's next interval writes its first partial, which leaves
``DUMP_LEN - LAGS`` samples. One band's transform and output take about
``27 LAGS`` core cycles with ``dft_ready`` high. ``map_unit`` offers one beat
every two cycles in round robin, so when all four channels complete together
each channel moves one beat every 8 cycles, and both bands of a channel take
``16 (8 LAGS + 1)`` core cycles (3,088 at ``LAGS`` = 24). ``DUMP_LEN - LAGS``
samples must last at least that long. At the front end's rates this holds for
``DUMP_LEN`` of 464 (L1) and 1,123 (L5) and more. The reset values (4,092 and
10,230) leave a wide margin.

DFT output stream
~~~~~~~~~~~~~~~~~

Each band's interval leaves the channel on the ``dft_`` stream (valid/ready) as
one header beat and then ``8 LAGS`` bin beats, lag-major and bins 0 to 7 within
a lag. The header (``dft_hdr`` = 1) carries the interval's code epoch
``{dft_i, dft_q} = {8'b0, E[23:0]}``, ``dft_start`` (set on the first interval
after assignment or a restart) and ``dft_band``. Bin beats carry ``dft_lag``,
``dft_bin``, ``dft_band``, ``dft_i`` and ``dft_q``. The two bands' beats never
interleave within an interval. A channel with ``run`` = 0 sends nothing.

Code epoch. The delay unit u is one L5 sample (1/40.92 MHz, 24.44 ns), so an L1
sample is 2.5 u, an L1 chip 40 u, an L5 chip 4 u and a millisecond 40920 u. E is
the time of the interval start minus its code phase, in u with 8 fractional
bits, modulo 40920 u::

    L1:  E = (2.5 c1 - 40 P) mod 40920       c1 = smp_l1_count of the start sample
    L5:  E = (c5 - 4 P) mod 40920            c5 = smp_l5_count of the start sample

where P is the code phase of the start sample truncated to 8 fractional bits
after scaling (``floor(256 * 40 * P)`` and ``floor(256 * 4 * P)``).

Top-level datapath
------------------

Map accumulation
~~~~~~~~~~~~~~~~

``map_unit`` takes the four ``dft_`` streams in round robin. For a bin beat of
channel c and band b it computes ``pw = (i^2 + q^2) >> MAP_CFG.shift`` and adds
it, saturating at 2^32 - 1, into word ``{half, lag[4:0], bin[2:0]}`` of SRAM
(c, b), where half is the channel's summing half. In the first interval of a map
the word is written, not added. The old word is read as the beat is squared and
the sum is written five cycles later. No address repeats within an interval, so
no bypass is needed.

A map is ``MAP_CFG.intervals`` intervals (N, 1 to 255). Each band counts its
intervals from its last header with ``dft_start`` set. A header with
``dft_start`` restarts that band's count, and the channel's map is complete when
both bands have finished N intervals. Both bands then swap together:

* if the readout of the channel's other half has finished, the halves swap, the
  completed half is queued for the estimator and then for readout, and summing
  goes on in the other half;
* otherwise the completed map is dropped: it still goes to the estimator, which
  reads it from the summing half before the next interval's first bins arrive
  (2 ms later), summing restarts in the same half with writes, and the next map
  header of that channel has its overrun bit set.

If the two bands' intervals differ in length, an interval that one band finishes
after its N-th, while the other has not finished its N-th, is added to the map
being summed, so only equal lengths (L5 ``DUMP_LEN`` 2.5 times L1's) keep both
maps on the same time. After a ``MAP_CFG`` write the new interval count applies
at each band's next interval end, and the new power shift from the next ``pw``
formed.

``map_unit`` ignores beats of an unassigned channel. The SRAM port priority is
map_unit, then ``edge_est``, then ``map_readout``.

Leading-edge estimator
~~~~~~~~~~~~~~~~~~~~~~

``edge_est`` runs on every completed map of an assigned channel, both bands. For
each band:

1. The peak bin is the bin of the largest word of the map (lags ascending, bins
   ascending within a lag, a later word wins only when strictly larger). The
   waveform w[k] is that bin's column, k = 0 to ``LAGS - 1``.
2. The floor is ``f = (w0 + w1 + w2 + w3) >> 2`` and the peak p is the
   largest w[k]. The threshold is ``t = f + ((p - f) >> 1)`` (zero if p < f).
3. The edge e (lags, 8 fractional bits) is found at the first k >= 1 with
   ``w[k] >= t``: ``e = 256 (k - 1) + floor(256 (t - w[k-1]) / (w[k] - w[k-1]))``,
   by an iterative divider. If ``w0 >= t`` the edge is 0 and the band's
   ``not_found`` flag is set.

Both edges are then placed on one absolute delay grid in u (8 fractional bits,
modulo 40920 u)::

    tau_L1 = E_L1 + CAL_L1 + ((5 e_L1) >> 1) - OFFSET_L1
    tau_L5 = E_L5 + e_L5 - OFFSET_L5

where E is the map's last interval's code epoch of that band, ``CAL_L1`` is the
calibrated offset between the L1 and L5 count origins (the receiver writes it
after any count restart, which ``STATUS`` reports), and the offsets take out the
code shape and front-end delays. The difference ``d = tau_L5 - tau_L1`` is
wrapped to -20460 u up to 20460 u, and the ionospheric delay at L1 is
``IONO = (d * 20654) >>> 14`` (f5^2 / (f1^2 - f5^2) = 1.26060 in Q14). L5 is
delayed more than L1, so a real ionosphere gives a positive IONO.
Because each band's edge is placed from its own code phase and time of start,
the count origins drop out except for the calibrated ``CAL_L1``, and every
assignment of the same reflection gives the same delay.

Delay loop
~~~~~~~~~~

``delay_loop`` serves the four channels in turn. For an enabled channel, after
each estimate, the error is ``err = e_L5 - LOOP_TARGET`` (lags, 8 fractional
bits). If ``|err| >= LOOP_STEP_MIN`` the loop requests a code phase step on
both bands, ``step_L5 = -err * 2^22`` and ``step_L1 = -err * 419430``,
each clamped to ``[-2^31 + 1, 2^31 - 1]``, through the pending-update path.
Each band's target is its own absolute count, read in the cycle before its
slot is armed, plus ``LOOP_LEAD``. Otherwise it updates its correction
``corr = corr - ((err * LOOP_GAIN) >>> 8)`` and writes ``LOOP_CORR_L5 = corr``
and ``LOOP_CORR_L1 = corr >>> 2``. Assignment clears ``corr``. A step that finds
either band's step slot busy is skipped on both bands and counted once in
``LOOP_STATUS``.

Readout
~~~~~~~

``map_readout`` sends each completed map to the host as one header word, then the
L1 map and then the L5 map, each ``8 LAGS`` words, lag-major. ``map_last`` marks
the final word. The header is:

======  ==================================================
bits    field
======  ==================================================
31:28   4'hA
27:26   channel
25      overrun (a map of this channel was dropped before)
24      not_found of either band
23:16   mu_L1, the fraction of e_L1
15:8    mu_L5, the fraction of e_L5
7:0     map sequence number of the channel, 0 for the first
        map after assignment and one more for each
        completed map, dropped maps included
======  ==================================================

Each word is interpolated along the lags by its band's mu:
``y[k] = ((256 - mu) w[k] + mu w[k+1]) >> 8`` for k < ``LAGS - 1`` and
``y[LAGS-1] = w[LAGS-1]``, so the edge falls on a whole lag in the map the host
receives. The readout goes through an asynchronous FIFO to ``host_clk``. When
either side of that FIFO is reset the readout restarts at a header. The core
side of the FIFO runs on the maps gate, so if that gate is shut when
``host_rst_n`` is released, the FIFO's clear completes the next time the gate
opens, at the latest when the next estimated map reaches the readout.
``map_valid`` stays low until then.

Aiding
------

An aiding word on ``aid_data`` with ``aid_valid`` is taken on every core cycle
into ``aid_in``'s 8-word FIFO. A word arriving when the FIFO is full is lost and
sets ``STATUS.aid_overflow``. Format:

=======  ============================================================
bits     field
=======  ============================================================
63:62    channel
61       band (0 L1, 1 L5)
60:59    kind (0 code phase step, 1 code rate, 2 carrier rate, 3 illegal)
58:56    zero
55:32    target absolute sample count of the band
31:0     value
=======  ============================================================

``aid_in`` writes the value into the channel's pending register of that band
and kind over ``ctl_`` and then arms the target in ``sample_bcast``. Each
channel, band and kind has one pending slot. A word whose slot is already
armed is rejected and sets ``STATUS.aid_reject``, and an illegal kind sets it
too. The channel applies an update on the sample that carries its marker, whether or not it is
assigned: a
step enters ``P_(n+1)``, a rate replaces ``CODE_RATE`` or ``CARR_RATE`` from
``P_(n+1)`` or ``theta_(n+1)`` on. A channel's gate stays open while any of its
slots is armed.

Aiding has priority on ``ctl_``. One word needs at most 6 core cycles, so the
receiver may send bursts of up to 8 words and then one word every 6 cycles. The
target must lead the count by at least 16 samples of its band for the update to
be on time.

Assign and release
------------------

The host sets up a channel through its registers (``0x80 + 32 c + r``) while it
is unassigned: every ``ctl_`` access opens the channel's gate, and the access is
held one cycle until the gate is open. The configuration registers are reset
only by ``core_rst_n``, so they keep their values through release.

Writing a 1 to ``ASSIGN[c]`` writes ``run`` = 1 into the channel, clears the
channel's loop correction and estimator state (its ``EST_CH`` words read 0
until its first estimate), and makes the first interval of its next map a write.
Writing a 0 writes ``run`` = 0. The channel then clears its datapath and output
buffer and drops ``dft_valid``, and ``sts_running`` falls once it is idle. The
channel gate closes when the channel is unassigned, ``sts_running`` is low and
no update is armed.

Outstanding loop work for a released channel is cancelled, and so is a step
that the delay loop has armed and not yet applied, whose two step slots are
freed. Slots armed through ``aid_in`` keep their behaviour. A release can cut a
loop action after its ``L1_PEND_STEP`` write, and then the pending registers
keep what was written and nothing is armed.

Assigning a channel does not keep the maps or estimator gate open. A change of
``ASSIGN`` wakes both gates for the cycles in which ``map_unit`` takes the new
assign bits and ``edge_est`` and ``delay_loop`` take the clear, so the clear
lands even when both gates were shut. ``delay_loop`` then writes zero into the
channel's two ``LOOP_CORR`` registers, which wakes the estimator gate until the
writes are done.

Clock gating
------------

Six regional gates (``clk_gate``, an sg13g2_slgcp_1) sit at the clock hub: one
per channel (the partition's ``clk``), one for the maps region and one for the
estimator region. The maps region holds ``map_unit`` with its SRAMs, ``u_ch0``'s
top stage and skid entry, and the core side of ``map_readout``. The estimator
region holds ``edge_est`` and ``delay_loop``. The sample FIFOs and
``sample_bcast``, ``aid_in``, ``reg_port`` and ``gate_ctrl`` run on the ungated
core clock. The gates' test enable is ``scan_en``.

A channel gate opens while its channel is assigned or running, for every
``ctl_`` access to it and for an armed update. The maps and estimator gates
open only while their units have work, whether or not a channel is assigned.
Each has its own enable register in ``gate_ctrl``, placed beside the gate and
loaded every cycle from the region's wake terms:

=========  ======================================================================
region     wake terms (any one opens the gate)
=========  ======================================================================
maps       ``dft_valid`` of any partition; ``u_ch0``'s top stage or skid entry
           holds a beat; ``map_unit`` offers ready, holds a beat in its pipeline,
           signals a finished map or returns a read; ``edge_est`` hands over an
           estimated map for the readout or requests a map read; ``map_readout``
           has a map queued or in progress or words in flight, or the core side
           of the map FIFO is clearing after a reset; ``ASSIGN`` changed
estimator  ``map_unit`` signals a finished map; ``edge_est`` holds a map waiting
           for its estimate or is working;
           ``delay_loop`` has an estimate pending, a correction to write or a job
           running; ``aid_in`` holds an aiding word; ``ASSIGN`` changed (the
           clear of loop and estimator state)
=========  ======================================================================

The gate's enable pin takes the register's input as well as its output. A
region therefore sees its first edge at the end of the cycle in which a wake
term rises, and when the register falls at an edge at which a wake term rises,
the gate still passes the next edge. This is what carries a one-cycle pulse from
one region to the other: a finished map from ``map_unit`` to ``edge_est``, and
an estimated map from ``edge_est`` to ``map_readout``. Each pulse is a wake term
of its receiver and is held by its sender until the sender's next edge, which
its own wake terms guarantee.

A gated register keeps its last value while its gate is shut, so every ready,
grant or pulse that leaves a gated region is qualified:

- ``dft_ready`` toward every channel, and the beat that ``u_ch0``'s top stage
  takes, count only while the maps enable register is set. A beat raised while
  it is clear waits in the channel until the register is set.
- ``edge_est``'s map reads are granted only while the maps enable register is
  set.
- ``delay_loop``'s ``ctl_`` writes and its slot requests to ``sample_bcast`` are
  taken only while the estimator enable register is set.
- ``map_unit``'s overrun pulse reaches ``STATUS`` only in the cycle after a maps
  edge.

No register access reaches into the maps or estimator region. The top registers
live in ``reg_port``, and the estimator's results (``EST_CH*``,
``LOOP_STATUS``) are read from their registers as they stand, which is the
final value of the last estimate whether the gate is open or shut. A register
access therefore never waits for these two gates. Assertions in ``neman_corr``
and ``gate_ctrl`` check in simulation that no beat, pulse, grant, clear or
``ctl_`` access is taken in a cycle whose next edge does not reach its region.

With no channel assigned only the trunk, the ungated logic and the FIFO write
sides toggle, apart from the few cycles after a reset in which the map FIFO's
clear completes. In the top testbench's ``workload`` run (four channels
assigned, readout going on, 123,936 core cycles) the maps gate passes 23.1% of
the core edges and the estimator gate 8.3%, where both passed 96.1% when they
opened for every assigned channel. In its ``idle`` run they pass 69 and 59 of
24,918 edges. The maps edges all fall in the first 69 cycles after reset, and
the estimator's include the cycles in which ``aid_in`` handles the run's two
aiding words. These figures were counted on the locked bench at ``+verilator+seed+1``.

Memories
--------

===============  =====  =================================  ===========================
memory           count  macro                              access
===============  =====  =================================  ===========================
partial sums     8      RM_IHPSG13_1P_256x32_c2_bm_bist    dump writes, then DFT reads
maps             8      RM_IHPSG13_1P_512x32_c2_bm_bist    map_unit, then edge_est,
                                                           then map_readout
===============  =====  =================================  ===========================

Every SRAM sits behind a wrapper (``sram_256x32``, ``sram_512x32``) with the BIST
inputs tied off, the bit mask all ones and ``A_DLY`` tied to 1. A read gives data
at the next clock edge, and ``DOUT`` goes straight into a flop with no logic
before it, because the 512x32 read takes 6.4 to 6.7 ns at the slow corner.

Scan
----

Full scan, with chains per clock domain and per partition and none crossing a
domain. Each partition has four chains on ``clk``. The top has four chains on
``core_clk`` and one each on ``l1_clk``, ``l5_clk`` and ``host_clk``. The
partitions' chains run straight to top ports, so ``scan_in`` and ``scan_out``
are 23 bits wide. In ``shift`` mode ``scan_en`` = 1 and ``test_mode`` = 1.

The chains are stitched in layout, after global placement, in serpentine
order over 50 um bands of rows, so that neighbours in a chain are neighbours
on the die. Each partition's 5,000 flops form four chains of 1,250. The top's
6,107 core flops form four chains of 1,526 or 1,527, and the ``l1_clk``,
``l5_clk`` and ``host_clk`` chains hold 120, 120 and 180 flops. No chain ends
on a synchroniser's first stage. Every chain port gets a buffer at its pin.

In ``shift`` mode the chain ports are timed at 25 MHz with 16 ns on each side.
In ``func`` mode ``scan_in`` keeps 40% of its chain clock's period, and setup
to ``scan_out`` is not timed, because a chain tail then only mirrors a
functional flop that nothing outside samples. Hold is timed in both modes.
