Lane clock ECO trial
====================

The routed closure lane (``build/cba_lane/6_final``) clocks 5,675 flop and
SRAM clock pins of ``clk``. Their late arrivals at the slow corner, read from
its extracted SPEF with the SDC's 5% late derate, run from 1.447 to 1.923 ns,
a spread of 0.475 ns. The plan's skew budget through the hierarchy needs about
0.35 ns. The tree-stage attempts in the closure record failed because the
estimate and the extraction differ by up to 0.2 ns per sink. This trial
changes the tree on the routed lane instead, driven by its extracted
arrivals, and routes only what it changes.

Everything ran on copies of the lane build in a scratch build folder, with
``scripts/lane_clock_eco_trial.tcl`` at commit 7aabfd3. The script has four
steps, chosen by ``CECO_STEP``:

- ``measure``: every sink's arrival at the slow and fast corners with the
  chain of clock cells above it, a table of the clock cells (arrival, slew,
  fanout, wire length), the timing summary of the ECO stage and the
  electrical misses, for the mode in ``CECO_MODE``.
- ``plan``: projects the arrivals after the hand-written edits and adds one
  ``sg13g2_buf_8`` for each group of sinks that stays below
  ``CECO_EARLY_NS`` on a net that also feeds clock cells.
- ``eco``: applies the edits (new buffer, moved clock input, bypassed
  buffer), legalizes the new cells with every other cell locked, removes the
  wires of the touched nets, routes incrementally, repairs antennas and
  fills. It stops on a touched net over fanout 8, router markers, antenna
  nets or an open net.
- ``extract``: writes the three scaled SPEFs as the flow does.

Cause
-----

The arrival table gives three tails. Each sink is grouped by the clock cell
that drives it and the chain above that cell.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Slow arrival (ns)
     - Cause
   * - flops on branch nets of the PLS decoder's chain, x, y, line and
       decoder trees and the correlator's line tree
     - 30
     - 1.447 to 1.551
     - no leaf buffer, so one stage (about 0.11 ns) ahead of the leaves on
       the same net
   * - queue ``g_buffer`` registers
     - 228
     - 1.833 to 1.906
     - behind ``delaybuf_9_clk`` and the ``clkfan`` split below the gated
       root
   * - register tree ``clk_regs``, leaves 133 to 139
     - 27
     - 1.862 to 1.923
     - leaves 430 um from ``clkbuf_5_26__f_clk_regs`` and
       ``clkbuf_5_27__f_clk_regs``, on nets of 518 and 728 um
   * - queue ``g_size`` groups 16 to 29
     - 100
     - 1.809 to 1.863
     - behind the delay buffers ``delaybuf_11_clk`` and ``delaybuf_8_clk``

The earlier reading is confirmed for the early plsdec groups and the late
``g_buffer`` groups. The early sinks are not whole gated groups, though, only
the few flops that the tree builder put on a branch net. The late
``clk_regs`` leaves are the top of a tree that is late as a whole: all 960 of
its sinks sit behind six delay buffers (``delaybuf_26_clk`` to
``delaybuf_31_clk``, 0.79 ns), and most of them arrive at 1.79 to 1.82 ns,
against 1.56 to 1.70 ns for most other groups.

Edits
-----

Round 1 removes one delay stage above each late group and gives each early
sink on a branch net a leaf of its own:

