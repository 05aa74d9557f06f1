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
