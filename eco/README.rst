Repeater ECO
============

The repeater ECO puts planned repeaters on the top's nets into the lanes, on
the top's routed database, with lane views whose input checks hold up to a
bound on the slew at each lane pin. It was written for the top of the 1.0
design and did not pass its stage (records "Repeater ECO: rebuild and first
trials" and "Repeater ECO on the released top"). It is not part of the build
or of CI. Its scripts run at commit 6fd2d2a, where ``make eco`` and the
targets ``eco-*`` are wired in and ``make signoff`` runs the stage. At later
commits no makefile includes ``eco/eco.mk``.

Lane input slew bound
---------------------

A slow edge at a lane input lengthens the path inside the lane, because the
first cell switches later. The ECO's lane views therefore give every input
pin a ``max_transition``, and their setup and hold checks at those pins are
tables over the slew at the pin, up to that bound. We derive the bound from the lane's
own input paths. ``make eco-slew-bound`` times the release lane with its
functional constraints, with a fixed transition on every data input in place of
the ``sg13g2_buf_4`` driver, and gives the worst slack against the lane budgets:

.. list-table::
   :header-rows: 1

   * - Slew at the pins (ns)
     - Worst setup slack, slow (ns)
     - Worst hold slack, fast (ns)
   * - 0
     - +0.259
     - +0.137
   * - 0.25
     - +0.150
     - +0.189
   * - 0.50
     - +0.086
     - +0.213
   * - 0.75
     - +0.037
     - +0.231
   * - 1.00
     - -0.003
     - +0.245
   * - 1.25
     - -0.043
     - +0.260

``dsc_ready`` binds setup at every slew, with its eight cells into the
descriptor counters. Every other input keeps more than 1.0 ns. Hold binds at an
ideal edge (``rel_words``), since a slower edge only delays the data. We set
the bound at 0.75 ns, the largest step of 0.25 ns at which every input still
meets its budget. The views are written at eight slews from 0 to 0.75 ns, and
the view writer fails if a table, read between two of its samples, is more than
10 ps optimistic against a model written there.

Stage
-----

Release 1.0 left the nets into the lanes as the repair made them: a port or
lane output buffer, then ``sg13g2_buf_1`` repeaters about 0.75 mm apart, which
the repair put in only after routing. Such a net reached ``u_lane3`` from the
west edge with a 1.73 ns edge, and the lane's first cell took 1.22 ns of the
cycle. The repeater ECO replaces those repeaters with planned ones, on the
released database (``make eco``, scripts in ``eco/``):

- Every lane data input whose slew, with the lane views of the bound, is over
  the plan's 0.5 ns at any corner is traced back through the repair's small
  buffers to the cell that starts its run: a die pin's buffer, a lane output's
  buffer, hub logic, or a buffer that also drives other pins.
- Those buffers are taken out. The driver that starts the run takes it as far
  as the plan lets its own cell reach, and the planned cell follows along the
  net's old route at no more than the planned spacing, the repeaters of
  neighbouring runs 40 um apart, and none nearer than 12 um to an H-tree
  wire. The antenna diode that the flow put beside
  the lane pin goes with the pin to the last repeater's net. Only the new
  cells are legalized and only the touched nets are routed again, with every
  clock net held as routed. The touched nets lose their wires after the
  incremental global route: the router counts every wire in the database as
  taken when it starts and frees those of the nets it reroutes, so wires
  destroyed before it stay taken in its grid (record "Repeater ECO: rebuild
  and first trials", section "Third trial").
- The flow's own ECO round then repairs hold at the three corners, with both
  test controls free so that the shift mode's paths are repaired as well, and
  any slew over the views' bound.
- The stage fails on a negative slack or an electrical miss in either mode at
  any corner, a lane input over its bound, a router marker, an antenna or open
  net, a short between a signal and a clock wire (``eco/short_check.tcl``; the
  detailed router reported no violation for such a short in a run of the
  stage, and sign-off's LVS found it), a held
  clock net that moved or opened, or a tap that moved by more than 10 ps
  against the released top.

Channel repeaters
~~~~~~~~~~~~~~~~~

The planned cell and spacing come from the technology LEF's resistance and
capacitance of a minimum-width wire on Metal3 and Metal4 and the buffers'
slow Liberty. The LEF leaves out the neighbouring wires and the vias of a
routed net, so both are scaled by the medians that the released top's long
routed nets give. A stage is the buffer's table delay with the wire and the
next input as its load, plus the wire's distributed delay,

.. math::

   t_\text{stage} = t_\text{buf}(s, C_w L + C_\text{in})
   + 0.38\,R_w C_w L^2 + 0.69\,R_w L\,C_\text{in},

and the slew at the far end is the root sum of squares of the buffer's output
transition and ln 4 times the wire's Elmore delay, since the library measures
slew from 20% to 80%. The input slew is iterated until the chain repeats
itself. We take the cell with the least delay per mm at a spacing whose end
slew stays within 0.5 ns, or a smaller cell within 5% of it. ``make eco-plan``
writes the tables below and the longest run of each kind into the lanes. The
version below takes the medians of the rebuilt lane's long nets and the runs
of the placed top; ``make eco-plan`` writes it again from the released top.

.. include:: repeater_plan.rst
