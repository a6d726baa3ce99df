.. ============================================================================
.. spec.rst : Kereru-DCMP block specification
.. ============================================================================

================================================
Kereru-DCMP inline decompression read aggregator
================================================

1 Design
========

Kereru-DCMP is one of the two inline decompression read aggregators of the
all-flash array controller, one for each host port. Compressed 8 KB blocks
are stored on flash as extents of at most 8 KB that straddle flash pages, and
the flash back end returns each extent as fragments in any order. The block
collects the fragments of up to eight extents in an on-chip reassembly
buffer, sends each complete extent in command order to one of four decoder
lanes, and returns the expanded 8 KB blocks to the host DMA.

The design has two levels. ``dcmp_top`` holds the ingress FIFO, the
reassembly buffer, the extent tracker, the command queue, dispatch, the
packer and the registers. ``dcmp_lane`` is a hardened partition placed four
times, as ``u_lane0`` to ``u_lane3``. The target is ASAP7 at 1.0 GHz on
clk_core. Every memory is a kit macro behind a wrapper: eight
``fakeram7_256x256`` at the top and four ``fakeregfile_128x64`` in each lane,
24 in all.

The ports, the register map and the outcome wherever requests meet are given
in the interface specification (*Kereru-DCMP interface*). This document gives
the function, the sizes and margins, the floorplan and the clocking.

2 Units
=======

2.1 Top level
-------------

The units of the top level are listed in the following table. The top's own
estimate is 18,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 18 22 42 18

   * - Unit
     - Instance
     - Function
     - Storage
   * - reset control
     - ``u_reset``
     - core reset pipeline, cross-domain reset notices
     - flops
   * - ingress FIFO
     - ``u_ingress``
     - clk_flash to clk_core, Gray pointers, flushed by a handshake
     - 16 beats, flops
   * - line writer
     - ``u_reasm``
     - places fragment bytes at their extent offset in 32-byte lines, by
       read, merge and write where a line is partly filled
     - one line register
   * - extent tracker
     - ``u_reasm``
     - tag to slot, byte count for each slot, completion and drops
     - 8 counters of 14 bits
   * - command queue
     - ``u_reasm``
     - accepts commands, allocates slots, keeps command order
     - 8 entries
   * - reassembly buffer
     - ``u_reasm``
     - eight ``fakeram7_256x256`` banks, 64 KB
     - 8 macros
   * - dispatch and read bus
     - ``u_reasm``
     - oldest complete command to the next free lane, 256-bit bus
     - 2 register stages
   * - packer
     - ``u_packer``
     - four 8-byte words of one lane to one 256-bit host beat
     - 12 words for each lane
   * - registers
     - ``u_regs``
     - AHB-Lite slave on clk_fab, control, status and counters
     - flops

2.2 Lane
--------

The units of a lane are listed in the following table. The lane's estimate
is 22,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit
     - Function
     - Storage
   * - input FIFO
     - read-bus lines, one credit returned for each line taken
     - 8 lines of 256 bits
   * - byte window
     - the compressed stream at any byte position
     - 64 bytes
   * - sequence parser
     - token, length extensions and offset, decoded ahead of the copier
     -
   * - match copier
     - up to 8 output bytes a cycle, from literals, history or bypass
     -
   * - history
     - four ``fakeregfile_128x64`` banks, 4 KB, interleaved by word
     - 4 macros
   * - bypass
     - the 32 bytes produced in the last four cycles
     - 256 flops
   * - output aligner and CRC
     - 8-byte words and CRC-32C of the 8,192 expanded bytes
     -
   * - output FIFO
     - words with tag, last and status toward the packer
     - ``OUT_FIFO_DEPTH`` entries

``OUT_FIFO_DEPTH`` is the lane's sizing parameter. It is 16 in the plan and
may be set from 8 to 24 after the first synthesis, to bring the lane nearest
22,000 cells. Throughput holds over the whole range, because the output FIFO
is outside the packer's credit loop.

3 Data formats
==============

3.1 Extents and sequences
-------------------------

An extent is a sequence stream followed by a 4-byte trailer that holds the
CRC-32C of the expanded block, least significant byte first. Each sequence
has the layout of the LZ4 block format. A token byte holds the literal count
in its high nibble and the match length minus 4 in its low nibble. A nibble
of 15 is followed by extension bytes, each adding its value, and a byte of
255 continues the run. The literals follow, then a 16-bit little-endian
offset and the match extension bytes. The last sequence has literals only,
and is recognized because the stream ends right after its literals.

A block expands to exactly 8,192 bytes. The CRC is CRC-32C (Castagnoli,
reflected polynomial 0x82F63B78, initial value and final XOR 0xFFFFFFFF).

A stream is a format error when any of the following holds:

- an offset is 0, above 4,095, or greater than the number of bytes already
  produced in the current block;
- the output would pass 8,192 bytes;
- the stream ends inside a token, an extension run, a literal run or an
  offset;
- the stream ends with fewer than 8,192 bytes produced;
- the extent is shorter than its 4-byte trailer.

The offset check against the bytes produced is made before any byte of the
match is output, so history left from an earlier block never leaves the lane.
A literal run is checked as a whole before its first byte: all its literals
must be in the stream and must not pass 8,192 bytes. A match is checked the
same way: its offset and extension bytes must be in the stream, the offset
must be valid and the match must not pass 8,192 bytes. Every literal run or
match that passed its checks is output in full, the failing one outputs
nothing, and zero bytes follow up to 8,192. The block's status is then
format error, which takes precedence over a CRC mismatch.

