Interface of the die-shift compensator
======================================

The die-shift compensator ``dsc`` resamples the rasterized tiles of one
exposure head. Source pixels arrive on the west edge, run commands on the north
edge, and every accepted run leaves the east edge as 32 output pixels exactly
10 core cycles later. Each output pixel is fetched from the source tile at the
position given by the affine map of the region (die or stretch region) that
contains it. Configuration and the descriptor table are reached over APB on
the south edge.

This page gives what you see at the ports and in the registers. It is meant to
be complete enough to build a testbench from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 1.0 GHz. Every port but APB, status and scan is timed on its rising edge.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``presetn``
     - APB reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``pclk``.

The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. The APB side leaves reset at the second rising edge of ``pclk`` after
``presetn`` rises. In both cases a third edge is possible when the release
falls close to an edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``cmd_valid``
     - 1
     - in
     - ``clk``
     - A run command is offered
   * - ``cmd_ready``
     - 1
     - out
     - ``clk``
     - The block takes the offered command at this edge
   * - ``cmd_data``
     - 64
     - in
     - ``clk``
     - Run command, see `Run commands`_
   * - ``src_valid``
     - 1
     - in
     - ``clk``
     - A source beat is offered
   * - ``src_ready``
     - 1
     - out
     - ``clk``
     - The block takes the offered beat at this edge
   * - ``src_data``
     - 256
     - in
     - ``clk``
     - Source beat, 64 pixels, see `Source stream`_
   * - ``pix_valid``
     - 1
     - out
     - ``clk``
     - One output run is on ``pix_data``
   * - ``pix_data``
     - 128
     - out
     - ``clk``
     - 32 output pixels, pixel i in bits 4i+3 to 4i
   * - ``pix_overflow``
     - 1
     - out
     - ``clk``
     - The run was not served in full, see `Flags`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - Byte address, bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - Read data, valid while ``apb_pready`` is high on a read
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - Ends the access phase
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - The transfer was refused or cut by a core reset, see `Resets`_
   * - ``sts_irq``
     - 1
     - out
     - ``pclk``
     - Interrupt, level
   * - ``sts_active``
     - 1
     - out
     - ``pclk``
     - A sequence is active
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - both
     - Test mode, the tester controls both resets directly
   * - ``scan_in``
     - 16
     - in
     - both
     - Chain inputs, 15 chains on ``clk`` and chain 15 on ``pclk``
   * - ``scan_out``
     - 16
     - out
     - both
     - Chain outputs

In functional operation ``scan_en`` and ``scan_mode`` must be low.

Every valid/ready port transfers on a rising edge at which both valid and
ready are high. A ready output is a register, gated by the domain's reset, so
it never depends on the valid or data offered in the same cycle. Valid and
data must stay stable until the transfer. An offer that is left untaken when a
reset, a clear of exposure enable or a halt ends the sequence may be withdrawn
or changed.

Pixels, words and tiles
-----------------------

A pixel is 4 bits of gray level. A word is 32 pixels, pixel j in bits 4j+3
to 4j. A source tile is 256 columns by 128 rows, that is eight words per row.
An output tile is 192 columns by 112 rows (6 runs by 112 rows).

Output tiles are placed on the panel at ``X0 = 192 * tile_x`` and
``Y0 = 112 * tile_y``. The source tile of an output tile covers source panel
columns ``X0 - 32`` to ``X0 + 223`` and rows ``Y0 - 8`` to ``Y0 + 119``, so
neighbouring source tiles overlap by 64 columns and 16 rows. This margin lets
a run reach source pixels that lie beyond its output tile after a shift or
rotation.

Source stream
-------------

A source tile is sent as 512 beats in row order. Beat k carries row k/4
(integer division), with word 2(k mod 4) in ``src_data[127:0]`` and word
2(k mod 4)+1 in ``src_data[255:128]``.

