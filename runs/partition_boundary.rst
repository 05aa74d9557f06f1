Partition boundary
==================

On neman_corr-7 sign-off failed on the slew at ``u_gates/_701_/B`` (2.637 ns
against 2.507 ns). That pin is the far load of ``u_ch0/ctl_rdata[18]``, a top
net of 416 fF that the partition drives from a single-strength port buffer, and
no top cell on it could be resized. The cause was the partition's port context.
Every output was constrained with 10 fF and every input with a sg13g2_buf_4
driver, so the partition was signed off for nets far shorter than the ones the
top routes to it, which run up to about 1.5 mm.

Nets across the edges on neman_corr-7
-------------------------------------

``make check-partition-boundary`` reads the routed top with sign-off's slow
extraction and judges each of the 732 partition pins. On neman_corr-7 it
held them to the new context below and failed on 38 inputs::

    partition_boundary: 732 partition pins judged, table in build/checks/partition_boundary/table.txt
    FAIL partition_boundary: 38 of 732 partition pins over the partition's port context

The worst pin of each group (load at outputs, transition at inputs):

=========  ============  =====  ========  =======  ========================
direction  group          nets  worst     limit    worst pin
=========  ============  =====  ========  =======  ========================
input      ctl_addr         20  0.725 ns  0.95 ns  u_ch2/ctl_addr[4]
input      ctl_valid         4  1.398 ns  0.95 ns  u_ch0/ctl_valid
input      ctl_wdata       128  0.840 ns  0.95 ns  u_ch0/ctl_wdata[5]
input      ctl_we            4  0.720 ns  0.95 ns  u_ch0/ctl_we
input      dft_ready         4  1.260 ns  0.95 ns  u_ch0/dft_ready
input      rst_n             4  1.132 ns  0.95 ns  u_ch0/rst_n
input      scan_en           4  1.473 ns  0.95 ns  u_ch0/scan_en
input      scan_in          16  0.308 ns  0.95 ns  u_ch3/scan_in[2]
input      smp_l1_apply     12  0.801 ns  0.95 ns  u_ch3/smp_l1_apply[1]
input      smp_l1_count     56  1.194 ns  0.95 ns  u_ch3/smp_l1_count[9]
input      smp_l1_i         16  1.146 ns  0.95 ns  u_ch0/smp_l1_i[2]
input      smp_l1_q         16  0.867 ns  0.95 ns  u_ch0/smp_l1_q[2]
input      smp_l1_valid      4  0.778 ns  0.95 ns  u_ch3/smp_l1_valid
input      smp_l5_apply     12  1.045 ns  0.95 ns  u_ch3/smp_l5_apply[1]
input      smp_l5_count     64  1.142 ns  0.95 ns  u_ch3/smp_l5_count[15]
input      smp_l5_i         16  1.101 ns  0.95 ns  u_ch3/smp_l5_i[3]
input      smp_l5_q         16  1.275 ns  0.95 ns  u_ch3/smp_l5_q[3]
input      smp_l5_valid      4  0.824 ns  0.95 ns  u_ch0/smp_l5_valid
input      smp_restart       4  0.637 ns  0.95 ns  u_ch0/smp_restart
input      test_mode         4  0.575 ns  0.95 ns  u_ch0/test_mode
output     ctl_rdata       128  0.416 pF  0.50 pF  u_ch0/ctl_rdata[18]
output     dft_band          4  0.245 pF  0.50 pF  u_ch0/dft_band
output     dft_bin          12  0.274 pF  0.50 pF  u_ch0/dft_bin[1]
output     dft_hdr           4  0.214 pF  0.50 pF  u_ch3/dft_hdr
output     dft_i            64  0.296 pF  0.50 pF  u_ch0/dft_i[9]
output     dft_lag          20  0.286 pF  0.50 pF  u_ch0/dft_lag[4]
output     dft_q            64  0.290 pF  0.50 pF  u_ch3/dft_q[4]
output     dft_start         4  0.263 pF  0.50 pF  u_ch3/dft_start
output     dft_valid         4  0.179 pF  0.50 pF  u_ch0/dft_valid
output     scan_out         16  0.090 pF  0.12 pF  u_ch3/scan_out[2]
output     sts_running       4  0.219 pF  0.50 pF  u_ch1/sts_running
=========  ============  =====  ========  =======  ========================

Every output was driven by a sg13g2_buf_1 port buffer inside the partition,
which reached 2.6 ns at 416 fF. The slow inputs come from single-strength top
drivers (scan_en and rst_n from sg13g2_buf_1 and _2, dft_ready from a
sg13g2_inv_1) and from sample registers that drive four partitions directly.

New context
-----------

The partition is now signed off with each output loaded with 0.5 pF and each
input but the clock with 0.6 pF on the specification's sg13g2_buf_4 driver
(``constraints/corr_channel.sdc``). That is a fifth above the worst net of
either kind. At the slow corner the driver then gives 0.961 ns of transition at
the pin, where it gave 0.036 ns before. A transition of its own
(``set_input_transition``) was tried first, and OpenSTA ignored it beside the
driving cell. Scan outputs join the next partition's head over short nets and
take 0.12 pF. Each output port now has a sg13g2_buf_8 (``flow/corr_channel/ports.tcl``).

The top holds its side to that context. Its repair round buffers every top net
that brings more than 0.85 ns to a partition input at the driver, and
``make check-partition-boundary`` fails any output net over its load and any
input over 0.95 ns. On the channel alone the new context costs the input
paths about 0.8 ns of setup, for example ``smp_l5_q[3]`` went from +2.69 ns to
+1.72 ns with the routed corr_channel-8.

neman_corr-8
------------

On the first top routed against the new context (neman_corr-8 with
corr_channel-9) the check passes 729 of the 732 pins::

    over u_ch1/smp_l5_apply[2] 1.019 ns against 0.950
    over u_ch3/scan_out[0] 0.130 pF against 0.120
    over u_ch3/scan_out[3] 0.131 pF against 0.120
    FAIL partition_boundary: 3 of 732 partition pins over the partition's port context

Output loads now reach 0.408 pF at most (``ctl_rdata``), and the slowest input
group is ``smp_l5_apply`` at 1.019 ns, then ``ctl_wdata`` at 0.907 ns. The
sign-off's electrical check passes at the top, where neman_corr-7 failed on
``u_gates/_701_/B``. The repair round judged ``smp_l5_apply[2]`` under its
0.75 ns threshold before routing. The two scan outputs of u_ch3 run to the
top's chain tails further than the 0.12 pF allowed for. Both are open: the
scan-output context is to grow to 0.2 pF, and the second repair round is to
apply the partition-input step as the first does.
