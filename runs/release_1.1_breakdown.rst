Release 1.0: cells added by the flow at both levels
===================================================

Release 1.1 recovers area that the flow adds to both levels. Before any change we counted
what the release 1.0 layouts hold, by cause and by the paths that the added buffers serve.
Every figure below comes from the release 1.0 build (the clean-clone ``make release`` of
4f6b12c, whose flow folders we kept), read with:

.. code-block:: text

   make fpc_port-cell-growth LAYOUT_DIR=<release build>/fpc_port NUM_CORES=4
   make fpc_top-cell-growth LAYOUT_DIR=<release build>/fpc_top NUM_CORES=4
   make LEVEL-run SCRIPT=scripts/growth_paths.tcl BUILD_DIR=<release build> FPC_GROWTH_OUT=LEVEL.tsv
   python3 scripts/growth_tables.py LEVEL.tsv

``scripts/growth_paths.tcl`` loads the finished level in the layout tool with the flow's
libraries, both corners, the flow's SDC and the flow's own SPEF of the routed wires. For each
chain of hold buffers it takes the pins that the chain feeds and each pin's worst hold path
at either corner. A chain into a gate is judged by the worst hold path through that pin. The
capture clock of that path gives the mode (``scan_clk`` is shift, every other clock is
functional, since the flow times all modes in one SDC). For each timing buffer it takes the
worst setup path through the buffer's output at the slow corner.

Partition
---------

The partition adds 4,977 cells to the 28,358 that synthesis gives, not counting 1,281 taps
and endcaps and 25,472 fill and decap cells.

==============================  ================================  ========
Cause                           Stage                             Cells
==============================  ================================  ========
Hold buffers                    repair after the tree             1,875
                                repair at global route            726
Timing buffers                  timed global placement            1,806
                                repair after the tree             121 (153 removed)
Port buffers                    global placement                  370
Clock tree and SRAM leaves      tree                              182
Tie cells                       floorplan                         131 (after removals)
Slew, load and length           placement and global route        2
Synthesized cells removed       placement and tree                -83
**Total added**                                                   **4,977**
==============================  ================================  ========

The route repair's noise cure, which added 16,580 buffers at the top, added none here: the
design repair at global route inserted no buffer in the partition. The two large causes are
hold (2,601) and the timing buffers of timed global placement (1,774 left after routing).

Hold buffers by what they feed and by the hold that they repair:

=======================  ========  ====================  ========
Pin fed                  Buffers   Mode and corner       Buffers
=======================  ========  ====================  ========
D of a flop              879       functional, fast      2,313
input of a gate          1,542     shift, fast           288
SRAM pin                 54
SI of a scan flop        181
D and a gate             2
=======================  ========  ====================  ========

Most of the gate inputs lie on the SerDes inputs (``sd_flit``, ``sd_ltp_crc``,
``sd_ltp_seq``) on their way to ``u_ltp``. Their window of 5% of the receive period less
20 ps is counted from the receive clock pin, while the capturing flops sit about 150 ps down
the receive tree at the fast corner. No hold buffer repairs the slow corner.

All 1,774 timing buffers serve paths with more than 100 ps of setup slack at the slow corner
after routing, and 1,773 of them more than 200 ps.

Top
---

The top adds 29,208 cells to the 68,927 that synthesis gives, not counting 6,690 taps and
endcaps and 168,516 fill and decap cells, for 98,135 own placed cells.

==============================  ================================  ========
Cause                           Stage                             Cells
==============================  ================================  ========
Hold buffers                    repair after the tree             9,216
                                repair at global route            7,896
Timing buffers                  timed global placement            8,582
                                repair after the tree             371 (1,319 removed)
Port buffers                    global placement                  1,850
Clock tree and SRAM leaves      tree                              1,804
Tie cells                       floorplan                         923 (after removals)
Rebuilt logic                   repairs                           114
Slew, load and length           placement and global route        72
Synthesized cells removed       placement, tree and route         -296
**Total added**                                                   **29,208**
==============================  ================================  ========

Hold buffers by what they feed and by the hold that they repair (16 buffers lead only to
ports and are not in the right-hand table):

=======================  ========  ====================  ========
Pin fed                  Buffers   Mode and corner       Buffers
=======================  ========  ====================  ========
SI of a scan flop        10,150    functional, fast      8,598
D of a flop              3,267     shift, fast           8,498
input of a gate          3,609
SI and a gate            483
D and a gate             1,564
D and SI                 3
=======================  ========  ====================  ========

