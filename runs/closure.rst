Closure pass
============

This pass rebuilt both levels from synthesis to GDS with the changes below,
ran ``signoff`` whole on each, lane first, and then the flat run. Every lane
figure comes from ``build/cba_lane`` and every top figure from
``build/cba_top`` of that build, at the commit named in the run table.

Flow against sign-off
---------------------

The top's final timing had read the ``u_merge`` path at +0.039 ns where
sign-off read -0.243 ns. Sign-off's timing module extracts with the kit's rules
but first sets every cut layer to the resistance stated in the technology LEF
(20 ohms for Via1 to Via4, 4.0 and 2.2 for the top vias), and it scales all
capacitance by 1.12 at the slow corner and 0.88 at the fast one through the
SPEF's ``*C_UNIT`` line. The flow's extraction ran after the platform's RC
script, which sets the cuts to 2 ohms and stays in the database, and it wrote
one nominal SPEF that every corner read. Paths with many vias and long wires,
such as the merge unit's, came out faster in the flow.

``flow/common/parasitics.tcl`` now gives the flow sign-off's extraction:
``write_corner_spefs`` restores the LEF's cut resistances, extracts once and
writes a scaled SPEF for each corner, and ``read_corner_spefs`` reads them.
``source_scaled_rc`` applies the same capacitance scale and cut resistances to
the estimates of each corner before extraction. The lane views, the top's
final timing, the tap report, both ECO stages and the hand-off views use them.
Each level's final timing now runs one session per mode and corner, as
sign-off does (``reports/6_final_MODE_CORNER_timing.txt``).

On the closure lane the flow's final timing and the whole sign-off run agree
within 36 ps (flow ``reports/6_final_*_timing.txt``; sign-off
``build/signoff/lane``, figures ``setup_slack_*`` and ``hold_slack_*``). TNS
is zero in both at every corner and mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, flow / sign-off (ns)
     - Hold WNS, flow / sign-off (ns)
   * - func, slow
     - +0.248 / +0.213
     - +0.314 / +0.314
   * - func, typical
     - +1.618 / +1.604
     - +0.176 / +0.176
   * - func, fast
     - +2.363 / +2.349
     - +0.065 / +0.078
   * - shift, slow
     - +1.699 / +1.663
     - +0.314 / +0.314
   * - shift, fast
     - +7.001 / +6.987
     - +0.065 / +0.078

TOP_CORRELATION_TABLE

Lane boundary
-------------

``dsc_ready`` arrived from the hub with a 6.2 ns budget and fed ``move`` in
``cba_frx``, which enabled the link's 23 counter registers through a buffer
tree. The fourth routed lane missed setup there by -0.136 ns and the flat run
missed its input budget by -0.012 to -0.159 ns in all four placements. The
link now takes the counter a cycle later from the port register
(``counter_taken``), and the interface specification gives the new edge. The
descriptor handshake is unchanged. ``scripts/lane_port_depth.tcl`` lists the
cone behind each input of the placed lane (slow corner, estimated parasitics,
ideal clocks):

.. code-block:: text

   input port, cells on the worst path, delay inside the lane (ns), slack (ns), endpoint
   ring_in_data[0]         14  3.021  16.313 u_ring_node/reg_wdata[19]_reg/D
   ring_in_valid           12  2.701  16.634 u_ring_node/reg_wdata[19]_reg/D
   dsc_ready                8  2.368   0.756 u_frx/written[1]_reg/D
   drx_valid                5  1.907   3.947 u_frx/drx_ready_reg/D
   drx_last                 4  1.400   4.431 u_frx/drx_ready_reg/D
   qrd_addr[5]              1  0.884   2.044 u_queue/read_address[5]_reg/D
   rel_words[8]             1  0.560   2.433 u_queue/release_words[8]_reg/D

Every other input reaches its register through one cell. The ring inputs are
timed against their 20 ns budget on ``ring_clk``. The queue read is untouched
and no crossing was deepened.

Lane clock tree
---------------

The routed fourth lane clocked its flops through 11 to 16 buffers and a clock
gate: repeaters every 100 um on every level of the tree builder's H-tree and
delay buffers above the gates. Its sinks arrived from 1.937 to 2.472 ns at the
slow corner once extracted (0.535 ns apart), against 0.30 ns on the tree
stage's estimate. Comparing each sink's estimated and extracted arrival showed
the cause of that growth: the tree was balanced on the platform's clock wire,
five times Metal4's resistance, so long branches (the decoder's lines) were
estimated up to 0.25 ns late and the tree builder sped them up.

Attempts, each judged at the tree stage and, where kept, on the routed lane:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree stage, slow, estimated (ns)
     - Routed and extracted, slow (ns)
     - Kept
   * - fourth lane: 100 um repeaters, platform clock wire
     - 2.182 / 2.374 / 2.483
     - 1.937 / 2.169 / 2.472 (spread 0.535)
     - replaced
   * - 300 um repeaters, clock wire as Metal4 (trial ``build/m_lane``)
     - 1.563 / 1.761 / 1.912
     - 1.481 / 1.688 / 1.943 (spread 0.462)
     - yes
   * - plus trim buffers in front of every early leaf buffer
     - 1.589 / 2.112 / 2.348
     - not routed
     - no: each round moved the latest leaf later, 2,198 buffers
   * - plus copies of over-full buffers on their input net, and trims in front
       of early clock gates
     - 1.635 / 1.871 / 2.047
     - not routed
     - no: the copies loaded the weak gate cells
   * - closure lane (300 um, Metal4, ECO stage)
     - 1.591 / 1.821 / 2.021
     - 1.447 / 1.692 / 1.923 (spread 0.475)
     - yes

Figures are minimum / mean / maximum late arrival at the flops and SRAM clock
pins of ``clk``. The routed spread is set by groups that the estimate does not
see: the queue's read buffer behind the fanout split of its gated root (one
more stage, 0.2 ns late) and the descriptor port registers behind their gate
(early). Neither rebalancing attempt closed it on the estimate, so the lane's
spread stays about 0.47 ns and the skew through the hierarchy is still open
(see the flat run below).

ECO stages
----------

Both levels now end with a scripted ECO stage on the routed, extracted
database (``flow/eco.mk``, record "ECO stages"): repair of slew, capacitance
and fanout with 10% margins, setup, and hold at slow, typical and fast with the
test controls free, with every clock net held as routed and checked shape for
shape, and at the top the tap report compared with the database before it.
On the closure lane the stage changed 7 cells, rerouted 15 nets and held 1,337
clock nets. A first version without margins left ``u_queue/_2289_/X`` at
0.31 pF against 0.30 pF, so the margins went in.

Other classes
-------------

- rtl at both levels: flops are named before mapping, and the output buffer
  holds each half of ``ts_keep`` in one register (record "rtl check").
- Top electrical, SRAM data-input hold and the packer's clock slew: lane
  outputs buffered outside the lanes, stronger port buffers, a hold margin at
  the SRAM clock pins, leaf clock buffers moved to their sinks (record "Top
  electrical repair").
- Bench time: 7.3% fewer cycles, every check kept (record "Bench run time").
  The RTL's simulation is about 90% of the time, so the 40 s margin is not
  met by the bench alone.

WHOLE_RUNS
