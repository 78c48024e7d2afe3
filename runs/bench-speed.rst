Top testbench run time
======================

The twelve runs of the top testbench took 31 to 36 s together on a loaded
machine, against the 40 s that the sign-off command allows for all of them,
and the gate-level and mutant checks repeat them many times. We looked for
the time that the bench itself wastes, and cut it without dropping a run, a
check, a compared item or a stimulus that a check is written for.

Where the time goes
-------------------

We profiled the bench as the sign-off command builds it (Verilator 5.046,
``-O1``, one thread) with ``perf`` and with ``callgrind`` on ``decode`` and
``workload``. The design takes about 90% of the instructions:

- the PLS line of ``cba_plsdec``, a 98-entry shift register written with
  non-blocking assignments in a loop, about 25% with its commit queue;
- trigger evaluation over the clock gates, about 19%;
- the rest of the lanes and the hub.

The bench's own models took about 10% of ``workload``: the front ends about
6.5%, the decoder emulators 1.4% and the resumption of waiting tasks 2.3%.
The cost of a cycle is therefore set by the RTL, and the bench can gain
mostly by running fewer cycles. Counting cycles per phase showed two waits
that end on a fixed count although the event they wait for comes much
earlier:

- At the end of every run with a bonded group, the last heads had been
  loaded before ``MERGE_TIMEOUT`` was lowered to 100, so the bench waited
  out the traffic time-out of 8,000 cycles (12,000 in ``merge``, three
  times). This was 8,000 cycles in ``reset_main``, ``reset_ring`` and
  ``pack``, 38,000 in ``merge``, and in ``mask`` the loose check waited for
  9,000 quiet cycles on top of it.
- A request that must get no response waited 200 ``ring_clk`` cycles
  (about 800 ``clk`` cycles). The longest wait for a response in any run was
  18 ``ring_clk`` cycles. ``reset_ring`` has eight such requests and
  ``reset_main`` four.

Changes
-------

- The decoder emulator keeps the newest group frame back, when it has not
  started to send it, until ``MERGE_TIMEOUT`` is written to 100. Its head
  then takes the short time-out and the group drains at once. Every other
  frame has a smaller counter, so the merge order, the output words and every
  register count are unchanged, and the exact scoreboard would fail on any
  reordering. ``merge`` does the same before its two mid-run drains.
- In ``mask`` the bench polls ``QUEUE_STATUS`` of every lane until all read
  empty, then waits for 600 idle cycles, in place of 9,000 idle cycles.
- The ring master counts a response as lost after 48 ``ring_clk`` cycles,
  and now fails on any packet on ``ring_out`` while no request is
  outstanding. Before, such a packet was deleted silently at the next request.
  A copy of the bench with the time-out cut to 10 cycles, below the
  response time, failed ``reset_ring`` with ``ring out: packet 80000cf7ff7777
  on ring_out with no request outstanding`` at cycle 14,894.
- Long waits sleep from the first edge to a quarter period before the last
  one, so the waiting task is not resumed at every edge. The watchdog uses
  the same wait.
- The front ends and decoder emulators keep their lane's settings handle
  instead of copying it in every cycle, and the forwarded-frame check keeps
  its candidate start symbols in a fixed array instead of building a new
  queue in every cycle.

Results
-------

Cycles are from ``FIGURE cycles`` and do not depend on the load. Runs not
listed kept their cycles and printed exactly the same summary lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - ``test=merge``
     - 102,030
     - 81,098
   * - ``test=reset_main``
     - 95,163
     - 85,475
   * - ``test=mask``
     - 76,673
     - 68,561
   * - ``test=pack``
     - 47,033
     - 39,581
   * - ``test=reset_ring``
     - 41,334
     - 31,638
   * - ``test=protocol``
     - 96,719
     - 97,005
   * - all twelve runs
     - 766,529
     - 710,935

