fpc_port sign-off
=================

The partition was signed off on the routed database of r10, which differs from r08 only in
the reset synchronisers' scan bypass, now built from kit cells. It was rebuilt from the
committed files by ``make fpc_port-views fpc_port-final-def``.

.. code-block:: text

   signoff run signoff/fpc_port.toml -j 4 --record --out build/signoff/fpc_port_r10

The run started on commit ``72a9944`` with no uncommitted file that it reads, and took
20 minutes. The earlier pass of r08 (commit ``5fc2e48``, ``build/signoff/fpc_port``) gave the
same verdict.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fpc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``record`` wrote its 16 figures into ``runs/signoff.csv``. ``antenna`` does not apply because
ASAP7 has no antenna rules. ``frozen``, ``rebuilt``, ``levels``, ``goals`` and ``faults`` have
nothing listed for the partition.

Results
-------

=========================  ==========================================================
Check                       Figure
=========================  ==========================================================
slack, setup at SS          +30.6 ps, ``st_addr[5]`` to ``u_pstat.rx_rdata[31]``
slack, hold at SS           +37.8 ps
slack, hold at FF           +14.2 ps
clocks, slew at TT          28.2 ps (at most 60), 0 of 6,316 pins over
clocks, port skew at SS     1.9 ps on rx_hi (at most 64), 1.8 ps on core_clk (at most 37)
ir                          0.28% on VDD and 0.33% on VSS (at most 1%)
power                       25.6 mW on ``test=b2b`` at TT, func100
routing                     0 violations, 0 opens in 33,304 nets, 0 shorts
drc                         258 rules, none broken beyond the stock blocks' 14
lvs                         0 opens, shorts or port faults, 0 wells without a tap
mutants                     27 of 30 caught (90%), 19 of 20 in control (95%)
coverage                    98.9% of lines, 99.5% of branches
gatesim                     24 runs on both netlists, from three random starts and all ones
size                        28,322 cells of the 72,000 planned
=========================  ==========================================================

Setup and hold are the same in func100, func50 and shift. Lines from the report:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 501 s
   PASS  clocks       24 of 24 items passed, 1058 s
   PASS  electrical   19 of 19 items passed, 499 s
   PASS  ir           2 of 2 items passed, 802 s
           note: static, with ideal supplies: VDD over its 75 pin shapes on M6; VSS over its 78 pin shapes on M6
   PASS  drc          3 of 3 items passed, 937 s
           note: the deck ran on 36 of the die's 96 windows; --seed draws others
           note: 18121 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1174 s
   PASS  gatesim      24 of 24 items passed, 937 s

What the run left out
---------------------

- Paths that touch the register files, their power and the drop under them are estimates,
  because the macro has a typical timing view only and no layout.
- DRC ran on 36 of the 96 windows of the die.
- ``equiv`` and ``rtl`` compared the netlists with ``scan_en`` and ``scan_mode`` at 0 and left
  out ``scan_out``. The project's scan shift simulation covers the chains.
- ``rtl`` rests on random cycles for 178 of 19,437 compare points, all at the register file
  write address and data pins.
- Four mutants survived: the CRC error counter stuck in its clear, the FIFO read pointer
  synchroniser's reset seen by the parser, the receive reset synchroniser's second stage
  never reset, and ``wr_open_at_rd`` stuck at 1 in the FIFO (control group).
