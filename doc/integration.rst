Integration notes
=================

Neman-CORR goes into the payload SoC as one hard block, ``neman_corr``, which
holds the four ``corr_channel`` partitions and the eight map SRAMs. The SoC
places it once, with the front end in the block's northeast notch beside its RF
pads. Function, ports and registers are specified in :doc:`spec` and
:doc:`interface`, the floorplan and clocking in :doc:`floorplan`, and the
constraints in :doc:`constraints`.

Unless another run is named, every figure here belongs to release 1.3
(commit 0546061). Its routed partition, run corr_channel-14, and its routed
top, run neman_corr-15, were both built by one ``make signoff`` from a clean
checkout with an empty build folder. What is still open is listed at the
end. Coordinates are in um, with the origin at the block's southwest corner
and the block in R0.

Outline and keep-outs
---------------------

The block is an L inside a square bounding box of side 3594.72 um
(12.92 mm2). The notch runs from (1976.64, 2154.60) to the northeast corner,
1618.08 um wide and 1440.12 um tall, so the block itself covers 10.59 mm2. The
west arm holds ``u_ch0`` and ``u_ch1`` (R0), and the east arm below the notch
holds ``u_ch2`` and ``u_ch3`` (MY). The map SRAMs fill the southwest corner up
to x = 853.44 and y = 1143.90, and the top logic, the clock hub and the sample
FIFOs lie between the arms.

=====================  ==========================================  ==========================================
keep-out               area                                        what it keeps out
=====================  ==========================================  ==========================================
notch                  x from 1976.64, y from 2154.60              cells, and wires on every routing and cut
                                                                   layer from y = 2155.10
plain channel, west    x 0 to 1546.56, y 2494.80 to 2532.60        cells (wires pass)
plain channel, east    x 2048.16 to 3594.72, y 1058.40 to 1096.20  cells (wires pass)
=====================  ==========================================  ==========================================

Only the notch concerns the SoC. The abstract obstructs every layer that the
block uses, Metal1 to TopMetal1, over the rest of the outline. TopMetal2 is
left to the SoC, whose supply grid must pass over the block (see "Supplies").

Note that the layout reaches slightly past its outline. The rows beside the
notch end with well and implant shapes up to 0.24 um into it, and the Metal1
VSS rail of the row below the notch is centred on its lower edge, so the rail
and its contacts reach 0.22 um into the notch from x = 1976.64 to 2038.08.
That rail is why the notch obstructions start 0.5 um up. Along the south edge,
between x = 863.5 and 2038.1, the bottom rail and its cells reach 0.22 um below
the outline, and eight VSS straps end in via stacks that reach 0.63 um below it
on TopMetal1. NWell reaches 0.24 um past the west edge. The front end and
the SoC's own cells must keep the kit's spacing to these shapes. Also note that
the GDS boundary layer covers the whole square, notch included.

Pins
----

The block has 249 signal pins and the supplies VDD and VSS. Each signal pin is
a 0.2 um by 1.0 um rectangle on a routing track, reaching 1 um in from its
edge, on Metal2 along the south edge and the notch's lower edge and on Metal3
along the west edge and the notch's west edge. The groups below were read from
the neman_corr-15 database. Positions are pin centres.

