Routing the top and the first full sign-off
===========================================

Two routed tops were built. neman_corr-4 used the partition views of
corr_channel-5 and the stock clock tree, and was taken through sign-off without
``mutants``, ``coverage`` and ``drc`` to find the top's failures early.
neman_corr-5 carried the fixes, the planned trunk and the partition of
corr_channel-7, and was built with ``make top-final`` and judged with
``signoff run signoff/neman_corr.toml --record`` on every check but ``drc``.

First routed top (neman_corr-4)
-------------------------------

The GDS merge stopped first, because the partition's layout was not among the
flow's GDS files::

    [ERROR] LEF Cell 'corr_channel' has no matching GDS/OAS cell. Cell will be empty.

The partition's GDS now travels with its views. Sign-off then passed LVS,
gate-level simulation, equivalence, grid, antenna and IR, and failed on:

* crossings: 2,496 crossings with no entry. The FIFOs, the register port, the
  map FIFO's clear handshake and the resets are now listed by scheme. One chain
  ended on a synchroniser's first stage, because the swap at the chain's tail
  moved one first stage behind another. The stitching now moves the last flop
  that is no first stage to the tail.
* sdc: the functional budgets of the scan ports were written from the clock
  pin, where the configuration counts from the mean arrival, and the lock does
  not allow moving that reference. The scan SDC now counts from the mean arrival.
* slack in ``shift``: -4.46 ns of hold from ``aid_data`` into flops, because the
  library's hold check on a scan flop's D has no condition on SCE. Shift mode
  bounds the functional inputs like asynchronous ones (a maximum delay of 8 ns
  and no hold), since every flop takes SCD there. A cut hold on a clocked port
  fails ``constrained``, so a plain false path was not used.
* slack in ``func``: the scan tails of the partitions sit behind about 4 ns of
  tree and missed a one-cycle output budget by up to 4.6 ns. Nothing samples
  a tail with ``scan_en`` low, so setup to the tails is not timed in ``func``.
* electrical: slew and capacitance at the map SRAMs, and unbuffered chain
  ports. Repair now keeps 20% margin, and the chain ports are buffered.

DRC ran its decks for over two hours on this top. Every deck that finished was
clean, and one was stopped unfinished.

Top with the trunk (neman_corr-5)
---------------------------------

The trunk script put the hub 1.41 mm north of the clock pin and reached the six
gates within 1 ps::

    [INFO FLW-0995] gate clock pins at 0.972 to 0.973 ns
    [INFO FLW-0992] partition clk pins at 2.391 ns, their latest leaves at 4.660 ns
    [INFO FLW-0996] pass 3: leaves 4.257 to 4.855 ns, floor 4.255 ns

It routed with no violations (flow setup +0.394 ns, hold -0.050 ns). Sign-off::

    SIGNOFF FAIL neman_corr (not signed off): 25 passed; failed: slack, clocks,
    electrical, levels; not run: drc

    fail setup/func/slow: -2.0579 ns, scan_in[17] to u_est/high_b[3]/SCD
    fail hold/func/fast: -0.021994 ns, u_map/mag_addr[4] to u_bcast/.../target[12]/SCD
    fail hold/shift/fast: -0.09948 ns, scan_in[9] to u_ch2/scan_in[1]
    fail tree/func: host_clk: drives 74 registers with no tree between;
         l1_clk, l5_clk: drives 33 registers with no tree between
    fail slew/func/slow: u_map/g_mem[3].u_map/wire1525/A 3.112 ns (at most 2.507)
    fail levels: build/signoff/corr_channel/report.json says FAIL

The causes, for the next pass:

* The trunk script hands the tree builder only the nets below the six gates
  and the ungated root, so the sample and host clocks got no tree. The script
  now lists their nets too. That change has not been run yet.
* A chain's head is wherever the serpentine starts, up to 2 mm from its
  ``scan_in`` pin. With the budget counted from the mean arrival, the head
  misses setup in ``func``. The chains should start at the flop nearest their
  pins.
* Hold misses of up to 0.1 ns on scan data inputs remain after the flow's hold
  repair, which reads about 0.05 ns more slack than sign-off.

The own scripts on this top (``make check-...``):

=====================  ===================================================  ========
check                  figure                                               verdict
=====================  ===================================================  ========
clock                  insertion 4.686 ns, block skew 1.022 ns, partition   fail
                       skew 0.425 ns, gate spread 0 ps, enables 3.3 to
                       4.7 ns of slack
channel-widths         37.8 um                                              pass
partition-placement    23 of 23 items                                       pass
idle-power             12.1 of 145.0 mW, 8.3%                               pass
scan-shift             23 chains, 26,488 scan flops, 3,098 shifts, 0        pass
                       mismatches
flat-timing            func slow: setup -2.370 ns (the chain heads, the     fail
                       partitions' included), hold +0.022 ns; func fast:
                       hold -0.022 ns; shift fast: hold -0.155 ns; shift
                       slow passes; every driver annotated; typical not
                       run; fails as it must without u_ch3's parasitics
=====================  ===================================================  ========

=========================  ============  ============
figure                     neman_corr-3  neman_corr-5
=========================  ============  ============
stage                      placed        routed
side S (um)                3544.32       3594.72
placed cells               32,156        38,866
setup WNS, flow (ns)       -0.054        +0.394
setup WNS, sign-off (ns)   not run       -2.058
hold WNS, sign-off (ns)    not run       -0.099
=========================  ============  ============

The top's DRC was not run on neman_corr-5.
