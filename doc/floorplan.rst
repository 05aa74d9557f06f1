Floorplan and clocking
======================

Neman-CORR is an L-shaped block in a square bounding box of side S. The
northeast corner, 0.45 S wide and 0.40 S tall, is cut out for the front end,
which must sit by its RF pads. The four channel partitions fill the two arms,
two in each, with their pin edges facing the bend. The map memories and the rest
of the top logic sit in the southwest, and the core clock enters at the middle
of the south edge and runs north to a clock hub at the foot of the bend.

The floorplan was first sized from the plan's cell estimates, and that
derivation follows. The synthesised channel came out twice as large, so the
partition and the outline have since been sized from the measured figures,
which are given under Measured sizes.

Partition size
--------------

A channel holds about 3,600 scan flops (sg13g2_sdfrbpq_1, 63.5 um2) and about
14,000 other cells averaging 12 um2. That is 0.229 + 0.168 = 0.40 mm2, and
clock tree and repair add about 15%, so we plan for 0.46 mm2 of placed cells.
The two partial-sum SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um)
add 0.099 mm2. Utilisation counts placed cells and macros over the core area, as
sign-off counts it, so 52% needs 0.559 / 0.52 = 1.07 mm2.

The arms set the aspect ratio, and the partition is 1.25 x 0.855 mm (about
1.25 x 0.86 mm, 52.3% utilised). The SRAMs sit in R0 side by side along the
north edge, pins down. Each keeps a 40 um halo on its three inner sides, so the
two take (416.64 + 80) x (118.78 + 40) um each, 0.158 mm2 together. That leaves
0.917 mm2 for 0.46 mm2 of cells, about 50% of the placeable area. The lag banks
fill the middle, and the pin edge is the east edge in R0.

Outline size
------------

The east arm below the notch is 0.45 S wide and 0.60 S tall. It must hold two
partitions stacked with a 40 um channel, 2 x 0.855 + 0.04 = 1.75 mm, so
S >= 2.917 mm. Its width must hold a partition and the 60 um strip that brings
the L5 pins down from the notch, 1.25 + 0.06 = 1.31 mm, so S >= 2.911 mm. We take
S = 2.92 mm. The bounding box is 8.53 mm2, the notch 1.31 x 1.17 mm, and the
outline 6.99 mm2.

The four partitions take 4.28 mm2. The rest, about 2.7 mm2, is the top region,
which holds about 0.95 mm2 of cells and SRAMs. The arms set the outline, so the
top is far less dense than the partitions, and the long wires around the bend
have room.

Measured sizes
--------------

The channel synthesises to 37,297 cells and, routed, holds 42,462 placed cells
at ``LAGS`` = 24 (run corr_channel-10), against the 17,600 or so of the estimate
above. Its cells take 0.742 mm2 beside the SRAMs' 0.099 mm2. The partition was
sized from the routed figures of corr_channel-7 (42,839 placed cells, 0.742 mm2,
52.65% of a 3,168-site core): 52% needs 1.615 mm2 of core, so the core grew by
34 sites in width to 3,202 sites by 278 rows, and the outline to 1546.56 x
1058.40 um (1,636,879 um2, inside the outline goal of 1,637,000 um2). Width
grew rather than height, since the partition's height sets the top's side. On
corr_channel-14 it is 52.46% utilised.

The top's side is no longer fixed by hand. ``flow/common/top_floorplan.tcl``
reads the partition's abstract and applies the two arm rules above, and the
east arm's height still binds, giving S = (2 x 1058.40 + 40) / 0.60 =
3594.72 um after snapping to the site width (run neman_corr-5). The east arm's
width of 0.45 S then leaves about 87 um beside the partitions for the L5 strip,
and the channels between partitions come out at 37.8 um.

==============================  ===============  ==========================
figure                          plan             layout
==============================  ===============  ==========================
partition outline (um)          1250 x 855       1546.56 x 1058.40
partition utilisation           52.3%            52.46% routed
side S (um)                     2920             3594.72
channels between partitions     at most 40 um    37.8 um
L5 strip                        60 um            about 87 um
==============================  ===============  ==========================

Size by unit
------------

At ``LAGS`` = 24 the block places 209,494 cells. That is four partitions of
42,587 (run corr_channel-8) and a top of 39,146 (run neman_corr-7), against the
plan's estimate of about 83,500. ``LAGS`` is already at the lowest accepted
value and the function is complete, so the difference comes from what the units
cost in this library and from the growth after synthesis.

Synthesised cells
~~~~~~~~~~~~~~~~~

Both levels are synthesised hierarchically (``SYNTH_HIERARCHICAL`` = 1), so each
module keeps its own netlist and every cell can be counted to its unit, the
first level of its instance path. The partition's figures come from the
synthesis that corr_channel-8 was built from. The top's come from that of
neman_corr-7, in which the four partitions are black boxes. The RTL has not
changed since its freeze at commit c7a9a98. We counted the instances in each
level's ``1_2_yosys.v``, and the totals agree with the yosys report
(``synth_stat.txt``) and with the sign-off reports of both runs (synth_cells
37,297 and 27,473, registers 5,000 and 6,488). Areas are the kit's Liberty
areas, rounded per row, without the SRAM macros and before scan stitching turns
each sg13g2_dfrbpq_1 (49.0 um2) into an sg13g2_sdfrbpq_1 (63.5 um2). The counts
include the buffers that ABC leaves (1,813 in the partition and 1,950 at the
top), which the floorplan step removes.