.. list-table::
   :header-rows: 1
   :widths: 14 28 6 6 8 16 22

   * - interface
     - ports
     - in
     - out
     - layer
     - edge
     - position (um)
   * - L1 samples
     - ``l1_clk``, ``l1_rst_n``, ``l1_i[3:0]``, ``l1_q[3:0]``, ``l1_valid``
     - 11
     - 0
     - Metal3
     - notch, west edge (x = 1976.64)
     - y = 2167.2 (``l1_clk``) to 2217.2, 5 um apart
   * - L5 samples
     - ``l5_clk``, ``l5_rst_n``, ``l5_i[3:0]``, ``l5_q[3:0]``, ``l5_valid``
     - 11
     - 0
     - Metal2
     - notch, lower edge (y = 2154.60)
     - x = 1984.3 (``l5_clk``) to 2040.5, 5.6 um apart
   * - aiding
     - ``aid_data[31:0]``
     - 32
     - 0
     - Metal3
     - west
     - y = 213.4 to 348.2, between the first and second SRAM rows
   * - aiding
     - ``aid_data[63:32]``, ``aid_valid``
     - 33
     - 0
     - Metal3
     - west
     - y = 795.5 to 930.3, between the third and fourth SRAM rows
   * - register port
     - ``host_clk``, ``host_rst_n``
     - 2
     - 0
     - Metal2
     - south
     - x = 877.4 and 885.6
   * - map stream
     - ``map_data[31:0]``, ``map_last``, ``map_ready``, ``map_valid``
     - 1
     - 34
     - Metal2
     - south
     - x = 893.8 to 1171.2, 8.16 um apart
   * - register port
     - ``reg_ack``, ``reg_addr[7:0]``, ``reg_rdata[31:0]``, ``reg_req``,
       ``reg_wdata[31:0]``, ``reg_we``
     - 42
     - 33
     - Metal2
     - south
     - x = 1179.4 to 1783.2, 8.16 um apart
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - 0
     - Metal2
     - south
     - x = 1797.6 (mid edge) and 1809.6
   * - test controls
     - ``scan_en``, ``test_mode``
     - 2
     - 0
     - Metal2
     - south
     - x = 1813.9 and 2026.1
   * - scan chains
     - ``scan_in[22:0]``, ``scan_out[22:0]``
     - 23
     - 23
     - Metal2
     - south
     - x = 1818.7 to 1917.6 (in) and 1922.4 to 2021.3 (out), about 4.5 um
       apart
   * - total
     -
     - 159
     - 90
     -
     -
     -

Along the south edge the pins follow their names from west to east, so the map
stream and the register port sit side by side west of ``core_clk``, and the
reset, test and scan pins east of it. No signal pin is on the north or east
edge.

Supplies
--------

The block has one supply, VDD, and its ground VSS, with no power domains. The
views are at 1.08, 1.20 and 1.32 V. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are
joined to VDD inside the block.

The block's grid ends on TopMetal1 and leaves TopMetal2 to the SoC. Its
supply pins are TopMetal1 straps running north, 2.2 um wide, one VDD and one
VSS strap in every 75.6 um of width, over Metal1 rails and, on the map SRAMs,
Metal5 straps (see :doc:`floorplan`, "Power grid"). Each pin is a whole strap.
The straps follow the partitions' own pin tracks, and the east partitions are
mirrored, so the block has two sets. Their positions are set by the
partitions' pins and the outline, not by a layout run:

=================================  ==========================  ==========================  =================================
straps                             VSS centred at x            VDD centred at x            y
=================================  ==========================  ==========================  =================================
west, k = 0 to 20                  18.4 + 75.6 k               25.6 + 75.6 k               0 to 1436.27, 2494.93 to 2532.47
bend column, k = 21 to 25          18.4 + 75.6 k               25.6 + 75.6 k               0 to 3594.72
beside the notch, k = 26           1984.0                      1991.2                      0 to 2153.46
east plain channel, k = 0 to 20    3576.32 - 75.6 k            3569.12 - 75.6 k            1058.53 to 1096.07
=================================  ==========================  ==========================  =================================

Eight VSS straps between x = 1076.8 and 1757.2 start at y = -0.63 (see
"Outline and keep-outs"). The partitions' own TopMetal1 straps are not pins of
the block. Inside the block they are joined at their ends to these straps, so
that each net is one connected grid without TopMetal2.

The SoC's grid must pass over the whole block and join every supply pin:

===========================  =============================================
SoC grid                     requirement
===========================  =============================================
layer                        TopMetal2, straps running east
width                        4.0 um
VSS straps                   centred at y = 9.45 + 75.6 k
VDD straps                   centred at y = 28.35 + 75.6 k
joins                        TopVia2 at every crossing with a block pin of
                             the same net
===========================  =============================================

