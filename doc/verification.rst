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
checks of sign-off at both levels with the four RTL checks of our own. Both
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
12 runs that take under 40 s together. Every run configures its channels before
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
                            core reset (DR-6, DR-16). Then the three core
                            resets of ``map_core_reset`` below, here with the
                            read pointer at 2, 2 and 3
``+test=map_core_reset``    three core resets of 250 to 450 ns with the map       in place, pass
                            stream idle, after whole maps of one, two and three
                            channels, so the map FIFO's read pointer stands at
                            1, 2 and 3. From the third host edge after
                            ``core_rst_n`` falls until the core leaves reset
                            ``map_valid`` must be low, and the next word taken
                            must be a header. Sign-off's list holds at most 12
                            runs, so this one is run only by hand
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
                            estimator and the loop have work (DR-19). Then
                            channel 0 steps with ``LOOP_LEAD`` 6000 while the
                            samples are paused, and is released and assigned
                            again before the steps are due. Both step slots
                            must take an aiding word at once, and the new
                            assignment's clean maps must hold the planned
                            peaks past both old targets
``+test=exact``             constant samples give bin-exact maps on every         in place, pass
                            channel and band, twin channels 1 and 2 with the
                            same carrier and half-chip steps back give equal
                            maps word for word, and a short L1 clock overruns
                            the FIFO, where taken plus dropped samples must
                            equal those presented. Last, ``l1_rst_n`` falls 1 ns
                            after the second and the third core edge that
                            follow the FIFO write of an interval's last sample,
                            which the sample completing the interval follows
                            6 ns later. The interval's map must be exact or
                            not sent, and the second case must send it
``+test=lags``              run by ``make check-lags`` only, on a copy built      in place, pass
                            with ``LAGS = 32`` and ``DUMP_LEN`` 618/1545:
                            channel 0 with a reflection at lag 27 in both
                            bands, maps of 513 words with ``map_last`` on the
                            last, no lag empty, and peak, bin and edge at the
                            planned lag in a clean map
==========================  ====================================================  ===============

The IONO check of DR-9, an unchanged ionospheric delay across an L1 count restart
with ``CAL_L1`` written again, is covered by the model test only (count origins
above). No bench run repeats it.

Gating test
-----------

The locked benches were written before the maps and estimator gates opened only
for work, and they do not steer traffic to the cycles around an enable's fall
(PR-6). ``make check-gating`` (``checks/gating_tb.sv``) does. It runs the top's
RTL under Icarus with the kit's SRAM and clock-gate models, and replaces each
partition with a stand-in (``checks/gating_channel.sv``) that gives the
``dft_`` beats the bench asks for, with ``dft8``'s output register and the same
ready rule, and records every ``ctl_`` write it receives. The bench checks every
beat that a channel gives against the beat that ``map_unit`` takes, in order and
exactly once, counts every map on the stream, and holds the RTL assertions of
``neman_corr`` and ``gate_ctrl``. The eight runs take about 8 s together, and CI
runs them with the bad runs below.

==========================  ====================================================  ==========================
run                         content                                               result
==========================  ====================================================  ==========================
``case=idle``               no channel assigned, register traffic on the top      pass, both gates shut in
                            registers: neither gate may open                      every cycle of 2,362
``case=pr1 channel=0..3``   one run a channel (PR-1): one interval in which       pass in all four, 23
                            every bin beat from the first up to beat 24 is        beats a run raised as
                            raised exactly at the edge where the maps enable      the enable fell, 386 of
                            register falls. The maps gate must pass the next      386 beats taken, one map
                            edge, and the interval must end in one map
``case=pr2``                ``u_ch0`` alone (PR-2): its beats back to back, so    pass, skid entry full for
                            the skid entry fills, then its last beat after a      384 cycles, the last beat
                            gap of 30 cycles, so it waits alone in the top        alone for one cycle, map
                            stage. Its map must end within 40 cycles of that      ended 14 cycles after it
                            beat
``case=pr3_aiding``         between two maps of ``u_ch1`` with both gates shut,   pass, every word written
                            eight aiding words on successive cycles, each to its  by its due cycle, no
                            own pending slot (PR-3). Each word must reach its     overflow or reject, two
                            channel within 8 cycles a word, the estimator gate    maps
                            must be open while ``aid_in`` holds a word, and
                            neither overflow nor reject may occur
