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

Both levels are routed to GDS from the frozen RTL by the flow of commit
429f193, and `signoff` has run whole on each, every group in both modes,
with `--record`, the lane first: the fourth routed lane (`SIGNOFF OPEN`, 25
groups passing) and the third routed top, which is built on that lane's
views (`SIGNOFF OPEN`, 25 groups passing). Neither level is signed off yet. Every miss stands in
`signoff/pending` with its figure, and the run records in `runs/` give the
causes. Figures that rest on the lane's abstract or on the SRAMs' Liberty
models are estimates in that sense.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner with OCV | 100 MHz, setup and hold met | lane: setup -0.136 ns (`dsc_ready` to `link_out`), hold +0.049 ns; top: setup -0.243 ns inside `u_merge` (the flow's own extraction read +0.039 ns), hold -0.125 ns slow, -0.050 ns typical and -0.027 ns fast into the output buffer's SRAM data input | whole sign-off runs, runs/signoff-first-pass.rst |
| Ring clock | 25 MHz, asynchronous | met; every crossing passes `crossings` at both levels | whole sign-off runs |
| Modes | func and shift | both timed at both levels and corners | whole sign-off runs |
| Insertion delay | at most 5.1 ns | 3.383 ns slow, 1.544 ns fast (flat), 3.268 ns (H-tree report) | runs/flat-timing.rst, runs/top-route.rst |
| Partition taps | spread at most 100 ps | H-tree report 84 ps slow, 69 ps fast; flat run 98 ps slow, 66 ps fast | runs/top-route.rst, runs/flat-timing.rst |
| Skew through the hierarchy | at most 0.6 ns | 0.903 ns slow (miss) and 0.431 ns fast (flat); 0.848 ns slow with OCV in the H-tree report. Miss: the lane's own tree spreads by 0.51 ns | runs/flat-timing.rst, runs/top-route.rst |
| Top-to-lane and lane-to-lane paths | setup and hold met at slow and fast | met in both modes at slow and fast; worst hold +0.074 ns (`u_lane3` to `u_ring`, fast) | runs/flat-timing.rst |
| Lane port budgets in all four placements | met | outputs met; the `dsc_ready` input misses by 0.012 to 0.159 ns | runs/flat-timing.rst |
| Hold buffers | under 8% of cell area | lane 1.99%, top 3.01% | runs/own-checks.rst |
| Lane starting utilization | 52% | 51.98% after global placement | runs/own-checks.rst |
| Static IR drop | 1.5% per level (3% per rail) | lane 0.11%; top 0.33% (3.9 mV), with the lanes' own runs' power | whole sign-off runs |
| I/O budgets | sym 4.0, decoder 3.5, ts 5.5, ring 20 ns | in the SDC at both levels | whole sign-off runs |
| Scan | 3 chains on clk, 1 on ring_clk per instance | lane 1,890/1,890/1,889 and 103; hub 1,851/1,851/1,851 and 103; shift simulation passes on all 20 chains of the routed top | runs/scan-sim.rst |
| Throughput | out_words_per_kcycle 1,000 | 1,000 | bench run test=workload |
| Coverage | 90% of lines and branches | 100% of the lines and branches left after the listed exclusions | coverage in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20 (CI); lane 28 of 30 and 18 of 20 | CI, tb/README.rst |
| Lane size | 16,000 cells (estimate) | 24,485 cells at synthesis, buffers and ties left out, CORR_TERMS 25 | lane flow of commit eb31b66 |
| Hub size | 14,000 cells (estimate) | 24,229 cells at synthesis, buffers and ties left out | top flow of commit eb31b66, reports/synth_summary.txt |

Open items are listed in `signoff/pending`. The main ones:

- Top setup -0.243 ns inside `u_merge` and hold -0.125 ns into the output
  buffer's SRAM, which the flow's own extraction reads as +0.039 ns and
  -0.139 ns. The top's ECO stage repaired both, and the electrical misses,
  but opened four H-tree legs, so it is left out until it holds the tree's
  wires (runs/top-route.rst).
- Top electrical: 166 slews (worst 3.953 ns on a `u_fetch` net) and up to
  139 capacitances (worst 871 fF on an input port buffer) at the slow corner.
- The packer's gated clock tree at the typical corner: 220.6 ps of slew
  against 150 ps at 108 pins.
- Skew through the hierarchy, 0.903 ns against 0.6 ns (flat timing); the
  lane's own tree spreads by 0.51 ns.
- Lane setup -0.136 ns from `dsc_ready`, and the `dsc_ready` input budget in
  flat timing; two lane capacitances of 335 fF and 307 fF against 300 fF.
- `rtl` at both levels: registers whose next states the comparison with the
  RTL does not prove (116 in the lane, 45 in the top, and three `ts_keep`
  outputs), while equiv against the synthesized netlist passes.
- The top's `levels` check stays open until the lane is signed off.
- The lane and the hub are about 1.5 and 1.7 times their cell estimates. The
  locked `cells` limits (32,000 for the lane and 28,000 for the top) are twice
  the specification's estimates of 16,000 and 14,000.

## RTL freeze

The RTL is frozen from commit edaf14a, the ring node's fix for the main-reset
race that the bench's reset_main sweep found. A later RTL change needs a
reason from a run report, a review finding or a failing test, named in its
commit message and in the run record that asked for it.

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
| `make lane` | the lane from synthesis to GDS |
| `make top` | the top from synthesis through the H-tree to GDS |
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