The offsets put one strap of each net over each plain channel, where the east
straps are only 37.5 um long. Over the partitions the SoC's straps pass
without vias. Sign-off takes the static drop with the supply at exactly these
crossings, 710 for each net, which ``make top-sources`` lists in
``signoff/neman_corr.sources.toml`` from the floorplan. The partitions' straps
are fed only through the top's straps at their ends, so the top's analysis
takes the drop along them, and the partition's own analysis its grid below
its straps. Sign-off reads 0.305% (3.66 mV) at the top on neman_corr-15, fed
at these crossings only, and 0.073% in the partition (corr_channel-14),
against 2.0% and 1.0%.

Clocks
------

The four clocks are asynchronous to each other, and no clock leaves the block.
In ``shift`` every clock port runs at 25 MHz. The arrival figures are sign-off's
mean arrival at the top's own registers of each clock (neman_corr-15).

=========  ==========  =======================================  ============================  ======================
clock      period      pin                                      tree                          mean arrival (ns)
                                                                                              slow, typ, fast
=========  ==========  =======================================  ============================  ======================
core_clk   8.695 ns    south, Metal2, x = 1797.6                trunk, hub and six regional   3.657, 2.333, 1.597
                                                                gates, then trees
l1_clk     61.094 ns   notch west edge, Metal3, y = 2167.2      its own tree                  0.871, 0.555, 0.375
l5_clk     24.437 ns   notch lower edge, Metal2, x = 1984.3     its own tree                  0.859, 0.550, 0.374
host_clk   20.000 ns   south, Metal2, x = 877.4                 its own tree                  0.995, 0.633, 0.425
=========  ==========  =======================================  ============================  ======================

``core_clk`` runs north from its pin on a trunk of sg13g2_buf_16 to the clock
hub at (1797.4, 1406.4), 1406 um away. The six regional gates sit in one row at
the hub, and each channel gate drives a line of buffers to its partition's
``clk`` pin. ``make check-clock`` and ``make trunk-report`` on neman_corr-15,
at the slow corner with sign-off's extraction, measure:

==========================================  ===================
figure                                      ns
==========================================  ===================
gates' clock pins                           0.877
partition's flops, after ``clk``            1.462 to 1.785
partition's clock gates, after ``clk``      0.243 to 1.234
top registers                               3.633 to 4.082
insertion, latest leaf (in ``u_ch3``)       4.185, limit 5.1
block skew                                  0.552, limit 0.8
==========================================  ===================

The trunk report finds no antenna diode on a ``core_clk`` net.

The navigation receiver's tree must be balanced to ours, because its aiding
budget (0 to 4.3 ns) counts from the mean arrival at our ``core_clk``
registers. Its launching registers should therefore be clocked 3.657 ns after
our ``core_clk`` pin at the slow corner, 2.333 ns at typical and 1.597 ns at
fast (neman_corr-15), and none of our leaves is later than the insertion of
4.185 ns. Sign-off takes the register nearest that mean at each corner as the
reference (``u_l5_fifo/u_drop_sync/q[3]$_DFF_PN0_/CLK`` at the slow corner).
The stand-alone ``func`` SDC is written in one session over the three corners
and names one register's clock pin for all of them
(``u_l5_fifo/u_fifo/rd_select[0]$_DFFE_PN1P_/CLK``). These figures move with
every routed run, so the SoC should take them from the clock report of the run
it receives.

The sample, register and map ports are timed from the clock at our pin, so
``l1_clk``, ``l5_clk`` and ``host_clk`` need no balancing. Their senders must
forward each clock with its data and match the two up to our pins.

Port budgets
------------

The budgets in each mode are those of :doc:`constraints`, "Port budgets", as
sign-off checked them on neman_corr-15. Every input was timed with an
sg13g2_buf_4 as its driver and every output with a 10 fF load, in both modes.
The SoC should drive each input with at least that strength over a short wire
and place a buffer next to each output pin. The Liberty views give the real
arcs for its own loads. Every functional port is registered at the pin, so no
path runs through the block.

Resets
------

