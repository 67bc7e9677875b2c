Testbench of the die-shift compensator
======================================

The testbench ``tb/dsc_tb.sv`` (top module ``dsc_tb``) drives the ports of
``dsc`` and checks every output against a bit-exact reference model written
from the specification. The model is ``model/dsc_model.py``. The generator
``model/gen_cases.py`` runs each scenario through the model and writes what the
bench needs into ``tests/cases/NAME/``: the script of the run, the run commands
with their expected pixels and flags, the source tiles, and the alternative
results of runs whose region set may be loaded from more than one table state.

Running the bench
-----------------

Run the bench from the project's root, once for each run, with
``+test=NAME``. The clock period of ``clk`` is taken from ``+period_ns``
(1.0 when it is not given). ``pclk`` runs at 10.003 ns, so that its phase
against ``clk`` drifts through every value over a run. The file list is
``rtl/dsc_pkg.sv``, the other files of ``rtl/``, the two SRAM models in
``tb/macros/``, the kit's sequential cell models (for the clock gate) and
``tb/dsc_tb.sv``.

With ``+then=NAME`` a run goes on with a second script once its own has
ended. The bench waits until every run of the first script has left, reads the
four files of the case folder ``NAME`` and starts the streams again from
command and beat 0. The second script must open with a power-up step, which resets
both sides, so that it starts from the state its generator assumes. The time
limit of each script counts from its start.

The bench includes ``tb/dsc_harness.svh``, which holds the ports, the
instance ``dut`` and the clock generator. The scan shift bench
(``tb/dsc_scan_tb.sv``) and the unknown-value bench (``tb/dsc_xcheck_tb.sv``)
include it too, and each bench declares its own reset and test pins with their
levels at time 0 before the include. A simulator that does not search the
including file's folder needs ``tb`` on its include path (``-Itb``). The clock
generator stops ``clk`` low after its current high phase while
``clk_running`` is clear, and starts it again half a period after the bit is
set.

A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. Every run
prints ``FIGURE latency_cycles 10`` when all of its runs left exactly 10 cycles
after their commands were accepted. The workload run also prints
``FIGURE pixels_per_cycle``, and the idle run prints the window of its idle
part as ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``.

After a change to the model or to a scenario, write the cases again with
``python3 model/gen_cases.py``. ``python3 model/gen_cases.py --check``
regenerates them into a temporary folder and fails if any committed file
differs. The generator uses fixed seeds, so its output does not change from one
run to the next. It reads ``WINDOW_COLS`` from ``rtl/dsc_pkg.sv``, so the cases
must be written again whenever the window width changes.

The APB master of the bench starts each setup phase just after a ``pclk``
edge and leaves the address, direction and write data as they were after a
transfer, as many masters do. Every run starts with both resets low from time
0 and judges no output before they have acted.

What the bench checks
---------------------

The bench checks the following at every rising edge of ``clk`` once the reset
at the start of the run has acted:

- Every accepted run leaves exactly 10 cycles later, in order, with every pixel
  and ``pix_overflow`` equal to the model's. ``pix_valid`` is low in every
  other cycle.
- While ``pix_valid`` is low, ``pix_overflow`` is low and ``pix_data`` keeps
  the pixels of the last run that left. The data register has no reset, and
  the first edge of a core reset may load it with a run that is lost, so at
  the start of a run and after each core reset the bench takes whatever
  ``pix_data`` holds as the value to keep.
- A run whose region set may have been loaded while one of its descriptors was
  rewritten must match one of the table states that the model predicts (0 to
  4 words of the descriptor new), and every run of that tile must match the
  same state.
- ``cmd_ready`` and ``src_ready`` are low while ``rst_n`` is low (also checked
  right after it falls), while exposure enable is clear, and ``src_ready`` also
  while no sequence is active. ``pix_valid`` is low from the first ``clk``
  edge after ``rst_n`` falls.
- ``apb_pready``, ``sts_irq`` and ``sts_active`` are low while ``presetn`` is
  low, checked right after it falls and at every ``pclk`` edge of the reset.
