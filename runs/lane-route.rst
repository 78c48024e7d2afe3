Lane routing to GDS
===================

The lane of commit edaf14a now goes past detailed placement through four more
stages: ``7_cts`` (clock tree), ``8_grt`` (global route, timing repair and
antennas), ``9_drt`` (fill and detailed route) and ``10_final`` (database,
netlist, DEF and GDS). ``make lane-final`` builds them, and ``make lane``
builds everything to GDS. ``make lane-ci`` still stops at detailed placement.
The stages run at five threads, and both the slow and the fast corner are
loaded from the clock tree on.

First pass
----------

Global route used layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5, and put an ``sg13g2_antennanp`` beside the first
cell of each of the 190 signal inputs. It had no overflow. Setup read
-0.850 ns at the slow corner, so the stage repairs setup and hold on the
global routes, in an incremental route, before antenna repair. Detailed
routing then converged to no violations in five iterations (6,158, 1,140,
..., 0) and 15 min 41 s.

The first sign-off run on this layout passed lock, design, size, structure,
placement, grid, parasitics, corners, equiv, routing, constrained,
exceptions, clocks, sdc, lvs, macros, bench, power, ir and drc, and failed
these:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 7 nets break an antenna rule: net1730 on Metal4 at u_queue/release_words[9]_reg/D (ratio 278.95, at most 200.00), ...
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_queue/wire2391/A 4.032 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queue/_2261_/X 312.2 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_frx/previous_clock/X 16 (at most 8)
   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.036698 ns (at least 0), u_queue/buffer_word[63]_reg/Q to u_queue/u_sram_odd.u_macro/A_DIN[63]
   FAIL  crossings    1 of 2 items passed
   FAIL  coverage     1 of 3 items passed
   FAIL  gatesim      0 of 22 items passed

We stopped that run in the mutants check, which does not read the layout,
to free the cores for the second pass.

Causes and fixes
----------------

- Antennas. Seven nets that detailed routing lengthened on Metal4 broke the
  rule, up to a ratio of 348. Detailed routing now checks antennas, and for
  up to three rounds takes the fill out, repairs with diodes, puts the fill
  back and routes again.
- Slew and capacitance. After timing repair, the incremental route sent
  ``u_queue/head_data[32]`` from the channel mouth down the west side of the
  lower SRAM, along its south edge and up the 6.7 um strip between the SRAM
  and the east die edge into the channel (about 2.2 mm). The stage now
  repairs slew and capacitance once more, with 10% margin, on the routes that
  the repair left.
- Clock fanout. The tree builder left the root of the gated
  ``u_frx/previous_clock`` tree driving 16 buffers. The clock tree stage now
  splits any clock buffer above eight loads by position, with buffers made in
  the database, because ``insert_buffer`` crashed with a segmentation fault
  in ``makeNewInstName`` on these nets.
- Hold. The SRAM data inputs missed by 37 ps at the fast corner with
  extracted parasitics, against +23 ps in the flow's estimate. The hold
  margin of both repairs is now 0.1 ns.
- Crossings. The lane configuration had no ``[[crossing]]`` entries. It now
  lists the ring handshake synchronizers, the held data on both sides of the
  handshake (qualified by the synchronized request and acknowledge) and the
  two reset synchronizers.

With the larger hold repair, the first global route of the second pass ended
with two overflows on Metal5 in the queue channel (x = 583 um, y = 878 to
893 um):

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   comment: capacity:19 usage:20 overflow:1

The adjustments are now 0.4 on Metal3 and 0.1 on Metal5, which gives the
channel more horizontal tracks, and global routing had no overflow.

Coverage and gate simulation fail on the RTL and on the synthesized netlist
alike, so they are not layout faults. Every gate simulation run from a random
start or from all ones stops at ``ERROR at cycle 3: ring_out_valid high
during the ring reset``.
