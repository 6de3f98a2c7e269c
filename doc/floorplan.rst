FPC top floorplan
=================

The top is a 464 x 290 um die (1.6:1) that holds the eight port partitions in two rows, the
core PLL's keep-out, the 16 bank SRAMs and about 69,000 synthesized cells of its own. Data
enters at the partitions' SerDes edges on the north and south sides, crosses each partition
to its inner edge, and meets the crossbar in the middle band. Records and APB leave on the
east edge.

Die and partitions
------------------

The width is set by the south row. ``u_port4`` stands at the west corner, the keep-out's west
edge lies a quarter of the width in, and ``u_port5`` to ``u_port7`` are packed against the east
edge, east of the keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Partition
     - 79.056 x 111.51 um
     - The partition's own floorplan at 62% utilization
   * - Edge margin
     - 2.16 um
     - Eight rows, which hold the SerDes port buffers
   * - Channel, columns 1 to 3
     - 4.32 um
     - Room for the core_clk and scan taps to the partition pins
   * - Middle band
     - 62.66 um, y 113.67 to 176.33 um
     - Horizontal routing past the partitions (below)
   * - Die height
     - 290 um
     - 2 x 2.16 + 2 x 111.51 + 62.66
   * - Die width
     - 464 um
     - 1.6 x 290, rounded to whole columns of the site
   * - Column x
     - 2.16, 216.0, 299.376, 382.752 um
     - Column 1 is 464 - 2.16 - 3 x 79.056 - 2 x 4.32, snapped to 0.432 um

The north row is mirrored (MX), so that every partition's inner edge faces the band. Column 0
is separated from column 1 by 134.8 um, which holds the keep-out and the bank SRAMs, so it is
no plain channel.

The band sets the die's height. Over a partition the top has only M7, which runs north and
south, so every top route from west to east passes through the band on M2, M4 and M6. Global
routing of the 432 x 270 um die, whose band was 42.66 um high, found about 2,600 such routes
at the crossbar and up to 142% of the capacity there, 5% of the die over capacity in all. At
25% of each layer held back, the band gives about 42 horizontal tracks an um, so it needs
about 62 um. The die grew from 432 x 270 um to 464 x 290 um to give the band 62.66 um.

PLL keep-out
------------

The keep-out is a square of 0.2 x sqrt(464 x 290) = 73.4 um, rounded to 272 rows (73.44 um).
Its west edge is at x = 115.99 um (a quarter of the width, on the site grid) and its north edge
at y = 144.99 um, the die's mid-height and the band's centre line, so it spans (115.99, 71.55)
to (189.43, 144.99). It has a hard placement blockage and routing obstructions on M1 to M7.
The rows under it are cut away, and so are the rows just above and below it, whose rails
would lie on its edges where the M1 obstruction trims them. Its east edge leaves a strip of
26.6 um to column 1.

SRAMs
-----

A bank reads its two ways (``fakeram_256x64``) and its two sequence tables
(``fakeregfile_128x64``) in the same pipeline stage, and the compare, forward and write-back
loop behind that read must close in one core cycle. We therefore keep each bank's four SRAMs
together, with the logic between them. Every pair faces across a channel with its pins (the
macros' west edge, M4), and origins are snapped to 0.432 um in x and 2.16 um in y.

.. list-table::
   :header-rows: 1

   * - Bank
     - Ways
     - Tables
   * - 0
     - North gap, west half, top (y 244.08), facing across 31.66 um
     - Under its ways (y 207.36), facing across 48.23 um
   * - 1
     - North gap, east half, top, as bank 0
     - Under its ways, as bank 0
   * - 2
     - Pocket south of the keep-out, west half (y 4.32)
     - Strip west of the keep-out, y 47.52, facing across 15.83 um
   * - 3
     - Pocket south of the keep-out, east half (y 4.32)
     - Strip west of the keep-out, y 82.08

The first floorplan put all eight ways in the north gap and all tables in the west strip. A
bank's logic then spread over 200 um between its ways and its tables, and after placement the
worst core_clk path lost about 480 ps to wire inside one bank (run r02). The
pocket south of the keep-out keeps its rows now, for the logic of banks 2 and 3. Bank 3's
tables top out at y 115.68, 2 um into the band.

Logic placement
---------------

No region or fence is used. The placer puts each bank's pipeline between its SRAMs, the
crossbar's input queues in the band east of the keep-out, and the APB completer at the band's
east end beside its pins. The banks' record registers drift towards the east edge, where
their ports are. An inclusive region for the bank registers alone was tried and dropped,
because it left their unnamed logic spread over the whole die.

The placement density target is 0.50, which spreads the crossbar along the band. Placement
and the tree step hold back a quarter of each routing layer, and global routing only a tenth,
because the band is the only way past the partitions for horizontal routes.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and order
   * - North and south
     - SerDes flits, sideband and receive clocks of the port in front
     - M5, each on the track of the partition pin that it feeds, so in the partition's
       SerDes order
   * - East
     - ``rec0_*``, ``rec1_*``, APB and ``pclk``, ``rec2_*``, ``rec3_*``, south to north
     - M4 and M6 in turn, within the band, about 0.1 um apart
   * - West
     - ``rst_n``, ``scan_*``
     - M4, 0.96 um apart, centred on the band
   * - Inside the die
     - ``core_clk``
     - M5, at the middle of the keep-out's north edge, two tracks clear of its obstruction

Each layer on the east edge takes every second pin, so the 603 pins need at least 38.6 um of the
band, with a free track between neighbours on one layer.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - Rows
     - Cell rails
   * - M5
     - 0.12 um
     - 4.32 um
     - Core straps
   * - M6
     - 0.288 um
     - 8.0 um
     - Core straps, one pair in each row strip between a partition row and the die edge
   * - M7
     - 0.544 um
     - 10.8 um
     - Joins M6 to the mesh and lands on the partitions' M6 supply pins
   * - M5, M6 over each SRAM
     - 0.12 um, 0.288 um
     - 2.16 um
     - SRAM grid to the macros' M4 supply bars
   * - M7 over each SRAM
     - 0.544 um
     - 4.32 um
     - Joins the SRAM grid to the mesh
   * - M8, M9
     - 2.0 um
     - 10.8 um
     - Mesh, fed at bump points on M9

Vias from M6 to M7 and from M8 to M9 use a set cut pitch, because the default arrays break the
kit's cut spacing there.

Clock trunk
-----------

The test mux ``u_core_clk_mux`` is placed in the first full row above the keep-out, 0.2 um from
the core_clk pin, and ``u_pclk_mux`` in the band beside the ``pclk`` pin. The tree builder
starts each tree at its mux. Its first levels lie within 10 um of the band's centre line, from
x = 104 um in the west to 357 um in the east, and branch north and south from there to the
partitions' core_clk pins, the banks and the crossbar. The partitions are sinks with the
insertion delay of their timing views, so their pins are clocked ahead of the top's own
registers by about the partition's own insertion. The SRAM clock pins leave the net before the
tree is built and join the leaf of the nearest register after it.

.. list-table::
   :header-rows: 1

   * - Arrival of core_clk, SS, extracted, no derate
     - Earliest
     - Latest
   * - Partition core_clk pins
     - 241 ps
     - 262 ps
   * - Partition registers (pin plus the partition's 50 to 71 ps)
     - about 291 ps
     - about 333 ps
   * - Top registers
     - 284 ps
     - 373 ps

Insertion thus stays under 375 ps against 650 ps, and the spread across both levels is about
90 ps against 120 ps. These figures rest on the partition's timing view. The latest top
registers are the crossbar's gated queue slots.
