Timing constraints
==================

Neman-CORR is timed from three files in ``constraints/``. ``corr_channel.sdc``
constrains the partition and ``neman_corr.sdc`` the top level, which reads its
scan ports from ``neman_corr_scan.sdc``. Each file serves both modes. Sign-off
names the mode (``SIGNOFF_MODE`` is ``func`` or ``shift``), and the
implementation flow reads the files without one. Figures come from the
sign-off runs corr_channel-8 and neman_corr-7 unless stated.

Clocks and modes
----------------

Every clock is created on its port, and there are no generated clocks. The six
regional gates pass ``core_clk`` on, and the partition sees its gated branch as
its own clock ``clk``. Setup uncertainty is 3% of the period, rounded up to the
picosecond, and hold uncertainty is 0.050 ns on every clock.

==========  ==========  ==========  ===========  ==========  ===========
clock       level       func (ns)   func setup   shift (ns)  shift setup
                                    uncertainty              uncertainty
==========  ==========  ==========  ===========  ==========  ===========
core_clk    top         8.695       0.261        40.000      1.200
l1_clk      top         61.094      1.833        40.000      1.200
l5_clk      top         24.437      0.734        40.000      1.200
host_clk    top         20.000      0.600        40.000      1.200
clk         partition   8.695       0.261        40.000      1.200
==========  ==========  ==========  ===========  ==========  ===========

The four top clocks are asynchronous to each other. They are not put in clock
groups. Every path between them is a crossing and carries a bound instead (see
"Exceptions").

In ``func`` the top holds ``scan_en`` and ``test_mode`` at 0 by case analysis.
In ``shift`` both levels hold them at 1, so every scan flop takes its scan data
input and every clock gate is open. At the top, ``test_mode`` also takes each
reset straight from its pin to the flops, past its synchroniser. The
partition's ``func`` leaves both controls free, and its scan enables and chain
heads are timed as data against the partition budget.

The flow reads the files with the ``func`` periods and with ``scan_en`` and
``test_mode`` free, so that repair also sees the scan and test paths. At the
top the chain heads are then timed from the clock at the pin, as in ``shift``,
and hold repair pads each one for the tester's data (about 4 ns, DR-14).

Port budgets
------------

At the top, a budget counts from the clock at our pin where the sender forwards
its clock with the data. It counts from the mean register arrival where the
sender's tree is balanced to ours (aiding), and for the scan ports in ``func``,
which face the rest of the chip. Figures are the external delay in ns, minimum
to maximum. The numbers in parentheses refer to the exception tables below.

=============================  ============================  =========  ========================  =====================
interface                      ports                         clock      func                      shift
=============================  ============================  =========  ========================  =====================
L1 samples                     ``l1_i``, ``l1_q``,           l1_clk     in 0 to 24.0, pin         in 0 to 16.0, pin
                               ``l1_valid``
L5 samples                     ``l5_i``, ``l5_q``,           l5_clk     in 0 to 10.0, pin         in 0 to 16.0, pin
                               ``l5_valid``
aiding                         ``aid_data``, ``aid_valid``   core_clk   in 0 to 4.3, mean         in 0 to 16.0, pin,
                                                                                                  blocked by ``scan_en``
register port and map stream   ``reg_req``, ``reg_we``,      host_clk   in 0 to 10.0, pin         in 0 to 16.0, pin
                               ``reg_addr``, ``reg_wdata``,
                               ``map_ready``
register port and map stream   ``reg_ack``, ``reg_rdata``,   host_clk   out 0 to 10.0, pin        out 0 to 16.0, pin
                               ``map_data``, ``map_valid``,
                               ``map_last``
scan chains                    ``scan_in``, ``scan_out``     chain's    in 0 to 10% and out 0     in and out 0 to 16.0,
                                                             clock      to 40% of the period,     pin
                                                                        mean
test controls                  ``scan_en``, ``test_mode``    core_clk   in 0 to 3.478, pin,       in 0 to 16.0, pin,
                                                                        held at 0                 held at 1
resets                         ``core_rst_n``,               own clock  in 0, bounded (6)         in 0, bounded (6)
                               ``l1_rst_n``, ``l5_rst_n``,
                               ``host_rst_n``
=============================  ============================  =========  ========================  =====================

Forty percent of a chain clock's period is 3.478 ns for chains 0 to 19
(``core_clk``), 24.438 ns for chain 20 (``l1_clk``), 9.775 ns for chain 21
(``l5_clk``) and 8.000 ns for chain 22 (``host_clk``). A reset's zero input
delay only names its clock, so that the timer counts its paths. Its real limit
is the 8.0 ns bound.

The partition gives every port except ``clk`` half the period on each side,
from the mean register arrival: 4.3475 ns in ``func`` and 20.0 ns in ``shift``.
This covers ``smp_*``, ``ctl_*``, ``dft_*``, ``sts_running``, ``rst_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. It leaves the top the
other half of the cycle for its side of each path, for example from the
broadcast register (c1) to the channel port register (c2).