Each clock has an active-low reset. A reset asserts asynchronously and is
released through a two-stage synchroniser in its own domain, so its pin may be
released at any time. Each must be held low for at least 250 ns, which covers
three ``l1_clk`` edges for ``core_rst_n`` to clear the FIFOs' write sides and 29
core cycles of synchronisers and pipelines. The length assumes that the clocks
are running. The resets may be asserted in any order, alone or together, at any
time. What each one clears is given in :doc:`spec`, "Clocks and resets".

============  ========  ==========================================================
reset         clock     after it
============  ========  ==========================================================
core_rst_n    core_clk  The channel configuration is cleared, since only this
                        reset clears it, so the host writes it again. Both sample
                        counts restart, so the receiver writes ``CAL_L1`` again.
l1_rst_n      l1_clk    The L1 count restarts and sets ``STATUS.l1_restart``, so
                        the receiver writes ``CAL_L1`` again.
l5_rst_n      l5_clk    As ``l1_rst_n``, for L5.
host_rst_n    host_clk  A register write in flight is performed at most once, so
                        the host reads it back. The map stream restarts at a
                        header.
============  ========  ==========================================================

While a domain is in reset its ports accept nothing (:doc:`spec`, "Clocks and
resets"). The reset runs of the top testbench (``reset_domains``,
``reset_min``, ``reset_cross_reg``, ``reset_cross_fifo``) pass in sign-off's
bench and gate-level checks of neman_corr-15. With ``test_mode`` high, each
reset pin reaches its flops directly, and the tester holds all four released
while it shifts.

Test
----

``scan_en`` and ``test_mode`` are static controls. The chip holds both low in
functional operation. The tester holds both high in ``shift``, where every scan
flop takes its scan data input, every clock gate is open (154 at the top, the
six regional gates among them, and 65 in each partition) and every reset comes
straight from its pin. These are the only two modes timed. A capture cycle,
with ``scan_en`` low and ``test_mode`` high, has no constraints of its own.

There are 23 chains, none crossing a clock domain. ``make check-scan-shift``
traces each one from ``scan_in`` through buffers and delay cells to
``scan_out`` on the routed databases before it shifts through it.

=========  ==============================  =========  ======  ================
chains     flops                           clock      length  traced on
=========  ==============================  =========  ======  ================
0 to 15    chain j of ``u_ch<c>`` is       core_clk   1,250   corr_channel-14,
           4 c + j                         (gated)            ports on
                                                              neman_corr-15
16         top, ``core_clk`` domain        core_clk   1,526   neman_corr-15
17 to 19   top, ``core_clk`` domain        core_clk   1,527   neman_corr-15
20         top, ``l1_clk`` domain          l1_clk     120     neman_corr-15
21         top, ``l5_clk`` domain          l5_clk     120     neman_corr-15
22         top, ``host_clk`` domain        host_clk   180     neman_corr-15
=========  ==============================  =========  ======  ================

That makes 26,527 scan flops. A full load takes 1,527 shift cycles, or 61.1 us
at 25 MHz. Each chain port has a buffer at its pin, and every head carries hold
delay cells for tester data that changes at the clock edge (DR-14). ``make
check-scan-shift`` and ``make check-scan-paths`` passed on corr_channel-14 and
neman_corr-15.

Exceptions
----------

Every exception, with its reason and proof, is listed in :doc:`constraints`,
"Exceptions". Rows 1 to 6 bound the crossings and the reset ports at 8.0 ns.
Row 7 is read by the flow alone, and rows 8 to 10 are the case analyses that
set the two modes. Sign-off counts 16 exceptions with 13,522 excepted
endpoints on neman_corr-15, none of them outside a clock-domain crossing.
Releases 1.0 and 1.1 (commits 118f797 and 2bd8b6d) still carried exceptions
at ports, the last of which went when commit 6089102 blocked the aiding pin
register with ``scan_en``. An SoC timing run on the netlists and the
extraction must read the stand-alone SDC of each mode, which carries
all of them, or the crossings are timed as ordinary paths and fail. The Liberty
views hold the crossings inside the model.

