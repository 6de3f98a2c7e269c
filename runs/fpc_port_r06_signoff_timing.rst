fpc_port r06: first sign-off timing of the routed partition
===========================================================

Sign-off read the routed DEF of r05 and ran slack, electrical and clocks on its own
extraction at SS, TT and FF.

Results
-------

==========  ===============  ===============  ===============
Mode         setup SS (ps)    hold SS (ps)     hold FF (ps)
==========  ===============  ===============  ===============
func100      +39.1            +35.9            +13.8
func50       +39.1            +35.9            +13.8
shift        +39.1            +35.9            +13.8
==========  ===============  ===============  ===============

The worst setup path in every mode is the status crossing from ``st_addr[2]`` to
``u_pstat.rx_rdata[5]`` under its 740.7 ps bound. Port skew at the registers was 2.0 ps on the
receive tree and 1.5 ps on core_clk at SS.

Failures
--------

- ``clocks``: clock slew of 68.5 ps against 60 ps at TT on 82 of 6,316 clock pins, the worst at
  ``u_flitbuf.cap_read_data[6]``. These are the sinks of the two leaf nets that also carry the
  register files' clock pins, which the leaf buffers were not sized for. The register files
  need a leaf buffer of their own, at the level of the other leaves.
- ``electrical``: ``scan_out[0]`` and ``scan_out[1]`` had no port buffer, because the stitch
  connects them after the ports are buffered. ``scan_stitch.tcl`` now adds one to each (r07),
  which routed clean, but sign-off has not been run on it.
