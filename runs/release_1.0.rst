Release 1.0
===========

Release 1.0 of the FPC is the commit that carries this record and the release section of the
README. It is signed off at both levels. We ran ``make release`` once in a clean
clone of commit ``4f6b12c``, with ``build`` linked to an empty folder. It rebuilt both levels
from the committed files to GDS, ran ``signoff run --release`` on the partition beside the
top's layout and then on the top, ran the project's own checks, and built the hand-off. The
target ended with exit 0 after 5,880 s (97 min 59 s).

The commits after ``4f6b12c`` change no RTL, testbench, constraint, layout script, sign-off
configuration or committed view (``git diff --stat 4f6b12c`` over ``rtl tb constraints flow
signoff designs views`` and the flow's files in ``tools`` is empty). They moved the hand-off's
SPEF and SDC and the timing tables to OpenROAD, added the clock-tree and timing tables and the
documents. Those targets were then run on the same build after a ``git pull`` to the later
commit, as listed below.

Sign-off
--------

Both runs used signoff 1.6d with the release bars, under which nothing may stand open and the
main figures are compared with ``runs/signoff.csv`` (written by the ``make signoff`` of
``bd4f259``). Nothing was open and every figure equalled its record.

========  ==============  ======================================================  =========
Level     Verdict         Checks                                                  Time
========  ==============  ======================================================  =========
fpc_port  SIGNOFF PASS    29 passed; not applicable: frozen, antenna, levels,     819 s
                          goals, faults
fpc_top   SIGNOFF PASS    30 passed; not applicable: frozen, antenna, rebuilt,    3,851 s
                          faults
========  ==============  ======================================================  =========

From the runs' ``report.json``:

.. code-block:: text

   fpc_port  slack     setup/func100/SS  0.079545 ns, u_pstat.counters[8][4]$_SDFFE_PP0P_/QN to u_pstat.counters[8][31]$_SDFFE_PP0P_/D
   fpc_port  slack     hold/func100/FF   0.013697 ns, u_vl.flit_word[111]$_DFF_P_/QN to u_vl.step_data[100]$_DFF_P_/SI
   fpc_port  ir        drop/VSS          0.29229 % (at most 0.5), 2.05 mV at sram_clock_buffer_0
   fpc_port  rebuilt   4 of 4 items passed (views/fpc_port.lef and the three Liberty views)
   fpc_top   slack     setup/func100/SS  0.014958 ns, rec3_ready to u_bank3.s6_drop$_SDFF_PP0_/D
   fpc_top   slack     hold/func100/FF   0.007877 ns, u_bank2.s5_data[113]$_DFF_P_/QN to u_xbar.g_bank[2].held_context[8]$_DFF_P_/SI
   fpc_top   ir        drop/VDD          1.7441 % (at most 2.5), 12.2 mV at u_bank1.u_seq0.u_macro
   fpc_top   ir        drop/VSS          1.5954 % (at most 2.5), 11.2 mV at sram_clock_buffer_9
   fpc_top   drc       ran 258 rules on 273 of the die's 1363 windows, 0 violations
   fpc_top   levels    fpc_port: report.json says PASS
   fpc_top   record    19 of 19 items passed

Project checks
--------------

The same target then ran the project's checks on the routed levels. Every one passed.

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
Scan shift               2 chains in the partition (12,259 shift cycles) and 20 at the
                         top (13,299), four-state, all pass
Clock trees              12 of 12 sessions (func100 and func50 at SS, FF, TT) pass:
                         core_clk 370.5 ps insertion and 56.4 ps skew across levels at SS
Flat timing              12 of 12 sessions pass: +15.5 ps setup at SS, +7.9 ps hold at FF
Equivalence              both levels' routed netlists EQUIVALENT (exit 0)
Flit buffer proof        passes
=======================  ==============================================================

Hand-off and tables
-------------------

After a ``git pull`` to ``f5629b4``, which changes no input of the layout or of sign-off, we
ran ``make handoff``, ``make -j4 timing-report``, ``make clock-reports`` and ``make muxswitch
muxswitch-bad`` on the same build. Every one passed. Timing the hand-off's own netlists, SPEF
and SDC against sign-off's items then showed that one SDC a mode, written at SS from the kit's
Liberty, missed in 10 of 36 items: by 1.5 to 3.5 ps of setup at the top's TT and FF, where
sign-off takes other reference registers for the port budgets, and by 134 ps of hold in the
partition's shift mode, where the kit's clock gates passed no scan clock and ``scan_in[1]`` lost
its reference register. From ``0c5b303`` each mode has an SDC for each corner, read with the
timing tables' Liberty. ``make handoff`` then took 6 min 35 s, checked 34 views and held the
committed partition views to the rebuilt ones (sign-off's rebuilt check, 4 of 4), and ``make
-j6 handoff-timing`` passed in 4 min 5 s:

.. code-block:: text

   level     mode     corner check   hand-off   sign-off
   fpc_port  func100  SS     setup       79.5       79.5
   fpc_port  func100  FF     hold        13.7       13.7
   fpc_port  shift    SS     hold        40.2       40.2
   fpc_top   func100  SS     setup       15.0       15.0
   fpc_top   func100  TT     setup      150.7      150.7
   fpc_top   func100  FF     hold         7.9        7.9
   fpc_top   shift    SS     setup     4101.0     4101.0
   HANDOFF TIMING PASS: every worst setup and hold lies within 1 ps of sign-off's item

The manifest, with the hashes cut short (the SPEF and GDS carry a date, so their hashes change
from run to run):

.. code-block:: text

   ba4547f62fc3    191561686  gds/fpc_top.gds
   df6183f218db     44534940  gds/fpc_port.gds
   9bffe336fb1b        68404  lef/fpc_port.lef
   52faab5aa3d6      2287838  lib/fpc_port_slow.lib
   4b101686a71f      2258909  lib/fpc_port_typical.lib
   b7d7371def5a      2204417  lib/fpc_port_fast.lib
   291c95e80ab4      4112246  netlist/fpc_port.v
   b2d1143ad5c4     12357429  netlist/fpc_top.v
   cf75d634ed32       427255  scan/fpc_port_chains.txt
   978a938b1069      1540772  scan/fpc_top_chains.txt
   4ed216956e3d     56889759  spef/fpc_port_SS.spef (TT and FF the same file)
   ed3a2ab54145    174326760  spef/fpc_top_SS.spef (TT and FF the same file)
   582827c68f17       150955  sdc/fpc_port_func100_SS.sdc
   e6844dca6471       150302  sdc/fpc_port_shift_SS.sdc
   3310a4b3fe40       707086  sdc/fpc_top_func100_SS.sdc
   ef857d7f58df       892151  sdc/fpc_top_shift_SS.sdc
   (and the TT and FF files of every mode, 18 SDC files in all)

The top GDS holds the partition cell with its own shapes, and the SRAM cells empty. The SPEF of
the top has 151.892 pF of wire, as sign-off's extraction of the same layout.

=============================  ==================================================================
Report                         Result
=============================  ==================================================================
``runs/timing_modes.rst``      204 rows in 18 sessions, every worst slack within 1 ps of
                               sign-off's item of the mode and corner
``runs/clock_trees.rst``       18 of 18 sessions pass; core_clk 370.8 ps and 54.1 ps across
                               levels at SS, receive 326.8 ps (rx_hi) and 333.9 ps (rx_lo) from
                               the top's worst port
``runs/muxswitch.rst``         640 ps narrowest pulse, 3.11 rx_lo cycles, seven bad inputs
                               refused; pictures renewed at ``f5629b4`` in a clean clone
=============================  ==================================================================

The layout pictures in ``doc/images`` drawn from the release build by ``make
fpc_port-final-image fpc_top-final-image`` are byte for byte those of ``bd4f259``'s run, so they
were kept, and ``make readme-picture`` drew the README's small one.

What was not run
----------------

- ``.ci/run`` ran in a clean clone of ``f5629b4`` with an empty HOME, while the reports above
  shared the cores (exit 0 in 1,669 s), and again in a clean clone of ``2a315d4`` with no other
  run on the machine (exit 0 in 1,567 s). The release commit differs from ``2a315d4`` in the
  README and this record only.
- DRC ran on a sample of windows at both levels (36 of 96 and 273 of 1,363), as in every
  sign-off run of this project.
- No timed netlist simulation of the mux switch was run.
