Design repairs after neman_corr-14
==================================

Four RTL defects were found at the ports and in the crossings after the top was
laid out, and the top's grid used TopMetal2, which the requirements keep for the
SoC. Every mend below goes into one new layout of the top (neman_corr-15). The
partition's RTL and flow did not change, so its layout is corr_channel-14
built again from the same sources.

Each RTL test was run once with its mend reverted in a scratch copy, and failed
there with the lines quoted. All of them pass at ``2a0613e``.

LAGS on the top
---------------

``neman_corr`` took ``LAGS`` as a parameter but passed it to none of its units,
so ``u_ch0`` to ``u_ch3``, ``u_map``, ``u_est`` and ``u_readout`` kept the
package's 24 whatever the top was given. A 32-lag build sent 385-word maps.
The seven instances now take ``.LAGS (LAGS)`` (``0e510a2``). The 24-lag
elaboration of the top is the same RTLIL as before, once ``src`` attributes
are removed (yosys ``read_slang``, with ``corr_channel`` as a black box as the
top flow reads it). Synthesis now warns four times that the black box has no
``LAGS`` parameter. The hardened partition is built at the package's value, so
a top with another lag count needs the partition built again at that count.

``make check-lags`` builds the top bench with ``LAGS = 32`` and runs
``+test=lags`` and ``+test=exact`` (CI). On the unmended top::

    ERROR at 344873.198 ns: map_last on word 384 of 512
    map stream: word 0x00002024 where a header was due
    0 complete maps of 513 words from channel 0

Loop steps across a release
---------------------------

``delay_loop`` cancelled only a job still in its state machine. Once it had
armed the step slots in ``sample_bcast``, nothing freed them, and they applied
to the next assignment on their marked sample. ``sample_bcast`` now marks the
slots that the loop armed and frees them on that channel's clear pulse, an arm
in the same cycle included (``f308ac8``). Slots armed through ``aid_in`` are
unchanged. The old ``loop_release`` case kept ``LOOP_LEAD`` at 256, so every
step had applied before the release. The run now ends with a case at
``LOOP_LEAD`` 6000 that pauses the samples, releases and reassigns channel 0,
and checks the slots and the new assignment's maps. On the unmended RTL::

    register 0x90 reads 0x7fffffff, expected 0x00000000
    register 0x02 reads 0x00000201, expected 0x00000000 under mask 0x00000200
    channel 0 band 0: peak at lag 23, planned 20

The arm in the same cycle as the clear is not reached by any run (line coverage
of ``sample_bcast.sv`` misses that branch).

Stale word after a core reset
-----------------------------

A core reset zeroes the map FIFO's write pointer at once. The host side sees
the zero pointer at the same edge as ``core_running`` falling, but cleared its
read side one edge later, on ``clear_request``. In that cycle the FIFO looked
non-empty and the read side loaded an old slot as a new word. The read side now
stops on ``!core_running_host`` as well (``d4c3c50``). ``reset_domains`` ends
with core resets of 250 to 450 ns with the stream idle and the read pointer at
1, 2 and 3 words past a multiple of 16. On the unmended RTL::

    core reset after one map: map_valid high after host edge 3 of a 406.0 ns core reset, word 0x00000b64 (last 0)

The bench's own stream parser ignores the first four host edges of a core reset
(``RST_GRACE``), which is why the existing runs never saw the word.

Resets across a crossing
------------------------

Three registers that one domain reads were cleared by the other domain's reset:

=================================  ==============================  =========================================
register                           reader                          mend
=================================  ==============================  =========================================
``u_regs.cmd_we``, ``cmd_addr``,   core, after ``req_core`` rises  no reset, loaded with ``req_host``
``cmd_wdata``                                                      (``196b2ed``)
``u_l1_fifo``, ``u_l5_fifo``       core, head word                 no reset on the storage, which the
``u_fifo.mem``                                                     pointers qualify (``196b2ed``, ``b33dad9``)
``drop_gray`` of each band         core, ``DROP_COUNT``            one more core register, read as 0 while
                                                                   the band restarts (``7a181c1``)
=================================  ==============================  =========================================

The drop count must still clear with its band's reset, so its reset stays and
the core masks the cycle in which the synchroniser can hold a half-cleared
value. ``DROP_COUNT`` now follows the count one core cycle later. The storage is
written as a packed array with one enable per word, so that synthesis keeps
registers named ``u_fifo.mem[N]`` for the SDC's exception and the crossing
check.

The ``exact`` run ends with ``l1_rst_n`` falling 1 ns after the second and the
third core edge that follow the FIFO write of an interval's last sample, with
the closing sample 6 ns behind it. On the unmended RTL the core popped the
cleared word::

    constant-input map: lag 23 bin 0 is 223910180, expected 224042400

At the front end's own rate the closing sample arrives after the reset, so the
restart drops the interval and the cleared word cannot reach the ports. The torn
register command needs metastability, which RTL simulation cannot show, so it
has no failing run. The other registers read across a domain were examined and
keep their resets: the Gray pointers (held back by ``restarting`` or the clear),
the single-bit request, acknowledge and clear handshakes behind two stages, and
the register port's read data and the map FIFO's storage, which have no reset.

