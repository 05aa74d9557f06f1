Planned partition clock tree (corr_channel-tree)
================================================

The released channel (corr_channel-12, repeated by corr_channel-13) left its
whole clock tree to the flow's tree builder. At the slow corner with sign-off's
extraction it clocked the flops 1.945 to 2.319 ns after the ``clk`` pin, against
1.3 ns in the insertion budget, and the top padded its own leaves with 3,250
delay cells to land with them. Most of that time went into chains of balancing
buffers: the path to the latest flop of corr_channel-12 at the tree step ran
through six ``delaybuf`` cells and ten levels of the register tree before its
leaf buffer::

    0.154  clk (in)
    0.347  delaybuf_62_clk/X (sg13g2_buf_16)    ... six in a row, 0.11 ns each
    1.027  clkbuf_regs_0_clk/X (sg13g2_buf_16)  ... ten more levels
    2.334  u_dft/capture_l1[31]$_DFF_PN0_/CLK

Run corr_channel-tree replaces the upper tree with a placed spine
(``flow/corr_channel/spine.tcl``, described in ``doc/floorplan.rst``,
"Partition spine"): a root buffer at the pin, two half buffers, sixteen taps
at eight positions along the long axis, and a branch of its own for each lag
bank's gate, which drives 1,152 flops. The tree builder builds only the nets
below the taps and the other leaf gates. After the tree, early branches are
padded where they leave the tree (``flow/corr_channel/clock.tcl``), and the ECO
round pads once more from the extraction (``flow/corr_channel/eco_clock.tcl``).
The stages from synthesis on were rerun at 48b1697 with ``make channel-views``,
since the settings file is an input of every stage. Global routing had no
overflow and read +0.147 ns setup and +0.064 ns hold, and detailed routing
ended with no violations. The picture of the routed partition
(``runs/corr_channel_routed.png``) is drawn by ``make channel-image
IMAGE_STAGE=6_final``.

Trials at the tree step
-----------------------

The first spines (a line of repeaters to the middle and a binary fan to eight
taps, then the root straight to the middle) put the latest flop at 2.1 to
2.5 ns in the placement estimate and 1.9 ns on a global route. The placement
estimate reads every clock wire at 2.49 ohm/um, about Metal2's value, while the
router takes the spine's long wires up to Metal4 and Metal5 (0.63 and
0.68 ohm/um), so the tree was judged on a global route from then on. Lag
branches with taps of 64 flops rather than 144 took the latest flop to 1.59 ns
(the tree builder's trees under 144 flops carried 0.43 ns of wire from their
root). The arrangement kept (the root driving the two half buffers, north and
south taps, no repeaters from the tree builder closer than 400 um) read
1.61 ns, and a variant that gave the other gates buffers of their own read
1.62 ns.

Padding from the placement estimate first padded 978 leaf nets with 2,020 delay
cells, because that estimate spread the flops over 0.93 ns. Timed on a global
route and padded where a branch leaves the tree, 44 cells did it. A pad that
ended in sg13g2_buf_8 before a net that a buf_16 had driven made its branch
0.4 ns later than planned, so every pad now ends in a buf_16, and later passes
keep the first pass's target.

Results
-------

The figures after are from ``make check-clock`` (partition part) on sign-off's
slow-corner extraction of corr_channel-tree, and an sta reading of the same
database and extraction for the clock gates and the SRAM lead. Arrivals count
from the first cell after the ``clk`` pin, as ``make check-clock`` counts them::

    registers: 5000, arrival 1.496 to 1.810 ns
    first cell after the clk port at 0.023 ns
    macro u_l1_mem/u_macro/A_CLK 1.453 ns
    macro u_l5_mem/u_macro/A_CLK 1.437 ns
    PASS clock partition_skew: 0.350 ns from 1.437 to 1.787 ns after clk, limit 0.5

=======================================  ===============  =================  =========
figure (slow corner unless named)        corr_channel-12  corr_channel-tree  plan
=======================================  ===============  =================  =========
insertion, earliest to latest flop (ns)  1.945 to 2.319   1.473 to 1.787     1.3
flop spread (ns)                         0.374            0.314              0.35
leaf clock gates' clock pins (ns)        0.831 to 1.778   0.246 to 1.237
SRAM clock pins (ns)                     2.083, 2.083     1.453, 1.437
SRAM lead over the earliest flop (ns)    -0.138           0.020, 0.036       up to 0.4
spread with the SRAMs (ns, limit 0.5)    0.374            0.350
sign-off clock_skew_ns, port_skew_ns     0.356, 0.198     0.299, 0.152
clock buffers and delay cells            1,383            1,485
placed cells                             42,462           42,924
utilisation (%)                          52.06            52.46              about 52
setup slack, slow (ns)                   +0.116           +0.106
hold slack, fast (ns)                    +0.073           +0.077
power, power window of main (mW)         18.12            17.323
clock network power (mW)                                  8.567
Liberty view, clock tree path min, max   1.762, 2.126     1.340, 1.673
=======================================  ===============  =================  =========

