Lane power grid with Metal5 straps over the cells
=================================================

The lane grid had Metal1 rails and TopMetal1 straps over the cells, with Metal5
straps only over the SRAMs, because every attempt at Metal5 over the cells had
stopped pdngen (see "Lane power grid without Metal5 straps over the cells"). The plan puts the
lane grid on Metal5 and TopMetal1, so we looked for the cause on the lane of
commit edaf14a (core 1,263.36 x 1,266.30 um).

Cause
-----

pdngen reports a channel for every Metal1 rail that has no via above it, and
stops when it cannot add a strap there:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (6.7200, 30.0200) - (1270.0800, 49.3600) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channels repeat at the Metal5 group pitch and cover the two rails
beside each strap. Metal5 runs along the rails, so a rail can only reach the
grid through its via stack to TopMetal1, and a Metal5 strap close to the rail
blocks that stack. A strap lying on a rail of its own net is no better,
because the stack is not built through it either. Joining Metal1 to Metal5
directly gives one via as long as the strap, which walls off Metal2 to Metal4.

.. list-table::
   :header-rows: 1

   * - Metal5 straps over the cells (VDD and VSS, 30.24 um group pitch)
     - Result
   * - 2.0 um, each on a rail of the other net
     - PDN-0179, 42 channels
   * - 2.0 um, each between two rails, 0.67 um clear of both
     - PDN-0179, 42 channels
   * - 2.0 um, each centred on a rail of its own net
     - PDN-0179, 42 channels
   * - as above, Metal1 joined to Metal5 with two cut columns, no rail stacks
     - PDN-0179, 4 channels covering nearly the whole core
   * - 1.0 um, each in the middle of a row, 1.17 um clear of both rails
     - passes, ``PSM-0040 All shapes on net VDD are connected``

Fix
---

``flow/lane/pdn.tcl`` now puts a VDD and a VSS strap of 1.0 um on Metal5 in
the middle of two adjacent rows, every eight rows (30.24 um), and joins them
to the TopMetal1 straps (2.2 um at 75.6 um) at every crossing. The rails keep
their own via stacks to TopMetal1, which stay the block's supply pins. The
SRAM grid is unchanged. The straps take 6 of the 72 Metal5 tracks in each
group.

The Metal5 straps do not take current from the rails directly, since they
never cross one. They tie the TopMetal1 straps together along the rows and
carry the SRAM current to them. On the routed lane (third pass of "Lane
routing to GDS") the sign-off run found a static drop of 0.08% (0.96 mV) on
VDD and 0.06% (0.67 mV) on VSS at 33.6 mW, against the lane's 1.5%, with the
supplies fed over the 17 TopMetal1 pin shapes of each net.