The end of the stream is judged as follows. The stream must end right after
the literals of a sequence. A stream that ends right after a match, where a
token should follow, is a format error even when 8,192 bytes were produced.
The low nibble of the last sequence's token is ignored, and a last token with
a literal count of 0 is a valid end. An extent of exactly 4 bytes has an
empty stream, and gives a format error with 8,192 zero bytes.

3.2 Commands and fragments
--------------------------

A command is one 64-bit word: the tag in bits 7:0 and the extent length in
bytes (1 to 8,192) in bits 21:8. The other bits are reserved and ignored.
The read scheduler starts the flash reads of an extent only after its command
has been accepted.

Each fragment is one AXI4-Stream packet of 16-byte beats. ``fin_tid``
carries the tag and ``fin_tuser`` the byte offset of the fragment's first
byte in its extent, constant through the packet. ``fin_tkeep`` is all ones
except on the last beat, where it is contiguous from byte 0. Beat k of a
fragment at offset O carries bytes O + 16k to O + 16k + 15 of the extent.

3.3 Host blocks
---------------

Every block leaves as exactly 256 beats of 32 bytes with ``hst_tid`` equal
to its tag, ``hst_tlast`` on the 256th beat and the block's status on
``hst_tuser`` of that beat. The status codes are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Status
     - Meaning
   * - 0
     - ok
     - the block expanded and its CRC matched
   * - 1
     - CRC mismatch
     - the block expanded, the CRC differs from the trailer
   * - 2
     - format error
     - the stream broke a rule of section 3.1; zero fill after the fault
   * - 3
     - ingress abort
     - the extent was aborted at ingress; 8,192 zero bytes

Beats of different blocks may interleave. The beats of one block are in
order.

4 Operation
===========

4.1 Commands and slots
----------------------

The reassembly buffer holds eight slots of 8 KB. Line L (0 to 255) of slot
S is in bank L mod 8 at row 32S + L/8, so consecutive lines of an extent
fall in consecutive banks and dispatch can read one line each cycle. A slot
is allocated when its command is accepted and released when dispatch has
sent its last line. A command is accepted while a slot is free and no slot
holds the same tag.

4.2 Line writer and tracker
---------------------------

The line writer takes one ingress beat each cycle and places its bytes at
their extent offset. A beat at any byte offset can straddle two lines. A
line that a fragment covers entirely is written directly. A line that it
covers in part (the first and last line of a fragment) is written by read,
merge and write, because the 256x256 macro has no write mask. Each merge
read is compared with every write still in flight, by slot and line, and
takes the newer data or waits.

The tracker maps the tag to its slot and adds the beat's byte count to the
slot's count. The add, the compare with the extent length and the
forwarding of the previous cycle's count complete in one cycle, so one beat
of the same extent is accepted every cycle. An extent is complete only once
its count equals its length and its last line write has reached the bank,
so dispatch never reads a line before it is written.

4.3 Dispatch and read bus
-------------------------

Dispatch takes the oldest command once its extent is complete and gives it
to the next free lane, round robin. A lane is free once the bus has sent
the last line of its current extent, so it queues the next extent in its
input FIFO behind the current one. The read bus is 256 bits wide, with tag,
length, first, last and abort, and one valid for each lane. It has a
register after the 8-to-1 bank select and one at each lane's pins. Flow
control is by credits, one for each line of the lane's input FIFO.

4.4 Lanes
---------

A lane parses the sequence stream and builds up to eight output bytes each
cycle. A cycle carries the literals or the match bytes of one sequence,
never both, because a match may copy bytes that its own literals produce.
History position p is in bank (p/8) mod 4 at row (p/32) mod 128. Bytes
written in cycle t are read from the banks from cycle t+4 on, and the bypass
serves the last four cycles. A match with an offset under 8 repeats bytes.
The output aligner packs the bytes into 8-byte words, the CRC is computed
over them, and each block leaves as 1,024 words with the status on the last.

4.5 Packer
----------

The packer holds 12 words for each lane. It takes four consecutive words of
one block from one lane and sends them as one host beat. Lanes with a full
beat are served round robin. Each freed word returns a credit to its lane.
After a core reset both round robins start at lane 0. The first extent goes
to lane 0, and lane 0 is served first among lanes that have a full beat.

5 Errors and special cases
==========================

A fragment whose tag has no open command is dropped up to its last beat and
counted. A fragment with a byte at or past its extent's length is dropped
from that beat on, counted, and its extent completes with ingress abort.
After an extent completes, fragments of its tag are dropped as unknown until
a new command with that tag is accepted. An aborted extent is sent to a
lane as one line marked first, last and abort, and the lane sends 8,192
zero bytes with the status ingress abort.

A tag may be reused once its block's last beat has been sent. After an
ingress abort, the flash back end must have delivered or cancelled every
fragment of the old extent before the tag is reused, because a late
fragment cannot be told from one of the new extent. This is an integration
rule.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - Clock
     - Period
     - Shift
     - Setup unc.
     - Hold unc.
     - Source
   * - clk_core
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 10 ps
     - chip clock network, south edge centre
   * - clk_flash
     - 1.25 ns
     - 10 ns
     - 25 ps
     - 10 ps
     - flash back end, asynchronous
   * - clk_fab
     - 4.0 ns
     - 10 ns
     - 100 ps
     - 10 ps
     - fabric, asynchronous

