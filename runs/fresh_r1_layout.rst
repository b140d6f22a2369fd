Fresh layout of both levels
===========================

Release 1.6 lays out both levels again from synthesis of the current RTL, release 1.5's
function, with release 1.4's settings and the plan's guard bands, and no ECO stage. The
lane keeps release 1.4's outline of 997.44 x 1,496.16 um (``DIE_WIDTH``), since the top's
floorplan abuts it. Each run below went through the whole flow (about 5 min for both
levels at eight threads) and was judged by ``signoff run --only timing``.

F1: release 1.4's settings
--------------------------

The lane's setup came back with room to spare, but sign-off read hold at +0.060 ns, under
the guard band of +0.10 ns. The routed repair had found 672 endpoints short of its margin
of 0.16 ns, inserted 478 hold cells, and then undid the round, because the routed result
was worse at one endpoint (0.033 against 0.040 ns) and left six antenna violations:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.940, total 0.000, hold slack 0.040, pins at or over limits 128.
   [INFO RSZ-0046] Found 672 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 478 hold buffers.
   [INFO RCX-0912] Round 1 undone: ... setup slack 0.940, total 0.000, hold slack 0.033, ...
   [INFO RCX-0996] 478 cells brought the worst end next to no nearer to -hold_margin. From here the rounds keep 0.030.

Release 1.4's lane had reached routing with hold at -0.007 ns and 603 short endpoints, and
its round was kept. The worst ends (a sampler word into the bank pipeline, scan inputs into
the record store) sat at 0.065 to 0.08 ns at the fast corner in the router's final report.

F2: hold repaired to 0.16 ns at global route (lane)
---------------------------------------------------

The lane's global route now repairs hold to the routed stages' margin of 0.16 ns, so the
routed repair starts from few short endpoints. 175 endpoints were short after routing,
75 hold cells mended them and both rounds were kept (router: setup +0.948, hold +0.155 ns
at the fast corner). Release 1.4's lane keeps its setting, so ``make release-1-4`` still
rebuilds it byte for byte.

F3: spare cells at both levels
------------------------------

With the spare cells (plan, Spare cells) the lane held its figures, but the top's setup fell
to +0.346 ns and its hold to +0.0998 ns, both just under the guard bands. The worst setup
path runs from the output buffer's SRAM data output to its collar's fail register, which
the placer had put 870 um away, near the BIST engine that reads it:

.. code-block:: text

   0.34569 ns  u_out_buffer.u_outbuf.u_macro/A_DOUT[30] to u_out_buffer.u_outbuf_collar.fail$_DFFE_PP0P_/D
     10.1817 ^ u_out_buffer.u_outbuf.u_macro/A_DOUT[30]
     11.6260 v rebuffer2006/Y (sg13g2_inv_8)     103 fF
     11.7271 ^ rebuffer2007/Y (sg13g2_inv_16)    194 fF
     11.9098 v remap2912/Y (sg13g2_inv_16)       169 fF
     12.1622 v u_out_buffer.u_outbuf_collar.fail$_DFFE_PP0P_/D

Release 1.4's top had the same long wire (its fail register lay at x = 866 um) with 0.15 ns
more slack. The routed repair stopped short of its 0.6 ns target on this path, and letting
it route rounds for any gain changed nothing (round 3 undone, same figures).

F4: SRAM read nets weighted (top)
---------------------------------

The plan puts each compare collar beside its macro. Global placement at the top now weights
the nets from the SRAMs' data outputs and the D nets of the collars' fail registers eight
times. The output buffer's fail register moved from x = 858 to x = 1,167 um, toward its
macro at x = 1,730 um, and the path gained 0.16 ns. Release 1.4's top keeps its setting.

.. list-table::
   :header-rows: 1

   * - run
     - lane setup
     - lane hold
     - top setup
     - top hold
   * - F1 release 1.4's settings
     - +0.897
     - +0.060
     - not run
     - not run
   * - F2 hold at global route
     - +0.906
     - +0.133
     - +0.500
     - +0.120
   * - F3 spare cells
     - +0.994
     - +0.146
     - +0.346
     - +0.100
   * - F4 read nets weighted
     - +0.994
     - +0.146
     - +0.509
     - +0.135
   * - release 1.5 (ECO)
     - +0.381
     - +0.145
     - +0.468
     - +0.151

Figures are sign-off's (ns, slow-corner setup and fast-corner hold, all modes), from
``signoff run --only timing`` on each build. The whole sign-off of F4 is in the run record
Release 1.6. Flat timing and the clock-tree figures were measured only there.
