==========================================================
Run 15: the detailed route of run 14, and a route in hops
==========================================================

This run took run 14's global route (clean clone of 1191f73, stages kept by
content hash) into detailed routing, alone on the machine apart from
single-thread trial runs. It first ran the route stage with its full
pass count, as run 13 had on run 12's global route, to see whether the
rebuild had changed the router's start and convergence. It then split the
detailed router into stages whose results are saved, because a run on
this machine can be stopped before the router converges and a stopped route stage
had so far lost every pass (runs 09 and 13).

Full pass count on run 14's global route
========================================

Started with ``make finish THREADS=14 ROUTE_PASSES=64 ECO_PASSES=64
ECO_REROUTE=touched``. Pin access took 7 minutes 53 s at 2.3 GB, track
assignment 51 s at 4.3 GB. The router's own lines::

   [INFO DRT-0199]   Number of violations = 40865.
   [INFO DRT-0267] cpu time = 11:21:21, elapsed time = 00:57:08, memory = 39606.69 (MB), peak = 43012.22 (MB)
   [INFO DRT-0199]   Number of violations = 6532.
   [INFO DRT-0267] cpu time = 15:56:53, elapsed time = 01:16:28, memory = 39902.39 (MB), peak = 45994.66 (MB)

.. list-table::
   :header-rows: 1

   * - pass
     - run 13 (run 12's global route)
     - run 15 (run 14's global route)
   * - 0
     - 38,807 violations, 58.3 minutes, peak 42.5 GB
     - 40,865 violations, 57.1 minutes, peak 43.0 GB
   * - 1
     - 5,884, 80.5 minutes, peak 44.9 GB
     - 6,532, 76.5 minutes, peak 46.0 GB
   * - 2
     - 4,486, 55.6 minutes
     - stopped at 20% after 12 minutes

By rule after the first two passes (the router's tables, every layer):

.. list-table::
   :header-rows: 1

   * - after pass
     - M2 end-of-line keep-out
     - M2 shorts
     - M3 spacing
     - cut spacing V3 to V6
     - Recheck
     - other
   * - 0
     - 12,948
     - 2,029
     - 1,564
     - 1,099
     - 13,682
     - 9,543
   * - 1
     - 2,235
     - 205
     - 689
     - 299
     - 1,119
     - 1,985

The rebuild, with 5,454 hold buffers at the tree against 9,202, the chains
restitched along the leaf nets and the new grid, did not lower the first
pass's count: it rose by 5% and the second pass's by 11%. The 3,748 fewer
hold buffers therefore did not ease the router, and which of the other
changes raised the count was not separated. The passes took as long as in
run 13. The
route stage was stopped 12 minutes into pass 2, 2 h 39 min after it began,
since the time left could not hold the passes that run
13 had left unmeasured, and a stopped stage saves nothing.

Detailed routing in stages
==========================

The route stage was split (f426ed0, b9feb6e, 1cdb9e8). ``droute`` runs the
router's first pass, whose workers rip up every net, and saves the routes.
``repair`` goes on in hops, each in an OpenROAD process of its own: it reads
the last hop's database, starts the router with ``detailed_route
-single_step_dr``, checks every route once without moving a wire
(``drt::step_dr`` with ripup mode 3), since a new process holds no
violations, and then runs repair passes that rip up only the nets at
violations (ripup mode 0, the mode of the router's own passes from pass 3
on), and saves its database. A stopped ``make`` goes on from the last saved
hop. ``route`` checks antennas and fills. The parameters of the router's
built-in passes 0 to 5 and the meaning of the ripup modes were read from a
small ASAP7 design routed pass by pass with ``drt::step_dr``, where each
built-in pass was reproduced exactly; there a hop from the first pass's 48
violations reached 0, and a chain of two hops converged.

``droute`` on run 14's global route (the stage command of f426ed0 on the
files of 1191f73, ``THREADS=14``) took 3,517 s and repeated the first pass
exactly, 40,865 violations, in 49.7 minutes with no other load (peak
43.3 GB).

The first ``repair`` hop did not start its repairs. With the access points
that the first pass had stored, and ``-no_pin_access``, its check pass
stopped 15 minutes after the hop began::

   [ERROR DRT-1231] Pin u_packer1.g_queue\[0\].entry_q\[128\]$_DFF_P_/D does not have access point
   ...
   Error: route_repair.tcl, 14 DRT-1231

at six flop D pins (packers 1 and 2, the allocator, the spill unit and
engine 0's window). Each hop now runs pin access again (1cdb9e8), about 6
minutes on 14 threads.

Pin access run again found the same six pins without an access point, and
the check pass stopped at them again, 10 minutes into it. Since a router
started on a routed database can stop so on nets it did not touch, a
stopped hop is now run again with those pins' nets unrouted (495859a).
The next attempt took the wires off the six nets::

   route_repair: hop from pass 0 stopped at 6 pins without an access point, again with their nets unrouted
   route_repair: 6 nets without wires at pins without access points

and its check pass went past the point where the earlier ones had stopped,
logged DRT-1231 at a seventh pin (``u_fifo1.g_entry\[4\].word\[5\]$_DFF_P_/SI``)
and went on::

   Completing 20% with 0 violations.
       elapsed time = 00:11:14, memory = 35475.10 (MB).
   [ERROR DRT-1231] Pin u_fifo1.g_entry\[4\].word\[5\]$_DFF_P_/SI does not have access point
   Completing 30% with 14466 violations.
       elapsed time = 00:16:50, memory = 40933.34 (MB).

That attempt also stopped, after 40% of its check pass (23.5 minutes), at
the seventh pin. The third attempt, with seven nets unrouted, passed 40%
without the error and then logged it at an eighth pin::

   Completing 50% with 14467 violations.
       elapsed time = 00:21:52, memory = 40670.90 (MB).
   [ERROR DRT-1231] Pin u_fifo2.g_entry\[13\].word\[36\]$_DFF_P_/D does not have access point

It was stopped there, since it was the last attempt and would have failed.
Unrouting the nets at each stop therefore finds one or a few pins an
attempt, at up to an hour each, and no hop has reached a repair pass on
this design. The DRT-1231 pins are flop D and SI pins whose
nets have wires; why the router finds no access point there only when it
starts on saved routes was not found.

.. list-table::
   :header-rows: 1

   * - step of the repair hop
     - time on 14 threads
     - memory
   * - read and pin access
     - 5.9 to 6.0 minutes
     - 1.3 GB
   * - track assignment and data preparation
     - 0.6 to 0.8 minutes
     - 3.5 GB
   * - check pass, every route (ripup mode 3)
     - about 5.5 minutes for each tenth of the workers
     - 41 GB at 30%

A hop therefore spends about an hour, about a full pass, before its first
repair pass, and the check pass's memory is that of a full pass. Since no
hop has yet repaired anything on this design, the flow's default stays at
the router's own schedule in one process (``ROUTE_FIRST_PASSES`` = 64), and
the repair stage keeps that route when it has no violation left.

Setup path of run 12, read again
================================

The one setup miss left after run 12's ECO stage (-60.1 ps at SS in func,
from ``u_banks.read_hot_2[26]`` into engine 3's window words) was read again
from the sign-off command's report of run 12. The launching register's
clock arrives at 399.1 ps, through three of the flow's padding buffers on
its leaf branch (63.2 ps), and the capturing register's at 300.1 ps, behind
the window's clock gate, so the path starts 99.0 ps late against its
capture. Its data path takes 854.4 ps, of which 180.1 ps is a BUFx6f behind
an INVx2 that drives 31.9 fF at a 135 ps slew, and 197 ps an AO22x2 at the
engine that is driven over three repeaters from the bank's read mux. The
miss is therefore mostly the clk_sb tree's spread and its padding, and then
the distance from the read mux to the engines. The designed top level of
the clk_sb tree (2360f4d) lowers the latest arrival but widens the spread
before padding (specification, section Clock tree), so its effect on this
path is not yet measured. Nothing in the RTL was changed for it.

Not run
=======

- Convergence of the detailed route: no pass after pass 1 was measured on
  this base, and the repair passes' time on this design is not known.
- The antenna check and fill of the new ``route`` stage, the ECO stage with
  ``ECO_REROUTE=touched``, the GDS and a sign-off run.
- The designed top level of the clk_sb tree (2360f4d) came after run 14's
  tree and is not in this run.