``case=pr3_assign``         after a map of ``u_ch1``, with both gates shut,       pass, both channels' two
                            ``u_ch3`` is assigned and ``u_ch1`` released in one   corrections written once,
                            ``ASSIGN`` write (PR-3). ``delay_loop`` must write    then a map of ``u_ch3``
                            zero to both ``LOOP_CORR`` registers of each
==========================  ====================================================  ==========================

``make check-gating-bad`` runs the same test on two bad copies, and each must
fail. The first is ``gate_ctrl.sv`` with gates that take only the enable
register, without its input. It fails in 7 of 8 runs. The four PR-1 runs report
a beat raised as the enable fell with no edge to follow, and in every run with a
map the assertion on the finished map fires, because the estimator gate misses
the one-cycle pulse from ``map_unit``. The idle run passes there, as it should.
The second is ``neman_corr.sv`` with ``u_ch0``'s top stage taking a beat
whatever the maps enable register, and ``case=pr1 channel=0`` and ``case=pr2``
fail on it with a beat taken twice. That was the design's first form, and this
test found it: the gate can pass an edge on its enable's input while ``u_ch0``
still sees ready low, so the same beat entered twice. The locked benches pass
on that form.

Hand mutants of the gating show what each test reaches. With any one of these
removed, the locked benches fail in 4 to 9 of their 12 runs and the gating
test in 7 of 8: the wake terms ``dft_valid``, the finished map, the estimated
map for the readout, the estimator's map reads and the ``ASSIGN`` change
toward the estimator, and the read returns in ``map_unit``'s busy flag. Only
the gating test catches the top stage's qualification (above) and the
``aid_in`` wake term, the latter by its own check that the estimator gate is
open while ``aid_in`` holds a word, since ``aid_in`` never waits for the
estimator region. Neither test catches the removal of three parts: the
qualification of ``dft_ready`` toward ``u_ch1`` to ``u_ch3``, the top stage's
wake term and the map FIFO's clear as a wake term. ``map_unit`` offers ready
only at an edge that its enable register's input already passed, so the first
changes nothing that the ports see. The top stage's beat met an offer phase in
every pattern we tried, since the hold passes one edge after the beat enters.
Without the third, the clear after a reset completes when the next map
arrives, which delays that map's first word by a few cycles. They stay because
the plan asks for them and they cost a few gates.

With the gating in place (commit 352ef50), ``signoff run --only
lock,design,bench,coverage,mutants`` on the top passes: all 12 bench runs,
98.4% of lines and 96.4% of branches, and 27 of 30 and 18 of 20 mutants
caught, with the same five survivors as before (listed below). Of the drawn
mutants only one lies in the gating's own lines, the estimator enable's
qualification of ``delay_loop``'s slot request, and the ``aiding`` run catches
it. The lock check had nothing to compare in that worktree.

Sign-off
--------

``signoff/neman_corr.toml`` and ``signoff/corr_channel.toml`` each include the
specification's limits. The partition is run whole, then the top.

=========================  ==========================================================  ==================================================
checks                     limit                                                       status (corr_channel-14, neman_corr-15)
=========================  ==========================================================  ==================================================
bench                      every run passes on the RTL                                 pass at both levels, also in CI
coverage                   90% of lines and of branches over all runs                  pass at both levels, also in CI: top 98.0% and
                                                                                       96.0%, channel 98.7% and 98.7%
mutants                    26 of 30 drawn mutants caught, and 14 of 20 in control      pass at both levels, also in CI: top 27 and 18,
                           logic                                                       channel 27 and 19; survivors below
gatesim                    every run passes on the synthesised and final netlists,     pass at both levels
                           from three random starts and from all ones
size, equiv, rtl,          planned cells (35,000 partition, 27,000 top), final         pass at both levels
structure                  netlist equal to the synthesised one and to the RTL
crossings                  every crossing and asynchronous input has its scheme        pass at both levels
slack                      ``func`` and ``shift`` at every corner, with extracted      pass: channel +0.087 ns setup, +0.075 ns hold; top
                           parasitics and 5% derates                                   +0.372 ns setup, +0.111 ns hold (fast)
