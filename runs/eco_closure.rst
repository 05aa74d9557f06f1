Closure on the routed databases
===============================

The first full sign-off (corr_channel-7, neman_corr-5) left four kinds of
misses: slew at both levels, setup at the top's chain heads, hold on the top's
scan inputs and block skew. We traced the slew and hold misses to one cause,
which is that the flow repairs from its own estimates while sign-off judges the
extracted layout. So each level now ends with a scripted repair round on the
routed database (``flow/common/eco.tcl``). The chain heads needed a constraint
fix, and the partition grew slightly to bring its utilisation to 52%.

Extraction as sign-off reads it
-------------------------------

Sign-off extracts with the kit's OpenRCX rules, as the flow does, and then
scales the capacitance unit by corner (``*C_UNIT 1.12 PF`` at slow, 0.88 at
fast). Read that way in the flow, the routed corr_channel-7 gave exactly the
sign-off figures::

    [INFO FLW-0960] eco before: setup 0.071 ns, hold 0.018 ns, slew 4, capacitance 0

Read at the nominal capacitance, the same database gave setup +0.354 ns and no
slew miss. The partition's timing views are now written from the same scaled
parasitics, one corner a session.

The dump-close net of the slew misses is driven by a sg13g2_nor3_1. At global
route the flow estimated it under the 80% target, and routed it came out at
2.68 ns against 2.51 ns.

Repair round
------------

The round extracts, reads the corners, balances the top's clock leaves again
from the extracted arrivals, repairs slew and capacitance with the flow's 20%
margins, then hold with 80 ps and setup with 50 ps. New and resized cells are
legalised with every other cell locked. A partial reroute stopped in the router
on untouched nets whose pins lie off the track grid::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1529.28, 805.56) end=(1529.76, 805.98), layer Metal3 on net ctl_rdata[22]

The same happened at the SRAM pins. Every signal wire is therefore taken up and
routed again from its guides, which the incremental global route renews for the
nets that changed.

Once the resizer has touched a net it judges its own buffering from wire load
models (EST-0027), and at the top it left long nets at the map SRAMs over their
limits: a sg13g2_a22oi_1 driving 520 um to a wire buffer (3.08 ns), DOUT pins at
twice their 64 fF and capture flops at 370 fF. Each net still over a limit
after repair gets a sg13g2_buf_8 at its driver.

Partition (corr_channel-8)
--------------------------

The core grew by 34 sites in width to 1546.56 x 1058.40 um. The top's outline
is set by the partition's height, so it stays the same. The round added 72
cells. Its log::

    [INFO FLW-0960] eco before: setup -0.021 ns, hold 0.019 ns, slew 0, capacitance 0
    [INFO FLW-0960] eco repaired: setup 0.052 ns, hold 0.081 ns, slew 0, capacitance 0
    [INFO FLW-0961] eco: 72 cells new, resized or moved, 42292 nets to route again

The reroute ended with no violations, and one round of antenna repair cleared
six nets. Sign-off (``signoff run signoff/corr_channel.toml --record``) passed
every check. Only the pending row for the four slew misses failed, because it
had nothing left to cover, so the row was removed and the run repeated.

=============================  ===================  ===================
figure                         corr_channel-7       corr_channel-8
=============================  ===================  ===================
outline (um)                   1530.24 x 1058.40    1546.56 x 1058.40
placed cells                   42,839               42,587
utilisation                    52.65%               51.68%
setup, func slow (ns)          +0.071               +0.038
hold, fast (ns)                +0.018               +0.060
slew misses                    4                    0
=============================  ===================  ===================

Top, first round (neman_corr-6)
-------------------------------

The top was rebuilt against the corr_channel-8 views, with the l1, l5 and host
clocks handed to the tree builder and the chain heads untimed for setup in
``func``. The clock stage placed the trunk as before (gates at 0.97 ns). The
repair round padded 765 leaf nets from the extracted arrivals::

    [INFO FLW-0960] eco before: setup 0.251 ns, hold -0.206 ns, slew 11, capacitance 11
    [INFO FLW-0996] pass 1: leaves 3.676 to 4.558 ns, floor 3.958 ns
    [INFO FLW-0997] pass 1: 765 leaf nets padded with 1205 cells

Sign-off passed 26 checks, DRC (main rules), LVS, clocks, levels and IR among
them, and failed four:

* crossings: the 16 chain heads into the partitions count as asynchronous once
  setup from them is cut. They are now listed as a static crossing with their
  reason, which ``make check-scan-paths`` backs.
* antenna: two nets over the ratio (442 and 229 against 200). The round ran one
  antenna repair and left two violations that the flow's own check also
  reported. It now runs up to three, as the flow's route step does.
* slack: recovery -0.185 ns on eight map flops, and setup -0.123 ns on one map
  read. The release path ran through a sg13g2_buf_1 that the round's design
  repair had added under wire load models (1.35 ns). The read lost time because
  the balance padded the SRAM's clock to the window floor, and a buffer at the
  DOUT pin added 0.12 ns.
* electrical: clock roots under the hub with 16 children against the fanout
  limit of 8, and two capture flops at 306 fF against 300.

Own checks on this run: block skew 0.708 ns (limit 0.8), insertion 4.639 ns,
partition skew 0.413 ns and gate spread 1 ps all pass. Flat timing passed five
of six sessions and failed ``func`` slow on the same recovery path (-0.185 ns).

The second round leaves the design repair out at the top, splits clock nets over
the fanout limit by place, keeps the SRAM clocks early, sizes up weak buffers on
release paths within 0.5 ns and buffers single-strength drivers from 90% of
their limits.

Top, second round (neman_corr-7)
--------------------------------

The round buffered 40 drivers, split 22 clock nets for fanout and padded 684
leaf nets; two antenna rounds left no violation. Sign-off passed 28 checks
(crossings, antenna, DRC main rules, LVS, clocks, levels and IR among them) and
failed two by small margins::

    hold/func/fast_1p32V_m40C | -0.01235 ns, u_map/write_overrun$_DFF_PN0_/Q to u_map/done_overrun$_DFFE_PN0P_/D; 1 of 13717 endpoints miss
    slew/func/slow_1p08V_125C | 2 pins over; worst u_gates/_701_/B 2.637 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C | 1 pins over; worst u_map/g_mem[2].u_map/u_macro/A_DOUT[15] 65.14 fF (at most 64)

The slew net has no cell driver that the round could buffer. Setup is now
+0.390 ns and the recovery miss is gone. Block skew came out at 0.816 ns against
0.8 (0.708 ns on neman_corr-6), since the fanout split added a stage to 22 roots
after their arrivals had been read. Flat timing passes four of six sessions and
shows the same -0.012 ns hold at the fast corner in both modes.

=============================  ===============  ===============
figure                         neman_corr-6     neman_corr-7
=============================  ===============  ===============
placed cells                   39,244           39,146
setup, worst (ns)              -0.185           +0.390
hold, worst (ns)               +0.033           -0.012
electrical misses              24 pins          3 pins
block skew (ns)                0.708            0.816
checks passed                  26               28
=============================  ===============  ===============

Not run on neman_corr-7: the idle power, four-state and sample latency checks
(the last two are RTL checks, unchanged since the freeze, and run in CI), the
top scan shift simulation (it passed on neman_corr-6) and the kit's extra DRC
rules at the top.