==========================  ================  ======  =======  =====
``corr_channel`` unit       module            cells   um2      flops
==========================  ================  ======  =======  =====
``u_l1_lags``               ``lag_bank``      9,135   148,610  1,224
``u_l5_lags``               ``lag_bank``      9,135   148,610  1,224
``u_dft``                   ``dft8``          4,297   76,788   893
``u_ctrl``                  ``ch_ctrl``       2,415   45,134   586
``u_l1_dump``               ``dump_ctrl``     2,377   27,054   154
``u_l5_dump``               ``dump_ctrl``     2,364   27,036   154
``u_l1_code_nco``           ``code_nco``      1,376   17,380   99
``u_l5_code_nco``           ``code_nco``      1,376   17,380   99
``u_l5_code``               ``l5_code``       795     10,485   90
``u_l1_wipeoff``            ``wipeoff``       727     8,489    35
``u_l5_wipeoff``            ``wipeoff``       699     8,440    35
``u_l1_epoch``              ``code_epoch``    614     10,783   117
``u_l1_carrier``            ``carrier_nco``   578     7,279    32
``u_l5_carrier``            ``carrier_nco``   578     7,279    32
``u_l1_code``               ``ca_code``       474     6,745    60
``u_l5_epoch``              ``code_epoch``    290     7,513    115
port registers              ``corr_channel``  61      2,580    51
``u_l1_mem``, ``u_l5_mem``  ``sram_256x32``   6       44       0
total                                         37,297  577,632  5,000
==========================  ================  ======  =======  =====

========================  ================  ======  =======  =====
``neman_corr`` unit       module            cells   um2      flops
========================  ================  ======  =======  =====
``u_bcast``               ``sample_bcast``  5,811   91,965   999
``u_map``                 ``map_unit``      5,627   102,607  1,295
``u_est``                 ``edge_est``      4,331   81,276   1,095
``u_readout``             ``map_readout``   3,792   67,902   834
``u_loop``                ``delay_loop``    2,637   42,481   483
``u_regs``                ``reg_port``      2,342   43,812   597
``u_aid``                 ``aid_in``        1,295   37,588   645
``u_gates``               ``gate_ctrl``     579     9,802    118
``u_l1_fifo``             ``sample_fifo``   422     10,521   163
``u_l5_fifo``             ``sample_fifo``   421     10,516   163
``u_ch0_skid``            ``skid_buffer``   157     5,476    88
four reset synchronisers  ``reset_sync``    28      581      8
glue                      ``neman_corr``    31      207      0
total                                       27,473  504,734  6,488
========================  ================  ======  =======  =====

The two lag banks hold 49% of the channel's cells and 51% of its area.

