Snowmelt-SSA
============

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine with
four array tiles, one merge-accumulate partition and a top, implemented on
ASAP7 for 1.06 GHz. Its documents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Interface <interface.rst>`_
     - Ports, register map, load and drain formats, where requests meet,
       resets
   * - `Partitions <partitions.rst>`_
     - Partition ports, timing contracts and the latency budget
   * - `Specification <specification.rst>`_
     - Data layout, operation, pipeline, units, clocks, floorplan, clocking
       and power
   * - `Design review <design_review.rst>`_
     - Findings of the plan's review with their fixes and covering runs
   * - `Integration <integration.rst>`_
     - What chip integration needs from the engine
   * - `Reference model <model.rst>`_
     - The bit-exact model and the test cases
   * - `Verification <verification.rst>`_
     - The top-level testbench and its runs
   * - `Constraints <constraints.rst>`_
     - Constraints by mode and the partition port budgets
