.. Written by make doc-figures (scripts/doc_figures.py)
   from the abstract fluke_qrd.lef and the sign-off report of commit bcf1056, run bcf1056.
   Edits here are lost at the next run.

.. supply-start

Run bcf1056, commit bcf1056.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 pins
     - Width (um)
     - Left edges, R0 and MX (um)
     - Left edges, MY and R180 (um)
   * - ``VDD``
     - 15
     - 1.6
     - 8.38 + 10.8 k, k = 0 to 14
     - 0.874 + 10.8 k, k = 0 to 14
   * - ``VSS``
     - 15
     - 1.6
     - 2.98 + 10.8 k, k = 0 to 14
     - 6.274 + 10.8 k, k = 0 to 14

.. supply-end

.. ir-start

Sign-off of run bcf1056 passed that limit, with a worst static drop of 1.77% (12.4 mV) over ``VDD`` and ``VSS``.

.. ir-end

.. tracks-start

Run bcf1056, commit bcf1056.

.. list-table::
   :header-rows: 1

   * - Orientation
     - x modulo 0.048 um
     - y modulo 0.048 um
   * - R0
     - 0
     - 0
   * - MY
     - 0.018
     - 0
   * - MX
     - 0
     - 0.044
   * - R180
     - 0.018
     - 0.044

With these offsets every one of the 444 signal pins of the abstract stands on a track of its
layer in each orientation.

.. tracks-end