clk_core drives the top and each lane through that lane's own ``clk_core``
port. The modes are ``func`` and ``shift``.

6.2 Resets
----------

Every flop has a synchronous reset or none. Each reset port is asserted and
released synchronously to its own clock. No port accepts a transfer while
the logic behind it is in reset.

- ``rst_fab_n`` resets the AHB slave and the registers directly, so an access
  in the first cycle after release is served. During reset
  ``ahb_hreadyout`` is high. Traffic keeps running with the registers at their
  defaults, because core status is mirrored into clk_fab continuously. The
  counter and status mirrors keep their values through ``rst_fab_n``, so a
  read in the first cycle after release returns the counters. They are
  cleared only while ``rst_fab_n`` is low together with ``rst_core_n``, as at
  power-up.
- ``rst_core_n`` passes seven pipeline stages in clk_core before the core
  logic enters reset. It is synchronized into clk_flash, where it drops
  ``fin_tready`` and starts the ingress flush. In simulation ``fin_tready``
  must be low at least two clk_flash cycles before the core logic is in
  reset. One cycle allows for a synchronizer that resolves late, and the
  other is margin. ``cmd_ready`` and ``hst_tvalid`` are low from the cycle
  after the first clk_core edge that samples ``rst_core_n`` low until the core
  logic has left reset, and a command taken at that first edge is lost with
  the reset. Every open extent and every partly sent block is lost with no
  further host beats.
- ``rst_flash_n`` drops ``fin_tready`` at once and is synchronized into
  clk_core. Every extent that is open but not complete then completes with
  the status ingress abort. ``cmd_ready`` is low while clk_core sees the
  flash reset, so that no command is taken after clk_core has seen the first
  of two close pulses that it sees as one.

6.3 Ingress flush
-----------------

A reset of either side flushes the ingress FIFO by a handshake. Each side
stops using the other's pointer, both pointers are cleared only after both
sides have seen the flush, and the release is acknowledged in both domains.
``fin_tready`` stays low until then. The write side keeps a mid-packet flag,
set by an accepted beat without ``fin_tlast`` and cleared by an accepted
``fin_tlast`` or by ``rst_flash_n``. After a flush the write side drops
beats up to the next ``fin_tlast`` only if the flag was set, so a whole new
fragment is never lost. The back end must start a new packet after
``rst_flash_n``.

The read side's request passes the states of the following table. A cause
is the core reset anywhere in its pipeline, the flash reset seen in
clk_core, or the write side's own request after ``rst_flash_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - State
     - Request
     - Leaves when
   * - RUN
     - low
     - a cause appears (to REQ)
   * - REQ
     - high
     - the write side's acknowledge is seen (to CLEAR); the core reset
       holds REQ
   * - CLEAR
     - high
     - no cause remains, three cycles have passed, and the write side has
       taken the request (to REL)
   * - REL
     - low
     - the acknowledge has fallen (to RUN), or a new cause appears (to REQ)

The write side takes the request when it sees it with ``rst_flash_n`` and
its own synchronized copy of ``rst_core_n`` released. It then marks itself
flushed, which lets it run once the request has fallen, and reports the
take to clk_core on a level of its own. Because the read side leaves CLEAR
only on that level, the release can never outrun the write side's view of
either reset.

The margins below are derived from the RTL at the worst phase of clk_flash
against clk_core. A synchronizer that resolves late is counted as one more
cycle of its clock. Edge 0 is the clk_core edge after which ``rst_core_n``
changes.

- Release of a core reset, without the take level. The read side leaves
  REQ at edge 8 and CLEAR at edge 11, so the write side sees the request
  until at least 12.25 ns. It sees the released core reset within three
  clk_flash cycles and takes the request at the fourth, by 5.0 ns. The
  margin is 7.25 ns, 5.8 clk_flash or 7.25 clk_core cycles.
- Core and flash reset that overlap, without the take level. Where the
  flash reset is released first, or less than three clk_flash cycles after
  the core reset, the margin is that of the core reset alone. Where it is
  released later, the write side takes the request in the cycle in which it
  drops its own request, for which the read side waits, and no margin is
  needed.
- With the take level, neither release needs a margin.
- Start of a core reset. The take level of the previous flush is still high
  when a core reset starts, and it must fall in clk_core before the clear
  state can end. With ``rst_core_n`` low for two clk_core cycles, clk_flash
  sees it within three cycles, the take level falls at the fourth (5.0 ns),
  and clk_core sees that by edge 8. The clear state ends at edge 13 at the
  earliest, which leaves 5 clk_core cycles. Without the take level the same
  start must reach clk_flash before the request falls there, with 9.5 ns
  to spare.

``rst_core_n`` must therefore be low for at least two clk_core cycles, so
that clk_flash cannot miss it.

7 Throughput
============

Each lane produces 8 bytes per cycle. A sequence of L literals and M match
bytes takes ceil(L/8) + ceil(M/8) cycles, which is within the bound of
ceil(n/8) + 1 cycles for n output bytes when the parser leaves no idle cycle
between sequences. Four lanes give up to 32 bytes a cycle, one host beat
each cycle. At 2.5:1 they need 12.8 bytes per ns of compressed data, which
ingress delivers at 16 bytes per clk_flash cycle of 1.25 ns.