The power of corr_channel-12 is the one read over the sign-off power window
that ``signoff/corr_channel.toml`` now names (``doc/verification.rst``, "Power
runs"); its recorded 16.617 mW came from the whole bench run and its clock
network power (8.896 mW) from that run too, so neither compares. The Liberty
views are those of ``make channel-views``, written one corner a session, and
count from an ideal edge at the pin without the constraints' derate.

Sign-off (``signoff run signoff/corr_channel.toml -j 4 --out
build/signoff/ptree_channel``, 53 min) failed two checks and passed 27, DRC,
LVS, antennas, routing, slack at every corner, clocks, IR drop, the bench,
gate-level simulation and mutants among them::

    FAIL  electrical   17 of 19 items passed, 330 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ctrl/ctl_rdata[8]$_DFFE_PN0P_/D 2.572 ns (at most 2.507), u_ctrl/_2153_/Y 2.569 ns (at most 2.507)
    FAIL  record       13 of 14 items passed, 0 s
            fail power_mw: 17.323, recorded as 16.617 (within 0.332)
    SIGNOFF FAIL corr_channel (not signed off): 27 passed; failed: electrical, record

The slew miss is on a data net: a sg13g2_nand3_1 in ``u_ctrl`` drives
``read_value[8]`` over about 770 um of wire to its ``ctl_rdata`` flop at the pin
edge, a net of this run's placement, which synthesis and placement made anew
after the settings changed. The ECO round read it under the limit. The round
now buffers single-strength drivers from 90% of the limits, as the top's round
does (``flow/common/eco.mk``), but that round has not been run yet. The record
check fails as it does for every run after release 1.2, since the recorded
power is on the old basis (README, "Status").


Slew fix (corr_channel-14)
--------------------------

``make channel-views`` then reran the ECO round, fill and views on the same
routed database with the new ``flow/common/eco.mk``. Sign-off of the result
(``signoff run signoff/corr_channel.toml -j 4``, in the integration build)
passed 28 checks and failed only ``record``::

    PASS  electrical   19 of 19 items passed
    FAIL  record       13 of 14 items passed, 0 s
    figures: ... power_mw=17.321 period_ns=8.695 setup_slack_ns=0.087272 hold_slack_ns=0.075291 ...
    SIGNOFF FAIL corr_channel (not signed off): 28 passed; failed: record

=======================================  =================
figure                                   corr_channel-14
=======================================  =================
setup slack, slow (ns)                   +0.087
hold slack, fast (ns)                    +0.075
placed cells                             42,921
utilisation (%)                          52.46
power, sign-off window (mW)              17.321
clock network power (mW)                 8.565
sign-off clock latency, skew (ns)        1.568, 0.307
IR drop (%)                              0.073
=======================================  =================

The partition part of ``make check-clock`` (``checks/clock_report.tcl`` on
corr_channel-14 with sign-off's slow extraction) reads::

    flops: 5000, 1.462 to 1.785 ns after clk
    clock gates: 65, 0.243 to 1.234 ns after clk
    FAIL clock register_skew: 1.542 ns over flops and clock gates, 0.243 to 1.785 ns after clk, limit 0.35
    PASS clock sram_lead: u_l1_mem/u_macro/A_CLK +0.004 ns ahead of the earliest flop, limit 0.4
    PASS clock sram_lead: u_l5_mem/u_macro/A_CLK +0.028 ns ahead of the earliest flop, limit 0.4
    PASS clock partition_skew: 0.351 ns over flops and SRAMs, 1.434 to 1.785 ns after clk, limit 0.5

The record check fails only on the power, which ``runs/signoff.csv`` still
holds on the old basis. This is the partition under the top of
neman_corr-14.


What went unchecked or was missed
---------------------------------

* The insertion budget of 1.3 ns is missed by 0.49 ns. The latest flops sit
  behind leaf clock gates whose flops spread over up to 1.15 x 0.47 mm, six
  stages of 0.15 to 0.3 ns after the pin at the slow corner. Cloning those
  gates would shorten their trees, but it changes the netlist and was not
  tried.
* The flop spread (0.314 ns) meets 0.35 ns, but the SRAMs lead the earliest
  flop by only 0.02 to 0.04 ns, which leaves their hold to the repair as
  before (the plan allows up to 0.4 ns).
* The clock gates' own clock pins lead their flops by the gate and its tree
  (0.5 to 1.5 ns), as in any gated tree. The 0.35 ns is read over the flops.
* ``make check-clock`` stops at the top, whose database is not built in this
  run's folder; only its partition part was read, and ``check-clock-bad`` was
  not run. The top has not been timed with the new views.
* The first table is corr_channel-tree's; corr_channel-14's clock figures
  are in its own section above. The spread over flops and clock gates
  (1.542 ns) misses the planned 0.35 ns.
* ``flow/corr_channel/clock.tcl`` keeps its own copy of the padding procedures
  that ``flow/corr_channel/leaves.tcl`` holds for the ECO round, since sharing
  them would rerun the partition from the tree step.
