Hand-off views
==============

``make views`` (``handoff.mk``) in the clone of commit 118f797, after its
``make signoff``, on the databases of corr_channel-10 and neman_corr-9 and
sign-off's extraction of each. The same target in the clone of release 1.1
(commit 2bd8b6d, databases of corr_channel-11 and neman_corr-10) printed the
same lines to the last digit, apart from the seconds in parentheses, in
11 min; its ``make views-bad`` failed as below. The views themselves are not committed. Lines
below are the target's own.

Partition::

    DONE corr_channel abstract and netlists, 206007 of 248398 instances physical-only (7 s)
    DONE corr_channel Liberty at slow (18 s)
    DONE corr_channel Liberty at typ (17 s)
    DONE corr_channel Liberty at fast (17 s)
    DONE corr_channel func constraints, setup 0.116 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns (30 s)
    DONE corr_channel shift constraints, setup 15.004 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns (33 s)
    PASS corr_channel abstract and Liberty read back: 184 signal pins and supplies VSS, VDD in each, corners slow typ fast (0 s)
    PASS corr_channel.v links with 248398 instances, every loaded net annotated at slow (312 drivers without a load), typ (312 drivers without a load), fast (312 drivers without a load) (25 s)
    PASS corr_channel_logic.v links with 42391 instances (1 s)
    PASS corr_channel_func.sdc read on corr_channel.v, setup 0.116 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns as from the project SDC (35 s)
    PASS corr_channel_shift.sdc read on corr_channel.v, setup 15.004 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns as from the project SDC (30 s)

Top::

    DONE neman_corr abstract and netlists, 643790 of 683107 instances physical-only (10 s)
    DONE neman_corr Liberty at slow (78 s)
    DONE neman_corr Liberty at typ (77 s)
    DONE neman_corr Liberty at fast (89 s)
    DONE neman_corr func constraints, setup 0.038 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns (162 s)
    DONE neman_corr shift constraints, setup 1.615 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns (40 s)
    PASS neman_corr abstract and Liberty read back: 249 signal pins and supplies VSS, VDD in each, corners slow typ fast (0 s)
    PASS neman_corr.v links with 683107 instances, every loaded net annotated at slow (578 drivers without a load), typ (578 drivers without a load), fast (578 drivers without a load) (23 s)
    PASS neman_corr_logic.v links with 39317 instances (0 s)
    PASS neman_corr_func.sdc read on neman_corr.v, setup 0.038 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns as from the project SDC (25 s)
    PASS neman_corr_shift.sdc read on neman_corr.v, setup 1.615 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns as from the project SDC (24 s)
    DONE neman_corr netlist figures at slow (11 s)
    DONE neman_corr Liberty against netlist at slow, largest difference 0.079 ns (0 s)
    DONE neman_corr netlist figures at typ (12 s)
    DONE neman_corr Liberty against netlist at typ, largest difference 0.039 ns (0 s)
    DONE neman_corr netlist figures at fast (13 s)
    DONE neman_corr Liberty against netlist at fast, largest difference 0.017 ns (0 s)

The top's Liberty view against its own netlist and extraction, at a few arcs of
each port group (``build/views/reports/neman_corr_liberty_against_netlist.txt``,
first lines of the slow corner). The view differs by at most 0.079 ns at slow,
0.039 ns at typical and 0.017 ns at fast::

    neman_corr Liberty view against the top's netlist and sign-off extraction (ns)
    Context: buffered inputs (sg13g2_buf_4), 10 fF outputs, no derate, no uncertainty
    
    corner group          port           clock     quantity              netlist  Liberty     diff
    slow   L1 samples     l1_i[0]        l1_clk    input setup             0.797    0.839   +0.041
    slow   L1 samples     l1_i[0]        l1_clk    input hold             -0.639   -0.676   -0.037
    slow   L1 samples     l1_valid       l1_clk    input setup             0.946    0.985   +0.039
    slow   L1 samples     l1_valid       l1_clk    input hold             -0.804   -0.838   -0.034
    slow   L5 samples     l5_q[3]        l5_clk    input setup             0.791    0.833   +0.042
    slow   L5 samples     l5_q[3]        l5_clk    input hold             -0.632   -0.670   -0.038
    slow   L5 samples     l5_valid       l5_clk    input setup             0.923    0.960   +0.037
    slow   L5 samples     l5_valid       l5_clk    input hold             -0.773   -0.804   -0.031
    slow   aiding         aid_data[0]    core_clk  input setup            -2.715   -2.703   +0.012
    slow   aiding         aid_data[0]    core_clk  input hold              2.870    2.854   -0.016
    slow   aiding         aid_valid      core_clk  input setup            -2.431   -2.419   +0.012
    slow   aiding         aid_valid      core_clk  input hold              2.657    2.641   -0.015
    slow   register port  reg_req        host_clk  input setup             1.354    1.417   +0.064
    slow   register port  reg_req        host_clk  input hold             -1.179   -1.239   -0.060
    slow   register port  reg_wdata[31]  host_clk  input setup             0.834    0.898   +0.064
    slow   register port  reg_wdata[31]  host_clk  input hold             -0.698   -0.758   -0.060