The activity gating of the maps and estimator regions changed the top after
these figures. We synthesised the top with its own flow (``make top-synth``
against the partition's clock-tree views) before and after that change, at
commits 453f34a and 8f25f83, and counted each unit in ``synth_stat.txt``:

=====================  =====================  =====================
unit                   cells, flops before    cells, flops after
=====================  =====================  =====================
``u_gates``            579, 118               587, 119
``u_map``              5,632, 1,295           5,587, 1,295
``u_est``              4,332, 1,095           4,319, 1,095
``u_readout``          3,771, 834             3,781, 834
``u_aid``              1,368, 645             1,371, 643
top                    27,528, 6,488          27,520, 6,487
=====================  =====================  =====================

Before the change the maps and estimator enables loaded the same term, and
synthesis merged ``est_en`` into ``maps_en``. After it the two enable registers
(``maps_open`` and ``est_open``) are separate flops in the netlist, and the two
gates' enable pins are on separate nets (``maps_gate_en`` and ``est_gate_en``).
The other units move by a few cells between the two syntheses.

Lag accumulators
~~~~~~~~~~~~~~~~

Each lag adds the wiped sample (9 bits signed, at most 176 in magnitude) into
an I and a Q accumulator of 24 bits. A sum of fewer than 2^14 samples stays
below 2^22, so 23 bits would hold it and the specification keeps one bit to
spare. A channel has ``LAGS`` x 2 x 2 = 96 accumulators.

The input cone of the 24 flops of one accumulator (``acc_i`` of lag 5 in
``u_l1_lags``) holds 160 cells that feed no other accumulator, and all 48
accumulators of the bank have exactly that count:

=======================================  =====
cells of one accumulator                 count
=======================================  =====
XOR2 and XNOR2                           45
NAND, NOR, AND, AOI and OAI              106
buffers, inverters and one MUX2          9
flops (sg13g2_dfrbpq_1)                  24
total                                    184
=======================================  =====

A sum bit is the XOR of three inputs and its carry their majority. With a
full-adder cell that is one cell a bit, but SG13G2 has neither a full-adder nor
a half-adder cell. Synthesis therefore builds each bit from about two XOR-type
cells for the sum and four NAND, NOR, AOI or OAI cells for the carry, the clear
on restart and the chip's sign select, 6.7 cells a bit in all. The enable costs
nothing per bit, because synthesis puts all 1,152 accumulator flops of a bank
behind one clock gate. Every flop has an asynchronous reset, as the RTL
asks and as every flop in the kit has, so the 24 flops are 13% of the
accumulator's cells but 40% of its 2,920 um2 (1,176 um2).

=====================================  =====  =======  =====
part of ``u_l1_lags``                  cells  um2      flops
=====================================  =====  =======  =====
48 accumulators (24 lags, I and Q)     8,832  140,172  1,152
code line and restart copies           72     3,527    72
load buffers shared by the lags        228    4,843    0
clock gates and tie cell               3      69       0
total                                  9,135  148,610  1,224
=====================================  =====  =======  =====

The 96 accumulators of a channel take 96 x 184 = 17,664 cells, 47% of its
37,297, and the rest of the two banks is 606 cells.

Other word widths
~~~~~~~~~~~~~~~~~

The other large units follow from their word widths in the same way, at six to
seven cells an adder bit. The NCOs' 32-bit adders, for example, take 200 to 232
cells each.

==========================  =======  ============================================  ======  =====
unit                        level    main words                                    cells   flops
==========================  =======  ============================================  ======  =====
lag banks (2)               channel  96 accumulators of 24 bits                    18,270  2,448
dump control (2)            channel  select of 24 lags x 48 bits, shift and        4,741   308
                                     saturation to 16 + 16 bits
DFT                         channel  16-bit partials, 17-bit u, 18-bit v, 26-bit   4,297   893
                                     rotation product, 20-bit bins
code and carrier NCOs (4)   channel  32-bit phase and rate adders, two or three    3,908   262
                                     each
``map_unit``                top      16-bit magnitudes, three 8 x 8 products,      5,627   1,295
                                     32-bit power and map words
``edge_est``                top      40-bit shared adder, 32-bit map words,        4,331   1,095
                                     9-bit quotient, 24-bit delays
``sample_bcast``            top      24 pending slots with 24-bit targets          5,811   999
==========================  =======  ============================================  ======  =====

The DFT has about 440 adder bits in words of 17 to 26 bits. At 6.7 cells a
bit they come to about 2,950 cells, and with the 893 flops that is about 90% of
the unit. ``map_unit`` registers the 32-bit DOUT of all eight map SRAMs (256
flops) and keeps each channel's band epochs (192 flops). ``edge_est`` shares one
adder, so a quarter of its cells are flops, nearly half of them per-channel
results and queued epochs. In ``sample_bcast`` the targets of the 24 slots (four
channels, two bands, three kinds) are 576 flops, each slot with its own
compare.

Corrected estimate
~~~~~~~~~~~~~~~~~~

The cell count grows from synthesis to the routed database as below. We sorted
the cells of each routed netlist (``6_final.v``) by the names that each flow
step gives its cells, and took the antenna diodes from ``6_final.def``. The
totals are the placed_cells of the two runs' sign-off reports, which leave out
fill and decap.

=============================================  ==============  ============
cells                                          corr_channel-8  neman_corr-7
=============================================  ==============  ============
synthesised                                    37,297          27,473
synthesis buffers, ties and delays, removed    -1,837          -1,989
design and timing repair buffers               4,264           5,380
clock tree (top: trunk, splits, leaf padding)  1,755           4,690
hold delay cells                               511             1,237
tie cells, one per load                        360             1,199
port and chain buffers                         182             245
antenna diodes                                 55              911
placed                                         42,587          39,146
placed over synthesised                        1.142           1.425
=============================================  ==============  ============

The partition grows by 14%, close to the 15% that the plan allowed. The top
grows by 43%. Its clock tree is 4,690 cells, 2,224 of them padding that brings
its leaves up to the partitions' arrival, and for its size it gets more repair
buffers, hold cells, tie cells and antenna diodes than the partition.

Against the plan's unit estimates (Neman-CORR architecture, Units and pipeline),
which were made for ``LAGS`` = 32:

=========================================  ======  ===========
unit                                       plan    synthesised
=========================================  ======  ===========
carrier NCOs and wipe-off                  1,200   2,582
code NCOs and generators                   700     4,021
code epochs                                none    904
lag banks                                  11,500  18,270
dump control                               1,500   4,741
DFT                                        2,000   4,297
channel control                            600     2,415
port registers and SRAM wrappers           none    67
channel                                    17,500  37,297
sample FIFOs and broadcast                 700     6,654
``map_unit``                               3,000   5,627
``edge_est``                               3,000   4,331
``delay_loop``                             2,000   2,637
``map_readout``                            1,800   3,792
``reg_port``                               2,500   2,342
``gate_ctrl`` and ``aid_in``               700     1,874
skid buffer, reset synchronisers, glue     none    216
top                                        13,500  27,473
=========================================  ======  ===========

The plan's top rows add up to 13,700, and its text gives 13,500.

=======================  ======================  ===============================
figure                   plan                    measured, ``LAGS`` = 24
=======================  ======================  ===============================
synthesised cells        4 x 17,500 + 13,500     4 x 37,297 + 27,473 = 176,661
                         = 83,500
placed cells             about 83,500            4 x 42,587 + 39,146 = 209,494
placed over synthesised  1.15                    1.142 partition, 1.425 top,
                                                 1.186 block
=======================  ======================  ===============================

The corrected size is therefore 176,661 synthesised and 209,494 placed cells,
2.5 times the estimate. The plan's 83,500 is a synthesis figure, and with its
own 15% growth it would have placed about 96,000 (DR-13). Each further lag
adds four accumulators (736 cells) and its share of the dump select to every
channel, about 850 synthesised cells, which is why ``LAGS`` stays at 24. That
figure is an estimate from the tables above, since no other ``LAGS`` has been
synthesised.

The plan now carries this correction (Neman-CORR architecture, "Measured size
and outline"): its planned size is about 210,000 placed cells at ``LAGS`` = 24,
with the requirements' estimate of about 83,500 kept beside the measured count.
Every routed run since corr_channel-10 and neman_corr-9 lies within 0.3% of
that size.

The figures differ from the plan's for three reasons:

1. Arithmetic costs more than the plan allowed. The plan's 11,500 cells for
   128 accumulators allow about 90 cells for each with its flops, near the 80
   or so that one full-adder cell a bit would give (our estimate). Here an
   accumulator takes 184. Every other adder pays the same, in the NCOs (whose
   32-bit adders are carry-select for timing), the dump select, the DFT, the
   map power and the estimator.
2. Some units hold more than their estimate counted. The channel computes
   each band's code epoch for the estimator, which the plan's rows leave out.
   ``sample_bcast`` holds 576 target flops against the 700 cells planned for
   the FIFOs and the broadcast together. A channel has 5,000 flops against the
   plan's 3,600.
3. The top grows by 43% from synthesis to placement, against the 15% allowed.

Of the 93,161 cells by which the synthesised block exceeds 83,500, the lag
banks account for 27,080 even with 24 lags instead of 32. The other channel
units account for 52,108 over four copies and the top for 13,973, so the
extra cost is spread over every unit and not confined to the lag banks. Still,
the lag banks alone come to 4 x 18,270 = 73,080 cells, 88% of the estimate
before any other unit is counted, so no accepted ``LAGS`` can meet the estimate
with the function kept whole.

Regions
-------

====================  ============  ============  ===========================================
region (S = 2.92 mm)  x (mm)        y (mm)        contents
====================  ============  ============  ===========================================
``u_ch0`` (R0)        0 to 1.25     2.06 to 2.92  far arm, pins east
``u_ch1`` (R0)        0 to 1.25     1.17 to 2.02  pins east
``u_ch2`` (MY)        1.67 to 2.92  0.90 to 1.75  pins west
``u_ch3`` (MY)        1.67 to 2.92  0 to 0.86     pins west
bend column           1.25 to 1.61  1.17 to 2.92  L1 pins and FIFO, ``sample_bcast``,
                                                  clock hub at its foot
L5 strip              1.61 to 1.67  0 to 1.75     L5 pins at its north end, L5 FIFO beside
                                                  the hub
southwest             0 to 1.61     0 to 1.17     map SRAMs (x 0 to 0.92) with ``map_unit``,
                                                  then ``edge_est``, ``delay_loop``,
                                                  ``map_readout`` and ``reg_port`` to the east
====================  ============  ============  ===========================================

The coordinates in this table, and the pin edges and strip widths further
down, are the plan's figures for S = 2.92 mm and the planned partition. The
layout keeps the same arrangement and scales it as described under Measured
sizes, with the top plan script placing every region from the actual S and the
partition's abstract.

MY keeps the SRAMs on the north edge of ``u_ch2`` and ``u_ch3`` and turns their
pin edges west, toward the L5 strip. ``u_ch0`` is the far channel. Its ``dft_``
stream crosses the bend, about 1.3 mm, to the maps, with one top register stage
and a skid buffer in the bend column on the way.

Map memories
------------

The eight map SRAMs (RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um,
0.638 mm2 together) sit in four rows of two, in two facing pairs. The lower row
of a pair is MX and the upper R0, so their pin edges face a logic channel of
about 0.18 mm where ``map_unit`` sits. A read takes 6.4 to 6.7 ns at the slow
corner, so ``DOUT`` goes straight into flops within 150 um of the pin edge, and
in a 0.18 mm channel every capture flop is within 90 um of its macro.

Vertically the rows take 4 x 191.34 = 765 um and the two channels 360 um. That
leaves about 45 um of the 1.17 mm region for the gap between the pairs and the
clearance to the die edge and to ``u_ch1``, which is the tightest margin in the
outline. If the rows need more, the logic channels narrow first. Horizontally
two macros take 833 um of the 0.92 mm, with the rest between them.

Pins
----

======================  ====================================================  =====  ===========================================
interface               ports                                                 pins   edge
======================  ====================================================  =====  ===========================================
L1 samples              ``l1_clk``, ``l1_rst_n``, ``l1_i``, ``l1_q``,         11     notch's inner vertical edge (x = 1.61 mm),
                        ``l1_valid``                                                 near the inner corner
L5 samples              ``l5_clk``, ``l5_rst_n``, ``l5_i``, ``l5_q``,         11     notch's inner horizontal edge (y = 1.75 mm),
                        ``l5_valid``                                                 in the L5 strip
aiding                  ``aid_data``, ``aid_valid``                           65     west, in the two map logic channels
register port           ``reg_*``, ``host_clk``, ``host_rst_n``               77     south, southwest region
map stream              ``map_*``                                             35     south, southwest region
clock, reset and test   ``core_clk``, ``core_rst_n``, ``scan_en``,            50     south, ``core_clk`` at mid edge
                        ``test_mode``, ``scan_in``, ``scan_out``                     (x = 1.46 mm)
======================  ====================================================  =====  ===========================================

The L5 strip is 60 um wide, which holds its 11 pins about 5 um apart. The aiding
pins are about 5.5 um apart over the two 0.18 mm channels. The sample, register
and map ports are timed from the forwarded clock at our pin, so their registers
sit next to their pins on short local trees. The aiding port is timed from the
mean register arrival and allows 4.3 ns, which leaves 8.695 - 4.3 - 0.261 =
4.1 ns for the wire to its register.

A partition has 184 pins on its 0.855 mm pin edge, about 4.6 um apart on one
layer.

=====================================================  =====
partition ports                                        pins
=====================================================  =====
``clk``, ``rst_n``, ``scan_en``, ``test_mode``,        12
``scan_in``, ``scan_out``
``smp_l1_*``                                           26
``smp_l5_*``, ``smp_restart``                          29
``ctl_*``                                              71
``dft_*``                                              45
``sts_running``                                        1
=====================================================  =====

Every partition port is registered inside, and each side of the boundary gets
half the period (4.35 ns) from the mean arrival.

Power grid
----------

Both SRAM macros have their signal pins on Metal2 along one long edge and their
supplies on upright Metal4 bars, 2.81 um wide at an 11.24 um pitch. Every bar is
a port of its own, so every bar must be reached by a strap. The macros obstruct
Metal1 to Metal4 only, so Metal5 crosses them freely.

==========  ===============================================  ================================
pin         256x32 and 512x32                                consequence
==========  ===============================================  ================================
VSS!        36 bars over the full height                     any VSS strap lands on all
VDDARRAY!   32 bars from 45.5 um above the pin edge to the   any VDD strap there lands on all
            far edge
VDD!        32 bars over the 38.8 um next to the pin edge,   a VDD strap must cross that band
            and 4 full-height bars near the middle
==========  ===============================================  ================================

==========  ==========  ==========  ====================================================
level       layer       direction   use
==========  ==========  ==========  ====================================================
partition   Metal1      horizontal  rails along the rows (3.78 um)
partition   Metal5      horizontal  straps across the partition, one VDD strap on each
                                    SRAM's VDD! band
partition   TopMetal1   vertical    straps, which are also the partition's supply pins
top         Metal1      horizontal  rails along the rows
top         Metal5      horizontal  macro grid over each map SRAM, one VDD strap on its
                                    VDD! band
top         TopMetal1   vertical    the block's supply pins, on the partitions' pin
                                    tracks and joined to those pins
==========  ==========  ==========  ====================================================

Partitions route signals on Metal1 to Metal5 and the top on Metal1 to TopMetal1.
Neither level draws on TopMetal2, which carries the SoC's grid over the block.

The top has no layer above TopMetal1, so it cannot reach a partition's pins
from above. Its straps are therefore laid on the partitions' own tracks (VSS
and VDD 7.2 um apart, 75.6 um pitch), found from the placed instances' pins.
The west column's tracks continue over the top region and the bend column, and
the mirrored east column's tracks fill the plain channel between ``u_ch2`` and
``u_ch3``. The grid stops each strap 0.13 um before a partition's edge, 3.3 to
3.7 um short of the pin, and ``flow/neman_corr/grid.tcl`` carries it on to
overlap the pin by 2.2 um. ``u_ch1`` is joined at both ends, ``u_ch0``,
``u_ch2`` and ``u_ch3`` at the end that faces a plain channel, and the step
stops if any pin is left without a join. The two sets of straps are joined by
the Metal1 rails of the east plain channel, which run on into the bend column.

Note that the partition's abstract obstructs TopMetal1 from 3.15 um inside its
edges while its VDD pins start at 3.56 um, so each VDD join crosses 0.41 um of
obstruction where the partition's layout has no TopMetal1 shape.

The Metal5 straps at the top fix DR-11 (see :doc:`design_review`). Over a
512x32, a strap on a fixed 75.6 um pitch reaches the four middle VDD! bars, but
it lands in the 38.8 um band of the other 32 only when the macro's position
puts it there, which is about 38.8 / 75.6, or half, of the positions. The rest
would stay open. We therefore place the first VDD strap over each macro at the
middle of its VDD! band, about 19 um from the pin edge, whatever its row or
orientation.

The 3% static drop of the requirements is shared as 1.0% inside a partition and
2.0% at the top, because a cell in a partition sees both drops in series. The
top's share covers the path from the SoC's TopVia2 joins (see
:doc:`integration`, "Supplies") through the top's straps and along the
partitions' straps, and the partition's share its grid from its straps down to
the rails.

Repair after routing
--------------------

The flow repairs slew, capacitance and timing at global route from its own
estimates, and on long nets those read well short of the routed figures. The
channel's dump-close nets, for example, were estimated under the slew limit and
came out at 2.68 ns against 2.51 ns once routed. Each level therefore gets one
more round on the routed database (``flow/common/eco.tcl``, make stage ``eco``).
It extracts the layout, reads the extraction at each corner with the wire
capacitance that sign-off uses (12% more at slow, 12% less at fast), and then
repairs slew and capacitance, hold with 80 ps of margin and setup with 50 ps.
At the top the clock leaves are balanced once more first, from the extracted
arrivals (``flow/neman_corr/eco_clock.tcl``). Only new and resized cells move.
The router cannot read back the jogs it left at pins off the track grid (at the
SRAMs and the ports), so every signal wire is taken up and the nets are routed
again from their guides, which the incremental global route renews for the nets
that changed.

With the same extraction the round reads what sign-off reads. On run
corr_channel-7 its starting figures were setup +0.071 ns, hold +0.018 ns and
four slew misses, exactly the sign-off figures of that run.

What the round adds is read without wire until it is routed and extracted, so
the round's own closing figures are optimistic for its new nets. The top
therefore runs a second round of the same script on its routed, extracted
result (``ECO_ROUNDS = 2``), and both rounds at the top keep extra margins
(``flow/common/eco.mk``):

* hold repair with 120 ps of margin, since neman_corr-7 came out at -0.012 ns
  after a round at 80 ps, where the clock nets the round had just padded were
  unextracted;
* no hold buffer on a path with less than 250 ps of setup slack, since on
  neman_corr-8 the second round read +0.111 ns of setup behind its own hold
  buffer and sign-off read -0.064 ns once it was routed;
* single-strength drivers over 90% of the slew or load limit, and map SRAM
  outputs over 90% of their 64 fF, get a sg13g2_buf_8 at the driver;
* top nets that reach a partition input with more than 0.75 ns of transition
  (the partition is signed off with 0.96 ns there) get a sg13g2_buf_8, at the
  driver or, where the driver is already strong, halfway to the loads.

After the second round the routed result is extracted once more and its
figures are logged (``eco second round routed``), so that the gap between the
round and sign-off is seen in each run.

Clocks
------

Both levels place the upper part of their clock tree themselves and leave only
the leaf clusters to the flow's tree builder. In the partition,
``flow/corr_channel/spine.tcl`` builds a spine from the ``clk`` pin before the
tree and ``flow/corr_channel/clock.tcl`` pads early branches after it (see
"Partition spine" below). At the top, ``flow/neman_corr/trunk.tcl`` builds the
trunk and the hub before the tree, and ``flow/neman_corr/balance.tcl`` pads
early leaves after it. The figures measured on the routed top follow the plan
below.

``core_clk`` enters at the middle of the south edge (x = 1.46 mm). A trunk of
placed buffers runs north to the hub at the foot of the bend column, about
1.17 mm away. All six regional gates
(``clk_gate``, sg13g2_slgcp_1) sit at the hub, one per channel, one for
``map_unit`` with its SRAMs and one for ``edge_est`` with ``delay_loop``, so
their clock pins are reached within 150 ps of each other. The ungated branch
leaves the hub for the FIFO read sides, ``sample_bcast``, ``aid_in``,
``reg_port`` and ``gate_ctrl``.

==========================================  ===========
insertion at the slow corner                ns
==========================================  ===========
trunk, pin to hub                           0.6
regional gate                               0.25
regional tree to the far partition's pin    0.6
partition tree                              1.3
total at ``u_ch0``                          2.75
limit                                       5.1
==========================================  ===========

The far channel sets the common arrival, and the shorter branches (ungated
leaves near the hub, the register port, the maps, the near channels) are padded
up to it. Every leaf must land within 0.8 ns block-wide and within 0.5 ns inside
a partition. The partition is hardened once, so its inner spread is the same in
all four copies. The four ``clk`` pins must then be reached within
0.8 - 0.5 = 0.3 ns of each other for the block limit to hold.

Each gate's enable register sits beside its gate, but it is a leaf like any other
and is clocked at the common arrival of about 2.5 ns, while the gate's clock pin
is at about 0.85 ns. The enable loses 2.5 - 0.85 = 1.65 ns of the cycle and must
arrive by the next edge at the gate. That leaves 8.695 - 1.65 - 0.261 = 6.8 ns for the
register's clock-to-output, a short wire and the gate's setup, or about 6.5 ns of
slack (DR-12). The path stays short because the register is at the hub, and the
trunk report gives each enable's slack.

The maps and estimator gates also take their enable register's input (see
:doc:`spec`, "Clock gating"), through one logic cell in front of the gate. Their
enable pins are therefore reached by the wake terms' own paths as well: from
every partition's ``dft_valid`` output, from the busy flags of ``map_unit``,
``map_readout``, ``edge_est``, ``delay_loop`` and ``aid_in``, and from
``ASSIGN``. These paths are longer than the enable register's, the longest being
``u_ch0``'s ``dft_valid`` from the far arm to the hub. The trunk script places the logic cell between the gate
and its register, and the trunk report follows the enable through it.