Hand-off views
--------------

``make views`` (``handoff.mk``) writes both levels' views into
``build/views/neman_corr/`` and ``build/views/corr_channel/`` from the routed
databases and from sign-off's extraction of each level. The SoC needs both
levels, because the top's netlist instantiates ``corr_channel`` four times.

================================  ==================================================================
file                              content
================================  ==================================================================
``LEVEL.gds``                     the final layout. The top's holds the partition and the map SRAMs.
``LEVEL.lef``                     abstract with every used layer obstructed, and at the top the notch
                                  cut out of the obstructions
``LEVEL.v``                       netlist with every cell, as the layout and the extraction hold it
``LEVEL_logic.v``                 netlist without fill, decap, tap, end cap and antenna cells
``LEVEL_slow.lib``,               timing model at each corner (slow 1.08 V 125 C, typical 1.20 V
``_typ.lib``, ``_fast.lib``       25 C, fast 1.32 V -40 C), one corner per session, without input
                                  drivers
``LEVEL_slow_1p08V_125C.spef``,   sign-off's extraction at each corner. The partition's applies to
and at typ and fast               each ``u_ch<c>`` of the top.
``LEVEL_func.sdc``,               stand-alone constraints of each mode, written by OpenSTA with every
``LEVEL_shift.sdc``               mean-arrival reference resolved to a register's clock pin
================================  ==================================================================

The target reads each view back. It loads the abstract and the Liberty views in
OpenROAD, links each netlist in OpenSTA with every loaded net annotated at
every corner, and reads each SDC on the full netlist, which must give the same
slack as the project's constraints. At the top it also compares the Liberty
view with the netlist and extraction at a few arcs of each port group. ``make
views-bad`` shows the constraint read-back failing on a misspelt port. Note
that the kit's SRAM views have their fast corner at -55 C against the standard
cells' -40 C.

Open items and estimates
------------------------

Both levels give SIGNOFF PASS on these runs: corr_channel-14 with 28 checks,
and neman_corr-15 with 29 checks, setup +0.372 ns and hold +0.111 ns. ``signoff
run --release`` passed on the same layouts with 29 and 30 checks.

``signoff/pending`` holds two planned targets of the partition's clock tree
that corr_channel-14 misses. ``make check-clock`` finds its flops and clock
gates spread over 1.542 ns against the planned 0.35 ns, so ``make signoff``
ends failed on that item, and the latest flop is clocked 1.785 ns after
``clk`` against the planned 1.3 ns (``partition_insertion``). Both lie inside the
partition's own tree, and the top's insertion and block skew meet their limits
with them (see "Clocks").

The placed-cell count, 209,495 (4 x 42,921 + 37,811), against the
requirements' estimate of about 83,500, is carried by the plan's corrected
size of about 210,000.

Some checks have not been run on these databases or ran only in part:

* The top's DRC ran the kit's main rules without the extra ones, and neither
  level's DRC checked density. Neither GDS holds metal fill, since the fill step
  of both runs left the routed database unchanged.
* Only ``func`` and ``shift`` are timed, so capture is not.

Some figures rest on an estimate or a model:

* Sign-off times the top with the partition as its Liberty view. Only ``make
  check-flat-timing`` times the two netlists together with their extractions.
* The top's power counts each partition at its own run's figure, and the
  activity comes from a simulation without delays, so glitches are left out.
* The static drop leaves out the drop along the highest strap layer, as
  described under Supplies.
* At the top, sign-off did not check antennas at the partitions' inputs, since
  the partition's abstract gives no gate area. DRC and LVS at the top take the
  partitions and the SRAMs as black boxes. The partition passed both on its
  own on corr_channel-14, with the kit's extra DRC rules. The stricter antenna
  deck on neman_corr-15 flags one flop's input (``u_regs/acc_wdata[31]``) at a
  cumulative ratio of 201.4 and no SRAM input. Nothing is above the 220 that
  may stand (``runs/antenna_strict.rst``).
