# Marazion-CBA

Marazion-CBA is the frame acquisition and channel-bonding engine of a
four-carrier DVB-S2X demodulator, built in IHP SG13G2 for a 100 MHz main
clock. Each of four lane partitions (`cba_lane`) finds and tracks the PL
frames of one carrier, forwards their symbols to the shared decoder and
queues the decoded base-band frames. The top (`cba_top`, own logic
`cba_hub`) merges the frames of up to three bonded carriers in input stream
counter order, reassembles the transport packets and sends them on one
64-bit stream. Configuration runs over a register ring on its own 25 MHz
clock.

![Routed top](runs/top-routed.png)

The picture shows the routed top: the L-shaped die with the empty decoder
notch at the northeast, the four lanes in their slots, the hub's cells as
density shading with its two SRAMs on the south edge, and the H-tree in red,
from the clock pin on the south edge up the trunk to the branch point in the
band and out along five legs to the lanes' clock pins and the hub's root.
A picture of the routed lane is in `runs/lane-routed.png`.

## Status

**Release 1.0** is the design of commit 3631327 (record `runs/release-1.0.rst`).
The RTL since then carries one hub fix: the last counter is void once the
cycles since the group's last take reach the present `MERGE_GAP`, so a write
of `MERGE_GAP` acts on a gap already running (commit a96f7a1). The lane does
not change. The top was laid out again for the fix. Its main route runs in a
session after the H-tree's own, so that the tracks beside the tree are
blocked while the other nets route (commit 3158809). Its clock window starts
at the lanes' earliest sink, late leaf buffers move back toward their
drivers, and a last balance round follows the clock stage (commit 2b08daf).
Record: "MERGE_GAP during a running gap".

At this commit:

- `cba_lane`: **SIGNOFF PASS**, 30 groups (`signoff run
  signoff/cba_lane.toml -j 6`, `build/signoff/lane`), on the lane rebuilt
  from its RTL; every figure as in release 1.0.
- `cba_top`: **SIGNOFF PASS**, 30 passed (`make signoff-top THREADS=12`,
  that is `signoff run signoff/cba_top.toml --record`, `build/signoff/top`,
  2,985 s), on the top laid out with `make top THREADS=14`.
- Flat run (`make own-checks`, `build/checks/flat`): **FLAT TIMING PASS**,
  every item; skew through the hierarchy 0.581 ns at slow against 0.6 ns.
  The other own checks and `make scan-sim` pass. `signoff/pending` is empty.

So the design at this commit is signed off by `signoff` at both levels and
meets the specification's timing targets in the project's own flat run. `make
handoff` was run on these results (`build/handoff`). It is not a release:
release 1.0 stays the last one, and no release record was made for this
commit.

