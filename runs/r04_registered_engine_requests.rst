=================================================
Run 04: placement with registered engine requests
=================================================

This run took commit ef9e8e0, in which every request from an unpack engine to
the store side leaves from a flip-flop, through timing-driven placement and
scan stitching with 5 threads, in 31.4 minutes. It answers run 02.

Results
=======

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps), run 02
     - WNS (ps), run 04
     - TNS (ps), run 04
     - failing endpoints, run 04
   * - clk_sb
     - -468.9
     - -217.7
     - -128,987.8
     - 1,576
   * - clk_ed
     - -34.4
     - 0.0
     - 0.0
     - 0
   * - clk_rec
     - 0.0
     - 0.0
     - 0.0
     - 0
   * - clk_ring
     - 0.0
     - -1.2
     - -1.2
     - 1

Synthesis gave 91,691 cells. Placement took 1,545 s and ended at 27,949 um2,
50% utilization, with worst setup -197.37 ps and worst hold -18.30 ps at the
two corners loaded.

Diagnosis
=========

The engine-to-store paths of run 02 are gone. The worst paths now run from a
packer's queue read pointer through its published committed-word count into
every engine's fetch decision, and end in a ripple increment of the engine's
``fetch_word`` counter::

   Startpoint: u_packer3.q_read_hot[1]$_SDFFE_PP0P_
   Endpoint: g_engine[3].u_engine.fetch_word[12]$_SDFFE_PP0P_
     ...  308.9 v _141246_/Y (OA21x2_ASAP7_75t_L)        packer side ends
     ...  765.0 v _101090_/Y (OA21x2_ASAP7_75t_L)
     ... 1073.2 ^ _101467_/Y (XNOR2x2_ASAP7_75t_L)       OR chain of the increment
                 -217.72   slack (VIOLATED)

The packers' own queue counts miss by about 210 ps on a similar cone. Placed
timing is therefore not yet within 5% of the period (-47 ps).

Next fix
========

The packer's committed-word count and open flag must leave the packer from
flip-flops, and the engine's word counter needs a carry-select increment. The
packer's queue count update must be cut the same way.