Built tree
~~~~~~~~~~

The hub sits in the bend column 1.41 mm north of the ``core_clk`` pin
(1797.4, 1406.4 um on neman_corr-15). The trunk is a line of sg13g2_buf_16 about
230 um apart, and the six gates sit in one row at the hub with their enable
registers in the row above (``maps`` and ``est`` shared one register, which
synthesis merged, until the activity gating gave each its own). Each channel gate drives a line of buffers to its
partition's ``clk`` pin, and the shorter lines are padded at the hub. The
ungated, maps and estimator roots are padded so that their latest leaves land
with the partitions'. After the tree, clock nets over the fanout limit are
split and early leaf nets get delay cells, and the repair round pads again from
the extracted arrivals. On neman_corr-15 this placed 95 cells on the clock,
44 in fanout splits and 48 delay cells after the tree and 3 delay cells in the
repair round. The figures of release 1.3, neman_corr-15 with corr_channel-14, are
taken at the slow corner in ``func`` with sign-off's extraction, from ``make
check-clock`` and ``make trunk-report`` in its run of ``make signoff``
(``runs/signoff_runs.rst``):

==========================================  ===========
figure                                      ns
==========================================  ===========
trunk, pin to the six gates' clock pins     0.877
gate spread (limit 0.150)                   0.000
partitions' ``clk`` pins                    2.238 to 2.400
partition's own tree, after ``clk``         1.434 to 1.785
partition skew (limit 0.5)                  0.351
top registers, earliest                     3.633
latest leaf, insertion (limit 5.1)          4.185
block skew (limit 0.8)                      0.552
enable setup slack at the gates, func       0.810 to 4.787
==========================================  ===========