Of the shift-mode buffers on D pins, 3,065 sit in ``u_xbar`` in front of the flops that take
the partitions' event outputs. There the partition's timing view starts its ``ev_data`` arcs
at the partition's ``scan_clk`` pin, because the flow SDC that writes the views puts
``scan_clk`` on both the ``scan_clk`` and the ``core_clk`` pins. At the top the ``scan_clk``
pin is reached about 150 ps before the ``core_clk`` pin, which is behind the test mux and the
tree, so the top pads hold for a launch that comes that much too early.

Of the 7,629 timing buffers left after routing, 7,616 serve paths with more than 200 ps of
setup slack at the slow corner, and none serves a path under 50 ps.

Scan chains
-----------

The chains are stitched by location after global placement, one root a chain, before the
tree exists. The partition's chains hold 219 flops (``core_clk``) and 6,089 (receive tree),
and the top's own chains 6,608, 6,608, 6,609 (``core_clk``) and 114 (``pclk``). A chain's
neighbours in that order often lie on different clock leaves, and every such link is a hold
path across the tree's skew, which is why SI pins take 10,150 of the top's hold buffers.

What follows for release 1.1
----------------------------

- Stitch the chains again after the tree, by clock leaf, in balanced lengths, with a lockup
  latch where a chain crosses trees.
- Write the partition's timing views with ``scan_clk`` on its own pin.
- Let timed global placement weight nets without keeping its buffers, so that the repairs
  after the tree add only what the placed and routed paths need.
- Let hold repair use the kit's delay cells (HB1xp67 to HB4xp67), which the bar on all
  reduced-drive cells kept out.
- Derive the hold margin from the measured spread between the flow's and sign-off's slack
  (runs/hold_margin.rst) in place of a flat 15 ps.

What was not read: the leakage and switching power of the added cells by cause, and the
partition's buffers by net (only the top's design repair at global route was traced to nets
in release 1.0).

Release 1.1: where the slew and load buffers went
-------------------------------------------------

In release 1.1 the slew, load and length buffers grew from 2 to 922 in the partition and from
72 to 4,129 at the top, while the timing buffers fell from 1,774 to 335 and from 7,629 to
3,108. We traced each of them in the release 1.1 build (the clean-clone ``make release`` of
1174b9b) up to the net above it (its root) and down to its loads, and read every root net
bare, with its buffers removed, against its Liberty limits. Copies of the flow folders of both
releases were read:

.. code-block:: text

   make LEVEL-run SCRIPT=scripts/slew_nets.tcl BUILD_DIR=<copy> FPC_SLEW_STAGE=4_cts FPC_SLEW_OUT=LEVEL
   python3 scripts/slew_tables.py LEVEL.roots.tsv --margin 15 --timing "1.1 placed=fpc_top_3_place.timing.tsv"
   make fpc_top-run SCRIPT=scripts/slew_repair_trial.tcl BUILD_DIR=<copy> FPC_SLEW_STAGE=4_cts \
     FPC_TRIAL_SLEW_MARGIN=15 FPC_TRIAL_NO_NOISE_CURE=1

``scripts/slew_nets.tcl`` reads ``4_cts.odb`` with the flow's libraries and SDC on placement
estimates, as the repairs read them. There the partition holds all of its 922 buffers and the
top 4,109 of its 4,129. A root net is over when one of its pins, bare, is over its own slew or
capacitance limit. It is read again with its driver swapped for the largest usable cell of the
same function and threshold voltage. The script also lists the trees of timing buffers
(``rebuffer*``) by their root, which we read in ``3_place`` of 1.1 and in ``3_place`` and
``6_final`` of release 1.0. ``scripts/slew_repair_trial.tcl`` runs the design repair once more
on the bare nets of a copy, with other settings, and writes nothing. The splits by unit, signal
and driver cell below were read from the same lists and from the cell lists of
``make LEVEL-cell-growth``.

What the timing buffers were
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffers that the cell table counts as timing buffers of timed global placement come from a
design repair that the placer runs itself, and they take the same prefix as the setup repair's.
The placer's log gives that repair 147.7 um2 (+3.1%) in the partition of release 1.0 and
690.8 um2 (+5.8%) at the top of release 1.1.