clocks, electrical         trees, clock slew, port skew; slew, capacitance, fanout     pass at both levels
sdc, constrained,          port budgets of :doc:`interface`, no unconstrained path,    pass at both levels; top 16 exceptions (12 bounds
exceptions                 every exception with its reason                             and hold cuts at crossings, 4 case analyses) and
                                                                                       13,522 excepted endpoints, the channel 2
                                                                                       exceptions and no excepted endpoint
placement, macros, grid,   legal placement, every SRAM supply bar on the grid, clean   pass at both levels
routing, antenna           routing and antennas
power, ir                  static drop at most 1.0% in a partition and 2.0% at the     pass at both levels (0.073% in the partition,
                           top                                                         0.305% at the top)
drc, lvs                   the kit's decks, no waiver                                  pass at both levels; the top's DRC runs the main
                                                                                       rules, the partition's the extra ones too
=========================  ==========================================================  ==================================================

Power runs
~~~~~~~~~~

Sign-off takes each level's power from one bench run on the final netlist,
and the top counts each partition at the partition's own figure. The top's
figure comes from ``+test=workload``. The partition's comes from the sustained
part of ``+case=basic``, which ``signoff/corr_channel.toml`` names with a
window from 2,700 to 44,300 ns: the 4,800 sample cycles of the vectors, with
both bands at 0.165 samples a cycle and the dumps and DFT beats going on. The
configuration before it and the drain after it are left out. After the drain
the run goes on with a directed check of 2^21 L5 samples, one on every cycle,
which no channel sees at the top and which would count as the partition's
power if no window were named. With that check in the run and no window,
sign-off read 29.453 mW for the partition, where the same netlist had given
16.617 mW on the run without it.

