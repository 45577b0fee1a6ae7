Integration notes
=================

tof_ranging is delivered to the SoC as one flat hard macro on IHP SG13G2. It
runs on the compute clock ``clk`` at 137 MHz and the register clock
``cfg_clk`` at 50 MHz, draws on Metal1 to TopMetal1, and leaves TopMetal2 to
the SoC, whose supply grid lands on the macro's TopMetal1 straps. This
document gives what the SoC can rely on at the macro's boundary and what it
must provide. The behaviour at the ports is defined in the interface
specification.

Release 1.1
-----------

Release 1.1 adds the register AMPLITUDE_MIN, a floor on the peak amplitude
of a result, as a change to release 1.0's routed layout. The outline, the
pins, the supply straps and the placement of every release 1.0 cell are
unchanged. The SoC sees these differences:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.0
     - Release 1.1
   * - ID (0x00)
     - 0x5446_0301
     - 0x5446_0302 (revision 2)
   * - Word address 0x09
     - Reads 0, writes ignored
     - AMPLITUDE_MIN, reads 0xFFFF_8000 after reset, refused while BUSY
   * - ``res_in_range``
     - Delay within RANGE_MIN and RANGE_MAX
     - Also ``res_amplitude`` at or above AMPLITUDE_MIN
   * - Scan chain 4
     - 832 flops
     - 848 flops, so a full shift takes 848 clk cycles in place of 832
   * - Views
     - views/, late Liberty views only
     - views/1.1/, with early Liberty views for hold
   * - Port timing
     - Tables of release 1.0
     - The tables below, regenerated from the release 1.1 views

The register and its rules are defined in the interface specification,
section Changes from release 1.0. Both releases build from the same
checkout: ``make signoff`` gives release 1.0 and ``make signoff-eco``
release 1.1.

Release 1.2
-----------

Release 1.2 is release 1.1's function in a die a tenth smaller, for a
cost-reduced SoC floorplan. The ports, clocks, modes, corners, registers and
ID (0x5446_0302) are release 1.1's, and so are the pin sides, but the layout
is new from synthesis. The macro keeps the name ``tof_ranging`` in every
release, so the SoC must take the views folder that matches its floorplan:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Folder
     - Release
     - Outline
   * - views/
     - 1.0
     - 2,011.68 x 1,341.90 um
   * - views/1.1/
     - 1.1
     - 2,011.68 x 1,341.90 um, release 1.0's layout with the ECO
   * - views/compact/
     - 1.2
     - 1,909.00 x 1,272.66 um (2,429,508 um2)

For the SoC, release 1.2 differs from release 1.1 in these items:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.1
     - Release 1.2
   * - Outline
     - 2,011.68 x 1,341.90 um
     - 1,909.00 x 1,272.66 um
   * - Pin positions
     - Pin map of release 1.1
     - The same edges, at new positions, in the pin map of
       integration_tables_compact.rst
   * - Supply straps
     - 31 VDD and 31 VSS full-height TopMetal1 straps
     - 29 VDD straps from x = 58.08 um and 30 VSS straps from x = 26.08 um
       over the full height, at the same 64 um pitch and 3.6 um width
   * - IR feed points
     - One at y = 670.0 um on each full-height strap
     - One at y = 635.0 um on each full-height strap
   * - The block's own static drop
     - 0.32%
     - 0.36% on VDD and 0.34% on VSS, against a share of 1% of the 3%
       budget
   * - Scan chains
     - Chains 0 to 6 of 832, 832, 832, 832, 848, 832 and 830 flops
     - Chains 0 to 6 of 834 flops each, chain 7 of 83 as before
   * - Shift length
     - 848 clk cycles
     - 834 clk cycles
   * - Port timing
     - Tables of release 1.1
     - Tables of integration_tables_compact.rst, from the release 1.2 views

The TopMetal1 straps keep release 1.0's pitch, so an SoC grid on TopMetal2
that lands on every strap of release 1.0 lands on every strap of release
1.2 once moved with the outline. The block's drop adds to that of the SoC's
grid above the straps, and the SoC's IR budget for the block's supply must
hold both. The tables of pins, port timing, supply straps and scan chains
of release 1.2 are generated from views/compact by ``make
compact-integration-tables``. Release 1.2 builds from the same checkout as
the other two: ``make signoff-compact`` builds and signs it off.