The release 1.0 views were written from neman_corr-9, whose database fails
sign-off's routing check (``runs/signoff_runs.rst``); its GDS passes LVS and
all but one rule of the main DRC deck. The release 1.1 views come from
neman_corr-10, which is signed off.

``make views-bad`` on the same views::

    views-bad: the constraints read-back failed on a misspelt port, as it must

neman_corr-11 and corr_channel-12
---------------------------------

``make views`` in the clone of commit 8076987, after its ``make signoff``, on
the databases of corr_channel-12 and neman_corr-11 and sign-off's extraction
of each (10 min 41 s). The partition's lines repeat those of corr_channel-11
apart from the seconds. At the top the ``shift`` setup is 1.817 ns (1.615 ns
on neman_corr-10; the change of path was not traced here), and the Liberty
view differs from the netlist by at most
0.080 ns at slow, 0.040 ns at typical and 0.017 ns at fast. Lines below are the
target's own.

Partition::

    DONE corr_channel abstract and netlists, 206007 of 248398 instances physical-only (10 s)
    DONE corr_channel Liberty at slow (22 s)
    DONE corr_channel Liberty at typ (18 s)
    DONE corr_channel Liberty at fast (21 s)
    DONE corr_channel func constraints, setup 0.116 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns (34 s)
    DONE corr_channel shift constraints, setup 15.004 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns (36 s)
    PASS corr_channel abstract and Liberty read back: 184 signal pins and supplies VSS, VDD in each, corners slow typ fast (0 s)
    PASS corr_channel.v links with 248398 instances, every loaded net annotated at slow (312 drivers without a load), typ (312 drivers without a load), fast (312 drivers without a load) (22 s)
    PASS corr_channel_logic.v links with 42391 instances (1 s)
    PASS corr_channel_func.sdc read on corr_channel.v, setup 0.116 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns as from the project SDC (29 s)
    PASS corr_channel_shift.sdc read on corr_channel.v, setup 15.004 ns, hold 0.073 ns, TNS 0.000 and 0.000 ns as from the project SDC (30 s)

Top::

    DONE neman_corr abstract and netlists, 639733 of 680038 instances physical-only (11 s)
    DONE neman_corr Liberty at slow (48 s)
    DONE neman_corr Liberty at typ (57 s)
    DONE neman_corr Liberty at fast (55 s)
    DONE neman_corr func constraints, setup 0.145 ns, hold 0.062 ns, TNS 0.000 and 0.000 ns (100 s)
    DONE neman_corr shift constraints, setup 1.817 ns, hold 0.062 ns, TNS 0.000 and 0.000 ns (28 s)
    PASS neman_corr abstract and Liberty read back: 249 signal pins and supplies VSS, VDD in each, corners slow typ fast (0 s)
    PASS neman_corr.v links with 680038 instances, every loaded net annotated at slow (570 drivers without a load), typ (570 drivers without a load), fast (570 drivers without a load) (23 s)
    PASS neman_corr_logic.v links with 40305 instances (0 s)
    PASS neman_corr_func.sdc read on neman_corr.v, setup 0.145 ns, hold 0.062 ns, TNS 0.000 and 0.000 ns as from the project SDC (30 s)
    PASS neman_corr_shift.sdc read on neman_corr.v, setup 1.817 ns, hold 0.062 ns, TNS 0.000 and 0.000 ns as from the project SDC (27 s)
    DONE neman_corr netlist figures at slow (13 s)
    DONE neman_corr Liberty against netlist at slow, largest difference 0.080 ns (0 s)
    DONE neman_corr netlist figures at typ (12 s)
    DONE neman_corr Liberty against netlist at typ, largest difference 0.040 ns (0 s)
    DONE neman_corr netlist figures at fast (12 s)
    DONE neman_corr Liberty against netlist at fast, largest difference 0.017 ns (0 s)

