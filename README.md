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

Both levels are routed to GDS, and `signoff` has run whole on each, in both
modes. Neither level is signed off yet: every miss stands in
`signoff/pending` with its figure, and the run records in `runs/` give the
causes. The figures below come from the second routed pass, built from the
frozen RTL (commit edaf14a). The committed lane flow now builds a third pass,
with stronger output port buffers against the flat run's budget misses, on
which no sign-off run has been made yet. Figures that rest on the lane's abstract or on
the SRAMs' Liberty models are estimates in that sense.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner with OCV | 100 MHz, setup and hold met | lane: setup -0.107 ns (`dsc_ready` to `link_out`), hold met; top: setup -0.131 ns (`ts_ready`), hold -0.024 ns (output buffer SRAM) | sign-off runs of the lane and the top, runs/lane-route.rst, runs/top-route.rst |
| Ring clock | 25 MHz, asynchronous | met; every crossing passes `crossings` at both levels | sign-off runs |
| Modes | func and shift | both timed at both levels and corners | sign-off runs |
| Insertion delay | at most 5.1 ns | 3.359 ns (H-tree report), 3.504 ns (flat) | runs/top-route.rst, runs/flat-timing.rst |
| Partition taps | spread at most 100 ps | H-tree report on the routed top: 122 ps slow (miss, `u_lane1`'s leg 90 ps early), 97 ps fast; flat run on the sign-off extraction: 95 ps slow, 53 ps fast | runs/top-route.rst, runs/flat-timing.rst |
| Skew through the hierarchy | at most 0.6 ns | 0.879 ns slow, 0.443 ns fast (H-tree report); 0.958 ns slow (flat). Miss: the lane's own spread is 0.30 ns, and the hub's sinks reach 3.50 ns against the lanes' earliest 2.50 ns | runs/top-route.rst, runs/flat-timing.rst |
| Top-to-lane and lane-to-lane paths | setup and hold met at slow and fast | met; worst hold +0.175 ns hub to lane, +0.615 ns lane to lane | runs/flat-timing.rst |
| Lane port budgets in all four placements | met | miss: `link_out` up to -1.714 ns, `dsc_ready` -0.145 to -0.297 ns | runs/flat-timing.rst |
| Hold buffers | under 8% of cell area | lane 1.93%, top 2.44% | runs/own-checks.rst |
| Lane starting utilization | 52% | 51.78% after global placement | runs/own-checks.rst |
| Static IR drop | 1.5% per level (3% per rail) | lane passes (first routed pass); top 0.33% on the earlier routed top, not run on the final one (instance names) | runs/signoff-first-pass.rst |
| I/O budgets | sym 4.0, decoder 3.5, ts 5.5, ring 20 ns | in the SDC at both levels; top setup miss on `ts_ready` | sign-off run of the top |
| Scan | 3 chains on clk, 1 on ring_clk per instance | lane 1,890/1,890/1,889 and 105; hub 1,853/1,852/1,852 and 105; shift simulation passes on all 20 chains of the routed top | runs/scan-sim.rst |
| Throughput | out_words_per_kcycle 1,000 | 1,000 | bench run test=workload |
| Coverage | 90% of lines and branches | 100% of the lines and branches left after the listed exclusions | coverage in CI |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI, tb/README.rst |
| Lane size | 16,000 cells (estimate) | 24,559 cells at synthesis, CORR_TERMS 25 | runs/lane-trial-synthesis.rst |
| Hub size | 14,000 cells (estimate) | 23,819 cells at synthesis | runs/top-trial.rst |

Open items are listed in `signoff/pending`. The main ones:

- Skew through the hierarchy (0.958 ns) and the lanes' output budgets on
  `link_out`, both from flat timing.
- Small setup and hold misses at both levels (above), the top's
  parasitics, power and IR (instance names of the edge diodes), and the
  top's comparison with the RTL (runs/signoff-first-pass.rst).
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