Tiles follow each other with no gap or marker, tile 0 of a sequence first.
The block takes beats only while a sequence is active and a tile buffer is
free to fill. ``src_ready`` is low while the core is in reset, from reset until
a start command is accepted, and from the edge at which exposure enable clears
until the next start command is accepted. It rises at the edge after a start
command is taken. Beats accepted before exposure enable clears are dropped
with the buffers, so the rasterizer must restart at beat 0 of tile 0 for each
new sequence.

Run commands
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Function
   * - 63
     - ``is_run``
     - 0, 1
     - 1 for a run command, 0 for a start command
   * - 62
     - ``last``
     - 0, 1
     - Last run of its tile
   * - 61:54
     - ``tile``
     - 0 to 255
     - Tile number within the sequence, modulo 256
   * - 53:47
     - ``row``
     - 0 to 127
     - Output row y within the tile
   * - 46:44
     - ``run``
     - 0 to 7
     - Run within the row, covering output columns 32 run to 32 run + 31
   * - 43:34
     - ``next_tile_x``
     - 0 to 1023
     - Announcement: column index of the next tile
   * - 33:24
     - ``next_tile_y``
     - 0 to 1023
     - Announcement: row index of the next tile
   * - 23:18, 17:12, 11:6, 5:0
     - ``descriptor3`` to ``descriptor0``
     - 0 to 63
     - Announcement: descriptor of region 3 to region 0 of the next tile

A start command (``is_run`` = 0) begins a sequence, and its announcement names
tile 0. Its other fields are ignored. The tiles of a sequence are numbered
from 0, and tile t is held in tile buffer t mod 2.

The first run of tile t that matches the expected tile number announces tile
t+1. The loader reads that tile's four descriptors from the table and converts
them into the region set of buffer (t+1) mod 2. Announcements in later runs of
the same tile are ignored, so you can repeat one announcement in every run.
Tile 0 uses the announcement of the start command.

Runs of a tile can come in any order, and a tile can have any number of runs.
A run whose ``last`` bit is set ends its tile, after which tile t+1 is
expected. The last tile of a sequence announces a tile that is never used.

Acceptance of commands
~~~~~~~~~~~~~~~~~~~~~~

``cmd_ready`` is high when one of these holds:

- exposure enable is set, no sequence is active and the pipeline is empty
  (the block takes a start command);
- a sequence is active, exposure enable is set, and the expected tile's buffer
  is full and its region set loaded.

The register is updated at each edge from the block's state and from the
command taken at the same edge. After a run that ends a tile, ``cmd_ready``
stays high only if the next tile's buffer is already full and its region set
loaded, so in sustained operation no cycle is lost at a tile boundary. After a
start command it is low until tile 0 is in its buffer and its region set is
loaded. For the expected tile, ``cmd_ready`` rises at the second edge after the
tile's last beat is taken or at the 23rd edge after the command that announced
the tile, whichever is later.

Sequence errors
~~~~~~~~~~~~~~~

A run command is a sequence error if no sequence is active or if its tile
number is not the expected one. It still leaves the east port on time, with
all pixels 0 and ``pix_overflow`` set, and it sets ``SEQ_ERROR``. It has no
other effect: its ``last`` bit and its announcement are ignored, and the
expected tile number does not advance. A tile whose last run names another
tile therefore never ends, and every later run of the sequence is a sequence
error until you clear exposure enable.

A start command while a sequence is active is also a sequence error. It sets
``SEQ_ERROR`` and is otherwise ignored.

