Lane floorplan check on good and bad databases
==============================================

``scripts/check_floorplan_lane.tcl`` reads the placed lane database and the
lane flow settings and prints one line a check. On the placed lane of the
clean run in the placement record all 36 checks passed:

.. code-block:: text

   PASS utilization 53.82% against 52.0% +/- 3.0
   PASS upper SRAM u_queue/u_sram_even.u_macro is R0, wanted R0
   PASS channel 83.12 um holds 21 rows
   PASS soft blockage over the channel mouth
   PASS power grid VSS connects every instance
   PASSED floorplan check of build/cba_lane/6_dpl.odb

We then fed it copies with one fault each, made from the stub placement. Every
one exited with status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - upper SRAM turned to MX in place
     - ``FAIL upper SRAM u_queue/u_sram0.u_macro is MX, wanted R0``
   * - ``sym_valid`` moved to the south edge on Metal2
     - ``FAIL pin sides and layers (1 misplaced: {sym_valid (not on the west edge on Metal3)})``
   * - one halo blockage removed
     - ``FAIL u_queue/u_sram0.u_macro west halo of 10.0 um``
   * - ``max_routing_layer`` set to TopMetal1
     - ``FAIL signal routing Metal2 to TopMetal1, Metal5 at most``
   * - ``max_routing_layer`` deleted from the settings
     - ``FAIL setting max_routing_layer not found``
   * - settings file with an open brace
     - ``FAIL unparsed settings ...: missing close-brace``
   * - database path that does not exist
     - ``FAIL missing file <scratch folder>/none.odb``

The bad copies were written by scratch scripts outside the repository. A
database with an unconnected supply pin and one with a signal wire above
Metal5 were not tried, since the lane has no routing yet.
