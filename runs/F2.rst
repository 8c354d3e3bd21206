F2: the flat check on spoiled inputs
====================================

``make flat-timing-fails`` gives the flat check three spoiled inputs in
functional mode at SS, and each must fail for its own reason. It was run on
the outputs of R6 and R7, in a clone of commit cafc868 with the new target
and the changed check copied in, and took 8 minutes 23 seconds, the two timing sessions side by side.
``make signoff`` now runs it after the check itself.

The first version of the target removed the grant outputs' delays with
``unset_output_delay`` after sourcing the committed constraints. The check
then passed, with no endpoint untimed, and the target failed on that. A
small case in the timer showed the cause: an output whose delay is set and
then removed is neither listed among the unconstrained endpoints nor among
the outputs missing a delay, while an output that never had one is listed
in both. The spoiled constraints are now the committed file with the two
grant lines deleted (``tests/cases/flat_unconstrained_func.sed``). The flat
check relies on the timer's list, so it would miss an output delay removed
in this way. No constraints file of the project removes one.

.. code-block:: text

   missing:         FAIL: missing build/flat_fails/empty_bank/layout/final.v
   tight:           flat func SS: setup -6.2 ps, hold -8.6 ps
                    unconstrained endpoints: 0
                    FAIL: flat func SS
   unconstrained:   flat func SS: setup 33.8 ps, hold 21.4 ps
                    unconstrained endpoints: 36
                    FAIL: flat func SS

The 36 endpoints are the six ``gnt_valid`` bits and five bits of each
engine's ``gnt_data``. The other seven bits of each grant are constant and
have no path, as the timer's report to ``gnt_data[10]`` shows.

.. list-table::
   :header-rows: 1

   * - spoiled input
     - rule that must fire
     - result
   * - a bank folder without its netlist
     - a missing input fails
     - fails
   * - 40 ps more setup and 30 ps more hold uncertainty on ``clk_core``
       (``tests/cases/flat_tight_func.sdc``)
     - negative setup at SS, negative hold
     - fails, with no endpoint untimed
   * - the grant outputs without delays
     - an untimed endpoint fails
     - fails, with both slacks positive
