Scan wiring on the routed levels
================================

The own analysis checks ran on the signed-off layouts (sign-off runs ``lane-full`` and
``top-full``). Every check but the scan-wiring share passed.

.. code-block:: text

   flat-timing: PASS, worst setup 0.153 ns (func slow), worst hold 0.111 ns (func fast), 8 sessions
   clock-tree: PASS, slow insertion 4.687 ns, skew 0.263 ns; fast insertion 2.032 ns, skew 0.192 ns
   hold-share: PASS, carabid_lane 3.22% (limit 8%), carabid 5.07% (limit 10%)
   scan-share: FAIL, carabid_lane 11.00% (156.7 of 1424 mm), carabid 10.12% (117.0 of 1157 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 30.3 mW, 0.075% (limit 0.6%); carabid bist 140.1 mW, 0.715% (limit 1%)

The routed figure agrees with the estimate at the first stitched placement (163 mm in the
lane), so routing did not cause the miss. In the lane the chains enter at the west end of
the north edge and leave at its east end. About half of the lane's flops sit south of the
banks, so every chain that holds some of them runs down the column and back, and the
flop-to-flop hops of 3,900 flops add the rest. The plan's own estimate was already about 8%.

We have not yet tried a second chain plan. The candidates are a split in which most chains
stay north of the banks and a few take all the southern flops in one pass down the column
and back, flop-dense units moved closer to the column, and a bound on the hop length in the
stitch. The pins stay on the north edge, as the specification requires.

.. list-table::
   :header-rows: 1

   * - level
     - scan wiring
     - all signal wiring
     - share
   * - lane
     - 156.7 mm
     - 1,424 mm
     - 11.00%
   * - top
     - 117.0 mm
     - 1,157 mm
     - 10.12%
