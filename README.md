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

The picture shows the routed top: the L-shaped die with the decoder notch at
the northeast, the four routed lanes in their slots, the band that carries
the H-tree's legs, and the hub with its SRAMs along the south edge.

## Status

The design is not signed off. In the closure pass (record
`runs/closure.rst`) both levels were rebuilt from the RTL to GDS and `signoff`
ran whole on each, every group in both modes, with `--record`, the lane
first. The lane, `cba_lane`, gives **SIGNOFF PASS** (28 groups). The top,
`cba_top`, is open on its electrical misses on the hub's fetch nets
(its whole run reads SIGNOFF FAIL: electrical open, and clocks failed only on a stale pending row that has since gone; a clocks-only run then passes). The flat run
still misses the skew through the hierarchy. Figures that rest on the lane's
abstract or on the SRAMs' Liberty models are estimates in that sense.

Figures from the closure pass (commit 371277e for the runs; record
`runs/closure.rst`, whole runs in `build/signoff/lane` and `build/signoff/top`,
flat run with `make flat-timing` on their netlists and parasitics):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner with OCV | 100 MHz, setup and hold met | lane: setup +0.213 ns, hold +0.078 ns (fast); top: setup +0.534 ns, hold +0.078 ns, met at every corner and mode (the flow reads +0.577 ns and +0.036 ns) | whole sign-off runs |
| Flow against sign-off | within a few tens of ps | lane within 36 ps on setup and 13 ps on hold at every corner and mode; top within 43 ps on setup and 42 ps on hold | runs/closure.rst |
| Ring clock | 25 MHz, asynchronous | met; every crossing passes `crossings` at both levels | whole sign-off runs |
| Modes | func and shift | both timed at both levels and all three corners | whole sign-off runs |
| Insertion delay | at most 5.1 ns | 3.200 ns slow, 1.488 ns fast (flat) | flat run |
| Partition taps | spread at most 100 ps | flat 75 ps slow, 45 ps fast; H-tree report 71 ps slow, 43 ps fast | flat run, runs/closure.rst |
| Skew through the hierarchy | at most 0.6 ns | 1.167 ns slow (miss), 0.552 ns fast; the hub's sinks spread 0.94 ns, the lane's 0.475 ns | flat run |
| Top-to-lane and lane-to-lane paths | setup and hold met at slow and fast | met in both modes; worst hold +0.326 ns (`u_lane3` to `u_ring`, slow) | flat run |
| Hold through the hierarchy | met | -0.009 ns at fast from `scan_in[16]` into the packer (miss; the top alone passes) | flat run |
| Lane port budgets in all four placements | met | met; worst input `dsc_ready` +0.261 ns (`u_lane3`), outputs +1.920 ns | flat run |
| Hold buffers | under 8% of cell area | lane 1.72%, top 5.21% | make check-hold |
| Lane starting utilization | 52% | 51.80% after global placement | make check-util |
| Die area (goals) | lane at most 1,660,000 um2, top at most 12,700,000 um2 | lane 1,636,117 um2, top 12,530,000 um2 | whole sign-off runs |
| Static IR drop | 1.5% per level (3% per rail) | lane 0.07% (0.84 mV); top 0.31% VDD, 0.25% VSS (2.97 mV) | whole sign-off runs |
| Power | reported | lane 32.19 mW; top 167.1 mW | whole sign-off runs |
| Scan | 3 chains on clk, 1 on ring_clk per instance | lane 1,890/1,890/1,890 and 103; shift simulation passes on all 20 chains of the routed top | make scan-sim |
| Unknown outputs after reset | none | 19 control outputs known in all 428 samples | make xcheck |
| Throughput | out_words_per_kcycle 1,000 | 1,000 | bench run test=workload |
| Coverage | 90% of lines and branches | 100% of the lines and branches left after the listed exclusions | whole sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 of 30 and 18 of 20 | lane whole run |
| Lane size | 16,000 cells (estimate) | 24,676 cells at synthesis, buffers and ties left out | lane whole run |

Open items, each in `signoff/pending` with its figure:

- Top electrical: 58 slews (worst 3.389 ns on a `u_fetch` net against
  2.507 ns) and 8 capacitances (worst 363.8 fF against 300 fF) at the slow
  corner. The top's ECO stage repairs them but its own held-net check stopped
  it on this top (one gated clock leaf left unrouted), so the final views come
  from the routed database before it.
- Skew through the hierarchy (flat run): the lane's tree spreads by 0.475 ns
  routed (0.535 ns before) and the hub's sinks by 0.94 ns.
- The bench's simulation takes about 17 s of the 40 s budget in the lane's
  whole run (`rtl_simulation_s`), but about 90% of it is the RTL, so the bench
  alone cannot widen the margin much further (record "Bench run time").
- The locked `cells` limits (32,000 for the lane and 28,000 for the top) are
  twice the specification's estimates of 16,000 and 14,000; no check fails on
  them, so no pending row was written.

## RTL freeze

The RTL is frozen from commit edaf14a, the ring node's fix for the main-reset
race that the bench's reset_main sweep found. A later RTL change needs a
reason from a run report, a review finding or a failing test, named in its
commit message and in the run record that asked for it.

Two changes followed, each with its reason in its commit and record:
`cba_frx` takes the link's counter a cycle later from the descriptor port
register (c5b185b; the lane's setup and `dsc_ready` budget misses, record
"Closure pass"), and `cba_obuf` holds each half of `ts_keep` in one register
(7b608a7; the top's rtl check, record "rtl check").

## Documents

- `doc/interface.rst`: the interface specification (ports, registers,
  behaviour, requests that meet).
- `doc/plan.rst`: floorplan, clocking, power and the sizes behind them.
- `doc/design_review.rst`: the review table.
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
lane and then the top, and runs the project's own checks. It takes hours and
runs outside CI.

| Target | What it does |
|---|---|
| `make lane` | the lane from synthesis through its ECO stage to GDS, with final timing per mode and corner |
| `make top` | the top from synthesis through the H-tree and its ECO stage to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage alone on the routed database of each level |
| `make signoff` | both levels to GDS, `signoff` at both, own checks and scan simulation |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make own-checks` | flat timing, hold-buffer share, lane utilization, unknown outputs after reset |
| `make own-checks-selftest` | each own check on its bad inputs, where it must fail |
| `make scan-sim` | scan shift simulation of the routed lane and of all 20 chains of the routed top |
| `make coverage` | `signoff` coverage of the bench, and the frame table check |
| `make lane-ci` | the lane flow through detailed placement and its checks |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make unit` | the unit benches of the RTL units |
