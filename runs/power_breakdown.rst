Power breakdown of the released layout
======================================

The idle-power check gives the released layout 145.240 mW of standard-cell
power in the ``workload`` run and 14.075 mW idle. We split both figures on
exactly that basis, so that each change of the power-recovery job can be
measured by itself. ``make power-breakdown`` loads the design through
``checks/idle_power.tcl`` (flat netlist of the top and four partitions, final
parasitics, typical corner, OpenSTA), sources the check's own
``workload_activity.tcl`` and ``idle_activity.tcl`` from its work folder, and
takes the power of every leaf cell (``checks/power_breakdown.tcl``).
``checks/power_breakdown.py`` sums the cells into groups and regions and fails
when the groups miss the design total by more than 0.1%, when a cell falls in no
group or region, or when the cell report is cut short
(``make power-breakdown-bad`` feeds it a cut report and must fail).

The figures below come from the released layout (corr_channel-12 and
neman_corr-11, repeated byte for byte by corr_channel-13 and neman_corr-12 at
ecbaadb), with the activity of the check's run on it.

Method
------

Clock cells are found by following each clock from its port through buffers,
inverters and clock gates. Every cell passed records the last regional gate
above it, which gives its region. The trunk is the chain of planned buffers
(``clk_trunk_buf_*``) that leads to the six gates, with the two planned buffers
that start the ungated branch. Padding is every cell that the top's balancing
scripts insert (``clk_pad_*``, ``clk_eco_pad_*`` and the delay cells of the
trunk script). The last buffer of each padding chain drives the padded leaves,
so it also carries the switching power of their net, and it is listed apart.

The registers' clock-pin share comes from a second power pass in the same
session. Every net off the clock network is held at its duty with no
transitions, and every clock net is set again to its own activity. A
register's internal power is then what its clock pin takes, at the same slew
and state probabilities, because none of its other pins switch. The rest of
the register's power (data, output and leakage) is listed as registers. The
duties are read back from OpenSTA at three decimals, which puts some quiet
registers' clock-pin figure slightly above their whole internal power. The sum
of those excesses is printed with each run and stays far below 0.01 mW.

Top logic takes the region of the nearest register or SRAM that it feeds.
Logic that feeds a partition's port belongs to the ungated top, and what feeds
neither (output buffers) takes its driver's region. Everything inside a
partition, its regional gate and the top's line to its ``clk`` pin make up the
partition's region.

The idle-power check read its figure from ``report_power -format json`` at
the default three significant digits, which gave 144.970 mW for the workload
(total 1.50e-01 W less macros 5.03e-03 W) and 14.100 mW idle. It now reads six
digits (``checks/idle_power.tcl``), and on the released layout it gives
145.240 mW and 14.075 mW (9.7%), the figures below. The job's target of
130.5 mW stays as stated, which is 10.1% below the unrounded figure. The
script checks that the check's figure equals the design total of its own
session within 0.002 mW.

Results
-------

The groups sum to 145.267 mW against the design's 145.240 mW in the workload
run (+0.019%) and to 14.075 mW against 14.075 mW idle. The clock-network groups
give 81.502 mW against OpenSTA's own clock group of 81.501 mW, and the
sequential groups match its 49.616 mW. In the held pass the clock cells move
by 0.17 mW (workload), mostly in the gates, whose enables are held. The
"after" column is left for the runs that follow each change.

==========================================  =============  =====  =========  =====  ==========
group                                       workload (mW)  %      idle (mW)  %      after (mW)
==========================================  =============  =====  =========  =====  ==========
Clock trunk (planned buffers)                       0.229    0.2      0.229    0.2       0.228
Regional gates (6)                                  0.028    0.0      0.011    0.0       0.024
Leaf clock gates, top                               0.286    0.2      0.147    0.1       0.176
Leaf clock gates, partitions                        0.727    0.5      0.000    0.0       0.724
Regional tree, top lines to the partitions          0.461    0.3      0.000    0.0       0.454
Regional tree, maps                                 9.024    6.2      0.001    0.0       2.504
Regional tree, estimator and loop                   2.652    1.8      0.001    0.0       0.249
Tree, ungated core_clk branch                       5.815    4.0      5.776    4.0       6.061
Trees of l1_clk, l5_clk and host_clk                0.634    0.4      0.548    0.4       0.634
Regional tree, inside the partitions               49.251   33.9      0.009    0.0      48.971
Padding, delay stages                               3.075    2.1      0.670    0.5       0.227
Padding, chain end buffers                          9.320    6.4      2.778    1.9       0.123
Flop clock pins                                    35.849   24.7      2.815    1.9      30.208
Registers (rest of sequential)                     13.767    9.5      0.409    0.3      13.809
Combinational                                      14.150    9.7      0.682    0.5      14.128
SRAM macros (aside)                                 5.028    3.5      2.798    1.9       3.910
Standard cells                                    145.240  100.0     14.075    9.7     118.503
==========================================  =============  =====  =========  =====  ==========