Both credit loops are sized from their registers. On the read bus a lane
needs at most one line every 4 cycles (literal runs at 8 bytes a cycle)
against a loop of about 7 cycles, so two lines are in flight and 8 lines of
input FIFO leave room for the next extent's first lines. At the packer the
loop from a lane's word to its returned credit is about 7 cycles, and a lane
can wait up to 3 more cycles for its turn, so 10 words are needed to keep a
lane at one word a cycle; the packer holds 12, three whole beats.

The throughput workload sends 64 blocks at 2.5:1 with sequences of 64 output
bytes on average, the fragments of the first four extents interleaved and
all fragments of 256 B to 2 KB out of order at the full ingress rate, with
``hst_tready`` held high. The goal is at least 26.0 bytes a cycle while all
four lanes are busy.

8 Timing budgets
================

8.1 Ports
---------

Every port budget counts from the mean clock arrival at the block's
registers, because the flash back end and the host DMA are balanced to the
same chip latency. The budgets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 14 30

   * - Prefix
     - Interface
     - Clock
     - Input
     - Output
     - Edge
   * - ``fin_``
     - flash ingress
     - clk_flash
     - 560 ps
     - 560 ps
     - west
   * - ``cmd_``
     - extent commands
     - clk_core
     - 450 ps
     - 450 ps
     - north
   * - ``hst_``
     - host egress
     - clk_core
     - 500 ps
     - 500 ps
     - east
   * - ``ahb_``
     - registers
     - clk_fab
     - 2.0 ns
     - 1.6 ns
     - north
   * - ``scan_``, ``rst_``
     - scan and resets
     - own clock
     - 30%
     - 30%
     - south

Every input is driven by ``BUFx2_ASAP7_75t_R``. Every output loads 4 fF,
except the host egress outputs, which load 10 fF.

8.2 Critical loops
------------------

The history loop sets the lane's clock. The read address is registered at
the bank. The 218 ps access, with the 10% derate of a typical-only view, is
240 ps. Of the 1,000 ps period, 30 ps are setup uncertainty and about 60 ps
go to clock-to-output and setup, which leaves about 670 ps for the bank
select, the byte rotate by (P minus offset) mod 8, the bypass select and the
literal select into the output register that feeds the next write.

The tracker loop accepts one beat of the same extent each cycle. The count
add (14 bits), the compare with the extent length and the forwarding of the
previous cycle's count are one cycle.

9 Floorplan
===========

Both levels place cells on the kit's site ``asap7sc7p5t``, 0.054 um wide
and 0.270 um high, in rows that alternate between N and FS. The core lies
2.16 um inside the die on every side, which is 8 rows and 45 M4 tracks. Rows
are cut back 1.08 um (4 rows) from every macro, and tap cells stand 25 um
apart along the rows. The sizes below were read from the layout of commit
36ec9ba, signed off by ``make signoff`` at 2427a65, and the kit's LEF. The
outlines are those of the layout of 1bbdca1.

9.1 Lane
--------

The lane's outline follows from its area. The floorplan sums the cell area
of the synthesized netlist, with every plain flop counted at the size of
the scan flop that replaces it, adds the four history banks and divides by
a utilization of 54%. The core's height is 1.3 times its width, and both
are rounded up to whole sites and rows. The derivation is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - history bank, ``fakeregfile_128x64``
     - 8.36 x 33.6 um, 1,123.6 um2 for four
   * - cells of the synthesized netlist, scan flops
     - 3,780.0 um2
   * - core area at 54%
     - (3,780.0 + 1,123.6) / 0.54 = 9,080.7 um2
   * - core width, square root of area / 1.3
     - 83.58 um, rounded up to 83.592 um (1,548 sites)
   * - core height, area / width
     - 108.65 um, rounded up to 108.810 um (403 rows)
   * - core
     - 83.592 x 108.810 um, 9,095.7 um2
   * - die
     - 87.912 x 113.130 um (1.29:1), 9,945.5 um2

With the taps' 52.5 um2 the core is 54.5% used at the floorplan. In the
routed lane of 36ec9ba the 22,190 cells take 4,075.8 um2, which with the
taps and banks is 57.7% of the core, because the repair and port buffers,
the clock tree and the hold buffers add about 3 points.

The four banks stand on the core's south edge as two pairs, with the
copier's cells in the 33.98 um between the pairs. Every bank turns its pin
edge towards the lane's middle, so the west pair is flipped (MY) and the
east pair is placed as drawn (R0). Within a pair, an 8.1 um pin channel
separates the outer bank's pins from the inner bank's back. Rounding to
sites leaves 8.06 um in the west pair and 8.11 um in the east pair. The
banks' lower-left corners are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - x, um
     - y, um
     - Orientation
   * - ``u_hist_bank0.u_mem``
     - 2.160
     - 2.160
     - MY
   * - ``u_hist_bank1.u_mem``
     - 18.576
     - 2.160
     - MY
   * - ``u_hist_bank2.u_mem``
     - 60.912
     - 2.160
     - R0
   * - ``u_hist_bank3.u_mem``
     - 77.382
     - 2.160
     - R0