The summary lines of ``mask``, ``pack``, ``reset_main`` and ``protocol``
(packets, words, late drops, stream drops, forwarded frames, sync losses)
are the same as before. ``merge`` and ``reset_ring`` run their later phases
for fixed times after the shortened waits, so they end earlier with fewer
frames: ``merge`` forwards 17 frames per bonded lane instead of 20 (610
packets instead of 618) and ``reset_ring`` 5 instead of 6 (306 packets
instead of 363). Every phase and every check of both runs is still there.
``protocol`` takes 286 cycles more, because the held frame is sent after the
write.

The twelve runs take 7.3% fewer cycles. On ``workload``, whose cycles did
not change, ``callgrind`` counted 4,982 million instructions before and
4,836 million after, 2.9% fewer. Together that is about 10% less CPU time,
well short of the 30% that would bring a loaded machine's 31 to 36 s down to
20 to 25 s. The rest of the time is the design's own cost per cycle.

The sign-off command's own bench check gave these CPU seconds, from
``build/signoff/h_bench-top-before`` (``--only lock,design,bench``, before)
and ``build/signoff/h_bench-top`` (``--only lock,design,bench,coverage,mutants``,
after). The two ran under different loads from other jobs on the machine
(``acq``, whose cycles did not change, took 2.6 s and 3.4 s), so only the
cycle and instruction counts above compare the bench fairly.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds before
     - Seconds after
   * - ``test=workload``
     - 1.11
     - 0.88
   * - ``test=reset_main``
     - 1.95
     - 1.43
   * - ``test=reset_ring``
     - 1.16
     - 0.60
   * - ``test=acq``
     - 2.60
     - 3.37
   * - ``test=decode``
     - 0.98
     - 1.08
   * - ``test=merge``
     - 2.27
     - 2.51
   * - ``test=pack``
     - 1.47
     - 1.06
   * - ``test=mask``
     - 1.76
     - 1.53
   * - ``test=protocol``
     - 2.25
     - 2.36
   * - ``test=vectors,case=acq_s2_s2x``
     - 1.73
     - 1.69
   * - ``test=vectors,case=bonded3``
     - 0.97
     - 0.91
   * - ``test=vectors,case=stream_errors``
     - 1.23
     - 1.05
   * - all twelve runs (``rtl_simulation_s``)
     - 19.48
     - 18.47

Checks after the change
-----------------------

``signoff run signoff/cba_top.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/h_bench-top`` passed
every item. Coverage stayed at 100% of lines and branches with the same
exclusions. The mutants caught 27 of 30 over all modules, as before, and 20
of 20 in control logic, against 19 of 20 before. The three survivors are
``bad[0]`` stuck at 0 in ``cba_merge``, ``scan_en`` stuck at 0 on a hub
clock gate's test enable, and one bit of ``plus_re`` in ``cba_corr``.

``signoff run signoff/cba_lane.toml -j 3 --only lock,design,bench --out
build/signoff/h_bench-lane`` passed all twelve runs in 23.9 s
(``rtl_simulation_s``). Gate-level simulation was not run.

What was not done
-----------------

- The stall of 12,000 cycles in ``protocol`` (``queue_wrap``) could end when
  ``drx3_ready`` has been low for a while, but lane 3 is refused several
  times before its 32 descriptors are outstanding, so an early end could
  read ``QUEUE_STATUS`` before it shows 32. It was left as it is.
- The traffic time-out could be lowered to just above the longest wait of a
  head, which was 2,579 to 7,705 cycles depending on the run. The held frame
  makes the end of a run independent of it, so it was left at 8,000.
- Fixed traffic durations, lead-ins and the ring clock were not shortened,
  because checks and the power figure depend on them. The 40.3 ns ring clock
  and the number of register accesses (about 1,100 in all, 105 ``clk``
  cycles each) set about 13% of the cycles.
- Nothing in the RTL, the constraints, ``design.json`` or the sign-off
  configurations was changed, although a cheaper PLS line in ``cba_plsdec``
  would gain more than all of the above.
