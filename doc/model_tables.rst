.. Written by make check-models (scripts/checks/model_compare_table.py writes build/models_dev/models.rst)
.. on run 30's layout, release 2.1; the lines below are that file, unchanged.

.. Input groups, model - block (ps) by driver

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - slow, BUFx2
     - slow, BUFx4
     - slow, BUFx8
     - fast, BUFx2
     - fast, BUFx4
     - fast, BUFx8
   * - postcard_inputs
     - setup
     - -0.2
     - +0.0
     - -0.1
     - -0.1
     - +0.0
     - -0.0
   * - postcard_inputs
     - hold
     - +0.8
     - +0.0
     - -0.7
     - +0.2
     - +0.0
     - -0.5
   * - export_tready
     - setup
     - +0.0
     - -0.0
     - +0.1
     - +0.0
     - +0.0
     - +0.0
   * - export_tready
     - hold
     - -0.3
     - +0.0
     - -0.6
     - +0.2
     - +0.0
     - -0.1
   * - register_inputs
     - setup
     - -0.1
     - +0.0
     - +0.1
     - -0.0
     - -0.0
     - +0.0
   * - register_inputs
     - hold
     - +0.7
     - +0.0
     - -0.6
     - -0.1
     - +0.0
     - -0.6
   * - scan_inputs
     - setup
     - -0.1
     - +0.0
     - +0.0
     - -0.0
     - +0.0
     - +0.0
   * - scan_inputs
     - hold
     - +0.7
     - +0.0
     - -0.6
     - -0.1
     - -0.5
     - -0.5

.. Output groups, model - block (ps) by load

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - slow, 2 fF
     - slow, 5 fF
     - slow, 15 fF
     - fast, 2 fF
     - fast, 5 fF
     - fast, 15 fF
   * - export_outputs
     - max
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - +0.1
   * - export_outputs
     - min
     - -0.0
     - -0.0
     - -0.0
     - -0.0
     - +0.0
     - +0.1
   * - register_outputs
     - max
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - -0.0
     - -0.0
   * - register_outputs
     - min
     - -0.0
     - -0.0
     - -0.0
     - -0.0
     - +0.0
     - -0.0
   * - scan_outputs
     - max
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.1
   * - scan_outputs
     - min
     - -0.0
     - -0.0
     - -0.0
     - -0.0
     - +0.0
     - -0.0

.. All groups, model - block (ps) by clock pin driver

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - slow, clock BUFx2
     - slow, clock BUFx8
     - fast, clock BUFx2
     - fast, clock BUFx8
   * - postcard_inputs
     - setup
     - -1.7
     - +1.2
     - +0.3
     - -0.2
   * - postcard_inputs
     - hold
     - +2.6
     - -1.9
     - -0.1
     - +0.2
   * - export_tready
     - setup
     - -1.7
     - +1.2
     - +0.3
     - -0.2
   * - export_tready
     - hold
     - +2.5
     - -1.8
     - -0.1
     - +0.2
   * - register_inputs
     - setup
     - -0.8
     - +0.7
     - -0.3
     - +0.2
   * - register_inputs
     - hold
     - +2.2
     - -1.6
     - +0.7
     - -0.6
   * - scan_inputs
     - setup
     - -1.7
     - +1.2
     - +0.3
     - -0.2
   * - scan_inputs
     - hold
     - +2.6
     - -1.9
     - -0.6
     - -0.3
   * - export_outputs
     - max
     - +2.6
     - -1.8
     - -0.1
     - +0.2
   * - export_outputs
     - min
     - -1.7
     - +1.2
     - +0.3
     - -0.2
   * - register_outputs
     - max
     - +2.2
     - -1.6
     - +0.7
     - -0.5
   * - register_outputs
     - min
     - -0.8
     - +0.7
     - -0.2
     - +0.2
   * - scan_outputs
     - max
     - +2.6
     - -1.9
     - -0.1
     - +0.2
   * - scan_outputs
     - min
     - -1.7
     - +1.2
     - +0.3
     - -0.2