First lines of ``build/views/reports/neman_corr_liberty_against_netlist.txt``::

    neman_corr Liberty view against the top's netlist and sign-off extraction (ns)
    Context: buffered inputs (sg13g2_buf_4), 10 fF outputs, no derate, no uncertainty

    corner group          port           clock     quantity              netlist  Liberty     diff
    slow   L1 samples     l1_i[0]        l1_clk    input setup             0.923    0.964   +0.041
    slow   L1 samples     l1_i[0]        l1_clk    input hold             -0.777   -0.814   -0.037
    slow   L1 samples     l1_valid       l1_clk    input setup             0.958    0.998   +0.040
    slow   L1 samples     l1_valid       l1_clk    input hold             -0.817   -0.854   -0.037
    slow   L5 samples     l5_q[3]        l5_clk    input setup             0.897    0.935   +0.038
    slow   L5 samples     l5_q[3]        l5_clk    input hold             -0.746   -0.780   -0.034
    slow   L5 samples     l5_valid       l5_clk    input setup             0.930    0.963   +0.033
    slow   L5 samples     l5_valid       l5_clk    input hold             -0.782   -0.808   -0.027
    slow   aiding         aid_data[0]    core_clk  input setup            -2.537   -2.524   +0.013
    slow   aiding         aid_data[0]    core_clk  input hold              2.926    2.909   -0.016
    slow   aiding         aid_valid      core_clk  input setup            -1.892   -1.942   -0.050
    slow   aiding         aid_valid      core_clk  input hold              2.114    2.153   +0.040
    slow   register port  reg_req        host_clk  input setup             0.820    0.884   +0.063
    slow   register port  reg_req        host_clk  input hold             -0.680   -0.740   -0.060
    slow   register port  reg_wdata[31]  host_clk  input setup             0.867    0.931   +0.063
    slow   register port  reg_wdata[31]  host_clk  input hold             -0.733   -0.793   -0.060
    slow   register port  reg_ack        host_clk  clock to output, max    1.763    1.683   -0.080

``make views-bad`` on the same views::

    views-bad: the constraints read-back failed on a misspelt port, as it must

neman_corr-15 and corr_channel-14 (release 1.3)
-----------------------------------------------

``make views`` in the clone of commit 0546061, after its ``make signoff``, on
the databases of corr_channel-14 and neman_corr-15 and sign-off's extraction
of each (10 min 1 s). Each Liberty view was written in a session of its own,
one corner loaded, as before. The constraints read back give sign-off's
figures but one: the partition's setup reads +0.086 ns against sign-off's
+0.087 ns (the 1 ps was not traced). The top's Liberty view
differs from its netlist by at most 0.077 ns at slow, 0.038 ns at typical and
0.017 ns at fast. Lines below are the target's own.

Partition::

    DONE corr_channel abstract and netlists, 204299 of 247163 instances physical-only (6 s)
    DONE corr_channel Liberty at slow (16 s)
    DONE corr_channel Liberty at typ (16 s)
    DONE corr_channel Liberty at fast (17 s)
    DONE corr_channel func constraints, setup 0.086 ns, hold 0.075 ns, TNS 0.000 and 0.000 ns (29 s)
    DONE corr_channel shift constraints, setup 15.026 ns, hold 0.075 ns, TNS 0.000 and 0.000 ns (30 s)
    PASS corr_channel abstract and Liberty read back: 184 signal pins and supplies VSS, VDD in each, corners slow typ fast (0 s)
    PASS corr_channel.v links with 247163 instances, every loaded net annotated at slow (345 drivers without a load), typ (345 drivers without a load), fast (345 drivers without a load) (20 s)
    PASS corr_channel_logic.v links with 42864 instances (1 s)
    PASS corr_channel_func.sdc read on corr_channel.v, setup 0.086 ns, hold 0.075 ns, TNS 0.000 and 0.000 ns as from the project SDC (27 s)
    PASS corr_channel_shift.sdc read on corr_channel.v, setup 15.026 ns, hold 0.075 ns, TNS 0.000 and 0.000 ns as from the project SDC (27 s)

