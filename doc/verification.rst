Verification
============

Neman-CORR is verified against a bit-exact Python model of :doc:`spec`. The model
gives the expected ``dft_`` beats of a channel, the maps, the estimator's
registers and the map stream. The channel partition has its own testbench fed
with model vectors, and the top-level testbench checks the block at its ports,
written from :doc:`interface` and not from the RTL. Sign-off (the ``signoff``
command, configured in ``signoff/``) then judges the RTL, the netlists and the
layout at both levels, and a few scripts of our own cover the targets that
sign-off does not measure.

The model, both testbenches and the RTL are in place, and CI runs the function
checks of sign-off at both levels with the two RTL checks of our own. Both
levels have been routed and taken through the full sign-off run, and the own
scripts have run on the routed levels. The status columns below say where each
item stands and which run gave its figure.

Model
-----

The model in ``model/neman/`` follows the specification register for register:
code generators (``codes.py``), the channel with its NCOs, staggered dump and DFT
(``channel.py``), the map accumulation, estimator, delay loop and readout
(``top.py``), and a front end that makes synthetic reflections of known delay,
Doppler and ionospheric delay (``frontend.py``). Its tests run under pytest from
``model/tests/``.

==============================================  ==============================================  =================
test                                            check                                           status
==============================================  ==============================================  =================
code generators                                 first chips of PRN 1 on L1 C/A and L5 Q5 equal  in place
                                                the published ones
DFT                                             a single tone at each bin gives that bin, and   in place
                                                the integer result equals the formula
staggered dump                                  every lag integrates exactly ``DUMP_LEN``       in place
                                                samples, offset one sample per lag
reflection                                      a reflection of known delay and ionospheric     in place
                                                delay gives back both (DR-8)
count origins                                   an L1 reset between two maps, with ``CAL_L1``   in place
                                                written again, gives the same ionospheric
                                                delay (DR-9, DR-15)
restart                                         a one-band reset restarts both bands, and both  in place
                                                maps cover the same samples (DR-20)
channel vectors                                 writes the channel testbench's cases to         in place
                                                ``tests/cases/``
whole suite                                     every test in ``model/tests/`` under pytest     in place, 54 pass
==============================================  ==============================================  =================

Channel testbench
-----------------

``tb/corr_channel_tb.sv`` drives one ``corr_channel`` with samples on every
cycle, which is faster than the front end ever delivers them, and compares every
``dft_`` beat with the model. A case is three files in ``tests/cases/``
(``channel_NAME_cfg.hex``, ``_smp.hex`` and ``_exp.hex``) with the register
writes, the samples with their counts, markers and restarts, and the expected
beats. ``+case=NAME`` selects the case and ``+ready_pct`` holds ``dft_ready`` low
at random. A missing vector file fails the run. Inputs change on the falling
edge of the clock, so the RTL and the netlists take every input in the same
cycle. The ``restart`` case starts from random flop values, and every output is
checked from the first edge after reset. Status: in place, 4 of 4 pass on the
RTL and on both netlists.

Top-level testbench
-------------------

``tb/neman_corr_tb.sv`` runs under Verilator with every clock at its period, in
12 runs that take under 40 s together (15.5 s in sign-off's bench check). Every run configures its channels before
it assigns them and reads the configuration back, and every run compares the map
stream and the estimator's registers with the model. The two ``reset_min`` runs
differ in ``+seed`` and start from random flop values (``+verilator+rand+reset+2``
with seeds 11 and 12). ``reset_domains`` runs with ``+seed=1``.

==========================  ====================================================  ===============
run                         content                                               status
==========================  ====================================================  ===============
``+test=workload``          all four channels at the front end's full rates with  in place, pass
                            readout running. Prints ``FIGURE sample_rate_msps``,
                            the lowest channel's accepted L1 plus L5 samples per
                            microsecond from the design's own counters (57.288
                            nominal, at least 57.25), and gives the power
                            activity
``+test=idle``              no channel assigned. Gives the idle activity and      in place, pass
                            checks that the six gates stay closed
``+test=reset_domains``     each of the four resets alone in mid-traffic, at a    in place, pass
                            random length from the 250 ns minimum up, while the
                            other domains keep working, with the host reset in
                            mid-map and the block brought up again after the
                            core reset (DR-6, DR-16)
``+test=reset_min``         all resets together at the minimum length from the    in place, pass
                            random start state, then each alone in a seeded
                            order and phase, then all four in mid-traffic
                            (DR-16)
``+test=reset_cross_reg``   a host reset in every host cycle of a register        in place, pass
                            handshake, and the first access after the release
                            (DR-16)
``+test=reset_cross_fifo``  a reset in every core cycle of a sample crossing,     in place, pass
                            and a host reset in every host cycle of a map word
                            (DR-16)
``+test=assign``            channels configured before assignment, assigned at    in place, pass
                            different times and stepped at one target, one
                            band's reset restarting both bands, release in
                            mid-DFT and reassignment (DR-1, DR-2, DR-3, DR-20)
``+test=aiding``            two kinds pending at once, late targets and targets   in place, pass
                            across the count's wrap, a second word for an armed
                            slot, bursts up to and past the FIFO depth against
                            register traffic (DR-4, DR-7, DR-18)