- ``bypass delaybuf_29_clk`` (one stage of the register tree's padding),
- ``move clkbuf_leaf_9_clk A clknet_2_3_0_clk`` (past ``delaybuf_9_clk``),
- ``move delaybuf_7_clk A delaynet_9_clk`` (past ``delaybuf_8_clk``),
- ``bypass delaybuf_11_clk``,
- 32 ``sg13g2_buf_8``, placed at their sinks, for the 41 sinks below
  1.556 ns after those moves (the lowest arrival of a leaf group). Nine of
  them are ``clk_regs`` flops on branch nets, which the bypass would have
  made early.

The plan step's projection, the delay of the skipped stage read from the
arrivals, against the extracted result:

.. list-table::
   :header-rows: 1

   * - Edit
     - Sinks
     - Projected (ns)
     - Extracted, slow (ns)
   * - bypass ``delaybuf_29_clk``
     - 951
     - -0.118
     - -0.111 to -0.135
   * - ``clkbuf_leaf_9_clk`` past ``delaybuf_9_clk``
     - 228
     - -0.152
     - -0.116 to -0.118
   * - ``delaybuf_7_clk`` past ``delaybuf_8_clk``
     - 60
     - -0.134
     - -0.124 to -0.125
   * - bypass ``delaybuf_11_clk``
     - 40
     - -0.109
     - -0.108
   * - new leaf buffers
     - 41
     - about +0.10
     - +0.103 to +0.125
   * - untouched
     - 4,355
     - 0
     - -0.013 to +0.009

Each edit lands within 35 ps of its projection. The largest error is the
moved ``g_buffer`` leaf. On the upper net its input slew rose from 0.050 to
0.072 ns, so the leaf itself became 22 ps slower.

Round 2 starts from round 1's arrivals. Of the 236 sinks below 1.58 ns, 225
belong to the PLS decoder's ``u_y_gate`` tree, so one ``sg13g2_buf_8`` goes in
front of that gate's ``CLK`` pin, and the plan step adds three leaf buffers
for the sinks below 1.572 ns. The late edge (the port-register gates of
``u_frx`` and ``u_queue`` at 1.78 to 1.81 ns) is left alone, because those
registers carry the port budgets and the worst setup path is already an input
port path.

Results
-------

All figures are from the ``measure`` step on each database and its own
extracted SPEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``6_final``
     - round 1
     - round 2
   * - spread, slow / fast (ns)
     - 0.475 / 0.222
     - 0.258 / 0.123
     - 0.240 / 0.117
   * - insertion min / max, slow (ns)
     - 1.447 / 1.923
     - 1.554 / 1.812
     - 1.572 / 1.812
   * - insertion min / max, fast (ns)
     - 0.631 / 0.853
     - 0.677 / 0.800
     - 0.682 / 0.800
   * - mean arrival, slow (ns)
     - 1.692
     - 1.667
     - 1.673
   * - SRAM clock pins, slow (ns)
     - 1.722 / 1.722
     - 1.730 / 1.731
     - 1.730 / 1.731
   * - func setup WNS, slow / typ / fast (ns)
     - +0.248 / +1.630 / +2.371
     - +0.153 / +1.565 / +2.322
     - +0.135 / +1.554 / +2.316
   * - func hold WNS, slow / typ / fast (ns)
     - +0.314 / +0.175 / +0.058
     - +0.224 / +0.108 / +0.037
     - +0.224 / +0.108 / +0.037
   * - shift setup WNS, slow / fast (ns)
     - +1.699 / +7.009
     - +1.713 / +7.008
     - +1.694 / +7.002
   * - shift hold WNS, slow / fast (ns)
     - +0.314 / +0.058
     - +0.224 / +0.037
     - +0.224 / +0.037
   * - slew, capacitance and fanout misses, three corners, both modes
     - 0
     - 0
     - 0
   * - clock cells
     -
     - 32 ``sg13g2_buf_8`` added, 2 ``sg13g2_buf_16`` removed, 2 inputs
       moved, +664 um2
     - 4 ``sg13g2_buf_8`` added, +94 um2
   * - nets rerouted, router markers by iteration
     -
     - 69, 123 / 11 / 4 / 0
     - 8, 11 / 0
   * - antenna nets after the route
     -
     - 0
     - 0

TNS is zero everywhere. No touched net is open, and every touched net
drives at most eight loads. The worst output slew of the changed clock cells
is 0.072 ns at the slow corner (``clkbuf_2_3_0_clk``, now four loads). The
worst clock slew of the lane, 0.156 ns at the slow corner on the
``u_queue/g_size[30]`` gate output, is the same as before.

Timing cost
-----------

No repair ran after the edits. Two paths lost margin, both from groups that
now arrive earlier:

- setup, ``dsc_ready`` to ``u_frx/written[1]_reg``: the register is on
  ``clk_regs`` and its clock came 0.109 ns earlier in round 1, while the
  input delay counts from the register nearest the mean arrival, whose clock
  moved 14 ps. In round 2 the register stayed and the raised ``u_y_gate``
  tree moved that reference 19 ps later, so the path lost another 18 ps.
- hold at the fast corner, ``u_queue/buffer_word`` registers to the SRAM data
  pins: the ``g_buffer`` registers launch 0.046 ns earlier at the fast
  corner and the SRAM clock pins move 5 ps later.

What failed
-----------

- The first run stopped at ``ODB-0370``. The lane's ECO stage saves every
  clock net and clock cell dont_touch, so the script now lifts the marks for
  the edits and sets them again on the new tree before saving.
- An edit line read as a Tcl list lost the backslashes of the database's
  names, so a move onto ``clknet_0_u_acq\/u_plsdec.chain_clk`` found no net.
  Edit lines are now split at white space.

Both rounds were then run again from ``6_final`` with the committed script
(databases ``round1`` and ``round2``). They gave the same arrival tables as
the first runs, and the table above is from them. The fanout check was seen to fail on
a move of ``clkbuf_leaf_9_clk`` onto that chain net (``drives 9 loads, over
8``), and the open-net check reports ``unrouted`` for a new leaf net whose
wire was removed.

Not checked
-----------

- ``signoff`` was not run on either round, so DRC, LVS, equivalence, IR drop
  and the port-budget report are not checked. Detailed routing left no
  markers.
- The flat run was not made, so the skew through the hierarchy after this
  ECO is not known. By the plan's formula the lane's part of it falls by
  about 1.05 x 0.22 ns if the taps and the hub stay as they are. The lane's
  hand-off Liberty and the hub's balance to it would change with the mean
  arrival (1.692 to 1.667 ns at the slow corner).
- The scan shift simulation was not rerun. The edits touch only clock nets.

Flow stage
----------

The trial is now the lane stage ``lane-clock-eco`` in ``flow/eco.mk``
(``flow/lane/clock_eco.tcl``, ``clock_eco_common.tcl`` and
``clock_eco_measure.tcl``). It reads ``9_eco.odb`` with its extracted SPEFs,
is stamped on their content and on its scripts, and writes ``9_clock.odb``,
``9_clock_slow.spef`` (typ, fast likewise) and ``reports/9_clock.txt``. The
final views read it only with ``LANE_CLOCK_ECO=1``. The default stays 0,
because the switch changes the lane's views and so rebuilds the top.

Each round plans from the extracted arrivals of the database before it, and
no cell is named by hand:

- The window is the mean slow late arrival plus or minus 0.175 ns, half the
  plan's 0.35 ns goal for the lane tree. A round with every sink inside it
  edits nothing.
- Late rule: one delay buffer of the tree builder (``delaybuf_N``) is skipped
  above a subtree whose every leaf-net sink is later than the mean by more
  than half that buffer's delay, so that no sink ends further from the mean.
  The buffer is bypassed when everything below it qualifies. Otherwise the
  root of a qualifying subtree below it moves to the buffer's input net. The projected arrivals must
  stay in the window and the net above within fanout 8. The largest subtree
  goes first, and a sink takes at most one skip a round.
- Early rule, as in the trial: one ``sg13g2_buf_8`` for each group of
  branch-net sinks below the early limit. The limit is the earliest projected
  leaf-net arrival, or the window's low edge if that is later.
- Round 2 plans from round 1's routed and extracted result.

The stage fails on a touched net over fanout 8, router markers in the last
DRC report (or no report), antenna nets, an open touched net, an untouched
clock net whose wires are not the same shape for shape or not joined, and a
touched wire or new cell pin that overlaps a held clock wire. The last check
is there because the top's ECO router reached a new pin through a held wire
without a marker. Untouched clock nets are held FIXED in every route. After
extraction both modes are timed at the three corners, and the stage fails on
a negative setup or hold WNS, an electrical miss or a report with rows
missing.

Stage run
---------

The stage ran on copies of ``9_eco.odb``, its SPEFs and stamps from the
lane build, in a scratch build folder, with
``make LANE_BUILD=<scratch folder> -o <scratch folder>/9_eco.odb lane-clock-eco``
on four threads. The ``-o`` keeps make from walking back through the lane's
earlier stages, whose stamps hold the lane build's paths. The run took 18
minutes. Round 1 planned these edits from the arrivals of ``9_eco``:

.. code-block:: text

   mean 1.692 window 1.517 to 1.867, sinks outside 177 of 5675
   bypass delaybuf_9_clk: 352 sinks 1.789 to 1.906, projected -0.143
   move clkbuf_leaf_6_clk A clknet_2_2_0_clk: 97 sinks 1.779 to 1.811, projected -0.132
   move delaybuf_11_clk A delaynet_13_clk: 40 sinks 1.809 to 1.855, projected -0.125
   bypass delaybuf_29_clk: 946 sinks 1.771 to 1.923, projected -0.118
   move u_acq/delaybuf_21_clk A delaynet_22_clk: 56 sinks 1.753 to 1.780, projected -0.114
   early limit 1.559, leaf buffers 33 for 42 sinks

The rule finds the trial's three late groups by itself. It bypasses
``delaybuf_9_clk`` where the trial moved only the ``g_buffer`` leaf past it,
and it adds two more skips, for ``u_frx``'s port-register tree and for a group
of the correlator. The detailed route left 112, 11, 4 and then 0 markers, and
every one of the 1,295 untouched clock nets kept its wires. Round 2 found
every sink inside 1.490 to 1.840 ns and made no edit. The shorts check came
in after this run, and the stage was run again from the same copy with the
committed scripts. It found no short and wrote a database equal byte for
byte to the first one, so the sign-off run below stands for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``9_eco``
     - ``9_clock``
   * - spread, slow / fast (ns)
     - 0.475 / 0.222
     - 0.247 / 0.121
   * - insertion min / max, slow (ns)
     - 1.447 / 1.923
     - 1.553 / 1.800
   * - mean arrival, slow (ns)
     - 1.692
     - 1.665
   * - func setup WNS, slow / typ / fast (ns)
     - +0.248 / +1.630 / +2.371
     - +0.155 / +1.569 / +2.325
   * - func hold WNS, slow / typ / fast (ns)
     - +0.314 / +0.175 / +0.058
     - +0.221 / +0.104 / +0.034
   * - shift setup WNS, slow / typ / fast (ns)
     - +1.699 / +5.077 / +7.009
     - +1.714 / +5.086 / +7.013
   * - shift hold WNS, slow / typ / fast (ns)
     - +0.314 / +0.175 / +0.058
     - +0.221 / +0.104 / +0.034
   * - slew, capacitance and fanout misses
     - 0
     - 0
   * - clock cells
     -
     - 33 ``sg13g2_buf_8`` added, 2 ``sg13g2_buf_16`` removed, +688 um2
   * - sign-off ``clock_skew_ns`` / ``port_skew_ns``
     - 0.453 / 0.192
     - 0.235 / 0.100
   * - sign-off setup / hold slack (ns)
     - +0.213 / +0.078
     - +0.131 / +0.034

The first column's sign-off figures are from the lane's own sign-off run in
the shared build. The second is a run on the final views of the stage's
result, written with ``LANE_CLOCK_ECO=1`` into the same folder, from a
worktree whose ``build/cba_lane`` is that folder:
``signoff run signoff/cba_lane.toml -j 4 --only
timing,routing,antenna,placement,drc,lvs,equiv,structure``. It gave
SIGNOFF PARTIAL with all 15 checks that ran passing, DRC and LVS included.
The slack loss is the one that the trial described (the ``dsc_ready`` input
path to ``u_frx/written[1]_reg`` and the SRAM data hold at the fast corner).
The whole run is below.

Checks seen to fail
-------------------

Each check was given a bad input in a session of its own on ``9_eco.odb``,
or through make for the timing check:

- fanout: a leaf buffer moved onto a clock net that already drives 8 loads
  (``clkfan_net_18 drives 9 loads, over 8``),
- route: a DRC report with one marker, one antenna net, a touched net whose
  wire was removed (``clknet_2_1_0_clk: unrouted``) and a missing DRC report,
- held nets: the wire of one untouched clock net removed
  (``changed delaynet_27_clk``, one open),
- shorts: a buffer placed on a Metal1 via of ``clk``
  (``to clk on Metal1 at 468.095 1270.055 um``),
- timing: a fast hold WNS of -0.012 ns, two electrical misses at the typical
  corner, a report cut to five rows, and a missing report. Each stopped the
  make step.

Whole sign-off run
------------------

The whole run (``signoff run signoff/cba_lane.toml -j 4``, same worktree and
views) gave SIGNOFF FAIL: 28 groups passed, and lock, frozen, rebuilt,
levels and faults were not applicable. The one failure is ``rtl``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2391 s
           fail registers: 23 of 5842 registers' next states differ from the RTL:
             u_acq.u_corr.metric[0], u_acq.u_corr.metric[10], ... and 18 more
           note: 99 registers of the RTL have no partner: u_acq.u_corr.plus_abs_im[10], ...

The lane's own run on ``9_eco`` passed this check with 5,884 of 5,932
registers proved and 64 random runs without a difference. Its RTL and
``1_synth.v`` have the same hashes as ours, and the final netlists hold the
same 5,779 registers by name. Our run paired fewer registers (5,789 clocks
proved against 5,878) and then left the correlator's metric registers
unmatched or undecided. ``equiv`` proves the final netlist equal to
``1_synth.v``, so the clock edits did not change the logic. Why the pairing
changed was not found on the copy; see the next section for the run on the
lane build itself.

Not run
-------

- Round 2 made no edit on this lane, so its edit path has run only as
  round 1.
- The flat run and the top were not rebuilt, so the skew through the
  hierarchy with this stage on is not known. The lane's mean arrival moves
  27 ps earlier at the slow corner, and the hub's balance follows the lane's
  Liberty view.
- The scan shift simulation was not rerun.

Stage on in the flow
--------------------

``LANE_CLOCK_ECO`` is now 1, so the lane's final database, GDS and views
come from ``9_clock``. ``make lane`` on the lane build ran the stage from the
unchanged ``9_eco`` (``build/cba_lane/reports/9_clock.txt``); its arrivals
equal the copy's to the picosecond:

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - ``9_eco``
     - ``9_clock``
   * - clk sinks, slow late arrival
     - 1.447 to 1.923 ns (0.475)
     - 1.553 to 1.800 ns (0.247)
   * - clk sinks, fast late arrival
     - 0.631 to 0.853 ns (0.222)
     - 0.676 to 0.798 ns (0.121)
   * - edits
     - –
     - round 1: 33 leaf buffers added, 2 delay buffers bypassed, 73 nets
       rerouted; round 2: none
   * - func setup / hold, slow
     - –
     - +0.155 / +0.221 ns
   * - func hold, typical / fast
     - –
     - +0.104 / +0.034 ns

The lane's Liberty view, written from the new final database, gives clock
tree paths of 1.236 to 1.464 ns at the slow corner (1.135 to 1.581 before).

The whole sign-off run of the lane on this build (``make signoff-lane
THREADS=6``, output in ``build/signoff/lane``) gave **SIGNOFF PASS
cba_lane, 29 passed** (frozen, rebuilt, levels, faults and record not
applicable). ``rtl`` passed 7 of 7 items; 48 of 18,436 compare points rest
on 20,000 random cycles (the correlator's ``sof_im`` and ``sof_re`` and the
PLS decoder's projections, as before). Sign-off setup is +0.131 ns and hold
+0.034 ns (both modes, all corners); ``clocks`` passes 16 of 16, with the
port-register skew of ``clk`` at 0.100 ns against 0.5 at the slow corner.

The copy's run had read the RTL a second way (its ``rtl`` folder holds a
``read_slang-optimised`` reading that the lane build's run does not), and in
that reading 99 correlator registers had no partner. The RTL, synthesis
netlist and final netlist were the same in both runs. Which condition makes
the check take the second reading was not found; the copy's run was made
while a top run used most of the machine.
