Hold repair margin from the flow-to-sign-off spread
===================================================

Release 1.0 repairs hold with ``HOLD_SLACK_MARGIN = 15`` at both flow corners, on top of the
8 ps hold uncertainty of the SDC. The last hold repair runs at global route (stage
``5_1_grt``, global-route parasitics). We measured, endpoint by endpoint, how far the flow's
hold slack at that stage lies from sign-off's, by mode and corner, at both levels, and derived
the margin from that spread. Sign-off's hold limit stays at 0 ps.

Run
---

Everything was read from the release 1.0 build (the clean-clone ``make release`` of 4f6b12c). The flow
sessions read its layout folders, and the sign-off sessions read its sign-off runs
(``layout/final.v``, ``parasitics/{SS,TT,FF}.spef``) with the mode constraints of the release
checkout, which the sign-off runs had read. 

.. code-block:: text

   make hold-spread BUILD_DIR=<release build> HOLD_SPREAD_SDC_DIR=<release checkout>/constraints

A first run of the target read the working tree's constraints, which were being changed for
release 1.1, and moved ``scan_out[1]`` rows above 40 ps in two partition sessions. It was
discarded, and the target was run again as above. That run ran 22 sessions, at most four at once on one thread each, in 11 minutes, and ended
with exit 0. Its output is in ``hold_spread`` of that build (``tables.txt``, one TSV and one log
for each session). Each flow session also left ``logs/asap7/LEVEL/base/hold_spread_STAGE.log``
in its layout folder.

- Flow side: the layout tool on ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``,
  which is what the repair saw, and on ``6_final.odb`` with ``6_final.spef`` read once for each
  corner. Both corners (slow, fast) are loaded in one session, with the flow's libraries and
  merged SDC.
- Sign-off side: OpenROAD on sign-off's netlist and SPEF, with the Liberty sets and steps of the
  timing tables by mode and corner. The worst slacks agree with that report (for example
  13.7 ps on ``rx_hi`` in the partition at FF and 7.9 ps on ``core_clk`` at the top at FF).
- Each session writes one path an endpoint (``find_timing_paths -path_delay min
  -endpoint_path_count 1``) in every path group.
- The join takes every sign-off endpoint below 40 ps and compares it with the flow's slack at
  the same pin, at the matching corner (SS with slow, FF with fast), in the path group of the
  same capture clock. TT has no flow corner and is compared with both, for information only.
- In the partition's shift mode sign-off calls the core_clk pin's clock ``core_clk``, while the
  flow puts ``scan_clk`` on that pin. Those endpoints are compared with the flow's ``scan_clk``
  group.

The spread is the flow's slack minus sign-off's. A positive spread means the flow was
optimistic, so an endpoint that the flow repaired to a margin M ends at M minus the spread in
sign-off.

Results at the last hold repair (5_1_grt)
-----------------------------------------

Spread in ps, sign-off endpoints below 40 ps. "Lowest" is sign-off's lowest slack in the
compared clock groups. func50 gave the same figures as func100 at both levels (the two receive
legs share the tree after each mux, and hold is a same-edge check).

========  =======  ======  ========  =======  ======  =====  =====  =====  =========  ======
Level     Mode     Corner  Compared  Missing  Median  p95    p99    Max    Above 0    Lowest
========  =======  ======  ========  =======  ======  =====  =====  =====  =========  ======
fpc_port  func100  SS      0         0        \-      \-     \-     \-     \-         +40.2
fpc_port  func100  FF      6,438     0        +0.5    +2.3   +4.0   +7.9   4,936      +13.7
fpc_port  func50   SS      0         0        \-      \-     \-     \-     \-         +40.2
fpc_port  func50   FF      6,438     0        +0.5    +2.3   +4.0   +7.9   4,936      +13.7
fpc_port  shift    SS      0         0        \-      \-     \-     \-     \-         +40.2
fpc_port  shift    FF      6,436     2        +0.5    +2.3   +4.0   +7.9   4,936      +13.7
fpc_top   func100  SS      41        0        +0.9    +22.9  +31.3  +31.3  33         +14.0
fpc_top   func100  FF      20,663    0        +0.5    +9.7   +17.9  +40.4  13,917     +7.9
fpc_top   func50   SS      41        0        +0.9    +22.9  +31.3  +31.3  33         +14.0
fpc_top   func50   FF      20,663    0        +0.5    +9.7   +17.9  +40.4  13,917     +7.9
fpc_top   shift    SS      41        0        +0.9    +22.9  +31.3  +31.3  33         +14.0
fpc_top   shift    FF      20,891    0        +0.5    +10.0  +17.8  +40.4  14,088     +7.9
========  =======  ======  ========  =======  ======  =====  =====  =====  =========  ======

TT against both flow corners, for information (func100; func50 is the same, and shift is
within 1.5 ps of it at every percentile):

========  ===========  ========  ======  =====  =====  =====
Level     Flow corner  Compared  Median  p95    p99    Max
========  ===========  ========  ======  =====  =====  =====
fpc_port  slow         2,158     +24.2   +27.0  +28.7  +34.6
fpc_port  fast         2,158     -15.3   -12.8  -9.9   -8.1
fpc_top   slow         5,604     +27.0   +40.9  +49.4  +65.2
fpc_top   fast         5,604     -14.4   -3.0   +8.5   +24.4
========  ===========  ========  ======  =====  =====  =====

No partition endpoint comes below 40 ps at SS in any mode, so SS hold does not bind there.
At the top only 41 endpoints do at SS, against more than 20,000 at FF.

Missing endpoints and endpoints seen on one side only:

- Partition, shift, FF: ``scan_out[0]`` and ``u_pstat.st_rdata[1]$_DFFE_PP_/SI`` have no
  ``scan_clk`` path in the flow, which times them under ``core_clk`` only (33.3 and 19.7 ps,
  against sign-off's 36.5 and 20.7 ps). The flow's SDC sets the ``scan_out[0]`` budget on
  core_clk alone. We did not trace the SI pin. At TT only the SI pin is below 40 ps.
- No flow endpoint below 40 ps in a mode's clocks was left without a sign-off path in that
  mode.
- Path groups that name no clock (``asynchronous``, ``gated clock``, ``path delay``) had no
  hold endpoint below 40 ps at either level.

Final view (6_final)
--------------------

The same comparison against the flow's routed view and its own extraction:

========  ======  =======  ======  =====  =====  =====
Level     Corner  Mode     Median  p95    p99    Max
========  ======  =======  ======  =====  =====  =====
fpc_port  FF      all      +0.5    +1.2   +1.8   +3.2
fpc_top   SS      all      +0.7    +2.1   +3.2   +3.2
fpc_top   FF      func     +0.6    +2.0   +3.4   +7.5
fpc_top   FF      shift    +0.6    +2.1   +4.0   +11.9
========  ======  =======  ======  =====  =====  =====

So the routed view agrees with sign-off to within a few ps. At the partition, most of the
spread at 5_1_grt is the global-route estimate (7.9 ps at the register file input
``u_flitbuf.u_ram1.u_macro/raddr_in[6]``). At the top the large spreads at 5_1_grt come from
slack that the flow itself loses after its last hold repair.

Endpoints that lose slack after the repair
------------------------------------------

At the top, 852 compared endpoints in func100 at FF (919 in shift) and 7 at SS lost more than
10 ps of flow slack between 5_1_grt and 6_final. The worst are bank data and crossbar scan
inputs:

.. code-block:: text

   u_bank3.s5_data[28]$_DFF_P_/SI  flow +67.5 at 5_1_grt, +30.1 final, sign-off +27.1 (FF)
   u_bank0.s5_data[21]$_DFF_P_/SI  flow +63.4 at 5_1_grt, +30.8 final, sign-off +26.7 (FF)
   u_xbar.g_bank[2].held_context[8]$_DFF_P_/SI  flow +45.3, +14.5 final, sign-off +14.0 (SS)

The route stage runs the slew ECO (8 drivers swapped for the largest buffer and 2 buffers
added in release 1.0) and detailed routing after the repair. We did not establish which of
these, or the global-route estimate of the long top nets, takes the slack. None of these
endpoints failed in release 1.0, since each had started far above the margin. The lowest,
``held_context[8]``, kept 7.9 ps at FF in sign-off. A margin cannot protect them cheaply. Without them the largest spread at the top is 4.4 ps at SS
and 14.3 ps at FF (12.2 ps in the functional modes).

Derived margins
---------------

We take the maximum spread over all three modes at the corner, not a percentile. Sign-off
needs every endpoint at 0 ps or more, and at the top's FF corner p99 still leaves about 200
endpoints above it. The flow takes one ``HOLD_SLACK_MARGIN`` a level for both corners, so each
level takes the larger of its two.

- ``fpc_port``: 14 ps. The largest spread on global routes is 7.9 ps (FF), rounded up to 8,
  and 6 ps are added for flat timing, in which hold inside a block read 4 to 6 ps worse than
  alone ('signoff help closing', asap7 section). SS does not bind (lowest sign-off slack
  40.2 ps).
- ``fpc_top`` on global routes: 15 ps, the largest spread of 14.3 ps (FF, shift) rounded up,
  for every endpoint whose own flow slack stays within 10 ps between 5_1_grt and 6_final.
- ``fpc_top`` after detailed routing: 17 ps, repaired by a hold ECO on the extracted wires in
  the route stage (``flow/fpc_top/route_eco.tcl``). On the routed view the largest spread is
  11.9 ps (FF, shift), and the partitions' boundary inputs lost up to 4.5 ps between the
  partition view and flat timing at FF in release 1.0 (its ``make flat-timing`` run).

The 852 top endpoints at FF (919 in shift) and 7 at SS that lost more than 10 ps after the
repair on global routes would need a margin of 47 ps there, which would put 24,973 endpoints
below the margin at 5_1_grt. The hold ECO after detailed routing repairs them where they end,
on the view that agrees with sign-off within 11.9 ps.

The margins replace release 1.0's flat 15 ps, which the layout flow's hold repair also
exceeded on every end that already met it. In release 1.1 the repair takes only the ends that
miss their margin (tools README, Hold repair), so that an end stops at its margin and the
margin alone stands between the flow and sign-off.

Not measured
------------

- Hold was compared only in path groups named after clocks. Removal and clock gating checks
  had no endpoint below 40 ps.
- The flow's 4_cts repair (placement parasitics) was not compared, since the 5_1_grt repair
  follows it.
- Flat timing was not part of this run. The guard rests on the closing note and release 1.0's
  flat run.
- The cause of the slack lost after 5_1_grt at the top was not isolated (slew ECO, detailed
  routing or the global-route estimate).
- The partition's two ``st_rdata`` SI pins in shift were not compared (above).
- The 10 ps limit that marks an endpoint as changed after the repair is a choice of ours
  (``--drift`` of the join); at the partition no endpoint crosses it.
- The counts of endpoints below a slack above are not buffer counts. The buffers that the
  new margins cost are in runs/release_1.1.rst.

The join was seen to fail on bad input: ``make hold-spread-self-test`` refuses a missing
table, a short line, an INF slack, a wrong header, rows of another mode and a header-only
table, and on the real run a copy without ``signoff_fpc_top_shift_FF.tsv`` and one with a
truncated ``signoff_fpc_port_func100_SS.tsv`` each ended with ``HOLD SPREAD FAIL`` and exit 1.
