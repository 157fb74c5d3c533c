Colemanite-RTR documents
========================

* `Colemanite-RTR specification <spec.rst>`_, the design with its floorplan,
  clocking and budgets
* `Colemanite-RTR interface <interface.rst>`_, ports, flit header, routing,
  registers and resets
* `Units and their interfaces <units.rst>`_, the unit modules and their
  boundaries
* `Integration notes <integration.rst>`_, for the chip team
* `Design review <design_review.rst>`_, the findings on the specification and
  the tests that cover them