==============================================  =============  =====  =========  =====  ==========
region                                          workload (mW)  %      idle (mW)  %      after (mW)
==============================================  =============  =====  =========  =====  ==========
Partition u_ch0                                        25.428   17.5      0.086    0.1      25.411
Partition u_ch1                                        25.538   17.6      0.086    0.1      25.519
Partition u_ch2                                        25.655   17.7      0.086    0.1      25.633
Partition u_ch3                                        25.779   17.7      0.086    0.1      25.770
Maps (map_unit, skid stage, readout core side)         23.508   16.2      0.076    0.1       5.149
Estimator and loop                                      5.545    3.8      0.017    0.0       0.455
Ungated top (trunk included)                           13.815    9.5     13.639    9.4      10.583
==============================================  =============  =====  =========  =====  ==========

Inside each partition, with its own two SRAMs, the workload takes 25.71
(``u_ch0``), 25.91, 26.05 and 26.13 mW (``u_ch3``), which confirms the quick
reading of 25.7 to 26.1 mW. The SRAMs add 0.488 mW of that. The four partitions
take 101.86 mW of standard-cell power inside them (70.1% of the workload), and
102.40 mW (70.5%) as regions, with their gates and the top's lines to them. The partitions' own clock tree is the largest single item at 49.25 mW
(33.9%), ahead of the flops' clock pins (35.85 mW). The top's padding costs
12.40 mW, and the maps region's tree and padding stay open for the whole
workload.

After the changes
-----------------

The "after" column is the workload run on neman_corr-14, the top with the
activity gating, the planned partition tree of corr_channel-14 and the new
top tree, read on its routed database before the repair round (``5_route.odb``
written out as a netlist, with the typical extraction that the repair round
made of it, ``5_4_eco.spef``). The repair round had not finished at this
commit, so these are not the final layout's figures, though the round changes
under 700 of the top's cells. Idle on the same database is 10.831 mW, 9.1% of
the workload's 118.503 mW. We ran::

    make check-idle-power power-breakdown CHECKS_WORK=... \
        POWER_TOP_NETLIST=.../5_route.v POWER_TOP_SPEF=.../5_4_eco.spef

Read by group, the saving of 26.7 mW splits by change as follows.

=====================================  ==========  ==================================================
change                                 saving      groups that moved (mW)
=====================================  ==========  ==================================================
top tree balanced to the new           12.0 mW     padding 12.40 to 0.35
partition arrival
activity gating                        14.7 mW     maps tree 9.02 to 2.50, estimator tree 2.65 to
                                                   0.25, flop clock pins 35.85 to 30.21, top leaf
                                                   gates 0.29 to 0.18
planned partition tree                 0.3 mW      partition trees 49.25 to 48.97
=====================================  ==========  ==================================================

The ungated branch grew by 0.25 mW. The planned partition tree saves almost
nothing, because it holds about as many buffers as the stock tree (1,485
against 1,383) and most of its power is in the leaf buffers that drive the
flops. The padding fell mostly with the top's new balance method, which
padded 26 cells in the tree step on the released partition's views too (a top
run on those views that was stopped before its repair round finished). The
groups are not fully separable, since each change was not laid out alone.

What it leaves out
------------------

SRAM power is listed but not counted in the standard-cell total, as in the
idle-power check. The clock-pin share rests on OpenSTA's model, which treats
pin states as independent. Switching power of a net is counted at its driver,
so the flops' clock-pin capacitance is in the tree and padding groups, not in
the flop clock pins. The region of top logic between two regions follows the
rule above and is not a measured figure. Sign-off's own power figure was not
run here.

Reproduce with ``make check-idle-power`` (for the activity) and then
``make power-breakdown``. The log is ``build/checks/power_breakdown/breakdown.log``.
