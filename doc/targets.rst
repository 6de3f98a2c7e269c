FPC repository and make targets
===============================

The repository builds both levels of the FPC, the partition ``fpc_port`` and the top
``fpc_top``, from its own checkout. Every target writes under ``build/`` (``BUILD_DIR``), which
git ignores.

Continuous integration
----------------------

CI runs ``.ci/run``, which checks that the machine's tools are present and runs ``make ci``.
That target runs ``signoff`` with its lock, design, bench, coverage and mutants checks at both
levels, in the background, while the flow takes both levels at full size through detailed
routing and GDS. Each level's early sign-off starts once it is placed. Then follow the
floorplan and scan target check, the routed-level check (router violations and flow slack
against ``signoff/pending``), the equivalence proof of each level's last netlist, the flit
buffer proof and sign-off's rebuilt check of the committed partition views.

The scan part of the floorplan check reads the routed database, since the chains are stitched
again after the tree. CI took 37 minutes in a clean clone of ``5659b18``, at low priority
beside the record run of 1.1. Release 1.0's took 26 minutes on an idle machine. The top's
mutants are its longest part.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Purpose
   * - ``make signoff``
     - Every level from a clean checkout to GDS, both whole ``signoff`` runs with ``--record``,
       the project's own checks, the 1.1 targets and the SRAM gate targets of release 1.2 (102
       minutes in the record run of 1.1)
   * - ``make release``
     - The same with ``signoff run --release`` (which compares with ``runs/signoff.csv`` and
       writes nothing to it), then ``make handoff``, ``make handoff-timing``, the timing and
       clock-tree tables and the mux switch run (142 minutes in the release run of 1.2, 79 of
       them up to the hand-off)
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
     - The flit buffer write-queue proof (top mutant 25) and the SRAM gate enable proofs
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
     - Murphi models of the link replay rule and the bank pipeline (needs rumur, outside CI)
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
     - Testbenches and reference models of both levels, and the queue model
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
     - The partition's LEF and Liberty at three corners, generated and held to a rebuild
   * - ``doc/``
     - Specification, interface, design review, constraints, integration notes, releases and
       other notes
   * - ``runs/``
     - Run table and run records
   * - ``tests/cases/``
     - Directed cases written by the project