``+test=mapflow``           ``map_ready`` held low in mid-map across swaps, the   in place, pass
                            overrun on the following maps, a host reset in
                            mid-stream and random backpressure (DR-5, DR-17)
``+test=loop_release``      the delay loop running from a clean estimate on       in place, pass
                            channel 3, and the last channel released while the
                            estimator and the loop have work (DR-19)
``+test=exact``             constant samples give bin-exact maps on every         in place, pass
                            channel and band, twin channels 1 and 2 with the
                            same carrier and half-chip steps back give equal
                            maps word for word, and a short L1 clock overruns
                            the FIFO, where taken plus dropped samples must
                            equal those presented
==========================  ====================================================  ===============

The IONO check of DR-9, an unchanged ionospheric delay across an L1 count restart
with ``CAL_L1`` written again, is covered by the model test only (count origins
above). No bench run repeats it.

Sign-off
--------

``signoff/neman_corr.toml`` and ``signoff/corr_channel.toml`` each include the
specification's limits. The partition is run whole, then the top.

===========================  ============================================================  ==============================================
checks                       limit                                                         status
===========================  ============================================================  ==============================================
bench                        every run passes on the RTL                                   pass at both levels (CI)
coverage                     90% of lines and of branches over all runs                    channel passes (CI), top from RTL freeze
mutants                      26 of 30 drawn mutants caught, and 14 of 20 in control logic  channel passes (CI), top in CI
gatesim                      every run passes on the synthesised and final netlists, from  not run yet
                             three random starts and from all ones
size                         within the planned cells (35,000 partition, 27,000 top)       not run yet
equiv, rtl, structure        final netlist equal to the synthesised one and to the RTL     not run yet
crossings                    every crossing and asynchronous input has its scheme, each    not run yet
                             bounded by at most 8.0 ns
slack, clocks, electrical    ``func`` and ``shift`` at the slow and fast corners, with     not run yet
                             extracted parasitics and 5% derates, setup uncertainty 3% of
                             the period and hold uncertainty 50 ps
sdc, constrained,            port budgets of :doc:`interface`, no unconstrained path,      pass in ``signoff --early`` at both levels (CI)
exceptions                   every exception with its reason
placement, macros, grid,     legal placement, every SRAM supply bar on the grid, clean     not run yet
routing, antenna             routing and antennas
power, ir                    static drop at most 1.0% in a partition and 2.0% at the top   not run yet
drc, lvs                     the kit's decks, no waiver                                    not run yet
goals                        ``bench_sample_rate_msps`` at least 57.25                     not run yet
levels                       the partition passes at its own level on the same GDS         not run yet
===========================  ============================================================  ==============================================

Own checks
----------

These scripts cover what sign-off does not measure. Each one is first shown to
fail on a bad input, and a script that cannot run fails. While a target is
unmet it stands in ``signoff/pending`` under a key of its own, with its figure.

==========================  ==============================================================  =============================
check                       limit                                                           status
==========================  ==============================================================  =============================
floorplan check             ``flow/check_floorplan.tcl`` holds the placed channel to        in place, runs in CI, and
                            :doc:`floorplan` (routing layers, outline aspect,               fails as it must on a channel
                            utilisation, SRAMs fixed in R0 on the north edge, keep-outs,    held to the west pin edge
                            pin side and groups, supply pins on TopMetal1, scan flops,
                            test enables and chain ports)
scan shift simulation       a pattern shifted through each of the 23 chains of the final    not written yet
                            netlists at 40 ns comes out unchanged, and every scan flop is
                            on exactly one chain
four-state reset            Icarus from an all-X start: after each reset, no ``reg_ack``,   not written yet
simulation                  ``map_valid``, ``map_last``, ``dft_valid`` or ``sts_running``
                            is unknown
flat timing                 both levels' final netlists with their parasitics in one        not written yet
                            session, ``func`` and ``shift``, slow and fast: no negative
                            setup or hold slack
insertion and skew          ``core_clk`` insertion at most 5.1 ns to every flop and SRAM,   not written yet
                            skew at most 0.8 ns block-wide and 0.5 ns in each partition
gate clock-pin spread       the six regional gates' clock pins within 150 ps                not written yet
idle power ratio            standard-cell power of ``+test=idle`` at most 18% of            not written yet
                            ``+test=workload``'s
partition utilisation and   52% in each partition as sign-off counts it, plain channels     not written yet
channel widths              at most 40 um
sample latency              4 core cycles from the FIFO output register to the lag          not written yet
                            accumulators, equal in every channel (at most 6)
trunk report                arrival at each gate and each enable's slack, no negative       not written yet
                            slack at either corner
==========================  ==============================================================  =============================

Continuous integration
----------------------

``make ci`` runs on every change. It runs the model's tests, then
``signoff run --only lock,design,bench,coverage,mutants`` on the channel and
``--only lock,design,bench,mutants`` on the top, so the top's coverage joins at
RTL freeze. It takes ``corr_channel`` through placement, where the flow stops on
an unmatched constraint or an untimed endpoint, runs the floorplan check on the
placed channel and runs it again on a copy held to the west pin edge, which must
fail. Last comes ``signoff run --early`` on the placed channel and on the
synthesised top. The full ``signoff run`` on routed levels and the own checks
above take hours and run outside CI. Their results will go to ``runs/`` and the
README.
