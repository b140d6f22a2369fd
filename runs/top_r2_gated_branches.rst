Top, sinks behind the clock gates
=================================

With the trunk measured on global routes the lanes' pins met their target,
but the top's own sinks still spread over 0.25 ns, beyond the window of
4.4 +- 0.15 ns.

.. code-block:: text

   gated                      571  mean 4.449  min 4.342  max 4.493  spread 0.151
   ungated                   1559  mean 4.382  min 4.363  max 4.537  spread 0.173
   own          2130    4.469    4.364    4.618    0.255   4.40 +- 0.15, spread 0.30

The trees behind the seven clock gates are not balanced against each other
(0.40 to 0.58 ns), and the trim, made in the same session as the routed
repair, read the gated sinks 0.13 ns early. We now

- build the top's trees with a skew limit of 0.08 ns,
- bring the latest gate's sinks to the target with the gates' chain and put
  buffers in front of each earlier gate's clock pin,
- set the top's chains by the middle of their window rather than the mean,
- trim the chains in a stage of their own, from the routed database, before
  the fill, with up to three buffers taken off a chain's end.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (top_r3)
   * - own sinks, slow
     - 4.364 to 4.618 ns
     - 4.289 to 4.444 ns
   * - lane clock pins
     - 2.149 ns, matched 0.011 ns
     - 2.163 ns, matched 0.012 ns
   * - hold slack, fast (flow)
     - 0.065 ns
     - 0.074 ns

Sign-off was not run on this layout.
