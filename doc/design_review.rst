Design review
=============

The plan was read against the requirements by readers who had no part in it.
They worked concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across the partition boundary and the corners, the
clock and power plans, and the design's own hazards. Every row below is a fault
that such a case showed, with the fix that :doc:`spec` and :doc:`floorplan` now
carry. Rows DR-15 to DR-20 come from a second reading of the corrected plan,
and rows PR-1 to PR-6 from a reading of the power-recovery change that follows
the signed-off release (activity gating of the maps and estimator regions, the
planned partition tree, and the power figures that judge them).

Test names of the form ``+test=NAME`` are runs of the top-level testbench
``neman_corr_tb`` (see :doc:`verification`). A name marked "planned" has no test
behind it yet; those are work for the first full layout pass.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - ``u_ch0`` is assigned, ``u_ch3`` 100 ms later. Each channel counted
       samples on its own gated clock, so ``u_ch3`` trails by 1.6 M L1 samples
       and one aiding target lands 100 ms apart in the two.
     - The absolute count of each band runs in ``sample_bcast`` on the ungated
       clock. Targets are compared there, and an apply marker travels with the
       sample at equal latency to every channel.
     - ``+test=assign``, sample latency script (planned)
   * - DR-2
     - serious
     - The host writes ``u_ch1``'s PRN, rates and dump lengths and then assigns
       it. The channel registers are behind the stopped gate, so every write is
       lost while ``reg_ack`` still answers.
     - Configuration registers are reset only by ``core_rst_n``. Every ``ctl_``
       access opens the channel gate and is held one cycle until it is open.
     - Every top bench run configures before it assigns and reads back
       (``+test=workload``, ``+test=idle``)
   * - DR-3
     - serious
     - ``u_ch1`` is released while ``dft_valid`` is 1. Its output register
       freezes and ``map_unit`` adds the same bin on every round-robin turn.
       Reassigned, the channel resumes with stale NCO, dump and loop state.
     - Release writes ``run`` = 0, which clears the datapath and ``dft_valid``.
       The gate closes once ``sts_running`` falls, and ``map_unit`` ignores an
       unassigned channel. Assignment clears loop and estimator state, and the
       first interval of the map is written, not added.
     - ``+test=assign``
   * - DR-4
     - serious
     - An L5 step arrives with target T when the count is T-1. The path to the
       channel takes four cycles and an L5 sample comes every 2.8, so the count
       passes T and the step waits 2^24 samples (0.41 s).
     - Targets are compared modulo 2^24 within half the range. A passed target
       is applied on the next sample and sets ``STATUS.aid_late``. The minimum
       lead is 16 samples of the band.
     - ``+test=aiding``
   * - DR-5
     - serious
     - The host holds ``map_ready`` low, or ``host_rst_n`` asserted, for longer
       than a map. At the swap, summing restarts in the half still being read,
       and the host receives a map mixed from two periods.
     - The halves swap only once the previous readout has finished. Otherwise
       the completed map is dropped and the next header of that channel flags
       an overrun.
     - ``+test=mapflow``
   * - DR-6
     - minor
     - ``host_rst_n`` alone in mid-stream clears the map FIFO, but
       ``map_readout`` keeps its word count, so the host gets the rest of a map
       without its header.
     - The readout restarts at a header when either side of the map FIFO is
       reset.
     - ``+test=reset_domains``, ``+test=mapflow``
   * - DR-7
     - serious
     - ``aid_valid`` is high in two successive cycles while a register write
       holds ``ctl_``. The second word overwrites the first in a single aiding
       register, and the port has no ready.
     - Aiding has priority on ``ctl_``. ``aid_in`` holds 8 words and sets a
       sticky ``STATUS.aid_overflow``. The receiver may send 8 words at once,
       then one every 6 core cycles.
     - ``+test=aiding``
   * - DR-8
     - serious
     - A C/A edge rises over one chip (977.5 ns, 40 L5 lags), but the L5 grid
       spans 32 lags, so the resampled L1 waveform never shows both floor and
       peak. Even on a wider grid the half-power points sit half a chip before
       each peak, a 440 ns difference, or about 166 m of false ionospheric
       delay.
     - Each band's edge is found on its own lags and placed on one absolute
       delay axis in u (one L5 sample) from that band's code epoch. Per-band
       offset registers for code shape and front-end delay are subtracted before
       scaling.
     - ``model/tests/test_estimator.py``, ``+test=workload`` (estimator registers against the received map)
   * - DR-9
     - serious as reported
     - The L1 and L5 counts start from whichever sample first leaves each FIFO
       after a reset, so their origins differ by up to one L1 sample (61 ns)
       from reset to reset.
     - No fix of its own. The edges are placed from each band's code epoch, and
       the remaining offset between the count origins is taken out by
       ``CAL_L1`` (DR-15).
     - ``model/tests/test_estimator.py``, ``+test=assign`` (equal IONO in two channels)
   * - DR-10
     - serious
     - 0.46 mm2 of placed channel cells and 0.099 mm2 of SRAMs need 1.07 mm2 at
       52%, not 0.98, and both arms were already full at S = 2.80 mm.
     - Partition about 1.25 x 0.86 mm and S about 2.92 mm, with utilisation
       counted as sign-off counts it. The first synthesis and placement set the
       real figures.
     - Partition utilisation and channel width script (planned)
   * - DR-11
     - serious
     - The top grid had only TopMetal1 and TopMetal2. A 512x32's VDD! is 32
       Metal4 bars only 38.8 um tall along its pin edge, so a TopMetal2 stripe
       at the platform's 75.6 um pitch misses them in about half of the macro
       positions, and those pins stay open.
     - Metal5 straps in a macro grid over every map SRAM, with a VDD strap on
       the VDD! band.
     - ``signoff`` grid and macros at the top level
   * - DR-12
     - minor
     - The plan claimed that enable registers at the hub avoid the enable risk,
       but the 0.8 ns block skew puts them at the common leaf arrival (about
       2.5 ns), while the gates are clocked at about 0.85 ns.
     - Budget corrected. The enable loses about 1.7 ns of the cycle and keeps
       about 6.5 ns of slack because the path is local.
     - Trunk report, insertion and skew script (planned)
   * - DR-13
     - minor
     - 4 x 17,500 + 13,500 = 83,500 is a synthesis count. Tree and repair add
       about 15%, so placed cells at ``LAGS`` = 32 would be near 100,000.
     - The target counts sign-off's placed cells over both levels. ``LAGS`` is
       set from the first synthesis count and the trial placement's ratio.
     - Cell counts of the first synthesis and placement in ``runs/``
   * - DR-14
     - minor
     - In ``shift``, scan inputs may change at the clock pin while chain heads
       are clocked about 2.8 ns later, so every head needs about 3 ns of hold
       delay.
     - About 100 delay cells over the 23 chains are budgeted. Functional inputs
       reach no flop in ``shift``.
     - ``signoff`` hold in ``shift`` at slow and fast, scan shift simulation
       (planned)
   * - DR-15
     - serious
     - The two bands share no time base. The code phases read at each band's
       interval start can be up to one L1 sample (61 ns) apart in time, and
       that offset changes from one assignment to the next. It enters the edge
       difference in full and the ionospheric delay 1.26 times over (77 ns).
     - Each band's code epoch E combines the start sample's millisecond count
       and its code phase in one unit (u). ``CAL_L1`` relates the L1 and L5
       count origins and is written again after any count restart, which
       ``STATUS`` reports.
     - ``model/tests/test_estimator.py``, ``+test=workload`` (estimator registers against the received map)
   * - DR-16
     - serious
     - One domain's reset cleared flops of another running domain
       asynchronously. ``l1_rst_n`` could drop a core-side FIFO valid inside the
       setup window of the broadcast registers, so that the channels capture
       different values, and ``host_rst_n`` could cut a core-side write strobe.
     - Only a domain's own reset clears its flops asynchronously. The other
       side's reset is synchronised into the domain and clears the crossing
       synchronously. Every reset is held for at least 250 ns.
     - ``+test=reset_domains``, ``+test=reset_min``, ``+test=reset_cross_reg``, ``+test=reset_cross_fifo``, four-state reset simulation
       (planned), ``signoff`` crossings
   * - DR-17
     - serious
     - With the host stalled (``map_ready`` low for 1 s) the halves never swap,
       so the estimator gets no new waveform and tracking is lost.
     - The estimator reads every completed map, a dropped one too, from the
       summing half before the next interval's bins overwrite it.
     - ``+test=mapflow``
   * - DR-18
     - serious
     - One apply marker per band cannot serve two pending updates of different
       kinds. An update for an unassigned channel stays pending behind a closed
       gate.
     - One pending slot and one marker bit per channel, band and kind. A second
       word for an armed slot is rejected and sets ``STATUS.aid_reject``. The
       channel gate stays open while any of its slots is armed.
     - ``+test=aiding``
   * - DR-19
     - serious
     - Releasing the last channel stops the loop and map clocks with work in
       progress. A loop request is left on ``ctl_`` and words freeze inside
       ``map_unit``.
     - The maps and estimator gates stay open until their units are idle.
       Outstanding loop work for a released channel is cancelled, and the loop
       and the register port take turns on ``ctl_``.
     - ``+test=assign``
   * - DR-20
     - serious
     - After a reset of one band alone, the L1 and L5 maps cover different
       times.
     - Any reset or dropped sample raises ``smp_restart``, which restarts both
       bands' intervals and the map in every channel (``dft_start``). Both bands
       swap together once both have finished.
     - ``+test=reset_domains``, ``+test=assign`` (both bands restart together after an L1 reset)
   * - PR-1
     - serious
     - At edge n the maps enable register takes 0 because ``map_unit`` went
       idle, while the qualified ``dft_ready`` is still 1. At the same edge
       ``u_ch2`` raises ``dft_valid``. The partition registers ``dft_ready``
       and counts the beat as taken at n+1, but the maps region gets no edge
       at n+1, so the beat is lost.
     - Each gate stays open for one cycle after its enable register falls
       (the gate's enable is the register's input or its output), and the
       ready toward a partition is qualified by the enable register alone.
     - ``make check-gating``, ``case=pr1`` for each channel, and its bad run
       with the hold removed; RTL assertion ``beat_into_maps`` in
       ``neman_corr``
   * - PR-2
     - serious
     - Only ``u_ch0`` sends. Its last beat of a 2 ms group sits in the top
       stage or the skid buffer on its route while no ``dft_valid`` is high
       and ``map_unit`` holds nothing, so the gate closes with the beat
       inside. The map ends 2 ms late, or never if the sample FIFOs are then
       held in reset.
     - The top stage and the skid entry on ``u_ch0``'s route are wake terms
       of the maps gate, and their ready toward ``u_ch0`` is qualified like
       ``map_unit``'s.
     - ``make check-gating``, ``case=pr2``
   * - PR-3
     - serious
     - Between maps the estimator gate is closed. The receiver sends a
       code-rate word for ``u_ch1``, then a code-phase step for ``u_ch2`` due
       4.9 us later. ``aid_in`` holds the first word for ``delay_loop``,
       nothing wakes the region, the step is applied late, and after eight
       words the sticky overflow sets. An assignment's clear of loop and
       estimator state has no wake term either.
     - ``aid_in`` holding a word for ``delay_loop``, and a pending assignment
       clear, are wake terms of the estimator gate.
     - ``make check-gating``, ``case=pr3_aiding`` and ``case=pr3_assign``;
       RTL assertion ``clear_into_estimator``; ``+test=aiding``
   * - PR-4
     - minor
     - The SRAMs are clocked up to 0.4 ns ahead of the lag-bank flops, which
       alone breaks a partition skew budget of 0.35 ns. Cutting the lead to
       fit adds hold delay on about 150 SRAM input pins a partition.
     - The 0.35 ns applies to flops and clock gates. SRAM clock pins may lead
       by up to 0.4 ns within the 0.5 ns that the partition allows.
     - ``make check-clock``, whose partition part lists each SRAM's lead
       beside the spread over flops and over clock gates (corr_channel-14:
       SRAM lead 0.004 and 0.028 ns)
   * - PR-5
     - minor
     - The released workload reads 145.0 mW from the idle-power check and
       108.37 mW from sign-off at the typical corner, while the only clock
       split (29.9 mW) is sign-off's, so a 10% target and its breakdown stood
       on different bases.
     - Targets and breakdown use the idle-power check's basis (its tool,
       corner and the ``workload`` and ``idle`` activity), with a target of
       at most 130.5 mW. Sign-off's figure is recorded before and after.
     - ``make check-idle-power`` and ``make power-breakdown`` on release 1.2
       and on neman_corr-14, in ``runs/power_breakdown.rst``, and in release
       1.3's run of ``make signoff``
   * - PR-6
     - minor
     - The locked benches predate the gating and never steer traffic to the
       cycles around an enable's fall, so a pass does not show that PR-1 to
       PR-3 were reached.
     - The released benches and vectors stay as they are. A directed test of
       the gating stands beside them, with a run for each case above and a
       run on a bad input.
     - ``make check-gating`` and ``make check-gating-bad`` in ``make ci``