Release 1.3
-----------

Release 1.3 is release 1.1's function with ``clk`` at 150 MHz (6.667 ns at
the slow corner), in release 1.0's outline. Its views are in views/150mhz/:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Folder
     - Release
     - Outline and clock
   * - views/
     - 1.0
     - 2,011.68 x 1,341.90 um, ``clk`` at 7.30 ns
   * - views/1.1/
     - 1.1
     - 2,011.68 x 1,341.90 um, release 1.0's layout with the ECO, 7.30 ns
   * - views/compact/
     - 1.2
     - 1,909.00 x 1,272.66 um, 7.30 ns
   * - views/150mhz/
     - 1.4 (1.3 until release 1.4, at commit 8026f45)
     - 2,011.68 x 1,341.90 um, a layout of its own, 6.667 ns

For the SoC, release 1.3 differs from release 1.1 in these items:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.1
     - Release 1.3
   * - ``clk``
     - 137 MHz (7.30 ns), setup uncertainty 0.219 ns
     - 150 MHz (6.667 ns), setup uncertainty 0.200 ns
   * - Event cycles after the final window P
     - Processing P + 10, bank release P + 387, ``res_valid`` P + 417
     - P + 11, P + 388 and P + 418 (2.79 us at 150 MHz)
   * - Last cycle in which an ABORT ends a measurement
     - P + 8
     - P + 9
   * - ID
     - 0x5446_0302
     - 0x5446_0303
   * - Power on the workload, typical
     - 101.1 mW
     - 111.6 mW, of which SRAMs 46.1 mW and clock 25.2 mW
   * - The block's own static drop
     - 0.32%
     - 0.37% on VDD and on VSS, against a share of 1% of the 3% budget
   * - Scan chains
     - Chains 0 to 6 of 832, 832, 832, 832, 848, 832 and 830 flops, chain 7
       of 83
     - Chains 0 to 5 of 866 flops, chain 6 of 865, chain 7 of 124
   * - Shift length
     - 848 clk cycles
     - 866 clk cycles
   * - Port timing
     - Tables of release 1.1
     - Tables of integration_tables_150mhz.rst, from the release 1.3 views

The pins, their edges and regions, the TopMetal1 supply straps and the IR
feed points are release 1.1's, and so are the port budgets in nanoseconds
(2.9 ns on the sample bus, 3.65 ns on the result stream, 10 ns on the
register port), the register map and the register port's handshake. The
acknowledge still rises within 6 ``cfg_clk`` plus 4 ``clk`` cycles after
``reg_req`` rises and falls within as long after ``reg_req`` falls, which
is shorter in time at the faster clock. The pin placer set the pins of each
edge anew for release 1.3's layout, so 242 of the 245 signal pins stand at
other places on their edges than in release 1.1, and the SoC must route to
release 1.3's LEF. These notes said otherwise until release 1.4. The
tables of pins, port timing, supply straps and scan chains of the grade are
generated from views/150mhz by ``make grade150-integration-tables``, and
release 1.3 is rebuilt and signed off from its release commit 8026f45.

Release 1.4
-----------

Release 1.4 is the 150 MHz grade's production revision and replaces release
1.3 in views/150mhz/, which now holds release 1.4. Its pins stand on
exactly release 1.3's shapes, which the flow sets from release 1.3's LEF
after placement (grade150/pins.txt), and its supply straps, IR feed points,
port budgets, clocks, register map and every event cycle are release 1.3's.
For the SoC it differs from release 1.3 in these items only:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Release 1.3
     - Release 1.4
   * - ID
     - 0x5446_0303
     - 0x5446_0304
   * - Power on the workload, typical
     - 111.6 mW, of which SRAMs 46.1 mW and clock 25.2 mW
     - 88.7 mW, of which SRAMs 46.1 mW and clock 17.5 mW
   * - Spare cells
     - none
     - 47 islands of ten gates and one scan flop (doc/spare_cells_150mhz.rst)
   * - Scan chains
     - Chains 0 to 5 of 866 flops, chain 6 of 865, chain 7 of 124
     - Chains 0 to 6 of 868, 868, 868, 885, 893, 873 and 862 flops, chain 7
       of 124, the spare flops included
   * - Shift length
     - 866 clk cycles
     - 893 clk cycles
   * - Port timing
     - Tables of integration_tables_150mhz.rst from the release 1.3 views
     - The same tables, written again from the release 1.4 views

