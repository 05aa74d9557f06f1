Routing the channel partition
=============================

Runs corr_channel-5 to corr_channel-7 took the channel from RTL to GDS with
``make channel-final`` and ran the full sign-off on it
(``signoff run signoff/corr_channel.toml``). These were the first routed runs
of either level.

First routed run (corr_channel-5)
---------------------------------

The flow routed with no violations and no antenna misses (Metal2 0.65,
Metal3 0.5 and 0.15 above as global-routing adjustments). Global routing read
+0.026 ns setup and +0.060 ns hold, and the final report +0.171 ns and
+0.022 ns. Sign-off passed 24 checks, DRC and LVS among them, and failed five::

    FAIL  structure  unread_input: test_mode
    FAIL  electrical slew u_ctrl/ctl_rdata[30]$_DFFE_PN0P_/D 2.507 ns (at most 2.507)
                     port_buffers: scan_in[0], scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack      setup/func/slow -0.14425 ns, u_ctrl/l5_samples[1] to u_ctrl/l5_samples[31]
                     hold/func/fast -0.009189 ns, scan_in[0] to u_dft/rot2_five_re[11]/SCD
    FAIL  gatesim    synth and final, case=steps, from random starts and all ones
    ERROR record     runs/signoff.csv has no row for corr_channel

The causes and fixes:

* ``test_mode`` has no reset synchroniser to bypass in the partition. It stays
  as part of the planned interface and is listed under ``[[allow]]``.
* The flow buffers ports before global placement, when the chains do not exist
  yet, so the chain ports went unbuffered. The stitching step now inserts a
  buffer at each chain port. The same buffer gives the chain head its hold.
* The sample counters of ``ch_ctrl`` were plain 32-bit incrementers, which
  synthesis built as one carry chain of 17 levels. They now use the
  carry-select adder of the NCOs. Sign-off read 0.3 ns less slack than the
  flow on that path, so setup repair now keeps 0.15 ns of margin, and slew and
  capacitance repair 20%.
* The gate-level failure came from the bench. It changed inputs with
  nonblocking writes just after the rising edge, and Verilator let some
  netlist flops see the new value at that same edge while others saw the old
  one, so the netlist took a code-rate marker one sample late (a code epoch
  5/256 of a sample high). The bench now drives on the falling edge, and all
  four cases then pass on both netlists from every start.

The other figures of this run (sign-off report)::

    placed_cells 41854      utilisation_pct 53.18    drc_violations 0
    clock_latency_ns 2.197  clock_skew_ns 0.381      ir_drop_pct 0.087
    power_mw 16.5 (bench workload of the channel, typical)

Second and third runs (corr_channel-6, corr_channel-7)
------------------------------------------------------

corr_channel-6 carried the fixes above and routed clean again (flow setup
+0.360 ns, hold -0.017 ns at the fast corner), at 53.48% utilisation. The
partition was then resized from 1508.64 x 1043.28 um to 1530.24 x 1058.40 um,
so that the routed cells and SRAMs take 52% of the core (corr_channel-7).

Sign-off of corr_channel-7 (``signoff run signoff/corr_channel.toml --record``)
passed 27 checks and failed one::

    FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst
          u_l1_lags/restart_q[3]$_DFFE_PN0P_/D 2.683 ns (at most 2.507)
    SIGNOFF FAIL corr_channel (not signed off): 27 passed; failed: electrical

    setup_slack_ns 0.071 (func, slow)    hold_slack_ns 0.018 (fast)
    clock_latency_ns 2.201               clock_skew_ns 0.407
    placed_cells 42839                   utilisation_pct 52.65
    drc_violations 0 (DRC and LVS pass)  ir_drop_pct 0.106
    power_mw 17.8 (channel bench, typical)

The four slew misses sit on the dump-close nets that run from ``dump_ctrl`` to
the lag banks, where sign-off's extraction reads more wire than the flow's
estimate even with 20% slew margin in repair. They are the next fix, by an ECO
on the routed database or more margin. Utilisation came out at 52.65%, a little
above 52%, because repair with the new margins added 1.5% of cell area.

=========================  ==============  ==============  ==============
figure                     corr_channel-5  corr_channel-6  corr_channel-7
=========================  ==============  ==============  ==============
outline (um)               1508.64 x       1508.64 x       1530.24 x
                           1043.28         1043.28         1058.40
placed cells               41,854          42,407          42,839
utilisation                53.18%          53.48%          52.65%
setup WNS, sign-off (ns)   -0.144          not run         +0.071
hold WNS, sign-off (ns)    -0.009          not run         +0.018
sign-off                   5 checks fail   not run         1 check fails
=========================  ==============  ==============  ==============
