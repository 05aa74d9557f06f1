# Neman-CORR

Neman-CORR is a four-channel, dual-band (GPS L1 C/A and L5) GNSS-R delay-Doppler
correlator for IHP SG13G2 at 115 MHz. Each channel follows one reflection: it
removes the carrier from both bands, correlates them against local code at
`LAGS` lags and turns eight 0.25 ms partial sums per lag into eight Doppler bins
every 2 ms. The top level squares and sums the bins into delay-Doppler maps in
eight 512x32 SRAMs, finds each band's leading edge, steers the channels' code
NCOs and streams the maps to the payload processor. The channel partition
`corr_channel` (two 256x32 SRAMs) is hardened once and placed four times under
the flat top `neman_corr`.

![neman_corr routed](runs/neman_corr_routed.png)

The picture is the routed top (run `neman_corr-15`): the L-shaped outline with
the front end's notch in the northeast, the four partitions in the two arms and
the map SRAMs in facing rows in the southwest, with the top logic between them
and up the bend column.

## Status

Release 1.3 is commit `0546061`, with corr_channel-14 and neman_corr-15. One
`make signoff` from a clean checkout with an empty build folder rebuilt both
levels there (3 h 25 min) and both gave SIGNOFF PASS (28 and 29 checks, the
record of each renewed unchanged); `signoff run --release` then passed at both
levels on the same layout (29 and 30 checks), and `make views` and the
stricter antenna deck ran on it (`runs/signoff_runs.rst`). `make signoff`
itself ended failed, on one own check: `check-clock` misses the partition's
planned spread over flops and clock gates (1.542 ns against 0.35 ns), an open
target of the power-recovery job below, listed in `signoff/pending` with the
partition's insertion. Every other own check passed, and every bad-input run
failed as it must. The figures below are release 1.3's unless a row names
another run.

Release 1.3 holds two jobs since release 1.2 (`ecbaadb`, corr_channel-13 and
neman_corr-12):

- Power recovery: a planned partition clock tree, a top tree balanced to it,
  and activity gating of the maps and estimator regions (below).
- Design repairs (`runs/design_repairs.rst`): the top passes `LAGS` to its
  units, steps that the delay loop armed are dropped when their channel is
  released, the map stream carries no old word after a core reset, no crossing
  is cleared by the other domain's reset, and the top's grid and supply pins
  end on TopMetal1, with sign-off's static drop fed where the SoC's TopMetal2
  grid joins them.

The release in figures:

- corr_channel-14: setup +0.087 ns, hold +0.075 ns, 42,921 placed cells,
  17.321 mW over the named power window, 0.073% static drop; DRC with the
  kit's extra rules and LVS clean.
- neman_corr-15: setup +0.372 ns, hold +0.111 ns, 16 exceptions (bounds and
  hold cuts at the crossings and reset ports, and four case analyses) with
  13,522 excepted endpoints, 0.305% static drop fed at the SoC's
  710 crossings a net, 84.94 mW (108.37 mW recorded for release 1.2); main
  DRC deck and LVS clean.
- The top's clock (`make check-clock`, `make trunk-report`): insertion
  4.185 ns, block skew 0.552 ns, the six gates' clock pins within 0 ps, 95
  balancing cells on the clock (padding and fanout splits, 3,250 in release
  1.2) and no antenna diode on a clock net.
- Flat timing: setup +0.372 ns, hold +0.075 ns (fast), both modes. Idle
  power: 11.271 mW, 9.5% of the workload's 118.824 mW.
- Hand-off views (`make views`, `runs/views.rst`): each level's abstract,
  netlists, one Liberty view a corner written in a session of its own, and
  constraints, all read back; the top's Liberty view is within 0.077 ns of
  its netlist.
- The stricter antenna deck flags one flop's input at a ratio of 201.4, under
  the 220 that may stand (`runs/antenna_strict.rst`).