- Every transfer that should take effect ends with ``apb_pslverr`` low, and
  every transfer that starts during a core reset ends with it high. So does
  every transfer that a core reset catches, unless it completes at one of the
  first four ``pclk`` edges after ``rst_n`` falls. The core answered such a
  transfer before the bridge saw its core-reset flag.
- Every transfer ends within 200 ``pclk`` cycles of its access phase, and
  within 100 from the start of the ``bridge_reset`` script.
- The ready outputs follow the rules in the table below, which the bench
  evaluates from the handshakes that it has seen.
- Register reads return the values that the bench expects from the writes and
  from the outputs it has checked: ``CTRL``, ``STATUS`` with ``ACTIVE``,
  ``RUN_COUNT`` and ``OVERFLOW_COUNT``. Table reads return the model's table.
- While ``HALT_ON_ERROR`` is set, a sequence error taken at edge n clears
  exposure enable at edge n+1 in the bench's view, so both ready outputs must
  be low from edge n+2. A command offered in the cycle before edge n+1 must be
  taken there, unless the model marks it as refused. The model refuses every
  command after the one taken at edge n+1, and every command after a run with
  no sequence active. A refused command must never be taken, and ``ACTIVE`` is
  not judged until the bench has polled it low.
- ``RUN_COUNT``, written 0 before the start of a halted sequence, must equal the
  model's count of runs taken once ``ACTIVE`` reads 0, and must still hold it
  100 cycles later.
- ``sts_irq`` and ``sts_active`` follow the registers five ``pclk`` edges
  after a change.
- With ``scan_mode`` high and ``scan_en`` low, both domains run and each
  reset clears its own domain. A write in the first ``pclk`` cycle after
  ``rst_n`` rises is performed, because in scan mode the bridge's core-reset
  flag follows ``rst_n`` and the bridge reads it without its synchronizer. The
  first read after ``presetn`` rises waits at most one ``pclk`` edge longer
  than a read from an idle bridge before the reset, where a synchronized
  release would hold it two edges longer.
- After a core reset in functional mode, the bench starts the next transfer
  five ``pclk`` cycles or more after the core has left reset, and it must be
  performed.
- No assertion of the RTL fails. The sign-off command fails every run that
  prints an assertion error, whatever its last line.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Must be low
     - Must be high
   * - ``cmd_ready``, sequence active
     - unless the expected tile's last beat was taken at an earlier edge and
       its announcement at least 17 edges earlier
     - when the expected tile's last beat was taken at least 8 edges earlier
       and its announcement at least 24 edges earlier
   * - ``cmd_ready``, no sequence
     - at the edge after a run taken with no sequence active
     - not checked
   * - ``cmd_ready``, falling
     - may fall only after a run that ends a tile, an accepted start, a run
       with no sequence active, a change of exposure enable or a reset
     -
   * - ``src_ready``, tile t of the sequence
     - for t of 2 or more, until 6 edges after the last run of tile t-2
     - from 12 edges after the last run of tile t-2, and from 8 edges after
       the start command for tiles 0 and 1
   * - ``src_ready``, falling
     - may fall only after the last beat of a tile, a change of exposure
       enable or a reset
     -
   * - both, after a halting error taken at edge n
     - from edge n+2
     - ``cmd_ready`` at edge n+1 when a command is offered there that the
       model does not mark as refused

A halt counts as a change of exposure enable at edge n+1 in these rules.

Meetings with a register write
------------------------------

The ``halt_meetings`` run checks each meeting of an APB write and a halting
error at one core edge. The edge at which a write lands cannot be seen from the
ports, so the bench measures it. With no sequence active and exposure enable
set, it writes ``CTRL`` to clear exposure enable after an idle bridge and takes
the last edge at which ``cmd_ready`` is high as the landing edge. The landing
is counted in ``clk`` edges from the ``pclk`` edge at which the bridge raises
its request, which the bench predicts from the clock times. The calibration is
repeated at the start and at the end of the run and must give the same count.