They buffer nets for slew and load, not paths for setup. This is why nearly all of them lay on
paths with 200 ps of slack in release 1.0, and why ``scan_en`` carried 304 of them in the
partition and 1,102 at the top. Release 1.1 keeps none in the partition and takes 7,898 of
8,657 out of the top after the tree. The design repair then buffers the same nets under its own
names (``load_slew``, ``max_length``). Timing and slew buffers together went from 1,776 to 1,257
in the partition and from 7,701 to 7,237 at the top.

- Top, within release 1.1: 1,975 of the 2,032 trees (4,037 buffers) sit on nets that the
  placer's buffers had split in ``3_place``. Those nets held 6,778 placement buffers and now
  carry 4,037 slew and 1,877 timing buffers. The other 1,520 placement trees (1,879 buffers)
  carry no slew buffer after the removal.
- Partition against release 1.0, whose synthesized netlist is identical: 271 of the 429 trees
  (642 buffers) sit on nets that ended release 1.0 with timing buffers (1,210 of them). Of the
  other 158 nets, 89 had another driver cell in 1.0 or had lost their driver to a repair. For
  example ``_36974_`` drove its 130 loads as INVx11 without a timing or slew buffer in 1.0, and
  in 1.1 as INVx1 behind 5 buffers.
- Top against release 1.0: 485 trees (1,359 buffers) match by name. The top was synthesized
  again for the new partition views, and only 27,679 of its 68,898 cells kept both name and
  cell, so this count is a lower bound.

Stages and limits
~~~~~~~~~~~~~~~~~

=================================  =======================  =====================================
Stage                              Partition                Top
=================================  =======================  =====================================
Design repair after placement      980 (922 left)           78 (68 left)
Design repair after the tree       none                     4,117 on 1,970 nets (4,041 left)
Design repair at global route      none                     20 on 20 nets
Route ECO                          no ECO in this flow      5 drivers swapped, 1 buffer
**Left at the end**                **922**                  **4,129**, and the ECO's buffer
=================================  =======================  =====================================

The setup repair after the tree removed the rest. The route ECO's buffer
(``slew_eco_024601``, on a net of the APB slave with 11 loads across 370 um) has no prefix that
the cell table knows, so it is counted with the synthesized cells. The two large steps reported
these figures (the log lines themselves are kept with the tools' notes):

=================================  ================================  ================================
Figure                             Partition, after placement        Top, after the tree
=================================  ================================  ================================
Slew violations found              285                               1,999
Capacitance violations found       9                                 680
Long wires found                   not reported                      1,411
Nets met too narrowly for routing  187                               not reported
Nets cured against noise           none                              80
Buffers inserted                   980 in 444 nets                   4,117 in 1,970 nets
=================================  ================================  ================================

Neither flow SDC sets a slew, capacitance or fanout limit, and the kit's Liberty has no fanout
limit. The limits are therefore the Liberty's: 320 ps max_transition on the cell inputs at SS,
the driver's max_capacitance, and 285.7 to 320 ps on the partition view's pins at the top. The
top repairs with ``SLEW_MARGIN = 15``, the partition with none, and neither sets
``CAP_MARGIN``. Of the buffers on nets that are over bare, the 320 ps slew limit decides all
737 in the partition and 3,072 of 3,127 at the top, capacitance 29 and the partition pins 26.
The SRAMs' Liberty gives their inputs 227 ps, but the flow's timer reports no slew check on
those pins, so that limit drove no buffer. On the routed top the slowest SRAM input is
217.7 ps (``u_bank0.u_way0.u_macro/addr_in[5]``, flow SPEF), and in the partition 122.9 ps.

Nets and whether they can go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffers by the kind of root net and by how the net reads bare (``4_cts``). "Any driver" means
over the limit even with the largest driver of its kind, and "larger driver" means over the limit
as it stands but met with that driver. "Margin" means within the limit but inside the top's 15%.

================================  =====  ========  ==========  ========  ======  =====
Root net                          Trees  Buffers   Any driver  Larger    Margin  Clear
                                                               driver
================================  =====  ========  ==========  ========  ======  =====
*Partition*
``scan_en``                       1      168       168         0         0       0
32 loads and more                 334    652       170         377       0       105
Under 32 loads                    94     102       0           22        0       80
**All**                           429    922       338         399       0       185
*Top*
``scan_en``                       1      595       595         0         0       0
Under 32 loads, 150 um and more   661    1,672     1,417       188       42      25
Under 32 loads, shorter           869    947       40          265       185     457
32 loads and more                 241    551       234         178       55      84
Into an SRAM                      134    184       98          60        8       18
Into a partition                  104    118       19          4         24      71
Ports, reset and test mode        22     42        24          5         1       12
**All**                           2,032  4,109     2,427       700       315     667
================================  =====  ========  ==========  ========  ======  =====

- ``scan_en`` reaches 6,309 SE pins in the partition and 9,494 at the top, and needs its tree
  whatever the driver.
- The partition's nets of 32 loads and more are selects and enables of 130 to 210 loads that
  fan out over the lane records (``u_lane``, 357 buffers) and the event FIFO's entries
  (``u_evfifo``, 119), then ``u_ltp``, ``u_vl`` and ``u_parse``. The design repair made 136 of
  the partition's 429 root drivers smaller as it buffered their nets (``_36974_`` went from INVx4
  to INVx1), and the setup repair after the tree 46 more, while it made 62 larger.
