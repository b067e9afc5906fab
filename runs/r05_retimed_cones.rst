=============================================
Run 05: placement after retiming the long cones
=============================================

This run took commit 416206c through synthesis, floorplan, power grid,
timing-driven placement and scan stitching with 6 threads, in 41.7 minutes.
The placement stage did not yet repair setup. It answers run 04.

Changes
=======

The RTL changes of 416206c each cut one cone that run 04 or a timing run on
the synthesized netlist (SS, ideal clocks, no wires) showed:

- The engine's word and fill counters keep a +1 copy, so a grant only
  enables flip-flops. Synthesis had folded the enable of ``x <= x + 1`` into
  a seven-level carry ripple behind the grant, the endpoint of run 04.
- A packer requests bank writes from a flip-flop and keeps the queue head's
  kind and end-word flag in flip-flops of their own. It writes at most one
  word every two cycles, against a worst-case need of 0.26 words a cycle.
- The row index registers its bypass match a cycle early, and start,
  reclaim and eviction scan each read their own row.
- The spill and fill engine picks fill-buffer reads and fill requests in a
  shorter form, computes its bank read credit a cycle ahead, adds one stage
  ahead of the ring base, and retires a write error one cycle later.
- The allocator computes the link-copy match beside its grant, and the
  register block registers rows served ahead of its 32-bit add.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (ef9e8e0)
     - run 05 (416206c)
   * - synthesized cells
     - 91,691
     - 92,272
   * - clk_sb WNS, synthesized netlist (ps)
     - -231.6 (953d419)
     - -75.8
   * - clk_sb WNS after placement, before scan (ps)
     - -197.4
     - -48.3
   * - clk_sb WNS after scan (ps)
     - -217.7
     - -78.0
   * - clk_sb TNS after scan (ps)
     - -128,987.8
     - -2,734.2
   * - failing endpoints after scan
     - 1,576
     - 76

clk_rec, clk_ed and clk_ring pass. The engine's unpack loop (``pos_n`` to
``pos``) has 15.1 ps of slack after placement (R10). The bench passed every
run from the default start and from seeds 1 to 4 with random initial state
(60 of 60), with ingress rate 3.9986 at worst, refill rate 0.9960 to 0.9963
and latency 10.

What is left
============

The 76 failing endpoints fall into three cones, each worth about 50 to 80 ps
of logic:

- the spill engine's write-track head into the allocator's free count
  (-78.0 ps),
- the bank arbiter into the packer queue (-72.2 ps), about 490 ps of it in
  the arbiter,
- the row index's eviction link round trip through the allocator
  (-58.4 ps).

These were left to setup repair at placement, which run 07 adds, since each
RTL cut would need another protocol change and another model run.