Top grid on TopMetal1
---------------------

The top's grid had TopMetal1 straps running north and TopMetal2 straps running
east over the whole outline, and the TopMetal2 straps were the block's supply
pins that landed on the partitions' TopMetal1 pins. The requirements keep
TopMetal2 for the SoC. Sign-off had also held every TopMetal2 strap at the ideal
supply, so the drop along straps up to 3.59 mm long, fed from the west edge
alone above the notch, was in neither level's figure.

The top now has no layer above the partitions' pins, so its TopMetal1 straps
are laid on the partitions' own pin tracks and carried on to overlap each pin
by one strap width (``flow/neman_corr/pdn.tcl`` and ``grid.tcl``, 210 joins on
neman_corr-15). Every whole TopMetal1 strap of the top is a supply pin, and the
SoC's TopMetal2 grid (4.0 um straps at a 75.6 um pitch, stated in
``doc/integration.rst``, "Supplies") joins them at 710 crossings a net.
``make top-sources`` lists those crossings in
``signoff/neman_corr.sources.toml``, and sign-off feeds the grid at them only.

Before routing, OpenROAD's ``analyze_power_grid`` on a placed trial database,
fed at the same points with each partition at 26 mW and 120 mW in all, read
0.46% on each net. The worst points lie along the partitions' straps, which
``u_ch0``, ``u_ch2`` and ``u_ch3`` get from one end only.

Layout and sign-off
-------------------

The partition was built from an empty build folder at ``2f096d0`` (its sources
are the same at every later commit here) and signed off there with
``--record``: SIGNOFF PASS, 29 checks, in 88 min. Every figure repeats the
first corr_channel-14 run (setup +0.087 ns, hold +0.075 ns, 17.321 mW over the
named power window, 0.073% drop).

The top, neman_corr-15, was built on the partition's views. Its first tree
step stopped in ``repair_timing`` with EST-0104 (inconsistent parasitics), since
the padding had been legalised after its last estimate, so the step now
estimates the wires again before it repairs (``35ccc7f``). Global routing had no
overflow and read +0.14 ns of setup. Detailed routing ended with no violation.
The repair round's first antenna repair then crashed (signal 11 in
``setDiodeLoc``). The route stage had taken ``ANTENNA_53`` off a clock net, and
a trial on the global-route database crashed in the same place with one
diode taken out and inserted 26 diodes once the rest were numbered again, so
the top's round now numbers them 1 to N first (``1a99be5``, 54 diodes). The
round then ran to its end:

=================================  ==========  =========  ======================
step                               setup (ns)  hold (ns)  cells or nets
=================================  ==========  =========  ======================
first round, extracted             +0.257      -0.211     3 clock nets padded
first round, repaired (estimate)   +0.342      +0.120     724 cells, 36,349 nets
second round, extracted            +0.355      -0.043
second round, repaired (estimate)  +0.355      +0.120     33 cells, 37,071 nets
second round, routed, extracted    +0.370      +0.111
sign-off                           +0.372      +0.111
=================================  ==========  =========  ======================

Both rounds' detailed routes ended with no violation, and their antenna
repairs put 35 and 12 diodes on signal nets and none on a clock net. Sign-off
of neman_corr-15 at ``1a99be5`` (``-j 6 --record``) passed 29 of 30 checks::

    FAIL  crossings    7 of 8 items passed, 332 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry:
            u_l1_fifo.u_fifo.rd_bin[3] (core_clk) to
            u_l1_fifo.u_fifo.u_rd_gray_sync.stage1[3] (l1_clk), ...
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1455 s
    PASS  lvs          11 of 11 items passed, 1471 s

Synthesis now shares the read pointer's Gray top bit with the binary count's,
as it already did on the write side, so the configuration lists ``rd_bin[3]``
beside ``rd_gray`` (``146bd62``), and ``signoff run --only crossings`` then
passed 8 of 8 on the same layout. The static drop is 0.305% (3.66 mV), worst
at the far ends of ``u_ch2``'s and ``u_ch3``'s straps, with the supply at the
710 crossings a net only.

``make own-checks`` on the two layouts passed every check but
``check-clock``, whose partition item is the known miss (1.542 ns over flops
and clock gates against 0.35 ns). Its top items all passed: insertion 4.185 ns,
block skew 0.552 ns, the six gates' clock pins at 0.877 ns, the maps and
estimator enables with 0.929 and 0.810 ns of setup. Flat timing read +0.372 ns
of setup and +0.075 ns of hold (fast), the idle-power check 11.271 mW idle
against 118.824 mW of workload (9.5%), and the trunk report found no diode on a
clock net. The balancing placed 95 cells on the clock (padding and fanout
splits).

One clean ``make signoff`` at 0546061 then rebuilt both levels from an
empty build folder, byte for byte the same databases, with SIGNOFF PASS at
both levels and every own check passing but ``check-clock``'s partition item;
``signoff run --release`` passed at both levels, and ``make views`` and the
stricter antenna deck ran on the same layout (``runs/signoff_runs.rst``,
release 1.3).