For each repetition, the bench starts the write after an idle bridge and
releases the commands so that the halt edge n+1 falls a chosen number of edges
from the predicted landing. The offsets run from 3 edges before to 3 edges
after the landing (2 edges before to 2 after for the write that clears
exposure enable). Afterwards the bench places the write from the accepted
error's edge and the measured request edge, and checks the outcome that the
model gives for that placement:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Meeting
     - Write and error
     - Outcome checked
   * - ``CTRL`` write at the halt edge
     - ``CTRL`` 0x5 written 0x3, error on a run with no sequence active
     - ``CTRL`` reads 0x2 at the halt edge, 0x3 before or after it, and
       ``cmd_ready`` rises again only when ``EXPOSE`` reads 1
   * - ``HALT_ON_ERROR`` set at the halt edge
     - ``CTRL`` 0x1 written 0x5, error on a run with no sequence active
     - ``CTRL`` reads 0x5 at the halt edge or after it, 0x4 before it
   * - ``STATUS`` clear at the halt edge
     - ``SEQ_ERROR`` cleared, error on a run with the wrong tile number and
       runs in flight
     - ``SEQ_ERROR`` stays set at the halt edge and before it, clears after
       it, and the sequence halts in every case
   * - Exposure enable cleared at the halt edge
     - ``CTRL`` 0x5 written 0x4, error on a run with the wrong tile number
       and runs in flight
     - the command after the error is taken when the write lands at the halt
       edge or after it, not when it lands at the error's edge, ``ACTIVE``
       clears, and the next sequence starts at tile 0

A repetition whose request falls on a ``clk`` edge, or comes at another edge
than predicted, is not placed and must give one of the three outcomes. The run
fails unless every meeting was placed exactly at the halt edge at least once.

Core reset and the bridge's flag
--------------------------------

The bridge's core-reset flag is set at once when ``rst_n`` falls and clears
two or three ``pclk`` edges after the core has left reset. The core leaves reset at the
second rising ``clk`` edge after ``rst_n`` rises, so while ``clk`` is stopped
the core stays in reset and the flag stays set. The transfer logic reads the
flag through a two-stage synchronizer, except in scan mode, where the flag
follows ``rst_n`` and the synchronizer is bypassed. While the transfer logic
sees the flag set, the bridge ends every transfer with ``apb_pslverr`` high,
also while it waits for an earlier acknowledge to fall. A transfer whose setup
phase ends before the flag is seen can be passed to the core, and is then
ended with ``apb_pslverr`` high once the flag is seen. After its reset the
core ignores a request until it has seen the request line low.

The bench takes the second rising ``clk`` edge with ``rst_n`` high as the edge
at which the core leaves reset, both for the first transfer after a core reset
and for the flag's counts below.

The sign-off runs judge the bridge from its ports alone. The flag itself is
measured by the bridge probe, described below, and the rule that ``request``
is high at a rising ``pclk`` edge only while the bridge is in ``REQUEST`` is an
assertion of the RTL (``APB request held outside a transfer``).

The bridge probe
----------------

``tb/dsc_bridge_probe.sv`` holds the module ``dsc_bridge_probe`` and binds it
into every instance of ``dsc_apb_bridge``. It is not part of the sign-off
bench. To use it, add the file after ``tb/dsc_tb.sv`` and give ``+probe``.
With ``+probe`` the bench fails unless the probe is bound, and it checks the
flag as the transfer logic reads it (``core_reset``) from the changes that the
probe reports. Without ``+probe`` the bench neither measures nor reports the
flag's edges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Flag seen at ``pclk`` edge
     - Accepted
   * - ``rst_n`` falls, flag set
     - 2 after the fall
     - 2 or 3
   * - Core leaves reset, flag clear
     - 4 after the core left reset
     - 4 or 5

The counts are measured after each step of the ``bridge_reset`` script, and
the RTL gives the middle column in every measurement. A count is not judged
when the fall of ``rst_n`` or the edge at which the core leaves reset comes in
the time step of a ``pclk`` edge.

The probe also checks that the flag changes only in the time step of a rising
``pclk`` edge. The check is off while ``scan_mode`` is high and in the time
step in which ``scan_mode`` changes. It fails on a bridge whose transfer logic
reads the flag as ``rst_n`` sets it, because a core reset then changes the
flag between ``pclk`` edges.

With ``+split_request`` the probe splits the bridge's request from its state.
After each core reset that falls in a setup phase less than 10 ps before the
``pclk`` edge that ends it, the probe forces ``request`` high just after the
edge at which the bridge answers the caught transfer, and releases the force
at once, so the flop keeps the value.

