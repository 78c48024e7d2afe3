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

![Placed top](runs/top-placed.png)

The picture shows the placed top: the L-shaped die with the decoder notch at
the northeast, the four lanes in their slots, the band, and the hub with its
SRAMs along the south edge.

## Status

This hand-off is at the trial-netlist stage: both levels are synthesized and
placed at full size on their floorplans. Clock trees, routing, GDS and the
full sign-off runs have not been done, so nothing is signed off yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock, slow corner with OCV | 100 MHz, WNS >= 0 | lane placed WNS -0.126 ns, top placed WNS +0.029 ns, both with scan (ideal clocks) | runs/lane-scan.rst, runs/top-scan.rst, 9446eb1 |
| Ring clock | 25 MHz, asynchronous | constrained; crossings bounded by set_max_delay | early sign-off, CI |
| Modes | func and shift | both constrained at both levels; early sign-off PARTIAL with sdc, constrained, exceptions passing | CI |
| Lane size | 16,000 cells | 24,559 cells, 5,773 flops at CORR_TERMS 25 (31,758 at 57) | runs/lane-trial-synthesis.rst |
| Hub size | 14,000 cells | 23,819 cells, 5,671 flops | runs/top-trial.rst |
| CORR_TERMS | 25 to 57, nearest 16,000 cells | 25 | runs/lane-trial-synthesis.rst |
| Lane starting utilization | 52% | 51.94% after global placement | runs/lane-scan.rst |
| Throughput | out_words_per_kcycle 1,000 | 1,000 | bench run test=workload |
| Scan | 3 chains on clk, 1 on ring_clk per instance | lane: 1,889/1,888/1,888 and 103 flops, shift simulation passes; hub: 3 x 1,851 and 103 flops, not simulated | runs/lane-scan.rst, runs/top-scan.rst |
| Mutants | 85% of 30, 70% of 20 in control | 63% of 30 (open), control passed | tb/pending |
| I/O budgets | sym 4.0, decoder 3.5, ts 5.5, ring 20 ns | in the SDC at both levels; die inputs +0.023 ns at placement | runs/top-scanned-lane.rst |
| Insertion delay, tap spread, skew | 5.1 ns, 100 ps, 0.6 ns | not measured (no clock tree yet) | |
| Hold buffers | under 8% of cell area | not measured | |
| Static IR drop | 1.5% per level | not measured | |

Closed: the interface specification, the Murphi models (`make model`, 3.5
minutes), the reference model and its vector cases, the RTL of every unit at
full size, the top-level bench (all runs pass), the lane flow through scan
and detailed placement, and the top flow through detailed placement.

Open: the mutant score, a shift simulation of the hub's chains, the reset
path in shift mode (-0.314 ns against its 10 ns bound, runs/top-scan.rst), clock trees, routing, GDS,
flat timing, IR drop and the full `signoff` runs. The lane and the hub are
both about 1.5 and 1.7 times their cell estimates; the run records give the
breakdown. The locked `cells` figures of the sign-off limits (32,000 for the
lane and 28,000 for the top) are twice the specification's estimates of
16,000 and 14,000.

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
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Python 3 with
NumPy, KLayout's Python module for pictures, and `rumur` (Debian package) for
`make model`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD
flow platform from `$FLOW_HOME`; no kit file is copied into the repository.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on the bench at both levels (lock, design, bench and, at
the top, mutants), the lane flow through detailed placement with its
floorplan and scan check, and `signoff run --early` at both levels. A run on
a clean checkout of commit 1469194 with an empty HOME passed in 18 minutes 17
seconds, the mutants taking 18 of them beside the flow.

Other targets:

| Target | What it does |
|---|---|
| `make lane-ci` | lane synthesis, scan, floorplan, grid, placement, timing and floorplan check |
| `make top` | top synthesis, floorplan, grid, placement and timing |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make lane-scan-sim` | scan shift simulation of the placed lane |
| `make unit` | the unit benches of the RTL units |
