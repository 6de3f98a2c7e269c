Mux switch simulation
=====================

Each port selects its receive clock in ``fpc_clkmux``. A select synchroniser on each leg
opens that leg's clock gate only once the other leg's synchroniser shows its gate closed, and
an OR3 joins the gated clocks. The top bench's ``muxswitch`` run switches every port from 100G
to 50G and back twice, with rx_hi and rx_lo running throughout, and measures the mux output.
The limits are those of the FPC specification, section Targets: no output pulse under 576 ps
and every switch within 8 rx_lo cycles.

Run
---

.. code-block:: text

   make muxswitch
   make muxswitch-bad

The run used commit ``f5629b4`` in a clean clone and seed 1, on two threads. The simulator ran the RTL and
the top bench, four-state and without timing, with the kit's behavioural cell models. It took
about a second. A second top traced port 0's own mux (``dut.u_port0.u_clkmux``) and the
bench's probe copy of it to a VCD for the whole run. Both the log and the VCD are kept in
``build/muxswitch``. ``scripts/switch_waveform.py`` then checked the log and the trace and drew
the two pictures below.

The simulator refuses one line of the bench's ``errors`` run, so the run compiles a copy of the
bench with that line written as a plain concatenation. The muxswitch run never reaches it. The
Tools notes, section Mux switch run, give the line and the error.

From the log and the script:

.. code-block:: text

   FIGURE mux_pulse_ps 640
   FIGURE mux_switch_cycles 3.11
   BENCH PASS
   SWITCH 100G to 50G at 466.700 ns: 2.34 rx_lo cycles, narrowest pulse 640 ps
   SWITCH 50G to 100G at 776.700 ns: 2.87 rx_lo cycles, narrowest pulse 640 ps
   SWITCH 100G to 50G at 1066.700 ns: 2.96 rx_lo cycles, narrowest pulse 640 ps
   SWITCH 50G to 100G at 1396.700 ns: 2.68 rx_lo cycles, narrowest pulse 640 ps
   FIGURE port0_pulse_ps 640
   FIGURE port0_switch_cycles 2.96
   MUXSWITCH PASS

Results
-------

===========================  ===============  ==========================  ===============
Figure                       Limit            Bench, eight probe copies   Port 0's own mux
===========================  ===============  ==========================  ===============
Narrowest output pulse       576 ps or more   640 ps                      640 ps
Longest switch               8 rx_lo cycles   3.11                        2.96
===========================  ===============  ==========================  ===============

The narrowest pulse is the rx_hi half period, so no pulse is shortened by a switch. The
port 0 figure covers the whole run, reset and start-up included. The bench's figures equal
those of the last whole sign-off run (``bench_mux_pulse_ps`` 640, ``bench_mux_switch_cycles``
3.11). Seeds 2 and 3 gave the same figures, because the seed changes the traffic and not the
clock phases.

The bench may not look inside ``dut``, so it measures a copy of the mux whose select changes
when the bench's ``PORT_RATE`` write completes. That is 15 ns after ``cfg_rate`` changes at
port 0's own mux (481.7 ns against 466.7 ns at the first switch). The script measures port 0's
own mux from its own ``cfg_rate``. Run on the probe's scope of the same trace (``--scope
'fpc_top_tb.g_probe[0].u_probe'``) it gives 3.11 cycles at the third switch, which is the
bench's figure.

The switch time runs from the ``cfg_rate`` change at the mux to the first output edge taken
from the new input. Each picture shows port 0's first switch of that direction. The old gate
closes on a falling edge of its own clock, and the new one opens 2 to 3 ns later.

.. image:: ../doc/images/muxswitch_100g_to_50g.png

.. image:: ../doc/images/muxswitch_50g_to_100g.png

Both pictures were made by ``make muxswitch`` at commit ``f5629b4`` and are rewritten by each
run of it.

Bad inputs
----------

``make muxswitch-bad`` gives the script copies of the run's log and trace with one fault each.
Every copy was refused with exit 1 and no picture was drawn:

=================================  ===================================================================
Bad input                          Message after ``MUXSWITCH FAIL:``
=================================  ===================================================================
Log without ``BENCH PASS``         ``.../bad/no_pass.log has no BENCH PASS line``
Log without the pulse figure       ``.../bad/no_pulse_figure.log has 0 lines 'FIGURE mux_pulse_ps', not one``
``mux_pulse_ps`` set to 575        ``mux_pulse_ps 575 is under 576``
``mux_switch_cycles`` set to 8.01  ``mux_switch_cycles 8.01 is over 8``
Trace without ``lo_enable``        ``.../bad/no_lo_enable.vcd lacks lo_enable in fpc_top_tb.dut.u_port0.u_clkmux``
Trace with a 100 ps high pulse     ``a pulse of 100 ps at 467.890 ns, near the switch at 466.700 ns``
Trace with ``hi_enable`` on rx_hi  ``hi_enable and lo_enable are both high at 471.730 ns``
=================================  ===================================================================

The short pulse is made by moving one time step of the seed 1 trace, and the last copy by
giving ``hi_enable`` the VCD code of ``rx_hi``. Both cases hold only for that run's trace, and
the target fails if the time step or the code is not found.

What the run shows
------------------

The run shows the mux's logic:

- In port 0's trace the two gate enables are never high together, and the old gate closes
  before the new one opens. The gating order makes no runt pulse.
- Every switch of the eight probe copies completes within 3.11 rx_lo cycles, with both inputs
  running.
- Port 0's output starts after reset with full-width pulses.

It does not show the following:

- The simulator uses zero-delay cells and no SDF, so the gate-level timing of the routed mux
  is not simulated. That leaves out the clock gates' latch timing, the OR3 and the clock-tree
  delays of each leg. The mux's static timing is checked by sign-off and the clock scripts
  instead.
- Nothing is simulated at the corners.
- A zero-delay synchroniser flop never goes metastable, so the extra cycle that each of the
  two synchronisers may take is not seen. The limit leaves 4.89 rx_lo cycles for it.
- The clock phases are fixed by the bench, one set for each port, and the four requests move
  by 1.7 ns from round to round. This gives 32 switches in all, not a sweep of the phases.
- Only port 0's own mux is traced. The other seven are measured only through the bench's
  probe copies.

No timed netlist run was added. ``make muxswitch`` is not part of CI or ``make signoff``.