The window gives 17.32 mW on the final netlist of corr_channel-14
(sign-off's power check in release 1.3), of which 8.56 mW is clock and 1.01 mW
the two SRAMs. In the idle-power check's workload, which runs the whole design
on the top bench at the front end's rates (0.142 L1 and 0.356 L5 samples a cycle),
the four partitions take 25.7 to 26.1 mW each, SRAMs included (OpenSTA
``report_power -instances`` on the partition instances with that check's
activity and parasitics). The partition's sign-off figure is therefore lower
than its share of the workload. The two bands of ``+case=basic`` together
carry 0.33 samples a cycle against the top's 0.50, which explains part of the
gap; the rest has not been split. No run of the locked channel bench matches
the top's rates, and the job's power figures are taken on the
idle-power check's basis (``make check-idle-power``), where the partitions
run at the top's rates.

Mutant survivors
~~~~~~~~~~~~~~~~

Each survivor of the mutants check was read against the RTL and the benches.
The draw follows each expression's text, so the same mutants come back while
the RTL is frozen. The channel bench gained two directed checks for its
survivors, each run after its case's vectors have passed: ``case=restart``
now restarts the channel 0 to 3 cycles after the sample that closes an L5
interval, which must drop the interval, and ``case=basic`` runs L5 at the
highest legal code rate over 31 intervals, which must repeat after 25 with the
Neuman-Hoffman overlay, and on to 2,097,200 samples, which ``L5_SAMPLES``
must count. They catch mutants 95, 99 and 101 and take the channel's control
score from 16 to 19 of 20; the four channel runs take 5.7 s together.
``signoff run signoff/corr_channel.toml --only bench,coverage,mutants,gatesim``
passed on that bench, with the final netlists of corr_channel-12 (coverage
98.7% of lines and of branches). What survives:

=======  ========  ==========================================  ==================================================
level    mutant    change                                      why no test catches it
=======  ========  ==========================================  ==================================================
channel  1         ``l5_code.sv:40``, a bit of the             used only when the code moves two chips in one
                   two-chip look-ahead inverted                sample; code rate and step are each below half a
                                                               chip, so a sample moves at most one
channel  7         ``u_l1_count`` bit 25 inverted              long counter: shows after 2^24 L1 samples, 146 ms
                                                               simulated, against the bench's 20 s budget
channel  19        ``u_l5_lags.acc_i`` never reset             each lag closes once in block 0 after an
                                                               assignment or restart, which reloads its
                                                               accumulator, and that dump is discarded
channel  107       ``u_ctrl.access`` never reset               while reset is held the write flag, address and
                                                               read data are 0; the only effect is a read of
                                                               register 0 in the first cycle, which reads 0 as
                                                               after reset
top      8         ``A_REN`` of map SRAM 4 held high           the model writes through, and the word read in a
                                                               write cycle is never selected: every reader takes
                                                               ``A_DOUT`` two edges after its own read, and a
                                                               write cycle grants no reader
top      23        ``difference_valid`` of channel 3's L5      equivalent: ``difference`` changes only with
                   epoch held high                             ``difference_valid``, so reloading from it changes
                                                               nothing
top      28        test enable of channel 2's clock gate       the gate closes only on an idle, unassigned
                   held high                                   channel, whose registers then reload their own
                                                               values or are reloaded before use; only power
                                                               changes
top      96        ``v_re[2]`` of channel 2's DFT loaded in    ``v_re[2]`` is read only while odd bins are issued,
                   every cycle                                 and its source does not change between the pair
                                                               that loads it and its last use
top      105       ``u_l5_count`` section 3 bit inverted       long counter: shows after 2^24 L5 samples
=======  ========  ==========================================  ==================================================

For the five top survivors, all twelve top runs were repeated in a scratch
build outside the repository, with each mutant on and a monitor hashing
``reg_ack``, ``reg_rdata``, ``map_data``, ``map_valid``, ``map_last`` and
``scan_out`` at every ``host_clk`` edge: every output was identical to the
unmutated run at every edge, while two caught mutants, as a control, changed
the hash. A miter of ``code_epoch`` and its mutated copy proved mutant 23
equivalent there (SymbiYosys, abc pdr); a miter of ``dft8`` for mutant 96 was
still undecided after 15 minutes, so mutant 96 rests on the argument above and
on the output comparison. Neither the monitor nor the miters are kept in the
repository. The tool sets aside survivors like 8 and 28 (reads that no output
uses, a clock gate's test pin), but its analysis does not finish on a design
of this size, so they stay counted as survivors.

Own checks
----------

These scripts cover what sign-off does not measure. Each one is first shown to
fail on a bad input, and a script that cannot run fails. While a target is
unmet it stands in ``signoff/pending`` under a key of its own, with its figure.

========================  ==================================================  ==============================================
check (``make check-``)   what it holds                                       result (corr_channel-14, neman_corr-15)
========================  ==================================================  ==============================================
floorplan check           ``flow/check_floorplan.tcl`` holds the placed       pass, 22 of 22; fails as it must on a channel
(``channel-check``)       channel to :doc:`floorplan`: routing layers,        held to the west pin edge (CI)
                          outline, utilisation, SRAMs, keep-outs, pin side
                          and groups, supply pins, scan flops, test enables
                          and the four chains traced port to port
``four-state``            Icarus from an all-X start at the top and on the    pass, no unknown value in 3,182 sampling
                          channel alone, with the kit's SRAM and clock-gate   instants; fails on a copy of ``ch_ctrl.sv``
                          models: after every reset no ``reg_ack``,           without the reset of ``run`` (CI)
                          ``map_valid``, ``map_last``, ``scan_out``,
                          ``dft_valid``, ``dft_hdr``, ``dft_start`` or
                          ``sts_running`` is unknown, nor qualified data
``sample-latency``        a marked sample per band through the top: core      pass, 4 cycles in every channel and band;
                          edges from the FIFO pop to each lag accumulator's   fails on a copy with one more register on
                          first change, equal over lags and channels, at      ``u_ch2``'s L1 samples (CI)
                          most 6
``scan-shift``            Icarus on the layout netlists with models from the  pass: 23 chains, 26,527 scan flops, every one
                          Liberty: each chain traced from ``scan_in`` to      on a chain, 0 mismatches after 3,118 shifts;
                          ``scan_out`` on one clock, every scan flop on a     fails on a channel netlist with one chain
                          chain, a random pattern out unchanged after its     broken
                          length, no unknown after the flush
``clock``                 ``core_clk`` insertion to every flop and SRAM       fails on its partition item: flops and clock
                          (5.1 ns), skew block-wide (0.8 ns) and in the       gates 0.243 to 1.785 ns after ``clk``, 1.542
                          partition (0.5 ns), the planned partition tree's    ns against 0.35 ns (``signoff/pending``), with
                          0.35 ns over flops and clock gates with each        flops and SRAMs within 0.351 ns and SRAM lead
                          SRAM's lead (0.4 ns), the six gates' spread         0.004 and 0.028 ns. The top passes: insertion
                          (150 ps), and the trunk report, which takes the     4.185 ns, block skew 0.552 ns, gate spread
                          partition's tree from the same run and admits no    0 ps, enable slack 0.810 to 4.787 ns, and the
                          antenna diode on a clock net                        trunk report finds no diode on a clock net.
                                                                              The bad runs fail on a gate moved 1 mm, on an
                                                                              SRAM clocked from ``clk``, and in the trunk
                                                                              report on a spread limit of 0, an added clock
                                                                              diode, a cut SPEF and a missing database
``scan-paths``            on the routed databases of both levels: each chain  pass at both levels (4 and 23 chains, 5,000
                          head reaches its scan data input and each tail its  and 6,527 scan flops); fails on a top with an
                          port through buffer-like cells only, each scan      AND gate on a chain head and on one with a
                          enable comes from ``scan_en``, and chain and flop   scan enable on a data net
                          counts match
``utilisation``           placed cells and macros over the channel's core,    52.46%, pass; a copy padded to 55% fails
                          fill and decap aside, 51.5% to 52.5%
``channel-widths``,       plain channels between stacked partitions at most   37.8 um, pass; each partition's region,
``partition-placement``   40 um; each partition's arm, orientation and pin    orientation and pin edge pass (23 of 23); a 45
                          edge as :doc:`floorplan` gives                      um channel and a turned copy fail
``idle-power``            standard-cell power of ``+test=idle`` against       11.3 of 118.8 mW, 9.5%, pass; fails with the
                          ``+test=workload`` at the typical corner, with      workload's activity in place of the idle one
                          activity from the benches on the final netlists
                          and parasitics of both levels, at most 18%
``partition-boundary``    every net across a partition edge against the       732 of 732 pins within it, pass; fails on a
                          partition's port context: the load on each output   tighter context
                          and the transition at each input at the top, slow
                          corner, with sign-off's extraction
``flat-timing``           the top's and the channels' final netlists with     pass in all six sessions: worst setup +0.372
                          their parasitics in one session per corner and      ns (func, slow), worst hold +0.075 ns (fast);
                          mode, every driver annotated: no negative setup     fails as it must without one partition's
                          or hold slack                                       parasitics
``lags``                  the top bench built with ``LAGS = 32`` under        pass, 2 of 2 runs; fails on a copy of
                          Verilator: ``+test=lags`` and ``+test=exact``,      ``neman_corr.sv`` whose units take the
                          whose constant-input maps must hold word for word   package's lag count (CI)
                          on all 32 lags
========================  ==================================================  ==============================================

The idle figure rests on activity that reaches about one net in six straight
from the simulation (registers and ports); OpenSTA propagates the rest, so
glitches are left out. The reset simulation under-reports unknown values that
spread through control logic, because Icarus takes an unknown condition as
false. The scan shift simulation has no delays, so hold at the chain heads is
left to timing.

Continuous integration
----------------------

``make ci`` runs on every change. It runs the model's tests, then
``signoff run --only lock,design,bench,coverage,mutants`` at both levels, then
the four-state, sample latency, gating and 32-lag checks with their bad-input runs. It takes
``corr_channel`` through placement, where the flow stops on an unmatched
constraint or an untimed endpoint, runs the floorplan check on the placed
channel and runs it again on a copy held to the west pin edge, which must fail.
Last comes ``signoff run --early`` on the placed channel and on the top
synthesised against the channel's views from its clock tree database. The full
``signoff run`` on routed levels and the other own checks take hours and run
under ``make signoff``, outside CI. Their results are in ``runs/``.
