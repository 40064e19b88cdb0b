Runs
====

Each row is one run of the flow on the full-size ``tcu``. Timing is at the SS
corner in mode ``func``. A blank stage figure means that the run did not reach
that stage. The records beside this file give the cause and fix of each run
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - c1a0c55
     - synthesis
     - +160 (unplaced)
     - 0
     - 
     - 
     - 
     - 7,213
     - synthesis.rst
   * - synth-2
     - 3403d53
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,230
     - synthesis.rst
   * - place-1
     - before 1eb6b04
     - detailed placement
     - -70.1
     - -857.8
     - -2.6 (ideal clocks)
     - 
     - 
     - 
     - placement.rst
   * - place-2
     - 1eb6b04
     - global route
     - 
     - 
     - 
     - 849
     - 
     - 
     - placement.rst
   * - place-3
     - e518bcd
     - global route
     - -32.1
     - -53.5
     - -19.2 (ideal clocks)
     - 0
     - 
     - 8,126 (cells and macros)
     - placement.rst
   * - cts-1
     - 5c867fe and a first tree stage
     - global route, stopped with overflow
     - +54.4
     - 0
     - -1.4
     - not converged
     - 
     - 
     - cts.rst
   * - cts-2
     - 3a77486
     - clock tree and repair
     - -1.5
     - -1.5
     - -1.4
     - 
     - 
     - 
     - cts.rst
