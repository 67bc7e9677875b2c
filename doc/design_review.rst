Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases (S1 to S5) came from a later reading of the plan against the
requirements. Each finding below has its failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Bench
runs are named by their ``+test`` argument, as listed in the testbench guide
(*Testbench of the die-shift compensator*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Output tiles equal to source tiles: a die shifted by +3 columns needs source columns 256 to 258 for the last lanes of the tile, which no buffer holds, so every seam gets a dark stripe.
     - high
     - Source tiles overlap. A 256 x 128 source tile serves a 192 x 112 output tile with 32 columns and 8 rows of margin, held in the converted offsets.
     - ``workload``: shifted dies across seams both ways, every pixel checked, no flag
   * - R2
     - Tile-local descriptors need 32 APB writes per tile, 1,280 ns against a tile of about 1,000 ns, so the host falls behind and the loader reads stale descriptors.
     - high
     - Descriptors in panel coordinates serve every tile of their region. Each run announces the next tile's position and descriptors, and the loader converts them.
     - ``workload``: over 20 tiles with no APB traffic after the table load
   * - R3
     - A registered ``cmd_ready`` cannot screen the offered run, so the next tile's first run is taken before its buffer is full.
     - high
     - The ready register takes whether the accepted command ends a tile or starts a sequence, and stays low until the next buffer is full and its set loaded. A run naming another tile leaves as zeros with the flag and sets ``SEQ_ERROR``.
     - ``late_source``, ``sequence_errors``
   * - R4
     - Descriptor groups prefetched in ring order deadlock when a swath starts at another group.
     - medium
     - No ring. Each run names the next tile's descriptors, and a start command begins a sequence.
     - ``descriptors``: descriptors in no particular order and a restart
   * - R5
     - ``rst_n`` falls 300 ps before an edge with valid and ready high. The sender retires the run while the command register resets, so the run is lost.
     - medium
     - Each ready port is the AND of its register and the synchronized reset, which falls with ``rst_n``.
     - ``core_reset``: ``rst_n`` in mid-cycle during traffic
   * - R6
     - The core's reset never reaches the APB bridge. A write acknowledged just before the reset is repeated after it.
     - high
     - A core-reset flag on ``pclk`` makes the bridge end transfers with PSLVERR. After reset the core waits for the request line low.
     - ``core_reset``: APB write and read caught by the reset, access right after it
   * - R7
     - A load takes a table word whose lower half alone is new, and the output no longer matches the model.
     - high
     - A table word is written with its upper half, from the held lower half. A load reads its 16 words back to back, and a region set keeps what it read.
     - ``descriptors``: a descriptor word written during a load, either outcome predicted
   * - R8
     - Exposure enable falls during a tile whose last run never comes, so its buffer is never released and every later tile shows the data of the tile before.
     - medium
     - Every run carries its tile number and tiles alternate buffers from buffer 0. Clearing exposure enable ends the sequence and empties both buffers.
     - ``sequence_errors``: enable cleared in mid-tile, a missing last flag, a new sequence
   * - R9
     - The kit's SRAM models OR each write into the old word, so a refilled buffer reads the OR of two tiles.
     - high
     - Each SRAM wrapper is simulated with the project's own model, with plain overwrite and the same ports.
     - ``workload`` refills each buffer twice; ``descriptors`` rewrites the table
   * - R10
     - About 770 nets crossed each inner SRAM on M6, against about 810 usable tracks.
     - high
     - Write data and the pixel bus go around the SRAM row through the bands. Only read data crosses SRAMs, about 384 nets over each inner one.
     - Global route at the first placement, M6 use over each SRAM in the run records
   * - R11
     - With one source point per bump at a 50 um pitch, the SRAM row alone drops about 3.1%.
     - high
     - Each bump site is fed over the straps under its 16 um pad, the grid is densest over the SRAM row, and M7 straps may be added there.
     - Sign-off IR drop with the bump sites as sources, per rail
   * - R12
     - The cell estimate left out hold buffers at about 1,200 SRAM inputs and the scan cells.
     - medium
     - The size table counts about 7,500 cells added in layout, and the HB delay cells are freed for hold at the SRAM inputs.
     - Cell counts by unit at the first synthesis and the first placement, in the run records
   * - R13
     - The center column starts at 57% density while the south band is under 5% used.
     - medium
     - The outer channels shrink to about 5 um and the center column takes the width, so its local density starts below 50%.
     - Placement density map at the first placement, in the run records
   * - S1
     - Exposure enable clears while 300 beats of the next sweep's first tile are already accepted. They are dropped with the buffers, the source carries on, and beat 300 is written as beat 0 of the next sequence, displacing every later tile by 75 rows with no error raised. A reset of the core alone does the same.
     - high
     - ``src_ready`` is low from reset and from the clearing of exposure enable until a start command is accepted. The source restarts at beat 0 of tile 0 for each sequence.
     - ``sequence_errors`` and ``core_reset``: beats accepted before the clear, then a new sequence with every pixel checked
   * - S2
     - The plan turned the table SRAM a quarter turn to lie flat. In a FinFET process that sets its fins across all others, so it cannot be made, and its M4 pins run against the layer direction.
     - high
     - SRAMs take R0, R180, MX or MY only. The table SRAM stands upright at one end of the SRAM row.
     - Floorplan check in CI (macro orientation)
   * - S3
     - Slopes of 12 fraction bits err by 2^-13, so one descriptor across a die 19,200 columns wide misplaces the source row at the die's edge by 1.2 pixels, while every bit-exact test passes.
     - medium
     - Descriptor slopes have 20 fraction bits and offsets 36 bits. Each tile's offsets are computed from them and rounded once to the lane format.
     - ``workload`` and ``window_edges``: descriptors far from the panel origin, against the model
   * - S4
     - Whether the last flag of a run that names the wrong tile ends the tile was open. The two readings give different recovery, and a test with a wrong number in mid-tile does not tell them apart.
     - medium
     - Such a run changes no state: its last flag and announcement are ignored and the expected tile does not advance.
     - ``sequence_errors``: a wrong number on the first and on the last run of a tile
   * - S5
     - Every run of tile N repeats the announcement of tile N+1, and software rewrites one of the announced descriptors during a later run of tile N, for example its 300th. If a repeat announced again, tile N+1 would take the new values, or a mix of old and new, depending on when the last repeat came.
     - medium
     - None needed. The interface document (*Interface of the die-shift compensator*, section Run commands) lets only the first run of tile N that matches the expected tile number announce tile N+1, and ignores the announcements of later runs. Its section Conversion to a tile adds that a region set keeps the values read at its load, so a descriptor write affects only tiles announced after it. Tile N+1 therefore uses the values read at the first announcement.
     - ``descriptors``: the descriptor rewritten after the first announcement while 600 repeats stream, 30 more repeats after it is read back, a pause before tile N+1, whose runs must show the old values, then the same place announced again, whose runs must show the new ones

Release 1.2 change
------------------

Release 1.2 adds ``HALT_ON_ERROR`` as a metal-only ECO on the release 1.1
layout (*Interface of the die-shift compensator*, section Halt on a sequence
error). Cases E1 to E3 were set with the change. E4 to E9 came from the design
work on it. The ECO's make targets and sign-off configuration named below are
kept at commit 03febcc, where the release 1.2 run used them. From release 1.3
on, the change is in the project's own sources, and the bench runs named below
run on them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The register-map step of the ``registers`` case writes 0xFFFFFFFE to ``CTRL`` and expects 0x2. With bit 2 now read/write it reads 0x6, so the unchanged case fails on the patched RTL.
     - low
     - The expectation comes from the model, and the case is written again in the release's patch. It is the only existing case file that changes.
     - ``registers``; ``halt_errors``: the bit's reset value and read-back
   * - E2
     - A whole-block detailed route of the ECO moves neighbouring nets and clock trunks. Release 1.1 closed hold at +5.0 ps at FF, which a shift of the clock arrivals can take away, and ``clock_tree`` compares the tree's cells and sinks but not its wires.
     - high
     - Only the touched nets are routed, in a scratch session that holds every other net as special wiring, and their wiring is spliced into the patched layout. The ECO's configuration sets ``nets_rerouted`` to at most the 22 nets that the patch touches.
     - ``frozen`` and ``goals`` of the ECO's sign-off; clock insertion and skew and worst hold equal to release 1.1's (``runs/eco-halt.rst``)
   * - E3
     - ``views/dsc_spares.txt`` is a release 1.1 view under ``rebuilt``. If the spare report marked used cells unconditionally, the release 1.1 view would change.
     - medium
     - The report marks used cells only when ``--used`` names them, which only the ECO's make passes. Without it the release 1.1 report is byte-identical.
     - ``rebuilt`` of both configurations; ``make halt-check-spares-bad`` (a used cell left tied)
   * - E4
     - The sequence error is registered, and ``cmd_ready`` for the cycle after the erroneous command was decided at the edge that took it. A command offered in that cycle can still be taken, which a sequencer that counts on none would misread.
     - medium
     - The interface states it: at most one command is taken after the error, at edge n+1, and none after a run with no active sequence. Keeping the halt off the command port's input path is the reason.
     - ``halt_errors``: commands offered back to back after each kind of error, the number taken checked exactly
   * - E5
     - Software that rewrites ``CTRL`` to change ``IRQ_EN`` writes ``EXPOSE`` = 1. Landing at the halt edge, such a write would undo the halt if the write won.
     - medium
     - The halt wins over the written ``EXPOSE`` bit, and ``IRQ_EN`` and ``HALT_ON_ERROR`` take the written values.
     - ``halt_meetings``: a ``CTRL`` write placed at the halt edge and on both sides of it
   * - E6
     - The first ECO reconnected the loads of ``expose_next`` behind new gates. Each touched net is routed again whole, so the old net's run on M5 came out, and M5 and V4 would have changed too (9 masks).
     - medium
     - The halt gates two inputs of the AO32 that makes ``expose_next`` instead, so its output net keeps its wiring, and the reset comes from a short branch of the reset tree that stays on M1 to M4. Only M1 to M4 and V1 to V3 change.
     - ``frozen`` with V4 and every layer above listed as unchanged
   * - E7
     - The equivalence checker pairs registers by name, and the spare flop that holds ``HALT_ON_ERROR`` keeps its spare's name, so the project's own proof of the ECO netlist ended with no answer.
     - low
     - The project's equivalence script names the spare flop after the RTL register in its copy of the netlist. Sign-off's ``equiv`` and ``rtl`` pair it unaided.
     - ``make halt-equivalence`` (run by ``make halt-views``); ``equiv`` and ``rtl`` of the ECO's sign-off
   * - E8
     - The ECO's make called the project's make on the ECO's folder for the views. The orientation check, which that make calls once more, did not inherit the guards on the ECO's files and started the layout flow from the floorplan in the ECO's folder.
     - medium
     - The guards are passed on to the nested call, and the ECO's own targets are left out of the nested make.
     - ``make halt-views`` from an empty build folder in the record and release runs
   * - E9
     - The router reads the held wires as plain shapes and misses end-of-line rules against their ends. A rerouted reset branch ended 26 nm from the end of a held M2 wire, which sign-off's routing check failed (Lef58SpacingEndOfLine and Lef58EolKeepOut on M2), while the router and sign-off's rule deck passed it.
     - high
     - A rule check of the spliced layout within 2 um of the touched nets stops the ECO on any marker that names a touched net. That marker lay on the branch's only pin access, where a routing blockage tried in development could not be kept, so the reset is now taken from another branch of the tree, with the AND to the write mux in an AO22.
     - ``routing`` of the ECO's sign-off; the rule check in ``make halt`` (``eco_check_drc.rpt``)

Release 1.3 change
------------------

Release 1.3 is a new base layout for power recovery (*Power recovery for
release 1.3* in ``runs/power-recovery.rst``). Cases P1 to P5 were set with the
plan. R1 to R6 came from the work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A threshold swap down to a 20 ps band takes the ``expose_next`` path toward 20 ps, and a later metal fix there, like release 1.2's, costs about 114 ps that no metal change can buy back.
     - high
     - Only the datapath goes to the 20 ps band. The control paths (register file, command input, ready logic, state machines, APB bridge) are repaired to their own band first and their cells keep their thresholds in the swap.
     - ``make control-slack`` (own check): each group at SS against 120 ps or release 1.2's figure where that is lower
   * - P2
     - Taking out release 1.1's extra hold buffers alone leaves about 53,930 placed cells, over the 53,500 target, and a swap after hold repair wastes the slack it adds.
     - medium
     - The chains are stitched again after the tree, and the swap runs before hold repair at the clock tree stage.
     - ``goals`` (``placed_cells``); hold buffers by pin kind in the power record
   * - P3
     - A spare flop behind a gate with its enable tied high passes no edge in the flow's timer, so an ECO's woken flop goes untimed.
     - medium
     - The spare flops stay on the ungated clock.
     - ``check-spares`` on the release 1.3 layout, which requires every spare flop on the ungated clock and in a chain
   * - P4
     - The lock now holds release 1.3's bench, so a checkout of an older release beside it stops at the lock check.
     - medium
     - An older release is rebuilt in a clone whose parent folder holds no locked files (*Releases of the die-shift compensator*, Rebuilding an earlier release).
     - The release 1.2 recipe, tried as far as its synthesis and lock check
   * - P5
     - A gate on the spare flops saves about 0.07 mW, under half of what was counted, so the idle target rests on leakage.
     - low
     - No spare gates. The idle target is met by the leakage cut.
     - Idle breakdown before and after, with the share that leakage gives, in the power record
   * - R1
     - The pin placer moved pins by up to 4.6 um on the release 1.3 netlist, so the abstract would have changed for the chip.
     - high
     - Every signal pin is placed from a table generated from release 1.1's abstract (``flow/pin_places.tcl``).
     - ``rebuilt`` of ``views/dsc.lef``; the orientation check in R0 and MY
   * - R2
     - The first restitch moved the buffer after the old last flop of a chain to the new one, and that buffer also drove the old flop's functional loads. The netlists of two trials failed equivalence.
     - high
     - Each scan output keeps its own output buffer, whose input alone moves to the new last flop, and only buffers left without a load are removed.
     - ``make equivalence-final``; ``equiv`` and ``rtl`` of sign-off
   * - R3
     - Cells stepped down one drive strength slowed paths that they are not on, through the wires of shared nets that their pins reshape, so the band broke with no changed cell on the failing path.
     - medium
     - The take-back also reverts changed cells on the nets of a failing path. The size step was then dropped, since it left less slack for the threshold swap.
     - Trials p7 and p11 in the power record
   * - R4
     - The command input's paths, held out of the swap, still read 79.4 ps against release 1.2's 94.9 ps, since the native ``HALT_ON_ERROR`` gates sit on them.
     - medium
     - The control paths are repaired to their band before the swap, by extra setup uncertainty on their registers for one repair.
     - ``make control-slack``
   * - R5
     - A scan output joined straight to a flop has no buffer of its own, which sign-off's port-buffer check failed on 14 scan outputs. A chain that ends on a flop which also drives a pixel port makes that port the scan output's inverse in the timing model, with a second arc about 100 ps slower than the layout.
     - medium
     - The restitch keeps each scan output's own buffer and ends no chain on a flop that drives a functional output.
     - ``electrical`` of sign-off; ``make model-compare``, every arc within 1 ps
   * - R6
     - The batch threshold passes left 4,773 SLVT cells outside the clock tree, and sign-off read the cell leakage at 0.616 mW, over its goal of 0.603 mW.
     - medium
     - The cells that are left move up a threshold one at a time at the ECO stage, each kept only where its paths keep the band.
     - ``goals`` (``cell_leakage_mw``) of sign-off run 8

Release 2.0 change
------------------

Release 2.0 adds the 1.2 GHz grade ``dsc_fast`` beside the 1.0 GHz grade,
from one RTL and one flow (*1.2 GHz grade trial* in
``runs/fast-grade-trial.rst``). Cases F1 to F5 were set with the plan. G1 to
G5 came from the work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The ready gates take the core reset from its synchronizer across the die, and chains stitched along the tree end far from the south pins, so ``cmd_ready``, ``src_ready`` and eight ``scan_out`` pins miss their budgets at 833 ps.
     - high
     - Each ready output's gate takes a reset synchronizer of its own beside its pin, asserted by ``rst_n``. Every chain ends on the flop nearest its ``scan_out`` pin, at both grades.
     - The trial's port groups (ready outputs -2.0 ps before repair, +70.4 ps after the change); ``slack`` and ``constrained`` of both grades' sign-off; ``crossings`` for the new synchronizers; bench, coverage and mutants unchanged
   * - F2
     - Deriving the core from the synthesized area steps the outline on a 2% rise and breaks the locked die area and the abstract.
     - high
     - The outline, rows and SRAM places are release 1.1's at both grades. Synthesis is held to the bounds (cells about 6,842 um2, window and crossbar about 2,000 um2).
     - The trial's area table (6,422.6 and 1,691.6 um2 at 833 ps), ``check-floorplan``, ``goals`` (die area) and ``rebuilt`` (abstract) at both grades
   * - F3
     - Registering the command before it is classified fails the locked bench on a short tile and on a halting error.
     - high
     - The tile compare and the run and last flags stay in the accept cycle. The trial showed them met after repair, so the classification was not changed.
     - The trial's command input (+27.8 ps on the tile field, +7.7 ps on the run flag); the locked bench's short tiles and halt runs
   * - F4
     - The region loader runs its own schedule, so moving work among edges n+1 to n+5 does not reach it.
     - low
     - Only in-place changes were allowed. The trial showed the loader met after repair (+3.6 ps at the tree), so its adders were not changed.
     - The trial's region loader class; the bench's announcement runs
   * - F5
     - The command-input figure came from release 1.1.
     - low
     - Corrected in the plan.
     - The trial's measurement
   * - G1
     - At 833 ps setup repair took out the buffers behind ``rst_n`` and ``src_valid``, and sign-off's port-buffer check failed on both.
     - medium
     - The ECO stage puts a buffer behind each port that repair left without one, and repairs setup to its margin after it. Holding the ports' nets through repair instead was tried first and dropped, since the tree stage's hold repair then left 772 ends to the ECO stage, against 72.
     - ``electrical`` of both grades' sign-off in run 9
   * - G2
     - The one-cell threshold pass let the worst path fall below its band (22 to 19.8 ps at 1.0 GHz, 14 to 12.0 ps at 1.2 GHz), because each pass takes back only the cells that it changed itself.
     - high
     - After the last pass every cell that the stage changed on a path below the band goes back, with the clock leaves of the path's registers looked at too. Flops stay out of the one-cell pass, and the ECO stage's batch passes go.
     - The ECO stage's band at both grades in the flow's log; ``goals`` (setup) of both grades' sign-off
   * - G3
     - The ECO stage's hold repair put a 122 ps hold cell on the table SRAM's address at 833 ps and left setup at +10.3 ps, against a +10 ps target.
     - high
     - Hold repair keeps a setup margin (12 ps at 1.2 GHz, 21 ps at 1.0 GHz).
     - The ECO's setup at 833 ps, +17.9 ps with the margin; ``goals`` (setup) of the fast grade's sign-off
   * - G4
     - Synthesis only warns where an SDC command fails, so a missing or unknown grade would have synthesized without a core clock.
     - medium
     - Synthesis reads the grade table itself and stops unless ``clk`` has the grade's period.
     - A synthesis run with an unknown grade, which stopped
   * - G5
     - The tree stage's setup repair pads every hold miss that it meets with buffers, since the delay cells are barred while it runs: 1,806 BUFx2 and BUFx4 cells at 1.0 GHz in run 9, many in chains behind the source and command data ports, which left standard-cell power at full load at 19.419 mW against at most 19.4 mW.
     - medium
     - At 1.0 GHz hold is repaired with the delay cells at the ends that miss before the tree's setup repair. The 1.2 GHz grade keeps the old order, where padding first cost about 300 cells against its open placed-cell target.
     - ``trial-hold-first`` and ``trial-hold-first-fast`` (``runs/fast-grade-trial.rst``); ``power-targets`` of the 1.0 GHz grade's own checks in sign-off run 10

Known weaknesses of release 2.0, not mended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by reading the flow and its runs; each is left as it stands, for the
reason given.

- Each scan chain is made to end on the flop nearest its ``scan_out`` pin by
  swapping that flop in from whichever chain holds it, which lengthens the
  chains' wire. Ordering each chain's last leaves toward its pin would not;
  it was not done, since the ports meet their budgets (runs 9 and 10).
- The last take-back of the threshold recovery guards the datapath's band
  only. The control paths keep their own bands by the repairs ahead of it,
  and met their bars in run 10 (command input 125.1 ps against 94.9 ps).
- The 1.2 GHz grade's period stood in the grade table of the constraints and
  again in its sign-off configuration; mended in release 2.1 (J3).
- The tree stage's setup repair pads hold misses of its own accord, outside
  the flow's control. At 1.2 GHz the number of buffers that it adds moved from
  297 to 1,644 between trials that differed little, which makes that grade's
  cell count move by a few hundred cells from run to run.
- A commit message of release 2.0 that dropped the ECO stage's batch passes
  gave their leakage wrongly: the layouts measured 389.5 uW with the batches
  and 390.8 uW without.

Release 2.1 change
------------------

Release 2.1 adds the portrait derivative ``dsc_tall`` of the 1.0 GHz grade
(*Portrait outline trial* in ``runs/tall-outline-trial.rst``). Cases H1 to H5
were set with the plan. J1 to J3 came from the work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The middle band cannot take the crossbar, lane units, window anchor and run base: about 4,750 um2, 53 to 65% of a 50 um band before repair.
     - high
     - The run base goes into the north center column beside the region loader, the window anchor into the south one; the band holds window, crossbar and lanes.
     - The trial's density by region (middle band 42.6%, north center column 44.6%, south 20.8%); its congestion map at global route, no overflow; ``check-floorplan`` (each center column under 50%)
   * - H2
     - Splitting the window into halves beside each row's read pins would make every read net cross the band, since each window row takes either bank row.
     - high
     - The window stays in one piece at the band's mid-height under the center columns, with the crossbar around it.
     - The trial's window edge (n+7), +99.7 ps after the tree against +186.1 ps in the base; the derivative's full-load power in its own checks, 18.980 mW against 19.261 mW in the base
   * - H3
     - An RTL change would give ``dsc`` a new netlist and move both released layouts.
     - high
     - The RTL does not change in this release. The portrait layout takes the 1.0 GHz grade's synthesized netlist.
     - Both grades rebuilt from a clean clone in the release run, with run 10's DEF hashes
   * - H4
     - The floorplan check holds every layout to the base's rules (aspect 1.3 to 1.8, one SRAM row, ``clk`` at the north middle).
     - low
     - The check takes the aspect range, the SRAM arrangement and the clock pin side from the outline's entry in ``flow/outlines.toml``.
     - ``check-floorplan`` on the derivative in CI; ``check-floorplan-bad`` reads the base's placed layout against the portrait rules and must fail (12 misses)
   * - H5
     - A 162 by 247 um core breaks the locked die area at either whole number of rows.
     - low
     - Core 161.568 by 247.32 um (2,992 sites, 916 rows), die 165.864 by 251.64 um, 41,738 um2.
     - ``goals`` (die area) of the derivative's sign-off; the floorplan check's outline rule
   * - J1
     - One spare cluster in the register strip left cells at its corners 41.5 and 42.5 um from a cluster, over the 40 um bound.
     - low
     - Two clusters in the strip, one fewer in the south band.
     - ``check-spares`` on the derivative (31.8 um at placement)
   * - J2
     - With 20% of M2 kept for pin access, the route stage's repair left one M2 track over at the corner of the south row's inner word-1 SRAM, on routes from the lane units into the window anchor.
     - medium
     - The portrait outline keeps 15% of M2; the landscape grades keep 20%.
     - The derivative's route stage, no overflow, markers or antennas; the 1.0 GHz grade's ECO DEF rebuilt byte for byte
   * - J3
     - The 1.2 GHz period stood in the grade table and again in that grade's sign-off configuration.
     - low
     - The configuration's workload takes the period from a variable that make passes from the grade table. Left empty, the workload cannot run.
     - A power check of the 1.2 GHz grade run without the variable, which failed (the bench's clock did not converge)

Known weaknesses of release 2.1, not mended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The portrait layout's routing is tightest at the inner corners of the center
  columns: 3.6% of the die is above the routable capacity at the route stage,
  against 2.0% in the base. It routes clean, with one track of M2 kept back
  fewer than the base.
- The lane units gather east of the window, in the register strip and under
  the table, instead of standing east and west of it, since no fence holds
  them. The middle band stays under half full, and no lane path limits.
- The port registers of ``clk`` spread 19.3 ps from the mean arrival in
  sign-off at SS, against 7.8 ps in the base. The latest is a write-address
  register of the tile writer in the north band, beside the north row's
  address pins. The target is 30 ps.
- The 1.2 GHz grade's sign-off configuration runs its power check only through
  make, which passes the period. A sign-off run by hand must pass the grade
  table's period with ``-D core_period_ns``.

Release 2.2 change
------------------

Release 2.2 mends the APB bridge's core-reset flag. K1 and K2 were found on
the released RTL in simulation. K3 to K7 came from the work on the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - ``rst_n`` released while ``clk`` is stopped: the flag, which ``rst_n`` cleared directly, dropped on ``pclk`` alone, the next transfer raised a request that the core, still in reset, never answered, and ``apb_pready`` stayed low until ``presetn``. The same happened at power-up with a late ``clk``.
     - high
     - The core's synchronized reset, not ``rst_n``, clears the flag's two stages, so the flag stays set until the core has left reset.
     - ``core_reset`` run, steps for the release with ``clk`` stopped and for the power-up with a late ``clk``; both hang on the release 2.1 bridge
   * - K2
     - ``rst_n`` falling just before the ``pclk`` edge that ends a setup phase: the asynchronously set flag went straight into the state, request and answer flops, which could resolve it differently and leave ``request`` high with no transfer in flight, so that the core never answered again.
     - high
     - The transfer logic reads the flag only through a two-stage synchronizer on ``pclk``, bypassed in scan mode. An assertion in the bridge holds ``request`` to the state that waits for the answer.
     - ``make bridge-probe``: the flag that the transfer logic reads changes only at ``pclk`` edges, which fails on the release 2.1 bridge; ``make bridge-probe-bad``: a forced split fails on the assertion
   * - K3
     - With ``clk`` stopped while the core held its acknowledge, a core reset left the bridge waiting for that acknowledge to fall, and a transfer in that time got no answer.
     - medium
     - While the bridge sees the flag set, it also ends a transfer with ``apb_pslverr`` high while it waits for an old acknowledge to fall.
     - ``core_reset`` run, step for a reset while an acknowledge is held
   * - K4
     - The synchronized flag is seen two or three ``pclk`` edges after ``rst_n`` falls. A transfer that the core answered in that time ends without ``apb_pslverr``, and after a ``rst_n`` pulse shorter than three ``pclk`` cycles a transfer can take effect and still end with ``apb_pslverr`` high.
     - low
     - The interface states both. The integration notes ask for ``rst_n`` to be held low for at least three ``pclk`` cycles.
     - ``core_reset`` run: a caught transfer may end without ``apb_pslverr`` only within that window. The short pulse was shown in a scratch simulation and has no standing test.
   * - K5
     - The new netlist left one M2 gcell edge of the 1.2 GHz grade's window one track over the adjusted capacity at the route stage.
     - medium
     - The 1.2 GHz grade keeps 15% of M2 for pin access, as the portrait outline did in release 2.1.
     - The 1.2 GHz grade's route stage: no overflow, no router markers
   * - K6
     - Under the pin placer the new netlist moved the portrait outline's APB pins along the south edge, so the chip's release 2.1 abstract would no longer match. With the release 2.1 pins kept, one M2 gcell edge beside the center column in the middle band was one track over.
     - medium
     - The portrait floorplan takes every signal pin from the release 2.1 abstract, as the landscape one takes release 1.1's, and its route stage keeps 10% of M2 for pin access.
     - ``rebuilt`` in the portrait sign-off (``views/tall/dsc.lef`` unchanged); the portrait route stage: no overflow, no router markers
   * - K7
     - The mended bridge's netlist moved the 1.0 GHz grade's synthesis to another threshold mix, since its clock is out of reach there and the netlist shifts with any change of the text. Full-load power rose from 19.261 to 19.710 mW against the 19.4 mW target, and the 1.2 GHz grade's placed cells from 56,264 to 57,540.
     - high
     - Synthesis builds each grade's operators as a held record says, written for release 2.1's RTL, which brought the 1.0 GHz grade's threshold mix back to release 2.1's (``runs/synthesis-hold.rst``). The 1.2 GHz grade then placed 56,227 cells, but the 1.0 GHz grade still drew 19.602 mW, most of the rise in the crossbar's selection logic, which the hold does not reach. The landscape 1.0 GHz grade's clock tree takes LVT buffers in place of SLVT, which took it to 18.925 mW (``runs/clock-power.rst``). A price on power at synthesis, wider SLVT leaf clusters and placement priced by the workload's power were tried and missed the target or the cell bound.
     - ``make check-hold`` in CI: the held records are those that the netlists are built from; the power-targets own check and the placed-cells goal of sign-off run 13

Known weaknesses of release 2.2, not mended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off bench judges the bridge from its ports, and a simulation has no
  metastability, so a bridge that read the flag without its synchronizer
  would pass all twelve runs. Only ``make bridge-probe`` shows it, on the RTL.
- No run starts with ``clk`` stopped from time 0. The power-up step runs
  after the ``core_reset`` script, from a known state, and stops ``clk``
  before it drops both resets.
- A ``rst_n`` pulse shorter than three ``pclk`` cycles, during which a
  transfer takes effect and ends with ``apb_pslverr`` high, was shown in a
  scratch simulation only. The interface states the case and the integration
  notes ask for the longer pulse.
- The ``core_reset`` run lets a caught transfer end without ``apb_pslverr``
  when it completes in the first four ``pclk`` edges after ``rst_n`` falls,
  a window that rests on the simulated timing of both synchronizers.
- Both grades' clocks are out of reach at synthesis. The held record keeps
  the operators, but the selection logic between them, the crossbar above
  all, is still drawn anew by any change of the RTL, and the 1.0 GHz grade's
  full-load power rose by 0.45 and 0.34 mW over release 2.1 in two such
  draws (K7).
- The landscape 1.0 GHz grade's LVT clock tree adds about 70 ps of insertion
  delay, which a chip's tree must balance against, and the configurations
  now differ in their trees' thresholds.
- The portrait route stage keeps 10% of M2 for pin access, the least of the
  three configurations, and its tightest gcells stand beside the center
  columns.
