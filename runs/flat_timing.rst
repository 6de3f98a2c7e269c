Flat timing of the routed top and partition
===========================================

We ran ``make flat-timing`` on the routed top and the routed partition, in every mode at SS
and FF, flat and with the partition's Liberty view.

.. code-block:: text

   make flat-timing FLAT_fpc_port_RUN=build/signoff/h18_timing \
     FLAT_fpc_top_RUN=<copy of the top's flow results> FLAT_THREADS=4

The partition's netlist and SPEF came from its sign-off timing run, whose layout is the
present ``build/fpc_port/final.def``. The top had no sign-off run with parasitics yet, so its
flow's ``6_final.v`` and ``6_final.spef`` were read, copied first because the top was being
routed again meanwhile. The constraints were the working copy of ``constraints/fpc_top.sdc``
at the time, whose scan and reset budgets had changed since the last commit.

================================  ====================================================================
Input                             SHA-256 (first 16 digits)
================================  ====================================================================
Top netlist ``6_final.v``         ``11857015f3a48365``
Top SPEF ``6_final.spef``         ``a8dad00328a58d69``
Partition ``final.v``             ``48a4a8c3d35254ee``
Partition SPEF (SS and FF)        ``224249a2bf41f1e4``
``constraints/fpc_top.sdc``       ``f6e9cdcbadcc498a``
================================  ====================================================================

Each of the twelve sessions took 15 to 40 s on four threads, and the whole target 3 minutes.
Every loaded driver was annotated in every session (``unannotated_loaded_drivers 0``).

Results
-------

Worst slack in ps, with the capturing clock:

=======  ======  ===================  ==================  ===================  ==================
Mode     Corner  Flat setup           Flat hold           View setup           View hold
=======  ======  ===================  ==================  ===================  ==================
func100  SS      -103.8 (rx_hi_4)     22.0 (core_clk)     -82.2 (core_clk)     22.0 (core_clk)
func100  FF      134.1 (core_clk)     4.5 (core_clk)      132.8 (core_clk)     4.5 (core_clk)
func50   SS      -103.8 (rx_lo_4)     22.0 (core_clk)     -82.2 (core_clk)     22.0 (core_clk)
func50   FF      134.1 (core_clk)     4.5 (core_clk)      132.8 (core_clk)     4.5 (core_clk)
shift    SS      -71.4 (rx_hi_0)      -6.6 (scan_clk)     4050.5 (scan_clk)    -16.5 (scan_clk)
shift    FF      323.3 (rx_hi_0)      -15.5 (scan_clk)    4380.1 (scan_clk)    -22.5 (scan_clk)
=======  ======  ===================  ==================  ===================  ==================

The target ended with ``FLAT FAIL 8 of 12 sessions``. The misses are of three kinds:

.. code-block:: text

   FLAT FAIL flat func100 SS: setup slack -103.8 ps on rx_hi_4 (u_apb.st_write[4]$_DFFE_PP_/QN -> u_port4/u_pstat.rx_rdata[5]$_DFFE_PP_/D)
   FLAT FAIL flat func100 SS: setup slack -77.9 ps on core_clk (u_bank0.rec_data[33]$_DFF_P_/QN -> rec0_data[33])
   FLAT FAIL flat shift SS: setup slack -71.4 ps on rx_hi_0 (u_apb.port_rate[0]$_DFFE_PP_/QN -> u_port0/u_clkmux.hi_sync_stage1$_DFF_NN0_/D)
   FLAT FAIL flat shift SS: hold slack -6.6 ps on scan_clk (apb_pwdata[29] -> u_apb.cmd_wdata[29]$_DFFE_PP_/D)

- The status request into ``u_port4`` and the configuration path into ``u_port0``'s select
  synchroniser in shift fail flat only. The top bounds each crossing to the partition pin and
  the partition bounds it from the pin, each with the whole period, and together they take
  more. Either the bound is shared between the levels, or the partitions nearest the APB
  slave take these pins.
- The capture record output ``rec0_data[33]`` and the APB input hold in shift are the top's
  own paths and fail in the view too (-82.2 ps and -16.5 ps at SS).

At the partition pins, the ordinary data pins agree with the view to within 10 ps. The
largest differences at SS in ``func100``:

.. code-block:: text

   FLAT difference setup in     391.7 ps  u_port4/rst_n flat 586.0 ps, view 194.3 ps
   FLAT difference setup in     372.1 ps  u_port1/cfg_port_reset flat 988.9 ps, view 616.8 ps

The method and the full list of differences are in ``doc/flat_timing.rst``.

Faults found while the script was written
-----------------------------------------

The first flat runs put 16 paths on no partition pin, because each partition drives
``scan_out`` through an ``assign``, so the net inside has another name. The pin is now taken
from the top's net next to the partition. The top's bounds that end on partition pins
(``-to u_port*/rst_n``, ``-to u_port*/cfg_*``) matched no path flat (STA-3440). They are now
passed on as ``-through``. In shift the configuration pins were first timed from scan_clk to
the receive clocks as one synchronous clock, which gave -980 ps. Only the select
synchronisers now keep the partition's bound there.

==================================================  ==========  ==========
Figure (flat func100 SS unless named)               Before      After
==================================================  ==========  ==========
Paths put on no partition pin                       16          0
STA-3440 warnings from the top's mode file          4           0
Worst setup, flat shift SS (ps)                     -980.0      -71.4
==================================================  ==========  ==========

Checks seen to fail
-------------------

Two runs of ``func100`` at SS were given bad partition inputs:

- The top's SPEF as the partition's. Every ``read_spef -path`` stopped with STA-1644, and
  the run ended with ``u_port0 was not annotated: 33262 loaded drivers without parasitics``
  for each instance and ``FLAT FAIL 2 of 2 sessions``.
- A sign-off folder without parasitics. The flat session stopped with
  ``FPC_PORT_SPEF is missing or empty``, and the target ended with
  ``FLAT FAIL 2 of 2 sessions`` and exit 2. The view session fails too in this case, on the
  top's own record output.

Not checked
-----------

- The script ran in the router's timer only, not in ``sta`` or ``openroad``.
- The top's parasitics are the flow's extraction, not sign-off's, because the top had no
  sign-off run. The partition's are sign-off's.
- The typical corner was not run, since the targets name SS and FF.
- A pin whose flat and view paths end at different top registers is listed without a
  difference (five or six pins a session).
