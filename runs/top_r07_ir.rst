fpc_top r07: static IR drop at the bank SRAMs
=============================================

The whole run of r06 read 6.04% of drop on VDD and 5.87% on VSS, against the top's 2% of that
time. The lock now gives the top 2.5% and the partition 0.5%, and sign-off adds macro power only
on top of what the kit's Liberty charges.

Where the power was charged
---------------------------

We read r06's ``power/instances.tsv`` and the power list in ``ir/VDD.tcl`` of the same run
(``build/signoff/fpc_top`` of r06). Each SRAM was charged:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Cell
     - Liberty, mW
     - Charged at r06, mW
     - VDD drop at r06, mV
     - VSS drop at r06, mV
   * - ``u_bank*.u_seq0``, ``u_seq1``
     - ``fakeregfile_128x64``
     - 7.40
     - 10.40
     - 34.8 to 42.3
     - 27.6 to 41.1
   * - ``u_bank*.u_way0``, ``u_way1``
     - ``fakeram_256x64``
     - 3.77
     - 7.77
     - 21.6 to 32.0
     - 18.7 to 28.3

The Liberty charges a register file 7.27 mW of internal power at 1.35 GHz and 0.13 mW of
leakage, nearly all of it on its clocks, so the workload's activity barely moves it. r06 added
3 mW and 4 mW on top. The run's 389.8 mW split into 204.7 mW for the eight partitions,
145.4 mW for the 16 bank SRAMs and 39.8 mW for the top's own cells.

The drop built up at the register files. The worst VDD point was ``u_bank1.u_seq0`` at
(152.7, 224.3) um with 42.3 mV, and every register file read 34.8 mV or more. A map of the
worst drop in 20 um squares showed about 10 mV along the die's north and south edges, 3 to
9 mV in the middle band, and 20 to 42 mV only in the bank column, at the SRAMs. Each SRAM's
M4 supply bars reached the grid through M5 straps every 2.16 um, the core's M6 every 8 um and
M7 every 10.8 um. An 8.36 um wide register file drawing 10.6 mA therefore fed one or two M7
straps of each rail, and M8 and M9 crossed it every 21.6 um.

Attempts
--------

The first attempt, in the previous pass, put M6 every 4 um over the whole die and 2 um M8 and
M9 straps every 10.8 um. Global routing then overflowed by 147 tracks and the router left 69
violations, so it was given up before sign-off. The denser M6 took routing over the logic,
where no SRAM needs it.

The second attempt (r07) keeps the core's M5, M6 and M7 and gives each SRAM a grid of its own:
M5 every 2.16 um as before, M6 of 0.288 um every 2.16 um, and M7 of 0.544 um every 4.32 um,
joined to M8. M8 and M9 carry no signals, so they became 2 um wide every 10.8 um over the whole
die. The bump rule is unchanged: one bump of each rail every 43.2 um in rows 45 um apart, which
is now every fourth M9 strap.

We sized the grid with our own solve of VDD on r06's placement, with the grid rebuilt and the
new macro power (our solver reads about 1.46 times sign-off's drop on r06, 61.9 mV against
42.3 mV, so only the ranking counts):

============================================================  ===========
Grid on r06's placement                                        VDD, mV
============================================================  ===========
As r06                                                          43.0
M8 and M9 2 um every 10.8 um                                    29.5
SRAM grid up to M6 only                                         39.1
Both, SRAM M7 every 4.32 um                                     12.4
Both, SRAM M7 every 2.16 um and M5 every 1.08 um                9.9
Both, SRAM M6 and M7 every 4.32 um                              15.1
============================================================  ===========

The SRAMs' own M6 needs M7 straps that meet M8 near them, and M8 needs many M7 straps to land
on, so either change alone did little. We took M7 every 4.32 um, which keeps half of M7's
tracks over the SRAMs for routes across the bank column.

Results
-------

``signoff run signoff/fpc_top.toml --only ... -j 10 --out build/signoff/fpc_top_r07_layout``
on r07 (commit ``cebc1ac``):

==========================  ==========  ==========
Figure                      r06         r07
==========================  ==========  ==========
IR drop, VDD                6.04%       1.75% (12.3 mV at ``u_bank1.u_seq0``)
IR drop, VSS                5.87%       1.68% (11.7 mV in the row between two register files)
Global route overflow       47          47
Router violations           0           0
LVS                         pass        pass
==========================  ==========  ==========

The row of cells between ``u_bank2.u_seq0`` and ``u_bank3.u_seq0`` at y = 79.5 um is now as
bad as the worst SRAM. The ``fpc_top:ir`` row is gone from the pending list. Idle SRAM cycles
were not gated in the RTL, since the grid met the limit.

Not checked
-----------

- Our own solve ran in the router's solver, not in sign-off's, and served only to rank grids.
- DRC of the new grid was sampled in the whole run (see the sign-off record of the last run).
- The bump rows were not moved over the banks.