- The function checks (`make ci-top-function`: lock, design, 18 bench items,
  coverage, mutants) and `make ci-rtl-checks` pass, and `.ci/run` passed in a
  fresh clone of `939ece0` (the release's sources with its run record) with
  an empty home folder, in 16 min 23 s.

The open items are listed in `signoff/pending`.

### Power recovery after release 1.2

Release 1.2's figures are the "before" column of a power-recovery job that
keeps the function at the ports, the outline and every limit. It is judged on
the idle-power check's basis (its tool, corner and the `workload` and `idle`
runs), which `make power-breakdown` splits by group and region
(`runs/power_breakdown.rst`). On release 1.2 the workload takes 145.240 mW of
standard-cell power; the partitions' own clock trees are the largest item
(49.25 mW), then the flops' clock pins (35.85 mW), the top's clock padding
(12.40 mW) and the maps and estimator regions, which were clocked through the
whole workload (29.05 mW).

Three changes are in, each on its own commits:

- A planned partition clock tree (`flow/corr_channel/spine.tcl`,
  `runs/partition_tree.rst`): a placed spine of buffers from the `clk` pin
  with taps every 192 um, the tree builder below the taps only.
- A top tree balanced to it (`flow/neman_corr/balance.tcl`): early branches
  are padded once where they leave the tree, and the antenna repair leaves
  clock nets alone (`flow/common/clock_antenna.tcl`). The trunk report and
  `make check-clock` now read block skew by one method.
- Activity gating (an RTL change whose reason is the breakdown): the maps and
  estimator gates open for work, each on its own enable register, with a
  one-cycle hold and qualified readies (`doc/spec.rst`, "Clock gating"). In
  the top bench's `workload` run they pass 23.1% and 8.3% of the core edges,
  against 96.1% before. The locked benches, coverage and mutants pass on it,
  and `make check-gating` runs each case of review rows PR-1 to PR-3 and a
  bad input.

Where the job stands (release 1.2 against release 1.3; the final-layout
figures of neman_corr-15 include the design repairs):

| figure | release 1.2 | release 1.3 | run | target | state |
|---|---|---|---|---|---|
| workload standard-cell power, idle-power check's basis | 145.240 mW | 118.824 mW | neman_corr-15 | at most 130.5 mW | met |
| idle against workload | 9.7% (14.075 mW) | 9.5% (11.271 mW) | neman_corr-15 | at most 18% | met |
| partition tree from `clk`, slow | 1.945 to 2.319 ns | 1.462 to 1.785 ns | corr_channel-14, `checks/clock_report.tcl` | at most 1.3 ns | missed |
| spread over a partition's flops | 0.374 ns | 0.323 ns | as above | at most 0.35 ns | met |
| spread over its flops and clock gates | 1.488 ns | 1.542 ns (gates 0.243 to 1.234 ns) | as above | at most 0.35 ns | missed |
| SRAM lead over the flops | -0.138 ns | 0.004 and 0.028 ns | as above | at most 0.4 ns | met |
| top balancing cells on the clock | 3,250 | 95 (padding and fanout splits) | neman_corr-15 | at most 1,000 | met |
| antenna diodes on clock nets | 2 | 0 | neman_corr-15, `make trunk-report` | 0 | met |
| insertion, block skew, gate spread | 4.682 ns, 0.688 ns, 1 ps | 4.185 ns, 0.552 ns, 0 ps | neman_corr-15, `make check-clock` | 5.1 ns, 0.75 ns, 150 ps | met |
| sign-off's power figure, top | 108.37 mW | 84.94 mW | neman_corr-15 | recorded | recorded in `runs/signoff.csv` |
| sign-off, partition | PASS | PASS (28 checks; 29 at `--release`) | corr_channel-14 | PASS | met |
| sign-off, top | PASS | PASS (29 checks; 30 at `--release`) | neman_corr-15 | PASS | met |

The partition's insertion and the spread over its flops and clock gates are
missed after one routed arrangement of the planned tree; the lag banks' two
gates each drive 1,152 flops (`runs/partition_tree.rst`). Both stay open in
`signoff/pending`, and `make signoff` fails on the second through
`check-clock`.