Both checks time a partition's leaves in one way, so that integration is given
one figure. ``checks/clock_report.tcl`` times the routed partition alone, with
sign-off's extraction and with ``clk`` driven through sg13g2_buf_4 as the
partition's own constraints drive it, and measures each flop and SRAM from the
first cell on the ``clk`` net. ``make check-clock`` and ``make trunk-report``
both add that range to the arrival at each partition's ``clk`` pin. Until
commit fd5b90b the trunk report added the tree of the partition's Liberty view
instead, which is timed from an ideal edge, and read 4.610 ns of insertion and
0.616 ns of block skew on neman_corr-11, where ``make check-clock`` read 4.682
and 0.688 ns. The two have given the same figures since. The trunk report
repeats the figures at the fast corner and in ``shift``.

The partition's run also lists its clock gates and its two SRAMs. The planned
partition tree keeps its flops and clock gates within 0.35 ns of each other,
and lets each SRAM's clock pin lead the earliest flop by up to 0.4 ns within
the partition's 0.5 ns (PR-4 in :doc:`design_review`). The stock tree of
corr_channel-12 spread its flops and gates over 1.488 ns, because its gates
sat halfway down the tree (0.831 to 1.778 ns after ``clk``). The planned tree
of corr_channel-14 meets the flop and SRAM limits, but its leaf clock gates
hang near the top of the tree, so flops and gates together miss the 0.35 ns
("Partition spine" below). ``make check-clock`` fails on this item, which is
listed in ``signoff/pending``.

