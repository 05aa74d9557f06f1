Full sign-off from a clean checkout
===================================

``make signoff`` builds both levels from the sources, runs the sign-off command
at each level and then every own check with its bad-input run. We ran it in a
fresh clone whose ``build/`` was a link to a new, empty folder under
/var/cache, with ``SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``. The partition is
run corr_channel-9 and the top neman_corr-8.

The first invocation, at commit 31dcfa7, built the partition and stopped in
two places. The next two invocations ran in the same clone and build folder,
each after the clone had been brought to the commit that fixed what the one
before had found. Make redid only the stages whose inputs had changed, so the
partition's stages up to routing come from the first invocation. No stage was
redone or skipped by hand.

First invocation (31dcfa7)
--------------------------

``signoff-top`` stopped at once::

    mv: cannot stat 'build/corr_channel/stamps/synth.hash.new': No such file or directory
    make[1]: *** [flow/corr_channel/corr_channel.mk:35: build/corr_channel/stamps/synth.hash] Error 1

The partition's sign-off ran through ``make signoff-channel`` beside the top's
flow, so two makes renewed the partition's stage hashes at the same moment.
The partition's sign-off is now called directly (commit bb51e8a).

The partition's sign-off failed slack, with setup -0.673 ns::

    asynchronous rst_n u_ctrl/l1_code_rate[9]$_DFFE_PN0P_ -0.6725
    clk          scan_en u_l1_lags/acc_q[2]$_DFFE_PN0P_ -0.6422
    SIGNOFF FAIL corr_channel (not signed off): 27 passed; failed: slack

Both are ports that now carry the top's 0.6 pF (``runs/partition_boundary.rst``).
Read back in the flow, the routed database before the repair round gave
+0.200 ns on the release path, and the one after it -0.673 ns. The round's
design repair had put sg13g2_buf_1 fanout buffers on the rst_n and scan_en
trees, judged from wire load models (a buffer driving 151 fF with 0.95 ns of
slew). The partition's round now skips design repair as the top's does, and
sizes up its reset release (commits bb51e8a and 0fc0c7a). The routed
partition then read +0.477 ns on the release and +0.116 ns worst setup before
the final stage.

The same invocation also showed that the round read the constraints after the
extraction. OpenSTA then times the port loads wrongly until the extraction is
read again, so the round now reads it again (bb51e8a). This did not change the
partition's figures.

Second invocation (bb51e8a)
---------------------------

The repair round of the partition ran again, now sizing up 478 buffers on the
reset release, but it still carried the design repair. The routed database
again failed the release path, so this invocation was stopped after the
partition's final stage, before its sign-off. Commit 0fc0c7a takes design
repair out of the partition's round.

Third invocation (0fc0c7a)
--------------------------

Make redid the partition from its repair round, then built the top from
synthesis while the partition's sign-off ran beside it.

Partition, corr_channel-9::

    [INFO FLW-0960] eco before: setup 0.119 ns, hold 0.019 ns, slew 0, capacitance 0
    [INFO FLW-0965] eco: 458 buffers on reset release paths sized up
    [INFO FLW-0960] eco repaired: setup 0.128 ns, hold 0.080 ns, slew 0, capacitance 0
    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top, neman_corr-8. The fanout split now runs in the tree step, so the repair
round found no clock net over the limit. Its two rounds::

    [INFO FLW-0960] eco before: setup 0.329 ns, hold -0.148 ns, slew 5, capacitance 11
    [INFO FLW-0966] balance: 0 clock nets split for fanout
    [INFO FLW-0997] pass 1: 729 leaf nets padded with 1130 cells
    [INFO FLW-0969] eco: 55 top nets over 0.75 ns at a partition input, 8 of them from a strong driver
    [INFO RSZ-0032] Inserted 736 hold buffers.
    [INFO FLW-0960] eco repaired: setup 0.059 ns, hold 0.120 ns, slew 8, capacitance 209
    [INFO FLW-0960] eco second round before: setup 0.111 ns, hold 0.049 ns, slew 0, capacitance 187
    [INFO FLW-0960] eco second round repaired: setup 0.111 ns, hold 0.120 ns, slew 0, capacitance 187

(The round counts slew and capacitance against 90% of the limits.) Sign-off
then failed slack on setup alone::

    fail setup/func/slow_1p08V_125C: -0.063606 ns (at least 0), u_map/mem_we[2]$_DFF_PN0_/Q to u_readout/out_word[27]$_DFF_PN0_/D; 2 of 13856 endpoints miss, by 0.1101 ns in all

The path starts with a hold buffer that the round put on ``u_map/mem_we[2]``
(``u_map/hold8138``, a sg13g2_dlygate4sd3_1 of 0.63 ns), whose net also feeds
the readout's select logic, and it runs through five single-strength fanout
buffers. The second round read +0.111 ns before it routed its 100 new cells.
Hold, electrical, clocks, crossings, LVS and DRC passed.

The third invocation took 2 h 37 min up to the end of the top's sign-off.
Its own serial pass of the own checks was still running when the record was
written, so the own checks below were run by ``make`` in the same build, beside
it (``CHECKS_WORK=build/checks_par``). The flat-timing check of that pass and
of the serial one wrote into the same folder, so only its func session at the
slow corner is taken here; its other five sessions were not collected.

=========================  ==================================================  ======
own check                  figure                                              result
=========================  ==================================================  ======
four-state reset           0 unknown control outputs at 3,182 instants         pass
sample latency             4 cycles in every channel and band                  pass
scan shift                 every chain of both levels shifted (26,488 flops)   pass
clock                      insertion 4.629 ns, block skew 0.638 ns,            pass
                           partition skew 0.374 ns, gate spread 0 ps
trunk report               slow and fast, func and shift, 19 of 19 each        pass
scan paths                 heads, tails, enables and counts at both levels     pass
utilisation                52.06%                                              pass
channel widths, placement  37.8 um; 23 of 23 floorplan items                   pass
idle power                 13.4 mW, 9.3% of the workload's 144.0 mW            pass
partition boundary         3 of 732 pins over (runs/partition_boundary.rst)    fail
flat timing                func slow setup -0.064 ns, the top's two endpoints  fail
=========================  ==================================================  ======

Each check's bad-input run failed as it must, the flat-timing one included.

=======================  ==============  ==============  ===============
figure                   neman_corr-7    neman_corr-8    corr_channel-9
=======================  ==============  ==============  ===============
setup (func, slow)       +0.390 ns       -0.064 ns       +0.116 ns
hold (worst corner)      -0.012 ns       +0.107 ns       +0.073 ns
electrical misses        3 pins          0               0
block skew               0.816 ns        0.638 ns        (0.374 inside)
placed cells             39,146          40,198          42,462
sign-off checks passed   28 of 30        28 of 29        28 of 28
=======================  ==============  ==============  ===============

Not run here: the stricter antenna deck on neman_corr-8, the kit's extra DRC
rules at the top, and ``make views`` on these databases.