Some bank pins lie level with a supply bar one track inside the bank, and a
via from M5 onto such a pin merges with the bar. M5 therefore keeps off a
0.096 um strip (two tracks) over each bank's pin edge, and every bank pin
is entered on M4 from outside the bank. Signals are routed on M2 to M5 and
the clock on M4 and M5. The lane's abstract blocks M1 to M6, so the top
can route over a lane only on M7.

Every signal pin is on the north edge, on M5, facing the top's spine. The
read bus takes the west part, the lane output the east part towards the
packer, and the clock sits at the centre with reset and scan beside it. The
pin groups are listed in the following table, with their span measured
from the lane's west edge.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins
     - Count
     - Span, um
   * - ``rbus_*``
     - 283
     - 2.1 to 38.8
   * - ``scan_en``, ``scan_in*``
     - 13
     - 39.0 to 43.6
   * - ``clk_core``
     - 1
     - 43.98
   * - ``rst_core_n``, ``scan_out*``
     - 13
     - 47.8 to 48.9
   * - ``lout_*``
     - 77
     - 56.9 to 80.8

The lane's supply pins are its M6 straps (section 10.2).

9.2 Top
-------

This section gives the top floorplan of releases 1.2 to 1.2.2. The outline, the lane
row, the channels, the pin channels and the orientations are those of
release 1.1; the bank row stands on the north edge, and the north strip of
1.1 has joined the spine. From south to north the top holds the lane row,
the spine and the bank row, and from west to east an edge strip, the four
lanes with a channel between each pair, and another edge strip. Lane and
bank corners are kept on a grid of 0.432 um, which is 8 sites and 9 M4 or
M5 tracks, so that every macro pin lies on the top's tracks. The lane
pitch and the strips are rounded down to that grid, so that no channel is
wider than its setting. The derivation is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Width, um
     - Height, um
   * - lane, ``dcmp_lane``
     - 87.912
     - 113.130
   * - bank, ``fakeram7_256x256``
     - 33.250
     - 84.000
   * - edge strip, 12 um rounded down
     - 11.664
     - --
   * - lane pitch, lane and 12 um channel rounded down
     - 99.792
     - --
   * - channel between lanes
     - 11.880
     - --
   * - core width, 2 x 11.664 + 3 x 99.792 + 87.912
     - 410.616
     - --
   * - core height, as in release 1.1
     - --
     - 245.970
   * - bank row's south edge, core height less the bank, rounded down to the
       grid, above the core's south edge
     - --
     - 161.568
   * - spine, 161.568 less the lane
     - --
     - 48.438
   * - die
     - 414.936
     - 250.290

The die is 103,854 um2 (1.66:1) and the core 100,999 um2. The lanes take
39,781.9 um2 of the core and the banks 22,344.0 um2. The bank row leaves
0.402 um between its north edge and the core's.

The lanes stand on the core's south edge as drawn (R0), pins up to the
spine. A pair of banks stands above each lane, centred on it, with its
north edge 0.402 um below the core's. The west bank of a pair is flipped
(MY) and the east bank is placed as drawn (R0), so both pin edges face a
pin channel that opens south into the spine. The channel is 15 um rounded
up to the grid, 15.13 um. Between the pairs the bank row leaves 18.16 um,
and 14.69 um and 14.92 um at its west and east ends. The macros'
lower-left corners are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - x, um
     - y, um
     - Orientation
   * - ``u_lane0`` to ``u_lane3``
     - 13.824, 113.616, 213.408, 313.200
     - 2.160
     - R0
   * - ``u_reasm.u_buf.u_bank0``, 2, 4, 6
     - 16.848, 116.640, 216.432, 316.224
     - 163.728
     - MY
   * - ``u_reasm.u_buf.u_bank1``, 3, 5, 7
     - 65.232, 165.024, 264.816, 364.608
     - 163.728
     - R0

The columns between the bank pairs and at the row's ends, from 0.5 um
below the bank row to the core's north edge, form one exclusive region that
holds only their taps and the buffers of the north ports whose pins stand
over them. The lane channels and the edge strips carry the wires of the
lanes and of the south and side ports, and soft placement blockages keep
global placement out of them.

Each unit has an inclusive region in the spine, found by query from the
netlist: its registers, its clock gates and the logic that feeds only
them; logic that no query names joins the region of the registers that it
feeds. The regions are sized at a density of 0.3 of their cells. The
regions and their boxes in the floorplan of b8fd73a are listed in the
following table (x and y of the lower-left and upper-right corners, in um).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Content
     - Box
   * - ingress
     - ingress FIFO and its clk_flash logic, at the spine's west end
     - 2.2 115.3 95.1 153.3
   * - packer
     - packer and the ``hst_`` outputs' logic, at the spine's east end
     - 291.2 115.3 412.8 153.3
   * - centre
     - bank input registers (write data, address, control) and tracker,
       below the middle of the bank row
     - 167.5 139.2 247.4 163.2
   * - bus
     - dispatch's read bus register, at the lanes' edge of the spine
     - 193.4 115.3 221.5 125.3
   * - command
     - command queue, below the column that carries the ``cmd_`` pins
     - 85.6 155.2 129.5 163.2
   * - registers
     - register slave, below the column that carries the ``ahb_`` pins
     - 284.8 155.2 329.5 163.2
   * - pair0 to pair3
     - the read select of one bank pair, at its pin channel's mouth
     - 12.7 um wide, 155.2 to 163.2, centred on each pin channel

