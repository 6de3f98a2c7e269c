fpc_port sign-off
=================

The partition was signed off on the routed database of r08, rebuilt from the committed files
by ``make fpc_port-finish fpc_port-final-def fpc_port-views``.

.. code-block:: text

   signoff run signoff/fpc_port.toml -j 4 --record --out build/signoff/fpc_port

The run started on commit ``5fc2e481d7bce1fd1cdf961138cf91001f608882``. The one uncommitted
file that it read was ``signoff/pending``, from which the ``fpc_port:record`` row had been
removed, since this run writes ``runs/signoff.csv``. Other uncommitted files belonged to the
top and were not read by this run. The run took 21 minutes.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fpc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``record`` is not applicable on this run because it wrote the first 16 figures into
``runs/signoff.csv``. Later runs are compared with them. ``antenna`` does not apply because
ASAP7 has no antenna rules. ``frozen``, ``rebuilt``, ``levels``, ``goals`` and ``faults`` have
nothing listed for the partition.

Results
-------

=========================  ==========================================================
Check                       Figure
=========================  ==========================================================
slack, setup at SS          +43.0 ps, ``st_addr[3]`` to ``u_pstat.rx_rdata[20]``
slack, hold at SS           +39.1 ps
slack, hold at FF           +13.8 ps
clocks, slew at TT          28.7 ps (at most 60), 0 of 6,316 pins over
clocks, port skew at SS     3.6 ps on rx_hi (at most 64), 1.6 ps on core_clk (at most 37)
ir                          0.29% on VDD and 0.34% on VSS (at most 1%)
power                       25.6 mW on ``test=b2b`` at TT, func100
routing                     0 violations, 0 opens in 33,665 nets, 0 shorts
drc                         258 rules, none broken beyond the stock blocks' 14
lvs                         0 opens, shorts or port faults, 0 wells without a tap
mutants                     28 of 30 caught (93.3%), 19 of 20 in control (95%)
coverage                    98.9% of lines, 99.1% of branches
gatesim                     24 runs on both netlists, from three random starts and all ones
size                        28,509 cells of the 72,000 planned
=========================  ==========================================================

Setup and hold are the same in func100, func50 and shift. Lines from the report:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 462 s
   PASS  clocks       24 of 24 items passed, 1012 s
   PASS  electrical   19 of 19 items passed, 461 s
   PASS  ir           2 of 2 items passed, 856 s
           note: static, with ideal supplies: VDD over its 75 pin shapes on M6; VSS over its 78 pin shapes on M6
   PASS  drc          3 of 3 items passed, 1023 s
           note: the deck ran on 36 of the die's 96 windows; --seed draws others
           note: 18345 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  gatesim      24 of 24 items passed, 1012 s

What the run left out
---------------------

- Paths that touch the register files, their power and the drop under them are estimates,
  because the macro has a typical timing view only and no layout.
- DRC ran on 36 of the 96 windows of the die.
- ``equiv`` and ``rtl`` compared the netlists with ``scan_en`` and ``scan_mode`` at 0 and left
  out ``scan_out``. The project's scan shift simulation covers the chains.
- ``rtl`` rests on random cycles for 200 of 19,437 compare points, all at the register file
  write address and data pins.
- Three mutants survived: the CRC error counter stuck in its clear, the FIFO read pointer
  synchroniser's reset seen by the parser, and ``wr_open_at_rd`` stuck at 1 in the FIFO.
