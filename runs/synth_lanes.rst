First synthesis at four and five lanes
======================================

The RTL was synthesized flat with ``flow/synth.tcl`` at the worst-case corner (SS, 0.63 V, 100 C) with LVT, RVT
and SLVT cells, an empty adder map, Yosys's own ABC pass left out (``-noabc``) and ABC's delay script for mapping.
DFFHQx4 was kept out of the mapping because it has no scan twin. The five-lane netlist was built from the RTL's
default; the four-lane one was built in its own folder with ``make synth FLOW_LANES=4``, which overrides the top's
LANES when read_slang elaborates the design (``-G LANES=4``). Yosys's ``chparam`` cannot serve here, because
read_slang elaborates at once and leaves no parameterized module behind.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
     - SRAMs
     - Area (um2)
     - of which SRAM (um2)
     - SLVT cells
   * - 5
     - 40,581
     - 5,626
     - 95
     - 11
     - 7,866.8
     - 3,089.8
     - 12.8%
   * - 4
     - 38,916
     - 5,425
     - 85
     - 9
     - 7,133.7
     - 2,528.0
     - not counted

The cell counts include the SRAMs, 5,086 buffers and tie cells from ABC in the five-lane netlist, and the two
flops of the core reset synchronizer, which have an asynchronous set and no scan twin. Both counts lie below the
48,000 of the estimate; five lanes is the nearer. From Yosys's ``stat``::

       40581 7.87E+03 cells
   Chip area for module '\smc': 7866.753200
     of which used for sequential elements: 1640.716560 (20.86%)

and for four lanes::

       38916 7.13E+03 cells
   Chip area for module '\smc': 7133.660640

Register names
--------------

Flattening leaves several names on the net of a register's output, and Yosys keeps the alphabetically first, which
can be the input port of the module that reads it (a synchronizer's ``d``). Constraints that name the register
would then match nothing. Register outputs therefore carry ``keep`` from elaboration until the flops have been
renamed after their nets, and the attribute is removed before mapping, so that unread registers are still swept.
Every crossing register keeps its RTL name in this netlist (``u_ing_write.write_gray_q[3]``,
``u_fifo.u_write_gray_sync.meta_q[3]``).