Halt on a sequence error (from release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``HALT_ON_ERROR`` (``CTRL`` bit 2) is set, a sequence error of any kind
also clears exposure enable, and the sequence ends as in *Ending a sequence*.
While it is clear, the block behaves as release 1.1, cycle for cycle.

Take the erroneous command as accepted at rising edge n. The halt takes effect
at edge n+1, the edge at which ``SEQ_ERROR`` sets:

- ``EXPOSE`` reads 0 from edge n+1, and ``cmd_ready`` and ``src_ready`` are low
  from edge n+1 on, as after a write that clears exposure enable and takes
  effect at edge n+1.
- At most one command is taken after the erroneous one: the command offered
  in the cycle between edges n and n+1, taken at edge n+1. ``cmd_ready`` in that
  cycle was decided at edge n from the block's state and the command taken
  there, as *Acceptance of commands* describes; the error is registered at
  edge n and acts on exposure enable one edge later, which keeps the halt off
  the command port's input path. ``cmd_ready`` can be high in that cycle after
  a run with the wrong tile number or a start command while a sequence is
  active. After a run with no active sequence it is already low, and no
  command is taken after the error.
- A command taken at edge n+1 is handled like any command taken at the edge at
  which exposure enable clears: a run of the expected tile leaves with its
  data, and any other command is a sequence error of its own, as
  *Sequence errors* describes.
- Every run already accepted leaves with its data, and an erroneous run with
  all pixels 0 and ``pix_overflow`` set. An erroneous start command produces
  no output. Once the pipeline is empty, both tile buffers and both region sets
  are emptied and ``ACTIVE`` clears.
- ``RUN_COUNT`` counts every run that left the east port, including an
  erroneous command and the command taken at edge n+1 when they are runs.
  Once ``ACTIVE`` reads 0 it no longer changes, and if it was written 0 before
  the start command it is the number of runs that the block took in the
  sequence: every run up to that number was taken, in order, and none after
  it. An erroneous run is the last of them, or the one before the last when a
  run was taken at edge n+1. The sequencer knows which from its own count of
  accepted commands, and ``OVERFLOW_COUNT`` and ``pix_overflow`` mark the
  blank runs.
- Exposure enable stays clear until software sets it again. The next start
  command is then taken as after any end of a sequence, and tile 0 is expected.
  Setting it again while the halted sequence still drains does not resume
  that sequence: ``cmd_ready`` stays low until the sequence has ended.

Ending a sequence
~~~~~~~~~~~~~~~~~

Clearing exposure enable ends the sequence. From the edge at which the write
takes effect, ``cmd_ready`` and ``src_ready`` are low. Runs already accepted
leave normally with their data. The pipeline is empty from the edge at which
the last run leaves. ``ACTIVE`` clears at the first edge after both the last
run has left the east port and exposure enable has cleared, edge n+11 for the
last run accepted at edge n. Both tile buffers and both region sets are
emptied at the same edge, and the next start command can be taken once
exposure enable is set again.

A start command taken at the edge at which the write takes effect begins a
sequence that ends at once.

Latency and throughput
----------------------

A command accepted at rising edge n drives ``pix_valid`` from edge n+10, for
one cycle, with that run's pixels and flag. While ``pix_valid`` is low,
``pix_overflow`` is low and ``pix_data`` keeps the last run's pixels (0 from
reset is not guaranteed, since the data register has no reset). The first edge
of a core reset can load ``pix_data`` with the pixels of a run that is lost.
The latency is 10 cycles for every run, whatever its regions, flags or
errors. Outputs come in the order of the commands. The block accepts one run
per cycle, and the east port has no back-pressure.

A start command produces no output.

Tile buffers
------------

The block holds two tiles. A buffer is empty, filling, full, or being read.
The writer fills the buffers in turn, tile t into buffer t mod 2, and starts a
buffer only when it is empty. A buffer is released once the last run of its
tile has read the tile SRAMs (edge n+6 for a run accepted at edge n), and
``src_ready`` rises for it at edge n+7. A tile is written in 512 beats and
read in 672 runs in normal operation, so the writer stays ahead.

Descriptor table
----------------

The table holds 64 descriptors of four 64-bit words. Descriptor d occupies
table words 4d to 4d+3. A descriptor maps output panel coordinates (X, Y) to
source panel coordinates:

- source column = C + A X + B Y
- source row = R + D X + E Y