- At the top, 927 of the long nets' buffers (353 nets) carry each bank's ``s5_data`` to its record
  output register in the strip at the east edge, 250 to 400 um away. The rest of the long nets
  are nets within the APB slave (209), the partitions' status read data (``st_rdata``) on its
  way to it (133), and bank and crossbar nets. The 118 buffers into partitions sit mostly on the
  status address and write data (``st_addr``, ``st_wdata``) and the configuration inputs
  (``cfg_*``), and 71 of them are on nets that meet every limit bare.

The 2,765 buffers (338 and 2,427) on nets that no driver of their kind can carry must stay
while the floorplan and the netlist stand. The 1,099 on nets that a larger driver would carry
could become sizing, which the repair did not choose and we did not try. The 1,167 on nets
within their limits bare (185, and 315 plus 667) are the ones that a setting might take back,
and all but 22 lie on paths with 50 ps of setup slack or more. Two of the repair's settings
bear on them:

- The margin is not their cause. Without ``-slew_margin`` the repair keeps its own allowance
  for what routing may add, and that allowance buffers more than a 15% margin.
  The partition's log puts 187 nets down to this allowance, and 160 of its nets are clear bare.
- The top's repair after the tree still cures nets against neighbour noise, long wires
  included, because the route hook turns the cure off only from global route on (tools README,
  Route repair). That is where the 1,411 long wires and 80 noise nets of the log come from.

The trial repaired the bare nets of copies of ``4_cts`` and, for the partition, of ``3_place``
(buffers put back):

==========================  ===========  ===========  =================  =================
Slew margin                 Noise cure   Top 4_cts    Partition 4_cts    Partition 3_place
==========================  ===========  ===========  =================  =================
none (partition's setting)  on           4,563        878                1,005
none                        off          2,686        \-                 \-
5%                          off          2,536        \-                 \-
10%                         off          2,370        \-                 \-
15% (top's setting)         on           3,167        829                929
15%                         off          2,197        \-                 \-
==========================  ===========  ===========  =================  =================

The partition's repair reports no noise cure at either stage, and its flow has no router
settings to turn it off with, so those cells stay empty. The trial keeps the drivers as the
setup repair after the tree left them (it resized 29,731 cells at the top), so at the top it
puts back 3,167 where the flow's repair put in 4,117. The differences between rows are what
the settings change. With the noise cure off the top's repair put back 970 fewer buffers, and
with a 15% slew margin the partition's 49 to 76 fewer, which would be about 400 to 600 in the
block.

What follows and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No flow ran for this section. Two runs would settle the two settings:

- The top from the release ``3_place.odb`` with the router settings sourced before the repair
  after the tree, routed, with ``signoff run signoff/fpc_top.toml --only slack,electrical``, to
  count the buffers that stay out and to see the routed slews, the route ECO and hold.
- The partition with ``SLEW_MARGIN = 15``, routed and read by sign-off's slack and electrical
  groups, then its views renewed and the top run on them.

Not checked:

- The bare nets were read on placement estimates. Routed slews without the buffers were not
  measured.
- The flow did not save the state that its repair after the tree saw (after the removal of the
  placement buffers and before the setup repair), so every bare reading takes the drivers as
  the setup repair left them.
- The larger-driver reading ignores the load that the larger cell puts on the stage before it,
  and its area.
- Setup slack without the buffers that could go was not timed. Only the slack through each net
  with its buffers in place was read.
- Whether sign-off's electrical check reads the SRAMs' 227 ps limit was not looked at. It passed
  on the release layouts.
- The power that these buffers draw was not read.