The spare gates (two NAND2, two NOR2, two inverters, a MUX2, an AOI21, an
XOR2 and a buffer in each island) have their inputs tied low and their
outputs open, and the spare flop of each island is clocked and scanned
like every other flop, with D tied low. A later fix in the metal layers
connects them in place of the ties. The islands lie on a grid of 323.82 um,
and of 161.91 um in the east region beside the register port, register
file, walk table and result. doc/spare_cells_150mhz.rst gives each island's
place and each spare flop's chain and position, from the layout's
placement report (``make grade150-integration-tables``). The power figure
is run r26's sign-off.

Views
-----

The build writes every view from the final layout into its views folder.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Contents
   * - Layout
     - ``tof_ranging.gds``
     - Cell ``tof_ranging`` with the standard cells and the eight SRAMs. It
       holds no metal fill.
   * - Abstract
     - ``tof_ranging.lef``
     - Outline, signal pins, the VDD and VSS straps on TopMetal1, and
       obstructions over the whole macro on Metal1 to TopMetal1
   * - Netlist
     - ``tof_ranging.v``
     - Final Verilog netlist with the scan chains, without fill cells
   * - Timing models
     - ``tof_ranging_slow_1p08V_125C.lib``,
       ``tof_ranging_typ_1p20V_25C.lib``,
       ``tof_ranging_fast_1p32V_m40C.lib``
     - Port arcs at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written by write_timing_model from the routed
       layout and its parasitics in a session of its own
   * - Early timing models, from release 1.1
     - ``tof_ranging_slow_1p08V_125C_early.lib``,
       ``tof_ranging_typ_1p20V_25C_early.lib``,
       ``tof_ranging_fast_1p32V_m40C_early.lib``
     - Port arcs of the same three corners with the clock to output of the
       early analysis, for the SoC's hold checks
   * - Parasitics
     - ``tof_ranging_<corner>.spef``, one for each corner above
     - Extraction of the routed layout, with the capacitance 12% above
       nominal at slow and 12% below it at fast
   * - Constraints
     - ``tof_ranging_func.sdc``, ``tof_ranging_shift.sdc``
     - The constraints of the functional and the scan shift mode, each
       standing alone, with its reference pins resolved on the final layout
   * - Scan description
     - ``tof_ranging_scan.json``
     - The shift settings and, for each chain, its ports, clock, port
       delays, flops in shift order and lockup latches

The flow's own constraints take the reference pins of their port delays from
a helper of the sign-off tool, which measures the clock arrival on the
layout. The mode SDCs handed over replace each call of the helper with the
register clock pin that it returned and add ``set_propagated_clock``, so any
STA tool reads them as they are.

The two mode SDCs and the scan description are committed with the design,
and sign-off's rebuilt check compares each committed copy with the view that
the build writes. A layout change that moves a reference pin or a scan chain
therefore fails sign-off until the new views are committed. The project's own
checks hold the views to the layout as well. The mode SDCs must give the
netlist and SPEF views the worst slack that the flow's constraints give the
layout to within 2 ps, the Liberty arcs must agree with timing of the layout
at each corner to within 1 ps, the late views with its late analysis and the
early views with its early one, and the scan description must name the
chains traced in the netlist.

The tables of pins, port timing, supply straps and scan chains in this
document are generated from the delivered views of release 1.1 by ``make
eco-integration-tables`` (``make integration-tables`` for release 1.0), so they
describe the same layout.

