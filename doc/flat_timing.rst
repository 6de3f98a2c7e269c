Flat timing
===========

The top's sign-off times each ``fpc_port`` instance through the partition's Liberty view,
and the partition's sign-off times it alone against its own port budgets. Neither sees a
path that starts in one level and ends in the other as one path. We therefore time the
whole design flat: the top's netlist linked with eight copies of the partition's netlist,
each copy annotated with the partition's own SPEF. The same top is then timed a second
time with the Liberty view in place of the netlist, as its sign-off does, and the two are
compared at every partition pin.

``make flat-timing`` runs both sessions in every mode (``func100``, ``func50``, ``shift``)
at SS and FF, one corner a session, as sign-off does. The script is
``scripts/flat_timing.tcl``. It runs in the router's timer (``tools/flat_tools.mk``), which
links the 380,000 cells and reads all nine SPEF files in a few seconds. The script uses
only OpenSTA commands, so ``sta`` or ``openroad`` can run it too, more slowly.

Inputs
------

Each level's netlist and SPEF come from its sign-off run where one exists
(``OUT/layout/final.v`` and ``OUT/parasitics/<corner>.spef``), and otherwise from the flow's
``6_final.v`` and ``6_final.spef``. ASAP7 has one RC set, so the flow's single SPEF serves
both corners.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_fpc_port_RUN``
     - ``build/signoff/fpc_port``
   * - ``FLAT_fpc_top_RUN``
     - ``build/signoff/fpc_top``
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func100 func50 shift`` and ``SS FF``
   * - ``FLAT_UNANNOTATED_MAX``
     - 10 loaded drivers without parasitics
   * - ``FLAT_THREADS``
     - 4
   * - ``FLAT_DIR``
     - ``build/flat``

The cells are timed from the kit's NLDM Liberty of the corner. The kit's clock gates pass
no rising edge in OpenSTA while their enable or test enable is held at 1, which would
leave the registers behind the scan_clk gate untimed in shift. A copy of each sequential
library without the condition on that arc is written to ``build/flat/lib`` and read
instead. The SRAMs have one view for every corner.

Constraints
-----------

The top's mode file (``constraints/fpc_top_<mode>.sdc``) is read as sign-off reads it, with
the clock tree built and every clock propagated. Its port budgets therefore take their
reference pins from the flat netlist's registers. Three things change in the flat session:

- The top holds the idle clock pins of every partition at 0, which only the view needs. These
  case values are removed, and each instance takes the case analysis on its clock mux from
  the partition's mode file (``u_clkmux.u_or3`` inputs). A ``set_case_analysis`` line of that
  file that the script cannot read fails the run.
- An exception of the top that names partition pins with ``-from`` or ``-to`` would match no
  path, because flat no path ends there. Such a pin list is passed on as ``-through``, so the
  top's bound covers the whole path from the top register to the partition register.
- The partition's own crossings are added for each instance, with the top's clock names:
  receive clock to core_clk (740.7 ps), and rx_hi to rx_lo both ways (1280 ps), each with
  its hold false path. The top already bounds core_clk to the live receive clock. In shift
  both trees carry scan_clk, so the core side of the crossings is timed as one clock, and
  only the paths from the configuration pins to the mux's select synchronisers keep a bound,
  one rx_hi period as in the functional modes.

The view session reads the top's mode file unchanged.

Results
-------

Each session prints its inputs, its figures, one line for the worst setup and hold path
of every capturing clock, the five worst paths across the partition pins in each direction
and check, and the ten pins where flat and view differ most. ``build/flat/summary.txt``
collects these lines and ``build/flat/flat_timing.csv`` the rows of all sessions.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``run``, ``mode``, ``corner``
     - ``flat`` or ``view``, and the session's mode and corner
   * - ``section``
     - ``clock`` for the worst path of a capturing clock, ``boundary`` for the worst path
       through one partition pin
   * - ``check``, ``direction``, ``pin``, ``clock``
     - ``setup`` or ``hold``, ``in`` or ``out`` of the partition, the partition pin and the
       capturing clock
   * - ``slack_ps``
     - Worst slack of the session
   * - ``view_slack_ps``, ``difference_ps``
     - Flat rows only: the view's slack at the same pin, and flat minus view
   * - ``startpoint``, ``endpoint``
     - Ends of the worst path

A boundary path is keyed by the pin that it crosses. In the view that pin is a point of the
path. Flat, it is the partition pin on the top's net next to the partition. A path that
cannot be put on a pin fails the run.

Pass and fail
-------------

A session passes only with its ``FLAT PASS`` line, and ``make flat-timing`` fails if any
session lacks one. A session fails on:

- negative setup or hold slack at any clock, in either corner
- a missing or empty netlist, SPEF or view, or a linked top with other than eight
  ``fpc_port`` instances
- more than ``FLAT_UNANNOTATED_MAX`` loaded drivers without parasitics in the design, or in
  any one partition instance, or a ``read_spef`` that fails
- no path across the partition pins, an unreadable line of the annotation report, a view
  CSV that is missing or empty, or a crash, which leaves no PASS line

A driver whose net has no load (the unused SRAM read bits and full-adder carries at the top)
is not in the SPEF and is not counted.

Differences from the top's sign-off
-----------------------------------

The run of the routed top and partition is recorded in ``runs/flat_timing.rst``. A pin is
compared only where the flat and the view path run between the same top register or port,
because each run keeps one path for each endpoint. That held for all but five or six of
about 3,450 pins in each mode and corner.

The ordinary data pins agree to within 10 ps, setup and hold, at both corners: the event bus
(``ev_data``, ``ev_valid``, ``ev_ready``), the SerDes inputs, the status read data and
acknowledge. The view is therefore accurate there. The larger differences come from the
constraints that the two levels set at their boundary:

- Bounded crossings into a partition are budgeted twice. The top bounds the path to the pin
  and the partition bounds the path from it, each with the whole bound. Flat, one bound
  covers both parts. The status request (``st_write``, ``st_addr``) from core_clk into a
  port's receive domain loses about 215 ps against the view, and the configuration pins
  ``cfg_en`` and ``cfg_rate`` about 240 ps. On r06 both keep positive slack flat (+263.8 ps
  and +379.1 ps at SS). On r05 the status request into ``u_port4`` missed by 103.8 ps, which
  neither level saw on its own.
- Up to r06 the partition's shift mode clocked its ``core_clk`` pin as core_clk and its
  receive tree as scan_clk, with hold false between them, and one receive-to-core path missed
  hold flat by 4.3 ps at FF. The shift mode now times both trees on the same 10 ns edges with
  no exception between them, the partition's flow repairs their hold, and the final run of
  the closure passes all 12 sessions (``runs/flat_timing.rst``).
- The reset pin (``rst_n``) and ``cfg_port_reset`` pass flat with about 370 to 390 ps more
  slack than the view at SS, so the view is pessimistic at those pins.
- Port budgets that count from the mean clock arrival take a different reference, because
  flat the mean includes the partitions' registers. The scan ports move by up to 260 ps, and
  the capture records (``rec<b>_data``) gain about 4 ps.
- The select synchronisers of the clock mux are clocked by both receive clocks flat, while
  the top's view holds the idle pin at 0. Their crossings are timed in the flat run only.
- The view leaves 1,394 endpoints unconstrained and 16 register pins unclocked in every mode
  (``check_setup``), against 2 unconstrained endpoints flat.
