Antennas across the partition edge
==================================

OpenROAD's abstract of the partition carries no antenna values, and the kit's
``antenna.drc`` counts a gate as protected when only a higher metal joins it to
a driver's diffusion. Both can hide a long top net into a partition pin or an
SRAM input. We ran a stricter copy of the kit's deck on the final top GDS, made
at run time from ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc``
(no copy is kept in the repository)::

    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=neman_corr -rd report=strict.lyrdb

The copy counts no diode unless it sits on the gate's own net, and it checks
cumulative ratios (Ant.b, Metal1 to TopMetal2) against 200. A ratio up to 220
may stand. The run took 31 minutes on one core.

neman_corr-7
------------

Ten gate areas were flagged, each on every layer from the one that first
carries the long wire up to TopMetal2. They belong to five instances, two gates
each, and the worst cumulative ratio is 203.4. Nothing is above 220.

==============================================  ======================  =========
instance                                        first flagged layer     ratio
==============================================  ======================  =========
``u_map/g_mem[7].u_map/u_macro`` (SRAM input)   Metal3                  203.4
``u_map/g_mem[6].u_map/u_macro`` (SRAM input)   Metal5                  201.4
``u_bcast/c0_l5_i[1]`` (sg13g2_sdfrbpq_1)       Metal2                  200.3
``u_map/g_mem[0].u_map/u_macro`` (SRAM input)   Metal4                  200.2
``u_regs/offset[79]`` (sg13g2_sdfrbpq_1)        Metal3                  200.2
==============================================  ======================  =========

The flagged SRAM gates lie under the macros' own input pins, and the ratio
counts the top's wire into them. No fix was made, since every ratio is within
220.

neman_corr-9
------------

The same deck on the final GDS of neman_corr-9 (29 minutes on one core).
Four gate areas were flagged, two gates each of two SRAM inputs, each on every
layer from the one that first carries the long wire up to TopMetal2. The worst
cumulative ratio is 207.5 and nothing is above 220, so no fix was made.

==============================================  ======================  =========
instance                                        first flagged layer     ratio
==============================================  ======================  =========
``u_map/g_mem[6].u_map/u_macro`` (SRAM input)   Metal3                  207.5
``u_map/g_mem[4].u_map/u_macro`` (SRAM input)   Metal5                  200.8
==============================================  ======================  =========

The gates were located from the markers' positions, (256.28, 958 to 960) um
and (391.16, 766 to 768) um, against the instances' outlines in the database.
The ratios are the report's ``sum_m1_*`` values.


neman_corr-10
-------------

The same deck on the final GDS of neman_corr-10, release 1.1 (32 minutes on
one core). It flags the same two SRAM inputs, at the same places, with the
same 16 markers. Both ratios are a little higher than on neman_corr-9,
because the Metal3 ratio of the first rose from 31.86 to 32.29 and that of
the second from 0.30 to 0.73. That run's database had lost wire shapes, and
neman_corr-10 has them back (``runs/signoff_runs.rst``). Nothing is above
220, so no fix was made.

==============================================  ======================  =========
instance                                        first flagged layer     ratio
==============================================  ======================  =========
``u_map/g_mem[6].u_map/u_macro`` (SRAM input)   Metal3                  207.9
``u_map/g_mem[4].u_map/u_macro`` (SRAM input)   Metal5                  201.2
==============================================  ======================  =========

neman_corr-11
-------------

The same deck on the final GDS of neman_corr-11, the top of the clean
``make signoff`` at commit 8076987 (31 minutes on one core). Six gate areas
were flagged, two gates each of three inputs, each on every layer from the one
that first carries the long wire up to TopMetal2 (20 markers). The worst
cumulative ratio is 203.7 and nothing is above 220, so no fix was made.

=================================================  ======================  =========
instance                                           first flagged layer     ratio
=================================================  ======================  =========
``u_map/g_mem[7].u_map/u_macro`` (SRAM input)      Metal4                  203.7
``u_map/g_mem[6].u_map/u_macro`` (SRAM input)      Metal5                  201.5
``u_map/g_mem[1].u_map/wire1604`` (sg13g2_buf_2)   Metal5                  200.1
=================================================  ======================  =========

The gates were located from the markers' positions, (850.44, 958 to 960),
(126.64, 958 to 960) and (645.55, 277 to 279) um, against the instances'
outlines in the database. The third is a repair buffer whose input is joined
by a long Metal5 wire (a Metal5 ratio of 197.4 of the 200.1).

neman_corr-15 (release 1.3)
---------------------------

The same deck on the final GDS of neman_corr-15, the top of the clean
``make signoff`` at commit 0546061 with the TopMetal1 grid (29 min 46 s on
one core). Two gate areas were flagged, both of one flop, each on every layer
from Metal2 up to TopMetal2 (12 markers, ``Ant.b_Metal2`` to
``Ant.b_TopMetal2``). The cumulative ratio is 201.4 (``sum_m1_m2``; Metal2
alone 199.0, Metal1 2.4), and nothing is above 220, so no fix was made. None
of the SRAM inputs flagged on earlier layouts is flagged here.

=================================================  ======================  =========
instance                                           first flagged layer     ratio
=================================================  ======================  =========
``u_regs/acc_wdata[31]`` (sg13g2_sdfrbpq_1)        Metal2                  201.4
=================================================  ======================  =========

The gates were located from the markers' positions, (1745.14 to 1746.16,
250.07 to 252.54) um, against the instances' outlines in the database. Which
of the flop's inputs carries the Metal2 wire was not traced.
