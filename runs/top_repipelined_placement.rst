Top placement with the repipelined RTL
======================================

Run neman_corr-3 placed the repipelined top RTL (``edge_est``, ``sample_bcast``,
``map_unit``, ``map_readout`` and its FIFO, ``delay_loop``, ``reg_port``,
``aid_in`` and ``async_fifo``) with ``make top-place``, against the partition
views of corr_channel-4 (clock tree database). Figures come from
``flow/neman_corr/figures.tcl`` on 3_place.odb, slow corner for setup with
ideal clocks, 5% derates and 3% setup uncertainty.

Cause
-----

Before the run we timed the placed database of the same RTL from the previous
flow, and it read -3.07 ns on ``u_readout/out_word``. The path was unsized
rather than long: single-strength cells drove up to 0.25 pF, with slews of
1.5 to 1.8 ns::

     2    0.14    1.76    1.37    3.68 ^ u_readout/_2653_/Y (sg13g2_a21oi_1)
     8    0.25    1.55    1.28    5.78 ^ fanout1575/X (sg13g2_buf_1)
                                 -3.07   slack (VIOLATED)

The channel already repaired setup in a hook after the placer's resizing step,
and the top did not. A trial ``repair_timing -setup`` on that database took it
to +0.157 ns with ten resized cells and one buffer.

Fix
---

The repair hook moved to ``flow/common/resize.tcl`` and now runs at both
levels (``POST_RESIZE_TCL`` in ``flow/common/settings.mk``). After detailed
placement legalised the repaired cells::

    synth_cells 25531
    placed_cells 32156
    setup_wns_slow_ns -0.054
    setup_tns_slow_ns -0.059
    hold_wns_fast_ns -0.710   (ideal clocks, before the tree)

=========================  ============  ============
figure                     neman_corr-2  neman_corr-3
=========================  ============  ============
cells at synthesis         25,142        25,531
placed cells               31,822        32,156
setup WNS, slow (ns)       -3.240        -0.054
setup TNS, slow (ns)       -160.9        -0.059
=========================  ============  ============

The top is now within 5% of the period at placement (-0.43 ns allowed). The
hold figure is with ideal clocks and is repaired after the tree. The clock tree
step was not run on this database.