Drivers and loads
-----------------

The top drives every input, clocks included, with sg13g2_buf_4 and loads every
output with 10 fF, in both modes. It also limits fanout to 8.

The partition starts from the same driver and 10 fF, and then adds the context
that its pins see at the top. In neman_corr-7 (slow corner, sign-off's
extraction) the partition's pins join top nets of up to 416 fF at an output and
531 fF at an input. We load the ports as follows:

========  ===========================================================  ===========================================
load      ports                                                        effect
========  ===========================================================  ===========================================
0.500 pF  ``ctl_rdata``, ``dft_valid``, ``dft_hdr``, ``dft_start``,    covers the longest top net at an output
          ``dft_band``, ``dft_lag``, ``dft_bin``, ``dft_i``,
          ``dft_q``, ``sts_running``
0.600 pF  ``smp_*``, ``ctl_valid``, ``ctl_we``, ``ctl_addr``,          on the sg13g2_buf_4 driver, about 0.96 ns
          ``ctl_wdata``, ``dft_ready``, ``rst_n``, ``scan_en``,        of transition at the slow corner
          ``test_mode``, ``scan_in``
0.200 pF  ``scan_out``                                                 short nets to the next partition's chain
                                                                       (0.131 pF at most on neman_corr-8)
none      ``clk``                                                      driver only
========  ===========================================================  ===========================================

The input transition is made by loading the driver, because a transition of its
own would not count beside the driving cell, which OpenSTA reads first. The
hand-off views are written without the driver and the context
(``flow/corr_channel/views.tcl`` sets ``views_without_drivers``), since
``write_timing_model`` would count the driver into every arc, and the views'
tables span the loads and transitions anyway.

corr_channel-9 is the first partition signed off with this context (SIGNOFF
PASS). ``make check-partition-boundary`` holds the routed top to it. On
neman_corr-7, which was routed before the context, that check found 38 of the
732 partition pins over it, with input transitions up to 1.47 ns
(``u_ch0/scan_en``).

Derates
-------

Both levels derate every cell and net delay by 5% (early 0.95, late 1.05), the
on-chip variation of the specification. Every instance has slow, typical and
fast views, so no larger derate applies.

Exceptions
----------

The specification allows timing exceptions only at clock-domain crossings.
Every crossing at the top is bounded by ``set_max_delay 8.0
-ignore_clock_latency`` with ``set_false_path -hold``. The bound is the
specification's longest (8.0 ns, under one core period), so a Gray pointer or a
held command settles before the other side uses it. No SDC has a multicycle
path, a minimum delay, a clock group or a disabled arc. The partition has no
crossing, and its only exceptions are its case analyses in ``shift``.

Endpoint counts are sign-off's record at the slow corner, in each mode where
the exception applies: rows 1 to 6 of neman_corr-7 (``runs/signoff_runs.rst``).
Sign-off counts each command on its own, so a bound and its hold cut count the
same endpoints twice. On neman_corr-15 (release 1.3) its total is 13,522
excepted endpoints (rows 1 to 6). Case analysis is not in that record. For it
we give the pins that it holds, counted by us on the neman_corr-7 database (one
STA session at the slow corner, with the files read as the flow reads them) and
by tracing the corr_channel-8 netlist through buffers, antenna diodes left out.
corr_channel-8 and corr_channel-14 record 2 exceptions and no excepted
endpoints. The same STA session gives the endpoints of row 7, which sign-off
never reads.