Two make targets run the ``core_reset`` run with ``+then=bridge_reset`` on the
RTL with the probe and ``+probe``, at the core period of the grade. Each
writes its file list and log under the own checks' folder (``CHECKS_DIR``),
and the continuous integration runs both after the functional sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Passes when
   * - ``make bridge-probe``
     - the simulator exits with status 0, the last line is ``BENCH PASS``,
       and the bench reports at least one measured edge of the flag. It
       shows the counts above and a flag that never changes between
       ``pclk`` edges.
   * - ``make bridge-probe-bad``
     - the run with ``+split_request`` forced the request at least once,
       ends with ``BENCH FAIL`` and prints ``APB request held outside a
       transfer``. It shows that the RTL's assertion catches a request that
       the bridge does not own, and that the transfers after it do not end
       within 100 ``pclk`` cycles.

Runs
----

``design.json`` lists the twelve runs below, and the sign-off command runs
each of them once. The third runs the ``core_reset`` script and then the
``bridge_reset`` script (``+test=core_reset +then=bridge_reset``), and the
sign-off command names it ``test=core_reset,then=bridge_reset``. The runs
``halt_errors``, ``halt_meetings`` and ``halt_reset`` and the checks of
``HALT_ON_ERROR`` came with release 1.2. The bench reads its cases from
``tests/cases``, or from the folder given with ``+cases=FOLDER``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - ``+test=``
     - What it drives
     - What it covers
   * - ``workload``
     - 20 tiles of 672 runs in a serpentine over a panel far from the origin,
       12 shifted and slightly rotated dies whose borders fall inside runs,
       commands and beats back to back, no APB traffic after the table load
     - R1 (no flag at any seam), R2, R9 (each buffer filled 10 times with
       other data), S3, full-load activity, ``pixels_per_cycle``
   * - ``idle``
     - one short tile, then 4,000 cycles with exposure enable clear, the
       interrupt enabled and no input
     - idle activity between ``idle_start_ns`` and ``idle_end_ns``
   * - ``core_reset``
     - first ``scan_mode`` high with ``scan_en`` low, register writes and
       reads, ``rst_n`` alone and ``presetn`` alone, then both resets with
       ``scan_mode`` cleared; then ``rst_n`` alone 0.7 cycle into a cycle with
       a command and a beat being taken, then during APB writes and reads at
       several points of their access phase, with a write in the first
       ``pclk`` cycle after each release, then a new sequence
     - the reset bypass in scan mode, R5 (no handshake at the reset edge), R6
       (PSLVERR for a caught transfer and one started in reset, no repeated
       write), S1 (beats taken before the reset are dropped)
   * - ``apb_reset``
     - ``presetn`` alone during APB reads and writes at several points of their
       access phase while runs and beats flow, with a read or a write in the
       first ``pclk`` cycle after each release
     - ``apb_pready`` and the status outputs low in reset, the first transfer
       held and performed, core traffic checked throughout
   * - ``late_source``
     - the source pausing inside a tile and at a tile border, a one-run tile,
       runs offered before their beats, runs late with gaps; first runs read
       the last source row and last runs the first
     - R3 (no run taken before its tile is full and its set loaded, no cycle
       lost when the next tile is ready), buffer release before refill
   * - ``sequence_errors``
     - a run with no sequence, wrong tile numbers on a first and a last run, a
       start while active, exposure enable cleared in mid-tile with runs in
       flight and beats taken, a tile with no last flag, a clean sequence,
       then 258 tiles of two runs each with wrong tile numbers on both sides
       of the wrap
     - R3, R8, S1, S4, ``SEQ_ERROR``, the tile number modulo 256 and the
       buffer order across the wrap
   * - ``descriptors``
     - scattered tiles with descriptors at random table slots and in changing
       priority order, a descriptor rewritten while its tile is announced
       (five delays), a rewrite finished before the announcement, a lower half
       alone, the table rewritten with the ignored bits set, read back, and a
       restart in another order, and last a descriptor rewritten after the
       first announcement of the next tile while the announcing tile keeps
       repeating it, read back, and the same place announced again by the next
       tile
     - R4, R7, R9, S5 (the next tile keeps the values of the first
       announcement, and the tile announced after the write takes the new
       ones)
   * - ``window_edges``
     - eight tiles of directed regions: values of exactly one half (positive
       and negative), offsets and slopes at their limits and clamped, sources
       outside the tile, window overflow by scale and by row slope, every
       window column step, priority, empty and clamped bounds, invalid
       regions, runs with no lane in a region, random maps, runs 6 and 7 and
       rows up to 127; then 32 tiles of sloped regions whose smallest row and
       column fall on each lane in turn, rising and falling, with rows 1 to 8
       apart between neighbouring lanes and sweeping the tile over each band;
       then 12 tiles whose offsets lie just beyond each bit that the offset
       clamp reads, both signs, with slopes that bring lanes back; then two
       tiles whose offsets sit one step below and exactly on the point where
       the loader rounds off its 8 extra fraction bits, each 2^-12 pixel from
       a column and a row edge
     - the arithmetic of a run, the row and column minimum over the lanes,
       the offset clamp, the rounding of the converted offsets, S3
   * - ``registers``
     - reset values, unused bits, address aliases, unmapped addresses, table
       halves, ``STATUS`` write 1 to clear, ``IRQ_EN`` and ``sts_irq``,
       ``sts_active``, both counters run into 0xFFFFFFFF
     - the register map
   * - ``halt_errors``
     - ``HALT_ON_ERROR`` read back and its reset value, then with the bit set a
       wrong tile number after 40 runs back to back, a start while active
       followed by the last run of the tile, a wrong tile number in the second
       tile followed by another error, and a run with no sequence followed by
       a start, each with commands offered back to back after the error; a new
       sequence once ``EXPOSE`` is set again; the same errors with the bit
       clear
     - the halt of each kind of error, exactly one command taken after it (none
       after a run with no sequence), the runs in flight leaving with their
       data, ``RUN_COUNT`` after the halt, release 1.1 behaviour with the bit
       clear
   * - ``halt_meetings``
     - calibration of the write landing, then a ``CTRL`` write, a
       ``HALT_ON_ERROR`` set, a ``STATUS`` clear and a clear of exposure
       enable, each placed at offsets around the halt edge of an error
     - the four register-write rows of the conflicting-requests table, see
       `Meetings with a register write`_
   * - ``halt_reset``
     - ``rst_n`` alone 0, 2, 5, 9 and 12 cycles after the halt edge of a wrong
       tile number, with runs in flight, and an APB write in the first
       ``pclk`` cycle after each release; then a new sequence that halts again
     - core reset during a halt (runs lost, ``CTRL`` with ``HALT_ON_ERROR`` and
       ``EXPOSE`` reset, no sequence active), the first write after the
       release ending with ``apb_pslverr`` or performed
   * - ``bridge_reset``, after ``core_reset``
     - ``clk`` stopped, both resets low and released and a write and a read
       before ``clk`` starts again, as at a power-up with a late ``clk``;
       ``rst_n`` released 1, 7, 20 and 1 ns after ``clk`` stops low, having
       fallen before or after the stop, with a write and a read five ``pclk``
       cycles after the release and ``clk`` started again five cycles after
       the write; ``clk`` stopped at the edge that ends a write, so that the
       core keeps its acknowledge, then ``rst_n`` low and a read; ``rst_n``
       falling 1, 3, 5 and 7 ps before the edge that ends the setup phase of
       a write or a read; then a short sequence
     - every transfer ending within 100 ``pclk`` cycles, with ``apb_pslverr``
       and no effect while the core is held in reset, also while the bridge
       waits for an acknowledge to fall; ``RUN_COUNT`` read, written and read
       back five cycles after the core left reset; with the bridge probe, the
       edge counts of the core-reset flag