for X in [X_LO, X_HI) and Y in [Y_LO, Y_HI).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Format
   * - 0
     - 19:0
     - ``X_LO``
     - unsigned panel column
   * - 0
     - 39:20
     - ``X_HI``
     - unsigned panel column, excluded
   * - 0
     - 63:40
     - ``A``
     - signed, 20 fraction bits
   * - 1
     - 19:0
     - ``Y_LO``
     - unsigned panel row
   * - 1
     - 39:20
     - ``Y_HI``
     - unsigned panel row, excluded
   * - 1
     - 63:40
     - ``B``
     - signed, 20 fraction bits
   * - 2
     - 35:0
     - ``C``
     - signed, 12 fraction bits
   * - 2
     - 59:36
     - ``D``
     - signed, 20 fraction bits
   * - 2
     - 63
     - ``VALID``
     - 1 if the region is used
   * - 3
     - 35:0
     - ``R``
     - signed, 12 fraction bits
   * - 3
     - 59:36
     - ``E``
     - signed, 20 fraction bits

Bits 62:60 of word 2 and 63:60 of word 3 are ignored. An identity map has
A = E = 1.0 (0x100000) and B = C = D = R = 0.

Conversion to a tile
~~~~~~~~~~~~~~~~~~~~

For the announced tile at (X0, Y0) the loader converts each descriptor into
region k of the set, in the tile's own coordinates. Output column x = X - X0
runs from 0 to 255 and output row y = Y - Y0 from 0 to 127. Source coordinates
count from the source tile's corner (X0 - 32, Y0 - 8).

With all arithmetic exact, in units of 2^-20 pixel:

- c20 = C * 2^8 + A X0 + B Y0 - (X0 - 32) * 2^20
- r20 = R * 2^8 + D X0 + E Y0 - (Y0 - 8) * 2^20

The region's offsets have 12 fraction bits, rounded half-up and clamped to
24 bits:

- c = clamp(floor((c20 + 128) / 256), -2^23, 2^23 - 1)
- r = clamp(floor((r20 + 128) / 256), -2^23, 2^23 - 1)

Each slope is rounded half-up to 12 fraction bits and clamped to 16 bits, for
example a = clamp(floor((A + 128) / 256), -2^15, 2^15 - 1), and likewise b, d
and e from B, D and E.

The bounds become x_lo = clamp(X_LO - X0, 0, 256), x_hi = clamp(X_HI - X0, 0,
256), y_lo = clamp(Y_LO - Y0, 0, 128) and y_hi = clamp(Y_HI - Y0, 0, 128).
The valid bit is copied.

The slopes keep 20 fraction bits in the table so that the offsets of every
tile stay exact across a large die. Within a tile the 12-bit slopes are off by
at most 2^-13 per pixel, 0.03 pixel over 256 columns.

A region set keeps the values that it read at its load. A descriptor write
therefore affects tiles announced after it, never a tile whose set is loaded.

Arithmetic of a run
-------------------

For lane i of a run (run, y), the output column is x = 32 run + i.
Lane i belongs to region k when region k is valid, x_lo <= x < x_hi and
y_lo <= y < y_hi. If several regions contain the lane, the lowest-numbered
one wins. A lane in no region outputs 0 and raises no flag.

For a lane in region k, with no rounding before the last step:

- source column sc = floor((c + a x + b y + 2048) / 4096)
- source row sr = floor((r + d x + e y + 2048) / 4096)

that is, each value is rounded half-up, and a value of exactly one half rounds
towards plus infinity.

Window placement
~~~~~~~~~~~~~~~~

The block reads two source rows and two adjacent words of each, and keeps a
window of two rows by ``WINDOW_COLS`` columns (56 in this design). Over the
lanes that are in a region:

- rmin is the smallest sr and cmin the smallest sc;
- the window's first row is r0 = clamp(rmin, 0, 126);
- the first word read is w = clamp(floor(cmin / 32), 0, 6);
- the window's first column is c0 = clamp(8 floor(cmin / 8), 32 w, 32 w + 64 - WINDOW_COLS).

With ``WINDOW_COLS`` = 64, c0 is always 32 w. A run with no lane in a region
reads nothing and outputs zeros with no flag.

Flags
~~~~~

