Lane clock tree
===============

Stage ``7_cts`` builds the lane's own tree for ``clk`` and an ordinary tree
for ``ring_clk`` on the placed lane of commit edaf14a, then reads the SDC
again with ``clock_tree_built`` set, so that the port budgets count from the
mean clock arrival. It repairs setup with a margin of 0.1 ns and hold with
0.04 ns, both with the slow and the fast corner loaded, and legalizes.
Every leaf drives at most eight sinks, the Liberty fanout limit, and the
buffers are 100 um apart at most. Clock nets route on Metal4 and Metal5.

First tree
----------

The first tree used ``sg13g2_buf_16`` at every level and the tree builder's
defaults for the SRAMs and clock gates. It met timing after repair, but
global routing did not converge. The router gave up the wider rule of one
queue clock net after another and restarted its 50 extra iterations each
time:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_queue\/g_buffer\[0\].entry_clock

We stopped it after two such rounds. A trial route of the same database with
congestion allowed left 57 overflows (47 on Metal4), in two places:

- the queue channel between the SRAMs, where the registers of
  ``u_queue/g_buffer`` sit and their clock nets had double width and spacing,
- ``clknet_leaf_9_clk``, which ran up x = 838 um across the lower SRAM from
  y = 533 to 842 um.

The tree builder puts the SRAMs and the 49 clock gates on a tree of their
own and clusters them by default in groups of four up to 1,569 um across, so
one leaf joined an SRAM clock pin to clock gates south of the SRAM. The log
also showed that every buffer was the 16x one (1,336 clock buffers).

Second tree
-----------

The tree now has macro clusters of eight sinks at most, 100 um across, no
wider rule on clock nets, and ``sg13g2_buf_8`` at the leaves with
``sg13g2_buf_16`` above them. Global routing then had no overflow. A trial
with ``sg13g2_buf_4`` leaves saved another 7,000 um2 but gave 0.39 ns of skew
at the slow corner, so we kept the 8x leaves.

Late clock arrival from the ``clk`` pin, with estimated parasitics after
repair:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Corner
     - First tree min / mean / max (ns)
     - Second tree min / mean / max (ns)
   * - 5,672 flops
     - slow
     - 2.118 / 2.315 / 2.469
     - 2.182 / 2.374 / 2.483
   * - 2 SRAMs
     - slow
     - 2.366 / 2.419 / 2.472
     - 2.449 / 2.449 / 2.449
   * - 5,672 flops
     - fast
     - 1.030 / 1.138 / 1.249
     - 1.024 / 1.144 / 1.223
   * - 2 SRAMs
     - fast
     - 1.125 / 1.160 / 1.196
     - 1.172 / 1.172 / 1.172

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - skew over flops and SRAMs, slow / fast (ns)
     - 0.354 / 0.220
     - 0.302 / 0.199
   * - clock buffers
     - 1,336
     - 1,342
   * - hold buffers (area, share of cell area)
     - 360 (5,879 um2, 0.89%)
     - 242 (3,952 um2, 0.62%)
   * - cell area after the stage
     - 657,319 um2
     - 638,393 um2
   * - setup WNS before repair, slow (ns)
     - -0.682
     - -0.540
   * - setup / hold WNS after repair, slow (ns)
     - +0.051 / +0.054
     - +0.118 / +0.068
   * - hold WNS after repair, fast (ns)
     - +0.034
     - +0.029
   * - global route overflow
     - did not converge
     - 0

The worst arrival at the slow corner, 2.48 ns, leaves 2.6 ns of the 5.1 ns
insertion limit to the top's trunk and leg. The hub's tree is balanced to the
lane's mean, 2.37 ns slow and 1.14 ns fast. The spread inside the lane,
0.30 ns, uses half of the 0.6 ns skew limit of the main domain. The SRAM
clock pins arrive 0.08 ns after the mean of the flops at the slow corner.

Hold repair covers the scan shift paths too, because the case analysis on
``scan_en`` and ``test_mode`` is lifted for it. The largest hold repairs are
at the SRAM data inputs. Figures come from ``build/cba_lane/reports/cts.txt``.

Tree of the routed lane
-----------------------

For the second routed pass the stage gained two changes, described in "Lane
routing to GDS": clock buffers above eight loads are split (two buffers were
added under ``u_frx/previous_clock``), and hold is repaired to 0.1 ns. The
arrivals did not move (2.182 / 2.375 / 2.484 ns at the slow corner). Hold
repair then added 678 cells, 11,071 um2 or 1.71% of the cell area of
645,603 um2, and left setup at +0.115 ns and hold at +0.173 ns (slow) and
+0.079 ns (fast). The routed lane's database is built on this tree.

With extracted parasitics
-------------------------

The sign-off run of the third routed pass ("Lane routing to GDS") reads the
same tree with extracted parasitics: a mean arrival of 2.232 ns at the slow
corner and 0.984 ns at the fast one, 0.366 ns of skew, 0.133 ns of skew among
the port registers and 57 ps of clock slew at the typical corner, within its
150 ps. The lane's clocks check passed, 16 of 16 items.