Figures at this commit (lane: the rebuilt lane's sign-off run; top: the run
above; flat run and own checks on those two runs' netlists and parasitics):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner with OCV | 100 MHz, setup and hold met | lane: setup +0.131 ns, hold +0.034 ns (fast); top: setup +0.221 ns, hold +0.050 ns (fast) | sign-off runs |
| Flow against sign-off | within a few tens of ps | top: flow setup +0.221 ns and fast hold +0.050 ns (`9_balance_routed`) against +0.221 ns and +0.050 ns at sign-off | flow reports, top sign-off run |
| Ring clock | 25 MHz, asynchronous | met; every crossing passes `crossings` at both levels | sign-off runs |
| Modes | func and shift | both timed at both levels and all three corners | sign-off runs |
| Insertion delay | at most 5.1 ns | 2.701 ns slow, 1.292 ns fast | flat run |
| Partition taps | spread at most 100 ps | 59 ps slow, 32 ps fast; H-tree report 57 ps slow | flat run, H-tree report |
| Skew through the hierarchy | at most 0.6 ns | 0.581 ns slow (both modes); 0.343 ns fast | flat run |
| Top-to-lane and lane-to-lane hold | met at slow and fast | met in both modes; worst +0.127 ns (`u_lane3` to the hub's ring node, fast) | flat run |
| Setup and hold through the hierarchy | met | setup +0.221 ns slow (the hub's descriptor SRAM address); die inputs into `u_lane3` +1.753 ns; hold +0.197 ns slow, +0.034 ns fast | flat run |
| Lane port budgets in all four placements | met | met; worst input setup `dsc_ready` +0.202 ns, input hold +0.128 ns, output setup +2.012 ns, output hold +0.087 ns | flat run |
| Hold buffers | under 8% of cell area | lane 1.72%, top 5.90% | make check-hold |
| Lane starting utilization | 52% | 51.80% after global placement | make check-util |
| Die area (goals) | lane at most 1,660,000 um2, top at most 12,700,000 um2 | lane 1,636,117 um2, top 12,530,257 um2 | sign-off runs |
| Static IR drop | 1.5% per level | lane 0.07%; top 0.28% (3.42 mV) | sign-off runs |
| Power | reported | lane 32.25 mW; top 167.22 mW | sign-off runs |
| Scan | 3 chains on clk, 1 on ring_clk per instance | shift simulation passes on all 20 chains of the final netlists | make scan-sim |
| Unknown outputs after reset | none | 19 control outputs known in all 428 samples | make xcheck |
| Throughput | out_words_per_kcycle 1,000 | 1,000 | bench run test=workload (top sign-off run) |
| Coverage | 90% of lines and branches | 100% of the lines and branches left after the listed exclusions | sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 of 30 and 18 of 20; top 90% of all and 100% of control | sign-off runs |
| Lane size | 16,000 cells (estimate) | 25,963 cells at synthesis | lane sign-off run |
| Top's own logic (`cba_hub`) | 14,000 cells (estimate) | 26,058 cells at synthesis as sign-off counts them (25,947 in release 1.0) | top sign-off run |
| Whole block as placed | about 78,000 cells | 169,226 standard cells and 10 SRAMs: 32,482 in each lane and 39,298 in the top, fill, decap and antenna diodes not counted | make check-hold (final databases) |

Figures on the lanes inside the top rest on the lane's abstract and Liberty
views, and the SRAMs are timed by the kit's Liberty models; both are
estimates in that sense.

### H-tree and flat reports

- `build/cba_top/reports/htree_taps_final.txt` (made by `make top`): tap
  arrivals (latest late and earliest early at each tap, slow and fast, with
  OCV). The script is `flow/top/htree.tcl`, the report `flow/top/taps.tcl`.
  Excerpts at this commit are in record "MERGE_GAP during a running gap";
  release 1.0's are in `runs/release-1.0.rst`, section "H-tree report".
- `build/checks/flat/summary.txt` (made by `make own-checks`): hold on every
  top-to-lane, lane-to-top and lane-to-lane group, skew, taps and the lane
  budgets. Figures at this commit are in the same record; release 1.0's in
  `runs/release-1.0.rst`, section "Flat run".

### Closed

On the way to release 1.0, in the order closed (records "Closure pass",
"Lane clock ECO trial" and "Release 1.0"):

- tap spread, by routing the H-tree first and alone;
- top setup, by running the ECO stage in rounds on its own extracted results;
- the top's last router short and typical-corner clock slew, by a clock ECO
  stage after the rounds;
- skew through the hierarchy, 0.924 -> 0.558 ns, by the lane's clock ECO
  stage (the lane's clk spread 0.475 -> 0.247 ns) and the hub's balance
  against the lanes' window in the top's clock ECO stage;
- the top Liberty's clock tree paths, which now include the lanes' own trees
  (`make handoff`).

For the `MERGE_GAP` fix (record "MERGE_GAP during a running gap"):

- signal nets routed beside the H-tree's tap nets, which moved taps by up to
  45 ps through coupling, by blocking the tracks beside the tree in the main
  route and in every ECO round; the tap nets of the four lanes now couple
  0.0 fF;
- skew through the hierarchy, 0.638 -> 0.581 ns, by a clock window that
  starts at the lanes' earliest sink, leaf buffers of the hub's west
  registers moved back toward their drivers, and a last balance round.

Every row of the review table (`doc/design_review.rst`) names a check that
passes on the release 1.0 design (record "Release 1.0", section "Review
checks on the release design"); row R15 also names the runs of the fix.

### Open

`signoff/pending` is empty.

- Release 1.0's flat setup slack was +0.014 ns on the die input `sym3_q[6]`
  into `u_lane3`, on a wire of about 3.1 mm from the west edge (record
  "Release 1.0", section "Setup through the hierarchy"). At this commit the
  same group reads +1.753 ns at slow; the wire was not measured again.
- A repeater ECO for those nets was written for the top of release 1.0 and
  never passed its stage (records "Repeater ECO: rebuild and first trials"
  and "Repeater ECO on the released top"). Its scripts stay in `eco/`, with
  notes in `eco/README.rst`, outside the build and CI; they run at commit
  6fd2d2a, where `make eco` and `make signoff` include them.
- `make antenna-strict`, a stricter copy of the kit's antenna deck, fails.
  On release 1.0's GDS files it found 2 nets inside the lane
  (`link_next_in[22]` and an input of a clock gate in `u_plsdec`) at a
  cumulative ratio of 201.47 and 201.00 against 200, and none of the top's
  own (record "Release 1.0", section "Antenna probe with a stricter deck").
  On this commit's top GDS (`make antenna-strict ANTENNA_LEVELS=cba_top`,
  after `make handoff`) it found 11 gates (22 gate polygons): the lane's
  201.00 gate; a gate at 201.47 at the same place in each of the four lane
  slots; and 6 gates of the top's own, worst 207.05 at (1552.6, 118.5) um,
  then 203.09, 201.90, 200.58, 200.56 and 200.02 (record "MERGE_GAP during
  a running gap", last section). The top's six lie in two input pins of the
  descriptor SRAM, two hold buffers of `u_desc` and two fanout buffers. The
  kit's deck and sign-off's antenna group pass. No fix was made.
- Skew through the hierarchy passes with 19 ps to spare (0.581 ns). The
  latest sinks are the hub's west registers and one packer word's gate at
  2.70 ns, and the window's margin is 0.03 ns. The H-tree report, which
  times the lanes by their view, reads 0.595 ns at slow. A shorter west
  branch of the hub's register tree at the H-tree stage was sized on a
  scratch trial only (at the placement estimate) and not made.
- The ECO's tap check allows 10 ps a tap (was 2 ps), because rerouted nets
  beside a tap net change its coupling; the tree's nets have no shield, only
  the blocked tracks beside them.
- The main route's last pass leaves router markers between signal wires and
  the tree's blockages, which it then removes (one place on this top). The
  flow does not count them; sign-off's drc and routing groups pass.
- The bench's simulation margin against its 40 s setting: 29 to 33 s under
  load (record "Top testbench run time").
- The locked `cells` limits (32,000 for the lane and 28,000 for the top) are
  twice the specification's estimates of 16,000 and 14,000; no check fails on
  them, so no pending row was written.

## RTL freeze

The RTL is frozen from commit edaf14a, the ring node's fix for the main-reset
race that the bench's reset_main sweep found. A later RTL change needs a
reason from a run report, a review finding or a failing test, named in its
commit message and in the run record that asked for it.

Three changes followed, each with its reason in its commit and record:
`cba_frx` takes the link's counter a cycle later from the descriptor port
register (c5b185b; the lane's setup and `dsc_ready` budget misses, record
"Closure pass"), `cba_obuf` holds each half of `ts_keep` in one register
(7b608a7; the top's rtl check, record "rtl check"), and `cba_merge` compares
the cycles since the group's last take with the present `MERGE_GAP`
(a96f7a1; a failing case at the top, record "MERGE_GAP during a running
gap").

## Documents

- `doc/interface.rst`: the interface specification (ports, registers,
  behaviour, requests that meet).
- `doc/plan.rst`: floorplan, clocking, power and the sizes behind them.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: integration notes for the chip (views, pins, power,
  clocks, resets, scan, open items).
- `doc/protocol.rst`: the bonding protocol and its Murphi models.
- `doc/refmodel.rst`: the Python reference model and the vector cases.
- `tb/README.rst`: the test plan.
- `runs/`: the run table and the records of the runs that decided something.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (GDS streaming and pictures), Python 3 with
NumPy, and `rumur` (Debian package) for `make model`. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the OpenROAD flow platform from `$FLOW_HOME`; no
kit file is copied into the repository.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test; `signoff` on the bench with
coverage and mutants at the top and on the bench at the lane; the lane flow
through detailed placement with its floorplan and scan check; the top's
synthesis; `signoff run --early` at both levels; and the frame table check.

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff` on the
lane beside the top's build and then on the top, and runs the project's own
checks and the scan shift simulation. It takes hours and runs outside CI.
`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs, which compare
their figures with `runs/signoff.csv` and write no record;
`LANE_SIGNOFF_THREADS` sets the lane run's threads.

| Target | What it does |
|---|---|
| `make lane` | the lane from synthesis through its ECO stage to GDS, with final timing per mode and corner |
| `make top` | the top from synthesis through the H-tree and its ECO stage to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage alone on the routed database of each level |
| `make signoff` | both levels to GDS, `signoff` at both, own checks and scan simulation |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make own-checks` | flat timing, hold-buffer share, lane utilization, unknown outputs after reset |
| `make own-checks-selftest` | each own check on its bad inputs, where it must fail (and the strict antenna check on a clean report, where it must pass) |
| `make antenna-strict` | a stricter copy of the kit's antenna deck on both hand-off GDS files (outside `make signoff`, about 50 min) |
| `make scan-sim` | scan shift simulation of the routed lane and of all 20 chains of the routed top |
| `make coverage` | `signoff` coverage of the bench, and the frame table check |
| `make lane-ci` | the lane flow through detailed placement and its checks |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make unit` | the unit benches of the RTL units |
| `make unit-lanedata-link-mutants` | the lane bench on copies of the RTL that take the link counter a cycle early or late, where it must fail |
| `make top-picture`, `make lane-picture` | the layout pictures in `runs/` from the final databases |
