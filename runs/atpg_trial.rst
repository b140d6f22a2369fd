Logic ATPG trial on the lane
============================

We tried the two ATPG tools that this machine has or can install on the lane's final netlist
(17,169 cells, 3,911 scan flops, 121 lockup latches, 49 clock gates, three SRAMs), with about
20 minutes for the whole trial. Neither gave a fault coverage figure, so no ATPG was added to
the flow.

ABC's functional test generator
-------------------------------

The netlist was turned into a full-scan AIG with Yosys 0.69 and the kit's typical Liberty
view. The SRAMs, clock gates and lockup latches were deleted and their outputs made into
inputs, the asynchronous resets became synchronous, and ABC's ``comb`` cut every flop into a
pseudo input and output.

.. code-block:: text

   read_liberty -ignore_miss_func $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   read_liberty -lib $PLATFORM_DIR/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
   read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
   read_verilog -lib stub.v            # sg13g2_slgcp_1 as a black box, its Liberty cell has no function
   read_verilog build/carabid_lane/final.v
   hierarchy -top carabid_lane
   flatten
   delete t:RM_IHPSG13* t:sg13g2_slgcp_1
   setundef -undriven -expose
   opt_clean
   delete t:$scopeinfo
   async2sync
   dffunmap
   techmap
   aigmap
   opt_clean
   stat
   write_aiger -zinit lane.aig

   TMPDIR=/tmp yosys -q -l lane_aig.log lane_aig.ys
   echo 'read lane.aig; comb; strash; &get; &fftest -A 2 -T 300 -v' | TMPDIR=/tmp yosys-abc

The AIG has 8,420 inputs, 4,142 outputs and 44,499 AND nodes in 52 levels. ``&fftest -A 2``
(stuck-at faults at every AND node) builds one miter with a parameter per node and adds a
copy of the circuit for every pattern it finds. Each pattern took longer than the last, and
the run stopped at its 300 s limit after seven patterns:

.. code-block:: text

   Using miter with:  AIG nodes = 182079.  CNF variables = 166690.  CNF clauses =   319385.
   Iter     0 : Var =    166690  Clause =    319383  Conflict =       138  Solver time =     0.23 sec
   Iter     3 : Var =    569128  Clause =   1344085  Conflict =      7373  Solver time =    48.54 sec
   Iter     7 : Var =   1078854  Clause =   2497989  Conflict =    127104  Solver time =   298.89 sec
   Timeout reached after 300 seconds and 7 iterations.

It reports no fault list and no coverage, only the patterns of a finished run, and its faults
are AIG nodes rather than cell pins. At this rate a lane needs hours, and the top with four
lanes far more.

fault-dft
---------

fault-dft 0.9.4 was installed from PyPI into its own virtual environment (``pip install
fault-dft``). Its cut step ran in 19 s once the black-box models were given in one file with
their comments and ``FUNCTIONAL`` blocks removed. With two files given as a comma-separated
list, its Verilog parser read the list as source text and stopped.

.. code-block:: text

   fault cut --dff sg13g2_sdfrbpq_1,sg13g2_sdfrbpq_2 \
     --blackbox RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist,sg13g2_slgcp_1,sg13g2_dllrq_1 \
     -B black_boxes.v --clock clk --reset rst_n --reset-active-low -o lane.cut.v build/carabid_lane/final.v
   fault atpg --cell-model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     -I $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v -I black_boxes.v \
     -v 100 -m 0 --clock clk --reset rst_n --reset-active-low -o lane.tv.json lane.cut.v

The ATPG step stopped after 15 s with ``Illegal instruction`` and no message, twice (once
with the cell and primitive models joined into one file). Its own generator draws random
vectors and grades them by simulating the cut netlist, so even a working run would be slow
at this size.

Result
------

.. list-table::
   :header-rows: 1

   * - tool
     - step
     - time
     - result
   * - Yosys 0.69
     - full-scan AIG of the lane
     - 9 s
     - 44,499 AND nodes
   * - ABC ``&fftest -A 2``
     - stuck-at patterns
     - 300 s (limit)
     - 7 patterns, no coverage figure
   * - fault-dft 0.9.4 ``cut``
     - flops to pseudo ports
     - 19 s
     - cut netlist
   * - fault-dft 0.9.4 ``atpg``
     - random patterns and fault grading
     - 15 s
     - crashed, no output

Not tried: a longer ``&fftest`` run, the top, transition faults, and ATPG with the clock
gates' enable logic, which the AIG above left out. Debian and PyPI offer no other ATPG here.
Logic fault coverage therefore stays open. The SRAM functional ports are covered by their
own patterns (``make sram-ports``), which need no ATPG.