Top::

    DONE neman_corr abstract and netlists, 656195 of 693131 instances physical-only (13 s)
    DONE neman_corr Liberty at slow (51 s)
    DONE neman_corr Liberty at typ (48 s)
    DONE neman_corr Liberty at fast (49 s)
    DONE neman_corr func constraints, setup 0.372 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns (102 s)
    DONE neman_corr shift constraints, setup 1.216 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns (30 s)
    PASS neman_corr abstract and Liberty read back: 249 signal pins and supplies VSS, VDD in each, corners slow typ fast (0 s)
    PASS neman_corr.v links with 693131 instances, every loaded net annotated at slow (559 drivers without a load), typ (559 drivers without a load), fast (559 drivers without a load) (22 s)
    PASS neman_corr_logic.v links with 36936 instances (1 s)
    PASS neman_corr_func.sdc read on neman_corr.v, setup 0.372 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns as from the project SDC (28 s)
    PASS neman_corr_shift.sdc read on neman_corr.v, setup 1.216 ns, hold 0.111 ns, TNS 0.000 and 0.000 ns as from the project SDC (28 s)
    DONE neman_corr netlist figures at slow (11 s)
    DONE neman_corr Liberty against netlist at slow, largest difference 0.077 ns (0 s)
    DONE neman_corr netlist figures at typ (12 s)
    DONE neman_corr Liberty against netlist at typ, largest difference 0.038 ns (0 s)
    DONE neman_corr netlist figures at fast (13 s)
    DONE neman_corr Liberty against netlist at fast, largest difference 0.017 ns (0 s)

First lines of ``build/views/reports/neman_corr_liberty_against_netlist.txt``::

    neman_corr Liberty view against the top's netlist and sign-off extraction (ns)
    Context: buffered inputs (sg13g2_buf_4), 10 fF outputs, no derate, no uncertainty

    corner group          port           clock     quantity              netlist  Liberty     diff
    slow   L1 samples     l1_i[0]        l1_clk    input setup             0.789    0.831   +0.042
    slow   L1 samples     l1_i[0]        l1_clk    input hold             -0.634   -0.672   -0.038
    slow   L1 samples     l1_valid       l1_clk    input setup             0.950    0.992   +0.042
    slow   L1 samples     l1_valid       l1_clk    input hold             -0.813   -0.851   -0.038
    slow   L5 samples     l5_q[3]        l5_clk    input setup             0.807    0.845   +0.038
    slow   L5 samples     l5_q[3]        l5_clk    input hold             -0.649   -0.683   -0.034
    slow   L5 samples     l5_valid       l5_clk    input setup             0.935    0.975   +0.040
    slow   L5 samples     l5_valid       l5_clk    input hold             -0.794   -0.830   -0.036
    slow   aiding         aid_data[0]    core_clk  input setup            -2.266   -2.254   +0.012
    slow   aiding         aid_data[0]    core_clk  input hold              2.648    2.633   -0.016
    slow   aiding         aid_valid      core_clk  input setup            -2.439   -2.426   +0.013
    slow   aiding         aid_valid      core_clk  input hold              2.729    2.713   -0.016
    slow   register port  reg_req        host_clk  input setup             0.826    0.887   +0.061
    slow   register port  reg_req        host_clk  input hold             -0.691   -0.748   -0.057
    slow   register port  reg_wdata[31]  host_clk  input setup             0.804    0.865   +0.061
    slow   register port  reg_wdata[31]  host_clk  input hold             -0.666   -0.723   -0.057
    slow   register port  reg_ack        host_clk  clock to output, max    1.817    1.740   -0.077

``make views-bad`` on the same views::

    views-bad: the constraints read-back failed on a misspelt port, as it must
