====================================================
Run 11: the ECO stage routed in a process of its own
====================================================

This run took run 10's routed database through the split ECO stage of
07d940c: the repairs and the global reroute of the touched nets in one
stage (``eco``), and the detailed routing in a fresh process without the
timing data or the extracted wires (``eco_route``), which with
``ECO_REROUTE=all`` removes every signal wire and routes all nets again
from the global routes, as the route stage does. All stages before the ECO
stage were run 10's, reused from their stamps, and the run was made as
``THREADS=14 ROUTE_PASSES=0 ECO_PASSES=0 make signoff``, so one pass of the
detailed router in each routing stage.

The machine that ran it was replaced while the whole sign-off run was in
progress, and its build folder and logs went with it. The figures below
were read off the stage logs and the sign-off command's output while the
run went on; the sign-off verdict, four of the command's checks and the
project's own scripts had not reported when it stopped, and the routed
picture was lost. Run 12 repeats the flow from synthesis.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - eco (repairs and global reroute)
     - about 19 minutes
     - setup -73.0 to +4.36 ps, hold -77.4 to +3.19 ps on the extracted wires; 378 cells resized (351 threshold swaps, 27 up), 4 pin swaps, 3,487 hold buffers in 8 rounds, 1 pin held back by setup; 11,755 nets touched, 9,396 rerouted globally, 430 overflows left
   * - eco_route (all signal nets from the global routes, one pass)
     - 79 minutes, 66 of them in the pass
     - 98,332 nets routed, 39,909 router violations after the pass (route stage of run 10: 39,254), peak 42.0 GB, no antenna violation, 1,333,663 vias
   * - finish and GDS
     - 118 s
     - ``signoff: flow PASS``

Wire length by layer after ``eco_route`` (um): M2 150,202, M3 279,614,
M4 222,545, M5 199,388, M6 206,123, M7 95,003.

The detailed router in its own process peaked at 42.0 GB on 14 threads,
against 47.8 GB when run 10's ECO stage routed with the timing data and
the extracted wires still loaded, where it was killed a fifth of the way
through its pass. The pass ends with about as many violations as the route
stage's first pass, so the ECO stage costs a second full pass but no longer
stops ``make signoff``.

Sign-off run
============

Checks that had reported when the run stopped, on the GDS after the ECO
stage (``signoff run signoff/sbuf.toml -j 6``):

.. list-table::
   :header-rows: 1

   * - check
     - run 10, without the ECO stage
     - run 11, after the ECO stage
   * - lock, design, size, structure, bench, grid, coverage, placement, equiv, crossings, macros, parasitics, corners, power, rtl, mutants, exceptions, constrained, sdc
     - pass
     - pass
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - slack, setup
     - -73.0 ps at SS in func, 102 endpoints
     - -44.7 ps at SS in func, 3 of 40,194 endpoints, 86.75 ps in total (axi_wready into the spill engine's read credit)
   * - slack, hold
     - -77.4 ps at FF, 1,026 endpoints
     - -1.8 ps at FF in func and in shift, 2 endpoints (bank 7's write-data register into engine 3's window word, SI pin); 36 of 39 items pass
   * - electrical
     - 496 pins over slew, 1 over capacitance, 20 unbuffered scan ports
     - 0 of 13 items: 504 pins over slew at SS, worst 1.379 ns on the shared tie net; 4 pins over capacitance, worst 56.53 fF
   * - lvs
     - 1,481 shorts
     - 1,488 shorts
   * - clocks
     - open
     - 26 of 28 items
   * - drc, ir
     - open
     - open; their figures were not read before the run stopped

The routing check, the verdict line and the project's own scripts (timing
targets, scan shift, four-state) had not reported.

The remaining setup miss is on the AXI write-ready input, whose input
delay budget leaves the spill engine's read credit little time; the ECO
stage's setup repair only resizes and swaps thresholds. The hold misses
are two of the SI pins that the stage's hold rounds had met on the
extracted wires before the detailed route moved their wires.

What was not run
================

- The sign-off verdict, the routing check and the project's own scripts
  on this layout.
- The tie-cell and scan-port-buffer changes (2f8eb4d) were not in this run:
  it used run 10's placement, which has one TIELO cell for every constant
  and 20 unbuffered scan ports.
