Flat timing of the routed top and partition
===========================================

We ran ``make flat-timing`` on the routed top of r06 and the routed partition of r10, in
every mode at SS and FF, flat and with the partition's Liberty view.

.. code-block:: text

   make flat-timing FLAT_fpc_port_RUN=build/signoff/fpc_port_r10 \
     FLAT_fpc_top_RUN=build/signoff/fpc_top FLAT_DIR=build/flat_r06 FLAT_THREADS=2

Both netlists and SPEF files came from sign-off runs of the routed databases:
``fpc_port_r10`` for the partition and the first whole run of the top's r06 database for the
top. The constraints and script were those of commit ``cf16f88``. The twelve sessions took
about 12 minutes on two threads each, and every loaded driver was annotated
(``unannotated_loaded_drivers 0``).

Results
-------

Worst slack in ps, with the capturing clock:

=======  ======  ===================  ==================  ===================  ==================
Mode     Corner  Flat setup           Flat hold           View setup           View hold
=======  ======  ===================  ==================  ===================  ==================
func100  SS      +12.4 (core_clk)     +22.4 (core_clk)    +12.4 (core_clk)     +22.4 (core_clk)
func100  FF      +225.1 (core_clk)    +5.7 (core_clk)     +224.8 (core_clk)    +5.7 (core_clk)
func50   SS      +12.4 (core_clk)     +22.4 (core_clk)    +12.4 (core_clk)     +22.4 (core_clk)
func50   FF      +225.1 (core_clk)    +5.7 (core_clk)     +224.8 (core_clk)    +5.7 (core_clk)
shift    SS      +379.1 (rx_hi_4)     +22.4 (scan_clk)    +4012.6 (scan_clk)   +22.4 (scan_clk)
shift    FF      +827.1 (rx_hi_4)     -4.3 (scan_clk)     +4365.0 (scan_clk)   +5.7 (scan_clk)
=======  ======  ===================  ==================  ===================  ==================

The target ended with ``FLAT FAIL 1 of 12 sessions``:

.. code-block:: text

   FLAT FAIL flat shift FF: hold slack -4.3 ps on scan_clk (u_port3/u_evfifo.entries[7][94]$_DFFE_PP_/QN -> u_port3/u_evfifo.ev_data[94]$_DFFE_PP_/D)

The miss lies inside a partition. In shift the partition's own mode file clocks its core side
from the ``core_clk`` pin as core_clk and its receive tree as scan_clk, and bounds the
crossings between them with a hold false path. At the top both pins carry scan_clk, so flat
these receive-to-core paths are timed as one clock for the first time, and the partition's
flow never repaired their hold. The path ends on a D pin, which a scan flop ignores while
``scan_en`` is high in shift, but it would matter in a capture mode. The fix belongs in the
partition's shift constraints and its flow's hold repair. It was listed in the pending list
until the closure's final run (below).

Against r05, the status request into the farthest partition now passes flat:
``u_apb.st_write[4]`` to ``u_port4/u_pstat.rx_ack`` has +305.5 ps, where r05 missed the
same crossing by 103.8 ps. The status read register moved to the band's centre in r05
(``runs/top_r05_timing_closure.rst``). The configuration path into the select synchronisers in
shift, which missed by 71.4 ps against the partition's own 740.7 ps, has +379.1 ps against
the crossing's bound of one rx_hi period (commit ``cf16f88``).

The largest differences between flat and view at SS in ``func100``:

.. code-block:: text

   flat,func100,SS,boundary,setup,in,u_port0/cfg_rate,rx_hi_0,424.7,665.9,-241.2
   flat,func100,SS,boundary,setup,in,u_port0/st_write,rx_hi_0,263.8,479.9,-216.1
   FLAT difference setup out    164.3 ps  u_port7/scan_out[1] flat 8523.9 ps, view 8359.6 ps

The bounded crossings into a partition still lose about 240 ps flat, as the method note
explains, and keep positive slack. The ordinary data pins agree with the view to within a
few picoseconds (``st_rdata``, ``ev_data`` and ``ev_ready`` at 100 to 120 ps).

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
- Both levels' netlists and parasitics are sign-off's own, but the top's came from a whole
  run of r06 that was stopped after its parasitics and slack checks to read the register
  files' LEF correctly. The rerun works on the same database.
- The typical corner was not run, since the targets name SS and FF.
- A pin whose flat and view paths end at different top registers is listed without a
  difference (five or six pins a session).

Final run of the closure
------------------------

The partition's shift mode now times core_clk at scan_clk's 10 ns with no crossing
exception between its trees, and its flow repairs hold between them (FPC constraints,
Exceptions). The script takes the partition's core-to-receive bound inside each partition,
since the top now bounds only the held status pins. In the final ``make signoff`` of commit
``bd4f259`` (``runs/closure.rst``) all 12 sessions passed:

=======  =====================  ==================
Mode     Flat setup at SS       Flat hold at FF
=======  =====================  ==================
func100  +15.5 ps               +7.9 ps
func50   +15.5 ps               +7.9 ps
shift    +546.6 ps              +7.9 ps
=======  =====================  ==================

The 4.3 ps hold miss of r06 in shift at FF is gone, and its pending row with it.