Limits of the bench
-------------------

The following are not checked, because the specification does not fix them or
no test can make them happen on purpose:

- The outcome of a counter write in the same cycle as a count, and of a
  ``STATUS`` clear in the same cycle as an error that does not halt. The
  cycle at which an APB write lands in the core cannot be seen from the ports.
- That a ``STATUS`` write lands at the same edge as a ``CTRL`` write. The
  ``halt_meetings`` run places a ``STATUS`` clear with the landing measured on
  ``CTRL`` writes, so a register file that took ``STATUS`` writes one edge
  apart from ``CTRL`` writes would move that meeting without failing.
- The exact cycle at which ``cmd_ready`` or ``src_ready`` rises, beyond the
  bounds in the table above.
- Which table state a descriptor race hits. The ``descriptors`` run starts
  the rewrite at five delays and prints the state that each raced tile
  matched, but a change in the APB timing can move the loads to other
  states without any check failing.
- ``apb_prdata`` outside the end of a read, which the specification leaves
  open.
- ``scan_en`` and the scan chains, which stay low and unused. ``scan_out`` is
  not checked, because it carries the chain outputs once scan is inserted.
- The core's first cycle out of reset in scan mode. No port shows it within
  the two cycles that the synchronizer would add, so the core side of the
  bypass is checked only through the registers and the bridge's flag.