Late and early timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner has a late view, ``tof_ranging_<corner>.lib``, and from release
1.1 an early view, ``tof_ranging_<corner>_early.lib``. The two differ only
where the SoC's early and late analyses read different figures.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Arcs and attributes
     - Late view
     - Early view
   * - Clock to output, with output transition
     - Latest arrival at the port
     - Earliest arrival at the port
   * - Input pin capacitance
     - Load of the port's net, with the high end of the kit's pin
       capacitance ranges
     - The same load with the low end of the ranges
   * - Setup and hold
     - Worst over the macro's registers
     - The same arcs as the late view
   * - Clock tree paths
     - Shortest and longest insertion delay
     - The same arcs as the late view

The hold arcs of both views already take the late clock inside the macro
against the early data, which is the worst case for hold. On the layout of
release 1.0 the early clock to output lies 16 ps to 65 ps below the late one
at the fast corner and 21 ps to 111 ps below it at the slow corner, so an SoC
that times hold on the output ports with the late views is optimistic by as
much.

Load the late view of a corner for the late analysis and its early view for
the early analysis. In OpenSTA, for the fast corner:

.. code-block:: tcl

   read_liberty -max tof_ranging_fast_1p32V_m40C.lib
   read_liberty -min tof_ranging_fast_1p32V_m40C_early.lib

Setup checks then take the late clock to output and hold checks the early
one. Other timers take the pair as their late and early or max and min
libraries of the same corner. Each view carries one corner, so a multi-corner
analysis loads one pair for each corner.

write_timing_model writes the latest clock to output only. The early view is
therefore written in a session whose libraries have each pin capacitance
range narrowed to its low end, which is all that separates the early from the
late delays at one corner once the derates are set aside. The latest arrival
of that session is the earliest of the layout wherever a single path leads
from the clock to the output, and the project's own check confirms it against
the early analysis of the netlist and SPEF views.

Figures of the delivered layout
-------------------------------

The figures come from sign-off's report on the delivered layout (run r10).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Die outline
     - 2,011.68 x 1,341.90 um (2.699 mm2)
   * - Setup slack inside the macro, functional mode, slow corner
     - +0.239 ns
   * - Hold slack inside the macro, functional mode, fast corner
     - +0.040 ns
   * - Setup and hold slack, shift mode, worst corner
     - +4.868 ns (slow), +0.040 ns (fast)
   * - Mean clock arrival at the registers of ``clk``, slow, typical and
       fast
     - 1.706 ns, 1.086 ns, 0.734 ns
   * - Mean clock arrival at the registers of ``cfg_clk``, slow, typical
       and fast
     - 0.482 ns, 0.315 ns, 0.217 ns
   * - Power on the workload at the typical corner, of which SRAMs and
       clock trees
     - 100.9 mW, of which 42.2 mW in the SRAMs and 23.9 mW in the clock
       trees
   * - Static IR drop inside the macro, worst rail
     - 0.32% (3.9 mV), on the feed points below

Pin map
-------

Signal pins lie on the west, east and south edges, at least two routing
tracks apart. Pins on the west and east edges are on Metal3 and those on the
south edge on Metal2. The north edge has no pin. Each group of ports is
placed beside the logic that it serves:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Region
   * - West
     - ``smp_reference[23:0]``
     - Channel N, beside reference banks 0 and 1
   * - West
     - ``smp_target``, ``smp_strobe``, ``clk``, ``rst_n``
     - Centre band, beside the target banks
   * - West
     - ``smp_reference[47:24]``
     - Channel S, beside reference banks 2 and 3
   * - East
     - ``res_*``, ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - Whole edge
   * - South
     - ``scan_in``, ``scan_out``, ``scan_enable``, ``scan_mode``
     - East of the south row of SRAMs

Within its region each pin is placed for the shortest wire, so the bits of a
bus are not in order. The tables give the centre of every pin from the LEF,
along each edge from south to north or from west to east. A run of three or
more bits placed in order at an even pitch is given as one row.

.. include:: integration_tables.rst
   :start-after: .. begin pin map
   :end-before: .. end pin map

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk``
     - 137 MHz
     - 7.30 ns
     - Everything but the register port's side of its crossing
   * - ``cfg_clk``
     - 50 MHz
     - 20 ns
     - Register port, asynchronous to ``clk``