The regions end 0.5 um below the bank row, where the columns begin, so
that no tap or edge cell of a column stands in a unit's region. The scan
stage keeps each new scan flop in the group of the flop that it replaces,
and repair's cells join the region in which they stand. The settings check
judges the first global placement: each unit's flops and clock gates
inside its region, and no cell but port buffers in the columns.

The buses from the middle to the bank row and to the lanes are buffered by
trees that the placement stage builds before repair. The write data tree
has a buffer at each pair's channel mouth, and the read bus tree one beside
each lane's pins; on each side of the driver they form a chain outward, so
that no wire runs past a near group to a far one. ``scan_en`` has a tree of
leaves for tiles of 12 um with at most 40 loads each, and a trunk above
them. Each lane's chain outputs leave on its north edge and run round the
lane to the top's south pins, so each of the 48 nets gets a buffer
beside the lane's pin, placed as ``BUFx4f`` and sized later by repair. Without it the lane's small output buffer drove
about 21 fF, where the lane's timing view reads up to 4.6 ps later than
its netlist.

Every data input of the top drives one buffer beside its pin, which joins
the region round the pin and is held there after legal placement, and the
input's own net is never buffered, so that hold delay goes behind the pin
buffer. A cell that a data input drives must stand within 10 um of the
pin after placement and at the end of the flow. Behind a longer wire the
top's timing model reads the input's slew as if the wire were not there
(up to 3.6 ps off flat timing at 71.6 um), as recorded in *Aggregator
top: input pin wires and the top's timing model*. The lane buffers its
ports after placement, and its inputs' cells stand within 4.1 um of their
pins. How the tree choices follow from the count of release 1.1's
repair buffers is given in the run record *Aggregator top: repair buffers, their
cause and targets*.

The spine carries the read bus from the pair selects to the lanes and the
lane outputs to the packer. Its 48.438 um hold 1,009 M4 tracks (0.048 um
pitch) and 756 M6 tracks (0.064 um pitch). The write data and the banks'
read data leave the pin channels south into the spine. The top routes
signals on M2 to M7 and the clock on M4 and M5, and leaves M8 and M9 to
the supply.

Pins are placed by interface edge. The flash ingress is on the west edge
and the host egress on the east edge, both on M4 and within the spine.
Commands and registers are on the north edge, on M5, over the columns west
and east of the middle one, and clocks, resets and scan are on the south
edge, on M5. The south edge is free only in the strips and channels beside
the lanes. The pin groups of the layout of b8fd73a are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 38

   * - Pins
     - Edge
     - Layer
     - Count
     - Span, um
   * - ``fin_*``
     - west
     - M4
     - 168
     - y 125.4 to 151.9
   * - ``hst_*``
     - east
     - M4
     - 269
     - y 117.5 to 144.2
   * - ``cmd_*``
     - north
     - M5
     - 66
     - x 99.6 to 115.6, over the column between pairs 0 and 1
   * - ``ahb_*``
     - north
     - M5
     - 86
     - x 299.1 to 313.7, over the column between pairs 2 and 3
   * - ``clk_flash``, ``rst_flash_n``, ``rst_core_n``
     - south
     - M5
     - 3
     - west edge strip
   * - ``clk_core``
     - south
     - M5
     - 1
     - channel between ``u_lane1`` and ``u_lane2``, at x 207.468
   * - ``scan_in``, ``scan_out`` bits 12k to 12k + 11 of lane k
     - south
     - M5
     - 24 a lane
     - strip or channel west of lane k
   * - ``clk_fab``, ``rst_fab_n``, ``scan_en``, scan bits 48 to 71
     - south
     - M5
     - 51
     - east edge strip

10 Clock and power
==================

10.1 Clock tree
---------------

clk_core enters at the south edge centre and runs up the channel between
``u_lane1`` and ``u_lane2`` to the spine. The insertion limit is 600 ps from
the block port to any clock pin. The top's tree reaches each lane port at
about 200 ps and a lane adds at most 280 ps, which leaves 120 ps for late
offsets. The top's own registers are balanced to the lanes' mean arrival.
Skew is at most 80 ps within a lane and on clk_flash and clk_fab, and 100 ps
across the hierarchy. Scheduled offsets are each at most 120 ps and built
within 15 ps of the schedule.

The clock figures of release 1.2.2's layout were measured flat on
sign-off's extraction by the top measurement (``make measure-top``) of
the release run (``make signoff`` at a8fb092), and those of the lane alone
by the lane measurement (``make measure-lane``) of the same run. The limits
hold at SS. At FF each figure is compared with the same limit and reported
without a verdict. The figures are listed in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - Latest arrival from the block port
     - 453.4
     - 284.0
     - 600
   * - Latest arrival from a lane's port, in the block
     - 196.8 to 199.8
     - 119.1 to 120.8
     - 280
   * - Latest arrival from the lane's port, lane alone
     - 203.5
     - 122.3
     - 280
   * - Skew within a lane
     - 23.4
     - 16.9
     - 80
   * - Skew on clk_flash
     - 20.4
     - 23.8
     - 80
   * - Skew on clk_fab
     - 4.6
     - 5.0
     - 80
   * - Skew across the hierarchy
     - 75.2
     - 54.9
     - 100
   * - Banks' offset, scheduled at -100
     - -90.5 to -87.0
     - -49.1 to -46.2
     - within 15 of the schedule