- A power-up from unknown registers. The power-up step of the
  ``bridge_reset`` script stops ``clk`` after the ``core_reset`` script, so
  the core keeps a low acknowledge while ``clk`` is stopped, and the
  transfers before ``clk`` starts meet the bridge in ``IDLE``. The bridge
  waits for an acknowledge to fall with the flag set in the step that stops
  ``clk`` at the end of a write.
- The timing of the core-reset flag in the sign-off runs. A bridge whose
  transfer logic reads the flag without its synchronizer passes every
  sign-off run, since the simulation has no metastability and no path delay
  to split the flops. Only the bridge probe measures the flag, on the RTL
  alone, because a netlist has no bridge module to bind it into.

Every release of ``rst_n`` with ``clk`` running comes 40 ns or more after its
fall, longer than the three ``pclk`` cycles that the *Interface of the
die-shift compensator* asks for under *Core reset alone*. A shorter pulse can
let the core leave reset before the bridge sees the flag, and no run drives
one. The releases with ``clk`` stopped come 0.5 to 69 ns after the fall,
because the core cannot leave reset before ``clk`` runs.

Mutations that no output can show
---------------------------------

The mutation check of sign-off draws three changes that no run catches. None
of them can change an output, so no test is added for them.

- A constant bit 2 set in the sum that forms ``product`` in
  ``dsc_region_loader``, which adds 4 to every slope product. The tile origins
  ``X0 = 192 tile_x`` and ``Y0 = 112 tile_y`` are multiples of 16, so every
  product of a slope and an origin has bits 3 to 0 clear, and so have ``C``
  and ``R`` shifted by 8 and the rounding constants. Each offset takes exactly
  two products (``A X0`` and ``B Y0``, or ``E Y0`` and ``D X0``), because a
  load starts only after the one before it has finished or been cleared. The
  change therefore only sets bit 3 of the sum, with no carry, while the offset
  is taken from bits 31 to 8 and the clamp reads bits 45 to 31. A load
  restarted before its last word could leave four products in a sum, and the
  change would then show. The sign-off check does not prove this, so the
  change stays a survivor. ``make mutant-proof`` proves, with every register
  starting at zero, that a load starts only while the loader is idle, that
  ``partial[0]`` keeps bits 3 to 0 clear, and that with both facts the mutant
  gives the same outputs as the loader, and it shows that each proof fails on
  a damaged input. The rounding tiles of the ``window_edges`` run hold
  sums 16 below the rounding point, so the same change on bit 3, which adds 8
  to every product, is caught.
- ``read_done`` held high, or ``window_loaded`` set by the reset, in
  ``dsc_window``. Both only add loads of the window register and of the
  crossbar's lane pixels. A run with a lane to serve always reads the tile
  SRAMs, and its own loads fall on the last edge before each register is
  read, so an extra load never reaches a pixel that leaves the east port.
  The packer clears every lane that is not served.

A second draw with another seed left two more changes of the same kind:

- The clock of one register group of a region set inverted at its gate. The
  group then loads on the falling edge of the cycle in which it is enabled,
  with the value that the rising edge would take, and no run reads that set
  while it loads.
- The end of a sequence not clearing ``fetch_valid`` in the loader. A load
  cut by the end then writes one more word into a region set, and every load
  of a later sequence rewrites the whole set before a run reads it.
