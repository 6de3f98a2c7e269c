FPC repository and make targets
===============================

The repository builds both levels of the FPC, the partition ``fpc_port`` and the top
``fpc_top``, from its own checkout. Every target writes under ``build/`` (``BUILD_DIR``), which
git ignores.

Continuous integration
----------------------

CI runs ``.ci/run``, which checks that the machine's tools are present and runs ``make ci``.
That target first applies the release 1.3.1 patches in ``eco/`` to a copy of ``rtl/`` and ``tb/``
under the build folder. It then runs ``signoff`` in the background: lock, design and bench of
the frozen configurations ``fpc_port`` and ``fpc_top`` (release 1.2's RTL and the locked
bench), and lock, design, bench, coverage and mutants of the ECO configurations
``fpc_port_eco`` and ``fpc_top_eco`` on the patched copy. Meanwhile the flow takes both levels at
full size through detailed routing and GDS. Each level's early sign-off starts once it is
placed. Then follow the floorplan and scan target check, the routed-level check (router
violations and flow slack against ``signoff/pending``), the equivalence proof of each level's
last netlist, the project's proofs and sign-off's rebuilt check of the committed partition
views. The ECO stage runs on the routed partition, the top's GDS is merged again with it, the
committed ``[frozen]`` table and ECO views are held to what the stage gives, and the ECO's final
netlist is proved equal to the patched RTL.

Coverage and mutants run on the ECO configurations only, since their RTL and bench differ from
the frozen ones only in the outage and failed replay rules. The frozen configurations' bench keeps the locked
bench running on the frozen RTL.