The trunk report also traces every load of the ``core_clk`` network, and a
clock net may carry no antenna diode. On neman_corr-11 the repair round's
antenna repair had left two (``ANTENNA_36`` and ``ANTENNA_138``), so the report
failed there. Both were needless once routed, since ``check_antennas`` found no
violation on either net without them, and ``ANTENNA_36`` hung 450 um from the
only load its net kept after padding. The top's antenna repair now leaves clock
nets alone (``flow/common/clock_antenna.tcl``), and the report finds no diode
on a clock net of neman_corr-15. Clock nets route from Metal3 up and take
jumpers in global routing like any other net, and a diode that a repair puts
on one is taken off again with the net's wire.

The trunk is slower than planned (0.877 against 0.6 ns), and the partitions'
trees are longer (1.785 against 1.3 ns), so the insertion of 4.185 ns leaves
0.915 ns to the limit. The enable registers are clocked at 3.650 to 3.790 ns
against 0.877 ns at the gates, so each enable loses about 2.8 to 2.9 ns of the
cycle. The channel enables keep at least 4.423 ns of setup slack, and the maps
and estimator enables, which also take the wake terms, 0.929 and 0.810 ns.

Every SRAM clock is taken from its tree up to 0.4 ns ahead of its logic, within
the skew limits. For a 512x32 read of 6.7 ns this leaves
8.695 - 0.261 - 6.7 + 0.4 = 2.1 ns for the wire and the capture flop's setup,
and it cuts the 0.85 to 0.91 ns of address and data hold at the slow corner
(0.34 ns at the fast corner) to about 0.5 ns. Delay cells cover the rest.

