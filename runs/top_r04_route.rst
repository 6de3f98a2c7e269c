fpc_top r04: first routed and streamed top
==========================================

The top was taken from synthesis to GDS at 464 x 290 um, with the partition's routed views and
GDS (written at 08:04) and the flow constraints with the two workarounds named below.

Results
-------

Flow report of the final step (flow constraints, SS setup, SS and FF hold, extracted):

.. code-block:: text

   wns max -63.79
   tns max -5807.40
   setup violation count 258
   hold violation count 0
   max slew violation count 0
   max cap violation count 0
   [INFO DRT-0199]   Number of violations = 0.

================================  ============================
Figure                             value
================================  ============================
detailed route violations          0
antenna violations                 0
design area (with partitions)      94,313 um2, 71%
hold buffers                       7,022 after the tree, 6,733 at global route
buffers added at global route      17,391 (nets into or over blocks)
core_clk, top registers            284 to 373 ps, SS, extracted
core_clk, partition pins           241 to 262 ps, SS, extracted
scan chains 16 to 19               6,608, 6,608, 6,609 and 114 flops
================================  ============================

Our own timing of the final database in the sign-off modes, extracted, no OCV derate, with
the kit's SS and FF Liberty and the partition's slow and fast views:

========  ========  ============  ===========  ==========================================
Mode       Corner    setup (ps)    hold (ps)    worst ends
========  ========  ============  ===========  ==========================================
func100    SS        -235.9        +22.0        ``scan_out[2p+1]`` against rx_hi
func50     SS        -70.5         +22.0        ``rec<b>_data`` (234 ends), status reads
shift      SS        -25.7         -17.3        ``rst_n`` to five partitions, APB inputs
func100    FF        +140.4        +4.5
func50     FF        +140.4        +4.5
shift      FF        +298.9        -19.9        APB inputs against scan_clk (33 ends)
========  ========  ============  ===========  ==========================================

The records leave from banks 250 to 350 um from the east edge, and the output budget of 295 ps
can't be met over that distance in one cycle. The partition pins are clocked 40 to 45 ps
ahead of the earliest top registers. With the partition's own 50 to 71 ps added, every
core_clk register is clocked between 284 and 373 ps, a spread of about 90 ps.

Unchecked or failing
--------------------

- Setup misses at SS: records, status reads into ``u_apb``, a few bank and crossbar paths,
  and ``rst_n`` to the partitions in shift.
- Hold misses in shift of up to 20 ps on APB inputs, which that mode times against scan_clk.
- The flow SDC was a copy with two more lines: a false path from ``scan_mode`` through the
  outputs of ``u_core_clk_mux.u_mux`` and ``u_pclk_mux.u_mux``, and a false path from the
  receive clocks to ``scan_out[2p+1]``.
- Global routing left 15 tracks over capacity in single gcells, which detailed routing
  closed.
- The flow's drop analysis read 17.7% on VDD with its default bump pattern. Sign-off's own
  sources were not run.
- No sign-off run was made on this database.