The constraints time the macro with a setup uncertainty of 3% of each period
(0.219 ns on ``clk``, 0.6 ns on ``cfg_clk``) and a hold uncertainty of 50 ps,
which must cover the jitter of the SoC's clocks. The only paths between the
two clocks are the register port's crossings inside the macro, so the SoC
needs no phase or frequency relation between them. Each clock drives its own
tree inside the macro. The Liberty views give the insertion delay of each
tree as the minimum and maximum clock tree path of its clock pin, listed with
the port timing below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Released on
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 4 cycles of ``clk``, and also 2 cycles of ``cfg_clk`` when that clock
       runs
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles of ``cfg_clk`` and 4 cycles of ``clk``, which must run
       during the reset

Both resets are active low. They assert asynchronously and are released by
two-flop synchronizers two cycles of their own clock after the pin rises, so
the SoC can release them at any time. Either reset may be asserted alone at
any time, with the effects given in the interface specification, section
Resets. The SoC must not assume that a register access is lost in a compute
reset, because a request without ``reg_ack`` waits through it and is
performed after the release.

The Liberty views give ``rst_n`` and ``cfg_rst_n`` setup arcs and no hold
arc. These arcs stand for the macro's own bound on the path from each reset
pin to its synchronizers, one period of the synchronizer's clock, and not for
a synchronous release.

Port timing
-----------

The port budgets of the functional mode are given against the clock of each
port group:

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - Delay, max
     - Delay, min
   * - ``smp_target``, ``smp_reference``, ``smp_strobe``
     - ``clk``
     - 2.90 ns input
     - 0 ns
   * - ``res_ready``
     - ``clk``
     - 3.65 ns input
     - 0 ns
   * - ``res_valid``, ``res_delay``, ``res_amplitude``, ``res_in_range``
     - ``clk``
     - 3.65 ns output
     - 0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 10.0 ns input
     - 0 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 10.0 ns output
     - 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1.825 ns input and output
     - 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 5.0 ns input and output
     - 0 ns

Every port delay in the mode SDCs counts from the clock's arrival at a named
register clock pin, given with ``-reference_pin``, and not from the clock
port. For each clock the flow takes the register whose clock arrival lies
nearest the mean arrival over all the registers of that clock at every
corner. The SDC names its clock pin, with the mean arrivals in a comment
beside it. An input delay of 2.90 ns on the sample bus therefore lets the
data change up to 2.90 ns after the edge reaches the macro's registers, which
is the edge at the ``clk`` pin plus the macro's insertion delay. The budgets
hold at the SoC when the converter's and the DMA's registers see each edge
when the macro's registers do, that is, when the SoC's clock tree is balanced
to the macro's insertion delay.

At the SoC the macro is timed with its Liberty views, whose arcs count from
the edge at the macro's clock pin and include its clock tree. The tables
below give, for each corner, the setup and hold of each input group and the
clock to output of each output group, worst over the bits. Clock to output
is read at the load of the functional constraints. The arcs are written
without the macro's on-chip variation derates, so the SoC applies its own.
``scan_mode`` and ``scan_enable`` are held low by the functional constraints
and have no arc.

.. include:: integration_tables.rst
   :start-after: .. begin port timing
   :end-before: .. end port timing

Power
-----

The supply pins VDD and VSS are the macro's TopMetal1 straps. They run north
to south over the height of the core, 3.6 um wide, at a pitch of 64 um for
each net, so that VDD and VSS alternate every 32 um, starting 16 um inside
the core's west edge. Metal1 rails take the supply from them to the rows, and
over the SRAMs Metal5 straps carry it down to each macro's supply stripes on
Metal4. The TopMetal1 straps are joined to each other only through these
lower layers, so each strap needs a landing of its own.

The SoC's grid lands on the straps from TopMetal2 through TopVia2. Its
TopMetal2 straps run east to west across the macro, in the layer's direction,
and must land on every TopMetal1 strap of their net.

