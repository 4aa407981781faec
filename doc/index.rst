Hotelier-TPG documents
======================

These are the block's documents, in the order in which a new colleague would
read them.

* `Hotelier-TPG specification <specification.rst>`_ gives the design, its
  pipeline, slice ownership, floorplan, clocking and budgets.
* `Hotelier-TPG interface <interface.rst>`_ specifies what is seen at the
  ports and registers, cycle by cycle.
* `Hotelier-TPG pin order <pin_order.rst>`_ gives the pin order and layer on
  each side, and the deserializers' bit order.
* `Hotelier-TPG verification <verification.rst>`_ describes the testbench,
  its runs, the reference model and the mutants that survive.
* `Hotelier-TPG design review <design_review.rst>`_ lists the faults found in
  the plan, their fixes and the runs that cover them.
* `Hotelier-TPG integration notes <integration.rst>`_ tell the chip team how
  to integrate the block.
* `Hotelier-TPG ECO for the kit update <eco.rst>`_ records how the frozen
  block was carried through the kit's late update, and what it changed.
* `Hotelier-TPG release 1.1 <eco2.rst>`_ records the stamp preset made by
  functional ECO on the kit-updated block, the spare cells, and what they
  changed.
* `Hotelier-TPG release 1.2 <eco3.rst>`_ records the error-bit clear made by
  a metal-only ECO with the spare cells on release 1.1, the spares used, the
  nets rerouted and the masks to be made again.
* `Hotelier-TPG release 1.3 <eco4.rst>`_ records the link window check, the
  gated buffer read and the link reset at a ``core_clk`` edge, made by
  functional ECO on release 1.2, and the link trees retimed for the link gap.
* `Hotelier-TPG release 1.4 <eco5.rst>`_ records the buffer entries kept
  through a link reset and the core copy's third stage, made by functional
  ECO on release 1.3.
