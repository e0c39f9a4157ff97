Runs
====

Each row is one run of the flow on the full-size design. Slacks are at the slow corner
with 5% OCV and the specification's uncertainties; before the clock tree they use ideal
clocks and placement parasitics. A record follows for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R1
     - 323a688
     - corr_channel
     - placement
     - +1.705
     - 0.000
     - -0.697 (ideal clock)
     - not routed
     - not run
     - 558,824
   * - R1
     - 323a688
     - funen_corr
     - placement
     - +0.226
     - 0.000
     - +0.199 (ideal clock)
     - not routed
     - not run
     - 227,684 (own logic)

Records
-------

- R1: first synthesis and placement (the lag count and the partition outline).