The top's DRC runs the kit's main rules only, as sign-off does above 10,000
cells. Figures of corr_channel-14 and neman_corr-15 come from release 1.3's
`make signoff` and the runs beside it (`runs/signoff_runs.rst`); rows that
name other runs have not been taken again.

| target | limit | measured | run | state |
|---|---|---|---|---|
| clock, channel | 115 MHz (8.695 ns) | setup +0.087 ns, hold +0.075 ns, both modes and all corners | corr_channel-14 | met |
| clock, top | 8.695 ns | setup +0.372 ns (func, slow), hold +0.111 ns (fast), shift setup +1.216 ns (flat timing) | neman_corr-15 | met |
| routing and DRC, top | kit decks, no waiver | no marker of the router's checker, main deck clean | neman_corr-15 | met |
| DRC, LVS, channel | kit decks, no waiver | clean, the kit's extra rules included | corr_channel-14 | met |
| LVS, top | no waiver | clean | neman_corr-15 | met |
| electrical, top | Liberty limits | no slew, capacitance or fanout miss | neman_corr-15 | met |
| timing exceptions | only at clock-domain crossings | 12 bounds and hold cuts at the crossings and reset ports, and 4 case analyses setting the modes (16 as sign-off counts them), 13,522 excepted endpoints | neman_corr-15 | met |
| partition boundary | the partition's port context | 732 of 732 pins within it | neman_corr-15 | met |
| flat timing | no negative slack, every corner and mode | worst setup +0.372 ns, worst hold +0.075 ns (fast) | neman_corr-15 with corr_channel-14 | met |
| insertion | at most 5.1 ns | 4.185 ns | neman_corr-15 | met |
| skew, block and partition | 0.8 ns, 0.5 ns | 0.552 ns, 0.351 ns | neman_corr-15, corr_channel-14 | met |
| regional gate spread | 150 ps | 0 ps (0.877 ns at all six) | neman_corr-15 | met |
| idle power | at most 18% of the workload's | 9.5% (11.3 of 118.8 mW) | neman_corr-15 | met |
| scan chains | 4 per partition, 4 + 3 at the top | 23 chains, 26,527 flops shifted; path proof passes | neman_corr-15 | met |
| placed cells | about 83,500 in the requirements, about 210,000 in the corrected plan | 4 x 42,921 + 37,811 = 209,495 at the minimum `LAGS` of 24 | corr_channel-14, neman_corr-15 | met (corrected plan) |
| partition utilisation | 52% | 52.46% | corr_channel-14 | met |
| partition outline | about 1.25 x 0.86 mm | 1.547 x 1.058 mm (1,636,879 um2, goal at most 1,637,000) | corr_channel-14 | grown, goal met |
| outline side S | about 2.92 mm | 3.595 mm | neman_corr-15 | grown |
| sample latency | equal, at most 6 cycles | 4 cycles in every channel and band | RTL | met |
| IR drop | 1.0% partition, 2.0% top | 0.073% partition (whole TopMetal1 straps ideal), 0.305% top (fed at the SoC's 710 TopVia2 crossings a net) | corr_channel-14, neman_corr-15 | met |
| sample rate, workload | at least 57.25 MS/s | 57.288 MS/s | `neman_corr_tb +test=workload` | met |
| antennas across the partition edge | ratio up to 220 may stand in the stricter deck | worst 201.4 (a flop's input; no SRAM input flagged) | neman_corr-15 | met |
| benches, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass at both levels: top 27 and 18, channel 27 and 19 (survivors in `doc/verification.rst`) | signoff | met |

The requirements' estimate of about 83,500 placed cells cannot be reached with
this datapath. Each channel holds 96 accumulators of 24 bits, and without a
full-adder cell in the library each one maps to 160 cells plus its 24 flops, so
the lag banks alone are 18,270 cells a channel at `LAGS` = 24. The corrected
size is derived unit by unit in `doc/floorplan.rst` (176,661 synthesised cells
against the plan's 83,500). `LAGS` is therefore at its lowest accepted value,
which is the value nearest the estimate. The plan now carries the corrected
size of about 210,000 placed cells, which the measured count meets.

Release 1.1 (commit `2bd8b6d`, corr_channel-11 and neman_corr-10, signed off
at `signoff run --release`) held one exception outside a clock-domain
crossing, which the specification does not allow: in `shift` the 65 aiding
inputs carried a bound and a hold cut in place of port timing. Since `6089102`
the aiding pin register is blocked by `scan_en`, so those inputs reach no flop
in `shift` and carry the shift budget of every other input
(`doc/constraints.rst`, "Exceptions").

Known weaknesses, not yet acted on:
- The antenna repair names new diodes on from the number it finds in the
  database, and a diode taken off a clock net leaves a gap that made it reuse
  a name and crash in neman_corr-15's repair round. Only the top's repair round
  numbers them again first (`flow/neman_corr/eco_clock.tcl`); the route stage
  would meet the same crash if the global-route stage took a diode off a clock
  net.
- The partitions' TopMetal1 straps are fed from the top's straps at their ends,
  `u_ch0`, `u_ch2` and `u_ch3` from one end only, and each VDD join crosses
  0.41 um of the abstract's TopMetal1 obstruction where the partition has no
  metal (`doc/floorplan.rst`, "Power grid"). The partition's own drop figure
  holds its whole straps at the ideal supply.
- Top synthesis warns four times that the partition's black box has no `LAGS`
  parameter; the netlist does not change.
- Synthesis merged the per-channel copies of the broadcast register (c1) in
  `sample_bcast`, since they load the same values, so one register drives all
  four partitions' sample inputs where the plan has one copy beside each
  partition. Timing and the boundary check pass, with the repair round's
  buffers on those nets.
- The stricter antenna deck finds one flop's input between 200 and 220 on
  neman_corr-15 (201.4, `u_regs/acc_wdata[31]`), under the 220 that may stand
  (`runs/antenna_strict.rst`); no diode was added for it.
- The trunk report and `make check-clock` time the partitions' trees in
  one way (block skew 0.552 ns on neman_corr-15 in both). `make check-clock`
  holds the partition to the planned 0.35 ns over flops and clock gates,
  which both the stock tree (1.488 ns) and the planned tree (1.542 ns)
  miss, since the lag banks' gates drive 1,152 flops each and so sit high in
  the tree. Cloning those gates was not tried.
- The planned partition tree saves 0.3 mW by itself (`runs/power_breakdown.rst`)
  and misses its insertion budget by 0.49 ns (1.785 ns).
- The gating's wake term for `aid_in` does nothing in this RTL, since
  `aid_in` writes channels over `ctl_` and never hands a word to
  `delay_loop`. It stays, as the plan asks, and keeps the estimator clocked
  for a few cycles a word. Three hand mutants of the gating survive both the
  locked benches and `make check-gating` (`doc/verification.rst`).
- The repair round's own figures have not always matched sign-off's. On
  neman_corr-15 its routed, extracted figures (+0.370 and +0.111 ns) lie
  within 2 ps of sign-off's. On neman_corr-11 its second round read
  +0.102 ns of setup and +0.018 ns of hold after routing, against sign-off's
  +0.145 and +0.062 ns, and on neman_corr-8 it had read +0.111 ns of setup
  before routing its new cells, where sign-off then found -0.064 ns.
- Nine mutants survive the benches (four in the channel, five at the top),
  none of them reachable by a short legal test as far as the RTL was read;
  each is listed with its reason in `doc/verification.rst`. Two of them are
  long counters that show only after 2^24 samples.
- The top's hold margin is +0.111 ns in sign-off and +0.075 ns in the flat
  timing check, at the fast corner (neman_corr-15); the path of the flat
  figure was not traced here.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers and package, `channel/` the partition, `top/` the top level |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact Python model, its tests and the generator of the channel bench's vectors |
| `tests/cases/` | vectors the model generates for the channel bench |
| `constraints/` | SDC by level, with the scan ports in a file of their own |
| `flow/` | Tcl flow library (`common/`), one folder per level, synthesis script, floorplan check |
| `checks/` | the project's own sign-off scripts, each with a make fragment |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, floorplan and clocking, design review, verification plan |
| `runs/` | run tables, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA and Yosys (with
`read_slang`), KLayout, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`,
Verilator, Icarus Verilog, GNU make and Python 3 with pytest (installed by
`.ci/run`).

## Building and testing

The test command is `make ci`. It runs the model tests, the function checks of
`signoff` at both levels (lock, design, bench, coverage, mutants), the
four-state reset, sample latency, gating and 32-lag checks with their runs on
bad inputs, the channel flow through placement with its floorplan check and that check's run
on a bad configuration, and `signoff run --early` on the placed channel and on
the synthesised top.

| target | what it does |
|---|---|
| `make channel-final` | the channel from RTL to GDS (`channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-eco` stop earlier) |
| `make channel-views` | the partition's abstract, Liberty views (one session a corner) and GDS for the top |
| `make top-final` | the top from RTL and the channel's views to GDS (`top-route`, `top-eco` and the like stop earlier) |
| `make signoff` | both levels to GDS, `signoff run` at each level, then every own check and its bad-input run |
| `make check-NAME` | one own check: `four-state`, `sample-latency`, `scan-shift`, `scan-paths`, `clock`, `utilisation`, `channel-widths`, `partition-placement`, `partition-boundary`, `idle-power`, `flat-timing`, `gating`, `lags` |
| `make power-breakdown` | standard-cell power of the `workload` and `idle` runs by group and region, on the idle-power check's activity (run that check first) |
| `make top-sources` | sign-off's supply feed points (`signoff/neman_corr.sources.toml`) from the top's floorplan; `make signoff` renews them |
| `make trunk-report` | the core_clk trunk at slow and fast: gate pins, enable slack in both modes, each region's leaves |
| `make views` | hand-off views of both levels from the signed-off databases, each read back (`handoff.mk`) |
| `make ci` | the checks above |

Stages redo when the content of their inputs changes. `build/` holds every
result and is not committed. The `eco` stage of each level repairs the routed
database from its extraction and routes it again (`flow/common/eco.tcl`); the
top runs a second round of the same script on its routed result
(`ECO_ROUNDS = 2`). `make signoff` runs the partition's
sign-off beside the top's flow; from an empty build folder it took
3 h 25 min for release 1.3 and 3 h 54 to 3 h 59 min for earlier layouts, on
15 cores (`runs/signoff_runs.rst`).

## RTL freeze

The RTL was frozen at commit `c7a9a98`. Every run from then to release 1.1
(corr_channel-7 to -11, neman_corr-5 to -10) is built from it. Since then an
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. The changes since then:

| commits | change | reason |
|---|---|---|
| `6089102` | the aiding pin register is blocked by `scan_en` (`rtl/top/aid_in.sv`) | sign-off's exceptions record showed the aiding inputs' bound in `shift`, an exception outside a crossing |
| `d90e05d`, `59a2ed3` | the maps and estimator gates open for work, each with its own enable register | the power breakdown of release 1.2 (`runs/power_breakdown.rst`) |
| `0e510a2` | the top passes `LAGS` to its units | a 32-lag top sent 24-lag maps |
| `f308ac8` | steps that the delay loop armed are freed when their channel is released | a step armed before a release applied to the next assignment |
| `d4c3c50` | the map FIFO's read side stops as soon as it sees the core reset | a core reset put an old word on the map stream |
| `196b2ed`, `b33dad9`, `7a181c1` | no reset on the register command or the sample FIFO storage, and the drop count masked while its band restarts | a reset cleared data that the other clock domain was still reading |

The last four are described with their tests in `runs/design_repairs.rst`.
