fpc_top r05: scan ports, record registers and shift hold
========================================================

The routed r04 database missed setup in every mode at SS and hold in shift. We read its worst
paths by mode with the sign-off mode files and the flow's extracted parasitics, fixed the
causes below, and laid the top out again from synthesis. The partition's views and GDS were
not rebuilt.

Causes
------

- ``scan_out[2p+1]`` was timed in the functional modes against the port's receive clock with
  the tester's 10%. The tester samples it only in shift, on scan_clk. The flow file timed the
  same path against rx_hi and rx_lo, so its worst end stood at -236 ps and the repair after
  the tree judged the target out of reach and took fewer steps everywhere.
- Each bank's record register stood in the bank, 250 to 350 um from its east pins, and behind
  a gated tree that clocked it about 50 ps after the mean:

  .. code-block:: text

     325.4 ^ u_bank0.rec_data[33]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     795.6 ^ rec0_data[33] (out)           11 buffers on the way
     -70.5   slack (VIOLATED)

- ``u_apb.status_data`` stood at the east end, up to 400 um from ``st_rdata`` of columns 0
  and 4 (-43 ps).
- Shift timed the APB inputs against scan_clk at the pclk tree's registers, while the flow
  repaired hold only against pclk (-17 ps at SS, -20 ps at FF on 33 ends).
- Shift bounded ``rst_n`` into the partitions to one core_clk period, although in shift the
  synchronisers are bypassed and the tester drives the resets on scan_clk (-26 ps).
- The flow file's bound on ``scan_mode`` ran through the test muxes down both clock trees to
  the SRAM clock pins.

Fixes
-----

- Scan ports are timed against scan_clk with the tester's 10% in every mode. In the
  functional modes each is a crossing to or from the chains' clocks, bounded to one scan_clk
  period and false for hold.
- In shift the resets are bounded to one scan_clk period less the tester's share. The
  partitions' configuration pins are bounded to one rx_hi period, since they are synchronised
  into the receive domain.
- The flow file cuts ``scan_mode`` through the test muxes' outputs and gives the APB inputs
  their shift delays on scan_clk as well.
- ``flow/fpc_top/regions.tcl`` puts each bank's record register, valid and drop flops and
  output clock gate (131 cells) in an inclusive region 16 um deep at the east edge, level with
  that bank's pins, and the 32 status read flops in a 10 um square on the band's centre line
  at x = 232 um. The function is unchanged.

Results
-------

Flow report of the final step (flow constraints, SS setup, SS and FF hold, extracted):

.. code-block:: text

   wns max 0.00
   worst slack max 18.70
   setup violation count 0
   hold violation count 0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off run ``--only slack,electrical,clocks,sdc,constrained,exceptions`` on the routed
database, its own extraction and 5% OCV (``build/signoff/h21_timing``):

========  ========  ===============  ===============  ===============  ===============
Mode       Corner    r04 setup (ps)   r05 setup (ps)   r04 hold (ps)    r05 hold (ps)
========  ========  ===============  ===============  ===============  ===============
func100    SS        -235.9           +25.2            +22.0            +23.6
func100    FF        +140.4           +206.5           +4.5             +9.7
func50     SS        -70.5            +25.2            +22.0            +23.6
func50     FF        +140.4           +206.5           +4.5             +9.7
shift      SS        -25.7            +4086.4          -17.3            +23.6
shift      FF        +298.9           +4399.2          -19.9            +6.7
========  ========  ===============  ===============  ===============  ===============

The r04 figures are our own timing with the flow's parasitics and the same mode files. At TT
the functional modes read +152.6 ps setup and +17.6 ps hold. The groups slack (63 items),
electrical (19), clocks (21), constrained (26), exceptions (3) and sdc (47) all passed. The
clocks check read 28.0 ps of clock pin slew at TT, 50 ps of skew and 20 ps of port skew. It
took 85 minutes of the run. The early run on the placed DEF (``build/signoff/h21_early``)
passed constrained, exceptions and sdc in every mode.

On the routed database the record outputs met their budget with 66 ps (``rec<b>_data``) and
47 ps (``rec<b>_valid``) to spare, ``rec<b>_ready`` into the output clock gate with 65 ps, and
``s5_data`` to the moved record register with 45 ps. The status read took 77 ps of slack from
``st_rdata``.

================================  ============================
Figure                             value
================================  ============================
detailed route violations          0
antenna violations                 0
design area (with partitions)      94,373 um2, 71%
hold buffers                       7,412 after the tree, 5,553 at global route
buffers added at global route      17,871 (RSZ-0038)
global route overflow              28 tracks, cleared by detailed routing
================================  ============================

Unchecked or open
-----------------

- Only the timing groups of sign-off were run. DRC, LVS, the power grid and the logic checks
  were not run on this database.
- The partition's views are still those of its placed database, and the slack check timed the
  partitions by them, not flat.
- Paths through the bank SRAMs rest on their typical view and are estimates.
- Global routing still buffers about 17,900 nets into or over the partitions, which no limit
  asks for.