The static IR figure of the macro assumes one ideal feed point at mid-height
of each TopMetal1 strap, on the net of that strap. It holds for an SoC grid
that lands on every strap at least once near its mid-height, and more
landings along a strap lower the drop. The drop of the SoC's grid up to the
landings adds to the macro's own, so the SoC's IR budget for the macro's
supply must hold the sum of the two. The table gives every supply shape of
the LEF, with the feed point that the IR figure assumed on it.

.. include:: integration_tables.rst
   :start-after: .. begin supply straps
   :end-before: .. end supply straps

Layers, fill and density
------------------------

The LEF obstructs Metal1 to TopMetal1 over the whole macro, and the SoC
routes nothing on those layers across it. TopMetal2 belongs to the SoC. The
macro draws nothing on it, and SoC supply straps and signal wires may cross
the macro on that layer. Since the macro has no TopMetal2, TopMetal2 spacing
rules such as TM2.bR involve only the SoC's own lines.

The macro's rows hold fill cells, but the macro carries no metal fill, and
its density rules were not checked. The SoC's metal fill must cover the
macro's area on every layer, and the chip's density check, run after fill,
covers the macro with the rest of the die. Because the LEF obstructs the
whole macro, the fill must be placed on the merged layout, with the macro's
GDS in it.

Scan test
---------

Every flop of the macro is a multiplexed scan flop. The flops form eight
chains, seven on ``clk`` (chains 0 to 6) and one on ``cfg_clk`` (chain 7),
and no chain mixes the two clocks. The SRAMs are not in scan.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Port
     - Functional mode
     - Shift
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_enable``
     - 0
     - 1
   * - ``rst_n``, ``cfg_rst_n``
     - As the SoC drives them
     - 1
   * - ``clk``, ``cfg_clk``
     - 137 MHz, 50 MHz
     - 25 MHz each, from the tester

``scan_mode`` high opens every clock gate through its test enable, connects
each of the three reset synchronizers' pins straight to the flops, and holds
the SRAM enables low, as described in the interface specification, section
Test mode. With ``scan_enable`` also high and both resets held high, each
rising edge of ``clk`` shifts chains 0 to 6 by one flop and each rising edge
of ``cfg_clk`` shifts chain 7. Both clocks have a 40 ns period, rise at 0 ns
and fall at 20 ns, and may pulse together. The tester drives ``scan_in`` and
samples ``scan_out`` with 10 ns of input and output delay, a quarter of the
period, counted from the reference pins of the shift SDC.

Where a chain passes from one branch of its clock tree to another, a lockup
latch (sg13g2_dllrq_1) between the two branches absorbs their skew. A lockup
latch adds no shift cycle. The scan description lists each chain's flops from
scan-in to scan-out, and places each lockup latch by the number of flops
ahead of it in the chain. The first bit shifted out of a chain is the content
of its last flop.

.. include:: integration_tables.rst
   :start-after: .. begin scan chains

The SRAMs' BIST inputs are tied off inside the macro, so memory test at the
SoC level needs a functional pattern through the sample bus and the result
stream.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Reason
     - What the SoC must do
   * - No ATPG pattern set
     - Only shifting was simulated, through every chain. No capture cycle
       was tested and no fault coverage is known.
     - Generate patterns from the netlist view and the scan description,
       and simulate them with capture.
   * - Glitch power left out
     - The power figure takes its activity from a simulation without cell
       delays, which has no glitches.
     - Allow a margin over the power figure.
   * - IR drop on assumed feed points
     - Sign-off fed each TopMetal1 strap at one ideal point at mid-height,
       not through the SoC's grid.
     - Land on every strap and add the SoC grid's drop to the macro's.
   * - Late clock to output only in release 1.0
     - The Liberty views of release 1.0 carry only the late clock to
       output, which is higher than the layout's early one. SoC hold checks
       on the output ports with these views are therefore optimistic.
     - Use the early views of release 1.1 for hold. With release 1.0, check
       hold on the output ports with the netlist and SPEF views at the fast
       corner, or with a margin.
   * - Density not checked
     - The macro carries no metal fill, and sign-off did not run the
       density rules.
     - Fill over the macro and check density after fill.
