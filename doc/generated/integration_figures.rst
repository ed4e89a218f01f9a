.. Figures of run signoff_first (RTL d115ee9), typed in from the integration notes in the
   form that make doc-figures (scripts/doc_figures.py) writes. make doc-figures on the release
   build writes this file again from the abstract and the sign-off report.

.. supply-start

Run signoff_first, routed database of RTL d115ee9, typed in before ``make doc-figures`` wrote this table.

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

Sign-off of run signoff_first passed that limit. No measured drop is given here until ``make doc-figures`` runs on the release build.

.. ir-end

.. tracks-start

Run signoff_first, routed database of RTL d115ee9, typed in before ``make doc-figures`` wrote this table.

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

Placed so at 20 um and 250 um in a trial top with the abstract of run signoff_first, every one of
the 443 signal pins of each orientation stood on a track, while with ``-exact`` at the same corners
none did.

.. tracks-end