Every figure at FF is within its limit except the banks' offset, which is
built up to 53.8 ps later than the schedule, beyond the 15 ps tolerance
(*Kereru-DCMP clock schedule*, section 2). The tree aims the banks at
their offset from the mean over every sink of the hierarchy, each lane
weighed with its sinks, and 12 ps later than the schedule on placement
parasitics, because after routing that mean comes out later and the banks
earlier than the estimate. Against release 1.2.1's layout, the latest
arrival is 2.1 ps earlier at SS, the skew across the hierarchy 9.4 ps
larger, the banks 9.6 to 7.0 ps later, and the mean arrival of clk_fab
(221.6 ps) 23.2 ps earlier. These figures were not traced to their causes
in the tree.

Each of the top's 2,128 bank inputs (8 banks of 256 data, 8 address, write
enable and chip enable) needs about 50 ps of hold. The write data and
address are shared nets, so the hold delay is added once ahead of the
fanout, and the banks are clocked early against the registers that drive
them, as a scheduled offset.

10.2 Power
----------

The static drop limit of 3% of the 0.7 V supply per rail is split as 2.0%
for the top and 1.0% for a lane, because the drops add. The SRAMs are
assumed to draw 8 mW per 256x256 and 3 mW per 128x64, which is 64 mW in the
banks and 48 mW in the lanes' history. The top's IR analysis loads each
lane's supply pins with that lane's full power from its own analysis, cells
and SRAMs included. The figure is 40.89 mW, the lane's own 40.889 mW
(``make signoff`` at c17858c, and again in release 1.2.2's run at a8fb092)
rounded up, and ``make measure-top`` fails
if the top's figure is below the lane's own.

Both grids have M1 and M2 rails on every row. The straps above them are
listed in the following table, with widths and pitches in um.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Layer
     - Width
     - Top pitch
     - Lane pitch
   * - M5
     - 0.120
     - 2.7, and 4.32 over the banks
     - 5.4, and 2.16 over the history banks
   * - M6
     - 0.288
     - 10.8
     - 5.4, the lane's supply pins
   * - M7
     - 0.544
     - 5.4
     - --
   * - M8, M9
     - 1.7
     - 5.4, the top's supply pins
     - --

The M5 straps over a bank cross its M4 supply bars, and the top's M7 straps
join each lane's M6 straps.

The chip's power grid must feed each of the top's rails through bump pads
at least 16 um wide on a grid no coarser than 43.2 um in x by 60 um in y,
each pad centred on an M9 strap of its rail. The VSS pads are offset from
the VDD pads by 18.9 um in x and 30 um in y. The sign-off analysis stands
for this grid with ideal sources on the M9 straps under each pad, at three
points 6 um apart along each strap, which gives 360 points on VDD and 351
on VSS. The top's static drop at sign-off (the release run, ``make
signoff`` at a8fb092, on release 1.2.2's layout with each lane at 40.89 mW)
is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 1.521% (10.6 mV)
     - 2.0%
     - ``u_lane1``
   * - VSS
     - 1.438% (10.1 mV)
     - 2.0%
     - ``u_lane3``

The lane's own worst drop in the same run, 0.816% on VDD and 0.638% on
VSS, added to the top's gives 2.336% on VDD and 2.076% on VSS, within the
3% limit. Releases 1.2 and 1.2.1 dropped 1.521% on VDD and 1.437% on VSS. A
coarser bump grid, or pads that miss the M9 straps, voids this result.

11 Scan and test
================

Every flop is a scan flop, and every clock gate is an ``ICGx1_ASAP7_75t_R``
behind a wrapper whose test enable is ``scan_en``. The flow's constraints
leave ``scan_en`` free, so that shift paths get hold repair and gated
registers stay timed. The sign-off constraints hold it at 0 in ``func`` and
1 in ``shift``. Chains are at most about 600 flops, each in one clock
domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. Each lane has 12 scan ports, and its chains reach
the top's scan ports. The top has 72 scan ports: 48 for the lanes' chains and
24 for its own, of which 17 are on clk_core, 6 on clk_flash and 1 on
clk_fab, so that no chain passes 600 flops.

12 Sizes
========

The cell counts of the first synthesis at 1.0 GHz, macros left out, are
listed in the following table, with the estimates of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - First synthesis
     - At depth 24
     - Estimate
   * - ``dcmp_lane``
     - 17,154 (depth 16)
     - 18,843
     - 22,000
   * - ``dcmp_top``, own cells
     - 23,525
     - 24,263
     - 18,000

``OUT_FIFO_DEPTH`` is set to 24. Each entry costs about 108 cells, so 24 is
the value in the accepted range nearest the lane's estimate, 14% under it.
The top is 35% over its estimate, because the packer's 12 words per lane,
the ingress FIFO's 16 beats and the reassembly datapath hold 93% of its
10,347 registers. Neither level is padded or cut to meet an estimate.

About a third of the lane's cells are flops, so its cell area is larger
than the plan's, and both outlines are larger than the plan's lane of 78 by
100 um and top of 372 by 233 um. The outlines were fixed at the RTL freeze
at 87.912 by 113.130 um for the lane and 414.936 by 250.290 um for the top,
as derived in section 9.

The placed cells of release 1.2.2's layout are listed in the following
table beside the estimates of the requirements, as the census of each
level's database (``make census-lane`` and ``make census-top`` on the
build of db0fdb0, whose layouts the release run at a8fb092 repeats) counts
them. They count every standard cell of a level's final database; taps,
fill and decap, the banks, the register files and, at the top, the lanes
are left out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Synthesized
     - Placed
     - Estimate
     - Placed over estimate
   * - ``dcmp_lane``
     - 18,839
     - 22,190
     - 22,000
     - +0.9%
   * - ``dcmp_top``, own cells
     - 24,538
     - 35,990
     - 18,000
     - +100%
   * - block, four lanes and the top
     - 99,894
     - 124,750
     - 106,000
     - +18%