A lane in a region is served when 0 <= sr <= 127, 0 <= sc <= 255,
r0 <= sr <= r0 + 1 and c0 <= sc < c0 + ``WINDOW_COLS``. It then outputs the
source tile's pixel (sr, sc). A lane in a region that is not served outputs 0,
and its run leaves with ``pix_overflow`` set.

``pix_overflow`` is set on a run with at least one unserved lane, and on a run
that is a sequence error.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every transfer is 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``CTRL``
     - read/write
     - Bit 0 ``EXPOSE``, exposure enable. Bit 1 ``IRQ_EN``, interrupt enable. Bit 2 ``HALT_ON_ERROR`` (from release 1.2), a sequence error clears ``EXPOSE``.
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear
     - Bit 0 ``OVERFLOW``, sticky, set by a run with an unserved lane. Bit 1 ``SEQ_ERROR``, sticky, set by a sequence error. Bit 2 ``ACTIVE``, read only, a sequence is active.
   * - 0x008
     - ``RUN_COUNT``
     - read/write
     - Runs that left the east port. A write sets the value.
   * - 0x00C
     - ``OVERFLOW_COUNT``
     - read/write
     - Runs that left with ``pix_overflow`` set. A write sets the value.
   * - 0x800 to 0xFFF
     - ``TABLE``
     - read/write
     - Descriptor table, word j at 0x800 + 8j (lower half) and 0x804 + 8j (upper half)

All register bits reset to 0 on ``rst_n``, and unused bits read as 0. Other
addresses read as 0 and ignore writes.

Both counters are 32 bits and stop at 0xFFFFFFFF. A count that falls in the
same cycle as a write is lost.

``sts_irq`` is high while ``IRQ_EN`` is set and ``OVERFLOW`` or
``SEQ_ERROR`` is set. ``sts_active`` follows ``ACTIVE``. Both pass through
two-stage synchronizers, so they follow the registers after two or three
``pclk`` edges.

Table access
~~~~~~~~~~~~

A write to the lower half of a table word is held in a register and does not
reach the table. A write to the upper half of word j writes the held lower half
and the new upper half to word j together. A read of either half returns that
half of the stored word. A table word is never seen half written. A core
reset clears the held lower half to 0.

The table has one port, shared by APB and the loader. An APB access that
arrives while the loader reads waits until the load is done, which takes at
most 20 core cycles. A load reads its 16 words in consecutive cycles, so no
APB write lands inside a load. A descriptor of four words that is rewritten
while a tile that uses it is announced can, however, give that tile a mix of
old and new words. Finish every write to a descriptor before the command that
announces a tile using it.

APB transfers
-------------

A transfer has the usual setup and access phases. The access phase lasts until
the request has crossed into the core and the answer has come back. With
``clk`` at 1.0 GHz (1.2 GHz in the fast grade), ``pclk`` at 100 MHz and no
reset during the transfer, the access phase takes 4 ``pclk`` cycles, counted
from the edge that ends the setup phase to the edge at which ``apb_pready`` is
high, when two or more idle ``pclk`` cycles come before the setup phase. It
takes 1 more after one idle cycle and 2 more after none. A table read or
upper-half write that waits for a load (see `Table access`_) can take up to 2
more again, so no access phase is longer than 8 cycles.

``apb_pslverr`` is high only on a transfer that a core reset refuses or cuts,
as *Core reset alone* describes.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``cmd_ready`` and ``src_ready`` are low from the
moment it falls, so no transfer completes at the edge at which the core
resets. ``pix_valid`` is low from the first ``clk`` edge after ``rst_n``
falls. Runs in flight are lost. Every register resets, so exposure enable is
clear and no sequence is active when the core leaves reset. The tile SRAMs and
the table are not reset: a table write that reached the table before the reset
stands.

On the APB side, a core-reset flag is set at once when ``rst_n`` falls. The
flag clears at the second rising edge of ``pclk`` after the core has left
reset, or at the third when the core leaves reset close to a ``pclk`` edge.
The core leaves reset only on ``clk`` edges, so a release of ``rst_n`` while
``clk`` is stopped takes effect once ``clk`` runs, and the flag stays set until
then.

