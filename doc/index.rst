===========
Arbutus-RSU
===========

Arbutus-RSU is the sphere and swept-sphere intersection unit of a GPU
ray-tracing core, built in ASAP7.

* `Arbutus-RSU interface <interface.html>`_ specifies what is seen at the
  ports and registers.
* `Arbutus-RSU implementation plan <plan.html>`_ specifies the
  microarchitecture, floorplan, clocks, power, scan, verification and ECO.
* `Arbutus-RSU design review <design_review.html>`_ lists the faults found in
  the plan, their fixes and the runs and tests that cover them.
* `Arbutus-RSU integration notes <integration.html>`_ gives the outline, pins,
  power grid, clocks, port budgets and hand-off views for chip integration.