The lane's growth from synthesis is 1,608 repair buffers, 386 port buffers,
928 hold buffers, 362 clock cells and 256 tie cells. The top's is 3,098
buffers of its own write data, read bus and ``scan_en`` trees and of the
lanes' chain outputs, 2,938 repair buffers and 292 repair gates, 3,656 hold
buffers, 1,054 clock cells, 670 port buffers (24 of them inserted beside
scan inputs) and one tie cell, less 257 synthesized cells that repair
removed.
Release 1.1's
top placed 41,165 cells, 13,342 of them repair buffers from placement: its
bank row stood in the middle of the top, and each write data bit, each read
bit and the read bus ran across the bank row's 390 um width with the units'
registers spread through the columns between the bank pairs. Release 1.2's
floorplan (section 9.2) and the chained trees cut that growth, as recorded
in *Aggregator top: repair buffers, their cause and targets*. The top's
estimate is missed by its synthesized size first (above) and by its
buffers second.

13 Verification
===============

13.1 Models
-----------

Two Murphi models check the parts of the top where requests meet, at the
smallest sizes at which requests collide. The reassembly model steps both
clock domains edge by edge in any order: commands, fragments, the ingress
FIFO with its flush handshakes, both reset pipelines, flash abort, slots,
dispatch, lanes, packer and host. It checks that a fragment lands only in
its own extent, that a flush never drops a new fragment or splits one, that
dispatch keeps command order, that no block appears for a tag that is not
outstanding, that no ingress abort appears without a cause, and that every
command is answered. The line-writer model steps the tracker, line writer,
bank inputs, banks and dispatch reads one clk_core cycle at a time, and
checks that dispatch reads only the extent's own data, that an extent
completes only after its last write, that the count equals the bytes
taken, and that no two accesses meet on a bank or a shared row. Each model
was seen to fail on planted bugs (no merge forwarding, forwarding only from
the write one cycle ahead as in R8, completion that ignores writes in
flight, no count forwarding, a flush without the mid-packet flag, dispatch
of the oldest complete extent, tag reuse on delivery), and each
counterexample that needs no reset is a directed case.

The models leave out bytes below a 16-byte or 8-byte unit, rotation and
masks, the CRC, the decoder and the packer's word assembly, which the
reference model and the testbenches cover. The reassembly model has
extents of two lines, blocks of one host beat, synchronizers of one flop and
whole-extent moves through dispatch, lanes and packer. The line-writer
model leaves out the core reset, more than one lane and the read-bus
credits. The modelling notes (*Murphi models of the reassembly protocol and
the line writer*) give the sizes, state counts and run times.

13.2 Decisions from the models
------------------------------

The following rules were settled while writing the models.

- The tracker closes an extent only on a fragment's last beat. A fragment
  that fills the count before its last beat therefore ends in ingress
  abort at its next beat.
- A tag is reused only when every fragment of its old extent has been
  cancelled or has passed the ingress FIFO; acceptance on ``fin_`` alone is
  not enough, because a late fragment still in the FIFO lands in the new
  extent.
- A command accepted before clk_core has seen ``rst_flash_n``, though sent
  after its release, may still complete with ingress abort.
- The flush handshake relies on two conditions: the core logic enters
  reset only after the write side has seen the read side's request and
  dropped ``fin_tready``, and the read side leaves its clear state only
  after the write side has taken the request with both resets released.
  The seven-stage core reset pipeline provides the first, whose worst case
  is about 4.75 ns against 7 ns, and the two-cycle rule of section 6.2
  holds it. The write side's take level, on which the clear state ends,
  provides the second (section 6.3).

13.3 Close flash resets
-----------------------

Two ``rst_flash_n`` pulses closer than the time clk_core takes to see the
first one's release give one flash abort. A command accepted between them,
whose fragments the back end cancels at the second reset, would never be
aborted, and dispatch would wait behind it. ``cmd_ready`` is therefore held
low while clk_core sees the flash reset (section 6.2), which the model
shows removes the deadlock.

13.4 Testbenches
----------------

Each level has a self-checking testbench written from this specification
and the interface specification, with its own stream generator and
expected-output model. The top's runs cover the throughput workload, host
back-pressure, each reset alone in mid-traffic with a transfer in the first
cycle after it, one lane alone, every stream fault, and the directed cases
that the reference model writes. The run ``reset_core`` adds core and
flash resets that overlap and are released in either order. A checker
bound into the top for the runs ``reset_core`` and ``reset_flash`` alone
(``make bench-flush``), since the sign-off bench may not reach inside the
design, checks that the ingress read side leaves its clear state only
after the write side has taken the flush request since the last reset. The lane's
runs cover every offset from 1 to 9 after 0 to 8 literals with the cycle
bound, random and long-extension blocks, output back-pressure, resets, CRC
mismatch, aborts and every format error.