The bridge reads the flag through a two-stage synchronizer on ``pclk``. While
it sees the flag set, it ends every transfer with ``apb_pslverr`` high, also
one that waits for the core's answer or for the acknowledge of an earlier
transfer to fall. Such a transfer has no effect, except that a table write in
flight when ``rst_n`` fell may have reached the table. Until the bridge sees
the flag, two or three ``pclk`` edges after ``rst_n`` falls, a transfer that
the core answered before the reset can still end normally. A transfer whose
setup phase ends at one of those edges is passed to the core, which ignores
it while in reset, and ends with ``apb_pslverr`` high once the flag is seen.
This needs ``rst_n`` to stay low for at least three ``pclk`` cycles (30 ns).
After a shorter pulse the core can leave reset before the bridge sees the
flag, and a transfer that starts in that time can take effect although it ends
with ``apb_pslverr`` high.
After its reset the core ignores a request until it has seen the request line
low, so a transfer from before the reset is never performed afterwards.

In the first cycle after the core leaves reset, ``cmd_ready`` and
``src_ready`` are low because exposure enable is clear. A transfer that starts
five ``pclk`` cycles or more after the core has left reset is performed, and
an earlier one ends with ``apb_pslverr`` high or is performed, depending on
when the bridge sees the flag clear. With ``clk`` at its rated frequency the
core leaves reset within a few nanoseconds of the rise of ``rst_n``, so at the
rated clocks every transfer that starts six ``pclk`` cycles or more after
``rst_n`` rises is performed.

With ``scan_mode`` high the tester drives ``rst_n`` directly, and the flag
follows ``rst_n`` with its synchronizers bypassed.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low, ``apb_pready`` is low and the core keeps running. A
request that was already in the core completes there, and its answer is
dropped. After reset the bridge waits until the core's acknowledge has
returned low before it starts a new transfer. A transfer in the first
``pclk`` cycle after ``presetn`` rises is held with ``apb_pready`` low and then
performed. ``sts_irq`` and ``sts_active`` are low during the reset and follow
the core again two or three edges after it.

Order of conflicting requests
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB table access and a load
     - The load goes first, the APB access waits
   * - Descriptor write and a load of that descriptor
     - Each 64-bit word is whole; a word written before the load's read of it is used
   * - Writer and reader on one buffer
     - Cannot happen: the writer starts a buffer only after its last run has read it
   * - Exposure enable cleared with runs in flight
     - The runs leave with their data, then the sequence ends
   * - Run with the wrong tile number
     - Zeros, ``pix_overflow`` and ``SEQ_ERROR``; no state changes
   * - Counter at 0xFFFFFFFF
     - Stays at 0xFFFFFFFF
   * - Counter increment and APB write in one cycle
     - The write wins
   * - ``STATUS`` clear and a new error in one cycle
     - The bit stays set
   * - ``CTRL`` write and a halting error taking effect at one edge (from release 1.2)
     - ``EXPOSE`` clears whatever the write gives it; ``IRQ_EN`` and ``HALT_ON_ERROR`` take the written values
   * - ``STATUS`` clear of ``SEQ_ERROR`` and a halting error at one edge (from release 1.2)
     - ``SEQ_ERROR`` stays set and the sequence halts
   * - A halting error while exposure enable is already being cleared (from release 1.2)
     - The sequence ends once, as the write alone would end it; the halt changes nothing more
   * - ``HALT_ON_ERROR`` written at the edge at which an error halts (from release 1.2)
     - The value before that edge decides: a write that sets the bit does not halt on this error, one that clears it does not stop this halt; the new value applies from the next error
   * - Core reset during a halt (from release 1.2)
     - As any core reset: runs in flight are lost, every register resets, ``HALT_ON_ERROR`` and ``EXPOSE`` included, and the core leaves reset with no sequence active
