Integration notes
=================

tof_ranging is delivered as a hard macro with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the final netlist, SPEF and the SDC of
each mode. This document lists what the SoC must provide and what it can
rely on.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the macro, cell ``tof_ranging``, standard cells and the
       eight SRAMs included
   * - LEF
     - Abstract with pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - Timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session of its own
   * - Netlist, SPEF
     - Final Verilog netlist and its extracted parasitics
   * - SDC
     - constraints/func.sdc and constraints/shift.sdc

Figures of the delivered layout
-------------------------------

From the release run r06 (sign-off's report; slow is 1.08 V, 125 C, typical
1.20 V, 25 C, fast 1.32 V, -40 C):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Outline
     - 2,055.84 x 1,372.14 um (2.821 mm2)
   * - Mean clock arrival at the registers, ``clk``
     - 1.978 ns slow, 1.268 ns typical, 0.869 ns fast
   * - Mean clock arrival at the registers, ``cfg_clk``
     - 0.641 ns slow, 0.415 ns typical, 0.284 ns fast
   * - Setup and hold slack inside the macro
     - +0.201 ns (slow), +0.047 ns (fast)
   * - Power on the workload, typical
     - 102.2 mW, of which 41.9 mW in the SRAMs and 25.1 mW in the clock trees
   * - Static drop inside the macro
     - 0.35%, with one feed point at mid-height of each TopMetal1 strap

The Liberty views are written by write_timing_model from the routed layout
with its parasitics, so their arcs include the macro's clock trees. Time the
macro's ports at the SoC with those views, one corner at a time.

Power
-----

The supply pins VDD and VSS are TopMetal1 straps. The SoC's TopMetal2 grid
lands on them through TopVia2. The macro uses no TopMetal2, so SoC routing
and straps may cross it on that layer. The static drop inside the macro is
held within 3% of the supply, and that share of the SoC's drop budget must be
left to the macro.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` are independent. Both resets must meet the minimum
lengths of the interface document, and each may be asserted alone at any
time. The SoC must not assume that a register access is lost in a compute
reset: a request without ``reg_ack`` is performed after the reset ends.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Reference
   * - ``smp_target``, ``smp_reference``, ``smp_strobe``
     - 2.9 ns input delay
     - ``clk``, from the mean clock arrival at the input registers
   * - ``res_*``
     - 3.65 ns input and output delay
     - ``clk``
   * - ``reg_*``
     - 10 ns input and output delay
     - ``cfg_clk``

Pins
----

The sample bus, strobe, ``clk`` and ``rst_n`` are on the west edge, the
result stream, register port, ``cfg_clk`` and ``cfg_rst_n`` on the east edge,
and the scan ports on the south edge.

Test
----

In the SoC's scan mode ``scan_mode`` is high and both clocks come from the
tester at 25 MHz. Chain 7 is clocked by ``cfg_clk`` and chains 0 to 6 by
``clk``. The SRAMs are excluded from scan and their BIST ports are tied off
inside the macro, so memory test at the SoC level needs a functional pattern
through the sample bus and result stream.