Partition spine
~~~~~~~~~~~~~~~

The partition's ``clk`` pin sits in the middle of its east edge, and its
5,000 flops and two SRAMs spread over the whole 1.5 x 1.05 mm outline. The
stock tree took them 1.95 to 2.32 ns after the pin at the slow corner, mostly
in chains of balancing buffers, against the 1.3 ns of the insertion budget.
The planned tree replaces its upper part with placed sg13g2_buf_16 cells:

* a root buffer beside the pin,
* two half buffers on the spine line, which runs along the long axis halfway
  between the core's south edge and the SRAMs' halo, each in the middle of its
  half,
* eight tap positions along the line, 192 um apart and four to a half, where
  the half buffer drives a north and a south tap a quarter of the logic's
  height off the line,
* under each tap, buffers for at most 64 of its ungated flops, and the tap's
  leaf clock gates and SRAM pins directly.

The lag banks' gates each drive 1,152 flops, far more than any other, so they
hang on the root's net, and each gets its own branch: a buffer beside the
gate, three buffers over thirds of the bank and six taps of 64 flops under
each. The tree builder then builds only the nets below the taps and below the
other leaf clock gates (``clock_tree_synthesis -clk_nets``). The script finds
the pin, the rows, the SRAMs and the sinks by query, and takes every position
from the outline. No buffer of the spine drives more than the library's 8
loads.

