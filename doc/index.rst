Tonale-TPG
==========

Tonale-TPG is the peak-finding trigger concentrator of a calorimeter
front-end ASIC, built in IHP SG13G2 at 133.6 MHz. Its documents are:

* `Tonale-TPG specification <specification.html>`_, the design, its data
  flow, clocks, resets and test
* `Tonale-TPG interface <interface.html>`_, the ports, formats, register ring
  and reset behaviour
* `Tonale-TPG floorplan <floorplan.html>`_, the placement of the partitions,
  macros, pins and power grid
* `Tonale-TPG constraints <constraints.html>`_, the clocks, port budgets and
  timing exceptions
* `Tonale-TPG integration notes <integration.html>`_, for the chip integrator
* `Tonale-TPG design review <design_review.html>`_, the faults found in the
  plan and their fixes
* `Tonale-TPG sign-off scripts <checks.html>`_, the project's scripts beside the
  sign-off command
* `Tonale-TPG verification <verification.html>`_, the testbench, its runs and
  the mutants that no test at the ports can catch