Exceptions at a crossing (all in ``neman_corr.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 10 28 26

   * - row
     - exception
     - modes
     - endpoints
     - reason
     - proved by
   * - 1
     - bound and hold cut to the first stage of every ``sync_2ff`` inside a
       unit (``*/*/stage1*/D``)
     - func, shift
     - 51
     - Gray pointers, drop counts, the map FIFO's clear handshake and the
       register port's request and acknowledge, each into two stages. The
       reset synchronisers take a constant and are left out.
     - Sign-off crossings, synchroniser entry (44 crossings). Bench runs
       ``reset_cross_fifo`` and ``reset_cross_reg``.
   * - 2
     - bound and hold cut from the L1 and L5 FIFO words to ``core_clk``
     - func, shift
     - 126
     - A word is read only at an address that the synchronised write pointer
       has passed.
     - Sign-off crossings, qualified entry of the FIFO words (2,152 crossings
       with row 3). Bench runs ``workload`` and ``reset_cross_fifo``.
   * - 3
     - bound and hold cut from the map stream FIFO words to ``host_clk``
     - func, shift
     - 33
     - As row 2.
     - As row 2, with bench runs ``mapflow`` and ``reset_cross_fifo``.
   * - 4
     - bound and hold cut from the register command (``u_regs/cmd_*``) to
       ``core_clk``
     - func, shift
     - 74
     - The command is held from request to acknowledge and taken after the
       synchronised request.
     - Sign-off crossings, qualified entry (253 crossings). Bench run
       ``reset_cross_reg``.
   * - 5
     - bound and hold cut from the register read data
       (``u_regs/rdata_core*``) to ``host_clk``
     - func, shift
     - 32
     - The data is held while the acknowledge is high and taken after the
       synchronised acknowledge.
     - Sign-off crossings, qualified entry (32 crossings). Bench run
       ``reset_cross_reg``.
   * - 6
     - bound and hold cut from the four reset ports
     - func, shift
     - 13 in func, 6,216 in shift
     - Asynchronous assertion, and release through the domain's two-stage
       synchroniser. In ``shift``, ``test_mode`` takes each reset straight to
       its flops, as an asynchronous input.
     - Sign-off crossings, reset entries (15 crossings, searched in ``func``
       only). Bench runs ``reset_domains`` and ``reset_min``. In ``shift`` the
       tester holds the resets released, as ``make check-scan-shift`` does.

Exceptions outside a crossing, which the flow alone reads:

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 10 28 26

   * - row
     - exception
     - modes
     - endpoints
     - reason
     - proved by
   * - 7
     - bound and hold cut from ``scan_en`` and ``test_mode``
       (``neman_corr_scan.sdc``)
     - the flow only
     - 12,844 (our count)
     - Both are static controls, set before any clock runs. The flow leaves
       them free so that the chains get hold repair.
     - Not read by sign-off, which holds both by case analysis.

Case analysis, which sets the modes:

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 36 28

   * - row
     - command
     - level
     - pins held (our count)
     - reason and check
   * - 8
     - ``scan_en`` 0 and ``test_mode`` 0 in ``func``
     - top
     - ``scan_en``: 6,646 (6,488 scan flop SCE, 154 clock gate SCE, 4 partition
       ``scan_en``). ``test_mode``: 6,198 (6,184 reset pins through the reset
       synchronisers' bypass, 6 scan flop D, 4 partition ``rst_n``, 4 partition
       ``test_mode``).
     - The chip holds scan and test off in functional operation. The
       ``[[inserted]]`` entries of both sign-off configurations name the same
       values.
   * - 9
     - ``scan_en`` 1 and ``test_mode`` 1 in ``shift``
     - top
     - as row 8
     - The tester holds both high while it shifts, as ``make check-scan-shift``
       does.
   * - 10
     - ``scan_en`` 1 and ``test_mode`` 1 in ``shift``
     - partition
     - ``scan_en``: 5,065 (5,000 scan flop SCE, 65 clock gate SCE).
       ``test_mode``: none.
     - as row 9. ``test_mode`` is unread in the partition (an ``[[allow]]``
       entry in ``signoff/corr_channel.toml``).

Sign-off counts 16 exceptions at the top. These are rows 1 to 6 at two
commands each and the four case analyses. Its exceptions check finds a reason
beside every one and a path under every one, and its constrained check finds
every path between clocks timed or bounded.

Until commit 118f797 the top also cut setup from the 23 scan heads and to the 23
tails in ``func``, and bounded all 126 functional inputs in ``shift``. The heads
now have a ``func`` budget of 10% of core_clk's period from the mean register
arrival, which the padded chains meet (at 20% five heads missed by up to
0.39 ns), the tails the 40% they had, and the sample and host inputs their
``shift`` budget of 0 to 16 ns from their clocks at the pins, whose capture
flops already carry the hold padding of the ``func`` budgets from the same
pins. neman_corr-10, the first full run with these constraints, passes every
timing check of sign-off with them (``runs/signoff_runs.rst``).

Until commit 6089102 the 65 aiding inputs also carried a bound and a hold cut
in ``shift`` (67 endpoints), outside a crossing and so against the
specification. With ``scan_en`` high every flop takes its scan data, but the
library's hold check on a scan flop's D has no condition on SCE, and against
the tree it asked for about 4.6 ns of delay from the pin, more than their
``func`` budget of 4.3 ns from the mean arrival leaves. The aiding pin register
(``rtl/top/aid_in.sv``) now takes its inputs through an AND with ``scan_en``
low, so under the ``shift`` case analysis no aiding input reaches a D pin, and
their ``shift`` budget is the one every other input has. neman_corr-11, the
first full run with it, passes every timing check of sign-off
(``runs/signoff_runs.rst``). With ``scan_en`` low the AND passes every word, and
the top bench's aiding runs pass as before. With it high the scan flops take
SCD, so the AND changes nothing that a chain shifts: ``make check-scan-shift``
drives random values on every functional input while it shifts.

Row 7 is read by the flow alone and never reaches sign-off. We take the case
analyses (rows 8 to 10) as the definition of the two modes that the
specification names, so they are not listed in ``signoff/pending``. No
exception outside a crossing reaches sign-off.