Branches that land early are then padded with delay cells where they leave the
tree, as high up as each allows, so that a few cells move many flops. The tree
step times the branches on a global route, because the spine's long wires run
on Metal4 and Metal5 and the placement estimate reads them at Metal2's
resistance, about 0.5 ns late. The ECO round pads once more from the
extraction (``flow/corr_channel/eco_clock.tcl``).

=======================================  =========  =================
partition clock at the slow corner (ns)  plan       corr_channel-14
=======================================  =========  =================
first cell to each flop (insertion)      1.3        1.462 to 1.785
first cell to each leaf clock gate                  0.243 to 1.234
spread over the flops                               0.323
spread over flops and clock gates        0.35       1.542
SRAM lead over the earliest flop         up to 0.4  0.004, 0.028
spread with the SRAMs (limit 0.5)                   0.351
=======================================  =========  =================

The figures are from ``make check-clock`` on sign-off's slow-corner extraction
in release 1.3. The first run of this tree, corr_channel-tree, is described in
``runs/partition_tree.rst``.

A gated flop is six stages from the pin (root, half, tap, gate, and the tree
builder's root and leaf), and with fanouts of up to 8 and the wires of this
outline each stage takes 0.15 to 0.3 ns at the slow corner, so the insertion
stays above the budget. A gate's flops
spread over up to 0.6 x 0.5 mm (``u_l1_dump``) or 1.15 x 0.47 mm (the lag
banks), so each gated tree still carries its clock across much of the
partition after the gate.

Scan
----

There are 23 chains, none crossing a clock domain. Each partition has four on
``clk``, and the top has four on ``core_clk`` and one each on ``l1_clk``,
``l5_clk`` and ``host_clk``. The partitions' chains run straight to top ports on
the south edge, up to about 2.9 mm of wire from ``u_ch0``, which the 40 ns shift
period easily allows.

In ``shift`` the scan inputs may change at the clock pin (input delay 0), while a
head in ``u_ch0`` is clocked about 2.8 ns later. Every head therefore needs about
3 ns of hold delay. A sg13g2_dlygate4sd3_1 gives about 0.6 to 0.7 ns at the slow
corner, so four or five go in front of each head, about 100 over the 23 chains
(DR-14).

The functional inputs reach their capture flops in ``shift`` too, because the
library's hold check on a scan flop's D pin has no condition on its scan
enable. The sample and host inputs are timed from their clocks at the pins in
both modes, so the hold padding of their ``func`` budgets covers ``shift``. The
aiding inputs count from the mean register arrival in ``func`` and would need
about 4.6 ns of padding in ``shift``. Their pin register therefore takes them
through an AND with ``scan_en`` low, so that in ``shift`` they reach no D pin
and carry the same budget as every other input, with no exception
(:doc:`constraints`, "Exceptions").

In ``func`` the chains do not shift, and a head reaches only the scan data input
of its first flop. The heads are timed with 10% of core_clk's period from the
mean register arrival, which the padded chains meet, and the tails with 40% of
their chain clock's period. ``make check-scan-paths`` proves on both routed levels that
every head reaches scan data inputs alone, that every tail is driven by one
scan flop alone and that every scan enable comes from ``scan_en``.

Sample latency
--------------

A sample reaches every lag accumulator four core cycles after leaving its FIFO,
against the six allowed.

=====  =======================================  =========================================
cycle  register                                 place
=====  =======================================  =========================================
c0     FIFO output register                     bend column (L1), beside the hub (L5)
c1     broadcast register, one per channel      beside that channel's pin edge
c2     channel port register                    partition, at its pin edge
c3     wipe-off register                        partition
c4     lag accumulators                         partition
=====  =======================================  =========================================

The long wire is from c0 to c1, up to about 1.3 mm for ``u_ch0`` and ``u_ch3``,
and it has a whole cycle. The two spare stages are kept for layout, and they
would be added to every channel or to none.