The scan part of the floorplan check reads the routed database, since the chains are stitched
again after the tree. With release 1.3.1, ``.ci/run`` of ``6b3d1c1`` in a clean clone with an
empty HOME passed in 3,987 s (66 minutes), beside a release run's reports and a top sign-off.
With release 1.3, ``.ci/run`` of ``2ae1c95`` in a clean clone with an
empty HOME passed in 1,877 s (31 minutes), with only text editing beside it. Earlier, that of
``c8d4c9f`` passed in 2,218 s (37 minutes), beside a sign-off run of the ECO top's mutants on
eight jobs. The ECO top's mutants took 2,212 s of it and are its longest part; the
ECO stage, its frozen table, views and equivalence proof ran beside the top's flow. Earlier,
CI took 37 minutes in a clean clone of ``5659b18``, at low priority
beside the record run of 1.1. Release 1.0's took 26 minutes on an idle machine. The top's
mutants are its longest part.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Purpose
   * - ``make signoff``
     - Release 1.2: every level from a clean checkout to GDS, both whole ``signoff`` runs with
       ``--record``, the project's own checks, the 1.1 targets and the SRAM gate targets of
       release 1.2 (102 minutes in the record run of 1.1)
   * - ``make signoff-eco``
     - Release 1.3.1: the ECO stage, the top's GDS merged again, and both ECO sign-off runs
       (``fpc_port_eco``, then ``fpc_top_eco``) with ``--record``
   * - ``make release``
     - Release 1.3.1: the frozen levels rebuilt and their locked benches run, ``make model``,
       ``make signoff-eco`` with ``signoff run --release`` (which compares with
       ``runs/signoff.csv`` and writes nothing to it), ``make eco-checks``, then the hand-off,
       its timing, the timing and clock-tree tables and the mux switch run from the ECO design
       (``make eco-reports``). Release 1.2's ``make release`` runs from its own commit
   * - ``make eco``
     - The ECO stage on the routed partition (``fpc_port_eco``, with its final DEF and views)
       and the top's GDS merged again with it (``fpc_top_eco``)
   * - ``make eco-checks``
     - The project's checks on the ECO design, through a build folder of links
       (``build/eco_view``): scan shift, clock trees and measures of both levels, flat timing,
       the ECO netlist's equivalence with the patched RTL, the proofs, the four-state runs on
       the patched RTL, the 1.1 and 1.2 targets and the outage outcome table
   * - ``make eco-reports``
     - The hand-off, its timing, the timing and clock-tree tables and the mux switch run, from
       the ECO design in ``build/eco_view``, with each report's timing sessions four side by
       side (``ECO_REPORT_JOBS``)
   * - ``make eco-frozen``
     - Writes the ECO sign-off's ``[frozen]`` table from the stage's report and fails if it
       differs from ``signoff/fpc_port_eco_frozen.toml``
   * - ``make outage-table``
     - The outage cases of the ECO partition's bench at both rates, from its sign-off run,
       into ``runs/outage_outcomes.rst``; fails on an outcome outside the rule
   * - ``make area-targets``
     - Cells added by the flow, own placed cells, hold buffers, chain balance and length, and
       the SLVT share, against release 1.1's targets
   * - ``make sram-gates``
     - The SRAM clock gates, their open share, each SRAM's charge with the added macro power
       against the assumed 3 or 4 mW, and the block's power without it against 225 mW, from
       both sign-off runs (``make sram-gates-self-test`` shows each failure on a made-up run)
   * - ``make hold-spread``
     - The hold slack of the flow's global-route and final views against sign-off's, endpoint
       by endpoint (Hold repair margin from the flow-to-sign-off spread)
   * - ``make LEVEL-cell-growth``
     - The cells of every saved stage of a level by cause (``LAYOUT_DIR=`` reads a copied flow
       folder)
   * - ``make handoff``
     - The hand-off views in ``build/handoff/``, checked, and the committed partition views
       held to the rebuilt ones
   * - ``make handoff-timing``
     - The hand-off's netlists, SPEF and SDC timed in every mode and corner against the
       sign-off runs' worst slacks
   * - ``make muxswitch``
     - The top bench's ``muxswitch`` run on the RTL, its checks and the two waveform pictures
       (Mux switch simulation)
   * - ``make proofs``
     - The flit buffer write-queue proof (top mutant 25), the proofs that partition survivor 4
       (the idle counter saturating at 12), top control mutant 108 (``gap_pending`` set at the
       first LTP ahead) and top control mutant 95 (``port_issued`` cleared in the done state and
       held in idle) change no output, each with a copy on which it must fail, and the SRAM gate
       enable proofs
   * - ``make fpc_top-timing STAGE=3_place``
     - The top's placed view, with a setup repair on a copy
   * - ``make checks``
     - Scan shift, clock trees and measurements on both routed levels
   * - ``make clock-reports``
     - Both levels' clock trees in every mode and corner, then the clock-tree tables
       (``runs/clock_trees.rst``)
   * - ``make flat-timing``
     - Both levels' final netlists and parasitics timed flat, in every mode at SS and FF
   * - ``make timing-report``
     - Setup and hold by path group at both levels, in every mode at SS, TT and FF, from the
       sign-off runs that ``TIMING_fpc_port_RUN`` and ``TIMING_fpc_top_RUN`` name
       (``build/signoff/LEVEL`` by default), written to the tables of Timing by mode and corner
       (``runs/timing_modes.rst``)
   * - ``make power-sources``
     - Rewrites the top's bump feed points from its routed DEF and fails if they changed
   * - ``make model``
     - Murphi models of the link replay rule, the outage rule of release 1.3 and the bank
       pipeline (needs Debian's package rumur, which CI does not install; the target stops with
       that name where rumur is missing)
   * - ``make fpc_port-finish``, ``make fpc_top-route``
     - The layout flow of a level up to a stage

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog RTL: ``fpc_pkg.sv``, ``common/`` (wrappers, synchronisers, clock gates),
       ``macros/`` (SRAM models), ``port/``, ``top/``
   * - ``tb/``
     - Testbenches and reference models of both levels, and the queue model, as locked
   * - ``eco/``
     - Release 1.3.1 patches of the RTL and the testbench, applied to a copy under the build
       folder
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - Flow settings and layout hook scripts by level
   * - ``tools/``
     - Everything that names the team's tools
   * - ``signoff/``
     - Sign-off configurations, locked limits and the pending list
   * - ``designs/``
     - Design descriptions read by ``signoff``
   * - ``scripts/``
     - The project's own checks and measurements
   * - ``model/``
     - Protocol models
   * - ``views/``
     - The partition's LEF and Liberty at three corners, generated and held to a rebuild, and
       in ``views/eco/`` those of the release 1.3.1 ECO partition
   * - ``doc/``
     - Specification, interface, design review, constraints, integration notes, releases and
       other notes
   * - ``runs/``
     - Run table and run records
   * - ``tests/cases/``
     - Directed cases written by the project
