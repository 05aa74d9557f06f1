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

The picture is the routed top (run `neman_corr-7`): the L-shaped outline with
the front end's notch in the northeast, the four partitions in the two arms and
the map SRAMs in facing rows in the southwest, with the top logic between them
and up the bend column.

## Status

The partition is **signed off**: `signoff run signoff/corr_channel.toml` on
run `corr_channel-8` ends in SIGNOFF PASS (28 checks, DRC with the kit's extra
rules and LVS among them). The top is **not signed off**. On run `neman_corr-7`
it passes 28 checks, DRC (main rules), LVS, crossings, clocks and levels among
them, and fails slack by one hold endpoint (-0.012 ns) and electrical on three
pins. Figures come from those runs, built from commit `a1f0934` with the
flow's repair round as changed in the commit that records them
(`runs/runs.csv`, `runs/signoff.csv`, `runs/eco_closure.rst`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| clock, channel | 115 MHz (8.695 ns) | setup +0.038 ns, hold +0.060 ns, both modes and all corners | corr_channel-8 | met |
| clock, top | 8.695 ns | setup +0.390 ns; hold -0.012 ns at one endpoint (fast, both modes) | neman_corr-7 | open |
| electrical, top | Liberty limits | 2 slew pins (2.637 ns), 1 SRAM pin at 65.1 fF | neman_corr-7 | open |
| timing at placement | within 5% (-0.43 ns) | channel +0.086 ns, top -0.054 ns | corr_channel-4, neman_corr-3 | met |
| placed cells | about 83,500 | 4 x 42,587 + 39,146 = 209,494 at the minimum `LAGS` of 24 | corr_channel-8, neman_corr-7 | missed |
| partition utilisation | 52% | 51.68% | corr_channel-8 | met |
| partition outline | about 1.25 x 0.86 mm | 1.547 x 1.058 mm | corr_channel-8 | grown |
| outline side S | about 2.92 mm | 3.595 mm | neman_corr-7 | grown |
| channels between partitions | at most 40 um | 37.8 um | neman_corr-7 | met |
| flat timing | no negative slack, every corner and mode | 4 of 6 sessions pass; hold -0.012 ns at fast in func and shift | neman_corr-7 | open |
| insertion | at most 5.1 ns | 4.643 ns | neman_corr-7 | met |
| skew, block and partition | 0.8 ns, 0.5 ns | 0.816 ns (0.708 on neman_corr-6), 0.413 ns | neman_corr-7 | open, met |
| regional gate spread | 150 ps | 1 ps | neman_corr-7 | met |
| idle power | at most 18% of the workload's | 8.3% | neman_corr-5 (not rerun) | met |
| sample latency | equal, at most 6 cycles | 4 cycles in every channel and band | RTL | met |
| IR drop | 1.0% partition, 2.0% top | 0.101% partition, 0.154% top | both | met |
| DRC, LVS | kit decks, no waiver | clean at both levels; top without the extra rules | both | met |
| sample rate, workload | at least 57.25 MS/s | 57.288 MS/s | `neman_corr_tb +test=workload` | met |
| benches, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | pass at both levels: top 98.3% lines, 27 of 30 | signoff | met |
| scan chains | 4 per partition, 4 + 3 at the top | 23 chains; shift simulation passes (neman_corr-6), path proof passes | own checks | met |

The placed-cell target cannot be reached with this datapath. Each channel
holds 96 accumulators of 24 bits, and without a full-adder cell in the library
each one maps to about 150 cells plus its flops, so the lag banks alone are
about 17,000 cells at `LAGS` = 24. `LAGS` is therefore at its lowest accepted
value, which is the value nearest the target.

What is open stands in `signoff/pending`, one row each with its figure: the
top's one hold endpoint and three electrical pins, the block skew of 0.816 ns,
flat timing's matching hold miss and the placed-cell count. The top's DRC ran
the kit's main rules only, as a release does above 10,000 cells.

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
four-state reset and sample latency checks with their runs on bad inputs, the
channel flow through placement with its floorplan check and that check's run
on a bad configuration, and `signoff run --early` on the placed channel and on
the synthesised top.

| target | what it does |
|---|---|
| `make channel-final` | the channel from RTL to GDS (`channel-place`, `channel-cts`, `channel-grt`, `channel-route`, `channel-eco` stop earlier) |
| `make channel-views` | the partition's abstract, Liberty views (one session a corner) and GDS for the top |
| `make top-final` | the top from RTL and the channel's views to GDS (`top-route`, `top-eco` and the like stop earlier) |
| `make signoff` | both levels to GDS, `signoff run` at each level, then every own check and its bad-input run |
| `make check-NAME` | one own check: `four-state`, `sample-latency`, `scan-shift`, `scan-paths`, `clock`, `utilisation`, `channel-widths`, `partition-placement`, `idle-power`, `flat-timing` |
| `make ci` | the checks above |

Stages redo when the content of their inputs changes. `build/` holds every
result and is not committed. The `eco` stage of each level repairs the routed
database from its extraction and routes it again (`flow/common/eco.tcl`).

## RTL freeze

The RTL is frozen at commit `c7a9a98`, the last change to `rtl/`. Every run
since then (corr_channel-7 and -8, neman_corr-5 to -7) is built from it. From
here on an RTL change needs a reason from a report, a review or a failing test,
and the commit that makes it names that reason.
