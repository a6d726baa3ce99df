.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

=====================
Kereru-DCMP interface
=====================

1 Top-level ports
=================

The block has three clock domains and five interfaces. Bytes are little
endian everywhere: byte 0 of a beat, line or word is in bits 7:0. The ports
of ``dcmp_top`` are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``clk_flash``
     - in
     - 1
     -
     - flash back-end clock, 1.25 ns, asynchronous
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 4.0 ns, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, active low, synchronous
   * - ``rst_flash_n``
     - in
     - 1
     - clk_flash
     - ingress reset, active low, synchronous
   * - ``rst_fab_n``
     - in
     - 1
     - clk_fab
     - register reset, active low, synchronous
   * - ``fin_tvalid``
     - in
     - 1
     - clk_flash
     - ingress beat valid
   * - ``fin_tready``
     - out
     - 1
     - clk_flash
     - ingress ready; low while ``rst_flash_n`` is low and until a flush
       completes
   * - ``fin_tdata``
     - in
     - 128
     - clk_flash
     - 16 bytes of the fragment
   * - ``fin_tkeep``
     - in
     - 16
     - clk_flash
     - byte enables; all ones except on the last beat, contiguous from
       byte 0
   * - ``fin_tlast``
     - in
     - 1
     - clk_flash
     - last beat of the fragment
   * - ``fin_tid``
     - in
     - 8
     - clk_flash
     - command tag
   * - ``fin_tuser``
     - in
     - 13
     - clk_flash
     - byte offset of the fragment's first byte, constant in the packet
   * - ``cmd_valid``
     - in
     - 1
     - clk_core
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - clk_core
     - command ready; low through a core reset (section 5.1)
   * - ``cmd_data``
     - in
     - 64
     - clk_core
     - tag in 7:0, extent length in 21:8, others reserved
   * - ``hst_tvalid``
     - out
     - 1
     - clk_core
     - host beat valid; low through a core reset (section 5.1)
   * - ``hst_tready``
     - in
     - 1
     - clk_core
     - host ready
   * - ``hst_tdata``
     - out
     - 256
     - clk_core
     - 32 bytes of the block
   * - ``hst_tlast``
     - out
     - 1
     - clk_core
     - beat 256 of a block
   * - ``hst_tid``
     - out
     - 8
     - clk_core
     - tag of the block
   * - ``hst_tuser``
     - out
     - 2
     - clk_core
     - status on the last beat, 0 on the others
   * - ``ahb_hsel``
     - in
     - 1
     - clk_fab
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - clk_fab
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - clk_fab
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - clk_fab
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - clk_fab
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fab
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - clk_fab
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_fab
     - low in the first cycle of an ERROR response, high otherwise and in
       every cycle of reset (sections 6.1 and 6.2); always high in releases
       1.0 and 1.0.1
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fab
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - clk_fab
     - ERROR (1) in both cycles of an ERROR response, OKAY (0) otherwise
       (sections 6.1 and 6.2); always OKAY in releases 1.0 and 1.0.1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 72
     -
     - chain inputs; bits 12k+11 to 12k go to lane k, bits 71 to 48 are
       the top's own chains (48 on clk_fab, 54 to 49 on clk_flash, 71 to
       55 on clk_core)
   * - ``scan_out``
     - out
     - 72
     -
     - chain outputs, split as ``scan_in``

2 Lane ports
============

The ports of ``dcmp_lane`` are listed in the following table. All are timed
on the lane's ``clk_core``. The lane registers every input at its pins and
drives every output from a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - the lane's clock port
   * - ``rst_core_n``
     - in
     - 1
     - from the top's core reset pipeline, synchronous
   * - ``rbus_valid``
     - in
     - 1
     - a line for this lane
   * - ``rbus_first``
     - in
     - 1
     - line 0 of an extent
   * - ``rbus_last``
     - in
     - 1
     - the extent's last line
   * - ``rbus_abort``
     - in
     - 1
     - the extent was aborted; with first and last on its only line
   * - ``rbus_tag``
     - in
     - 8
     - tag, on every line
   * - ``rbus_length``
     - in
     - 14
     - extent length in bytes, on every line
   * - ``rbus_data``
     - in
     - 256
     - 32 bytes of the extent
   * - ``rbus_credit``
     - out
     - 1
     - one pulse for each line taken from the input FIFO
   * - ``lout_valid``
     - out
     - 1
     - an output word; sent only while the lane holds a credit
   * - ``lout_last``
     - out
     - 1
     - word 1,023 of the block
   * - ``lout_tag``
     - out
     - 8
     - tag, on every word
   * - ``lout_status``
     - out
     - 2
     - status with ``lout_last``, else 0
   * - ``lout_data``
     - out
     - 64
     - 8 bytes of the expanded block
   * - ``lout_credit``
     - in
     - 1
     - one pulse for each word the packer has freed; 12 after reset
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in/out
     - 25
     - scan

The parameter ``OUT_FIFO_DEPTH`` (8 to 24) sets the output FIFO depth.

3 Transfers
===========

3.1 Commands
------------

A command is taken in a cycle with ``cmd_valid`` and ``cmd_ready`` high.
``cmd_ready`` is high while a slot is free, no slot holds the same tag and
the core logic is out of reset. A command whose tag is still held by a slot
waits until that slot is released. A length of 0 or above 8,192 is taken as
8,192. The read scheduler never sends either.

``cmd_ready`` is computed from the command offered in the previous cycle,
because the 450 ps budgets leave no time for the tag compare in one cycle.
It therefore rises at the earliest in the cycle after ``cmd_valid`` rises,
and is low for one cycle after every accepted command. As valid and ready
require, ``cmd_data`` stays unchanged while ``cmd_valid`` is high and
``cmd_ready`` is low.

3.2 Ingress
-----------

A beat is taken in a cycle with ``fin_tvalid`` and ``fin_tready`` high. The
scheduler sends a fragment only after its command was accepted. A fragment
may follow another of any tag on the next cycle, and fragments of several
extents may alternate at packet boundaries.

3.3 Host egress
---------------

A beat is sent in a cycle with ``hst_tvalid`` and ``hst_tready`` high.
``hst_tvalid``, once high, stays high with its beat unchanged until it is
taken. Each block is 256 beats with ``hst_tlast`` on the 256th.

4 Where requests meet
=====================

The outcome wherever two requests meet on one address or resource is listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a bank written by the line writer and read by dispatch in one cycle
     - the two never reach the bank together: one waits a cycle. Dispatch
       reads only lines of complete extents, and the line writer writes only
       lines of open extents, so they never meet on one line
   * - a merge read of a line that a write in flight has not reached yet
     - the merge takes the newer data (or waits for the write), so the line
       holds the bytes of both fragments
   * - two fragments on one line (one ends, the next starts inside it)
     - both fragments' bytes are kept, in any arrival order, also with
       fragments of other extents in between
   * - the same byte written by two fragments
     - the byte count passes the length and the extent completes with
       ingress abort (the back end never sends overlapping fragments)
   * - a fragment whose tag has no open command
     - dropped up to its last beat and counted once as unknown
   * - a fragment with a byte at or past the extent's length
     - dropped from that beat, counted once as excess, extent completes with
       ingress abort
   * - a fragment of a tag whose extent has completed
     - dropped and counted as unknown, until a new command with that tag is
       accepted
   * - a command with a tag that a slot still holds
     - waits with ``cmd_ready`` low until that slot is released
   * - all eight slots in use
     - ``cmd_ready`` low until dispatch releases a slot
   * - host back-pressure (``hst_tready`` low)
     - the packer holds its beat; the lanes stop when their credits run out,
       then dispatch, then ingress; nothing is lost
   * - several lanes with a full beat
     - served round robin, one beat a cycle
   * - several complete extents and one free lane
     - the oldest command goes first

5 Resets
========

5.1 Each reset alone
--------------------

The effect of each reset alone is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During reset
     - After release
   * - ``rst_fab_n``
     - registers at their defaults, ``ahb_hreadyout`` high, no access
       taken; an ERROR response under way ends as given in section 6.2;
       traffic runs
     - an access in the first cycle is served
   * - ``rst_core_n``
     - ``fin_tready`` low from at least two clk_flash cycles before the
       core logic is in reset;
       ``cmd_ready`` and ``hst_tvalid`` low from the cycle after
       ``rst_core_n`` is first sampled low until the core logic has left
       reset, and a command taken at that first edge is lost with the reset;
       every open extent and partly sent block is lost, with no further host
       beats
     - a command offered in the first cycle with ``cmd_ready`` high is
       taken; ``fin_tready`` rises once the ingress flush has completed
   * - ``rst_flash_n``
     - ``fin_tready`` low in every cycle that ``rst_flash_n`` is low;
       ``cmd_ready`` low while clk_core sees the reset; every open extent
       that is not complete completes with ingress abort and leaves as 256
       beats of zeros with status 3
     - a beat offered in the first cycle with ``fin_tready`` high is
       taken; it must start a new packet; ``cmd_ready`` rises again within
       7 clk_core cycles of release

At power-up, ``rst_core_n`` and ``rst_flash_n`` must be low together for at
least 10 clk_flash cycles, so that the ingress flush handshake starts from a
known state in both domains. ``rst_fab_n`` must be low for at least three
clk_fab cycles while ``rst_core_n`` is low, so that the counter mirrors start
from the counters' reset value. ``fin_tready`` rises only when the flush
handshake has completed, about 17 clk_flash cycles after a short
``rst_flash_n``; a beat offered in the first cycle after release waits for it
and is then taken. ``flash_abort`` reaches the tracker 3 to 4 clk_core cycles
after ``rst_flash_n`` falls, and ``cmd_ready`` is low from then until it
rises again within 7 clk_core cycles of release. Two ``rst_flash_n`` pulses less than 3
clk_flash cycles apart count as one, and so do two pulses that clk_core sees
as one; no command is taken between them once clk_core has seen the first.

5.2 Integration rules
---------------------

After ``rst_core_n``, the read scheduler, the flash back end and the host
DMA treat every outstanding tag as lost, and the back end is reset or
drained before those tags are used again. After an ingress abort, every
fragment of the old extent must have been cancelled or have passed the
ingress FIFO (acceptance on ``fin_`` is not enough) before the tag is
reused. After ``rst_flash_n``, the back end starts with a new packet and
cancels every fragment of the extents it was serving.

A command accepted before clk_core has seen ``rst_flash_n``, though sent
after its release, may complete with ingress abort.

6 Registers
===========

The registers sit behind an AHB-Lite slave on clk_fab. Addresses are byte
addresses of 32-bit words, and the registers take offsets 0x000 to 0x024 of
the 4 KB window. A byte or halfword read returns the whole word. The
registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x44434D50
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0: write 1 to clear every counter; reads 1 until the cleared
       counters can be read. Bits 31:1 read as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 slots in use, bit S for slot S, bits 11:8 lanes busy,
       bit 12 ingress flush in progress
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x010
     - ``BLOCKS_OK``
     - RO
     - 0
     - blocks sent with status ok
   * - 0x014
     - ``BLOCKS_CRC``
     - RO
     - 0
     - blocks sent with status CRC mismatch
   * - 0x018
     - ``BLOCKS_FORMAT``
     - RO
     - 0
     - blocks sent with status format error
   * - 0x01C
     - ``BLOCKS_ABORT``
     - RO
     - 0
     - blocks sent with status ingress abort
   * - 0x020
     - ``DROP_UNKNOWN``
     - RO
     - 0
     - fragments dropped for a tag with no open command
   * - 0x024
     - ``DROP_EXCESS``
     - RO
     - 0
     - fragments dropped for bytes past their extent's length

The counters are 32 bits wide and stop at all ones. They are kept in
clk_core, reset by ``rst_core_n``, and mirrored into clk_fab continuously by
a request and acknowledge handshake, so a read never waits on another clock
and returns a value at most a few clk_fab cycles old. A counter clear crosses
into clk_core by the same kind of handshake. ``rst_fab_n`` returns ``CTRL``
and ``SCRATCH`` to 0 and leaves the counters in clk_core and their mirrors as
they are, so a read in the first cycle after its release returns the
counters. A counter clear written less than 10 clk_fab cycles before
``rst_fab_n`` falls may be lost.

6.1 Responses
-------------

A transfer is a NONSEQ or SEQ address phase with ``ahb_hsel`` high, sampled
in a cycle with ``ahb_hready`` high. A byte or halfword transfer is judged by
its word offset (``ahb_haddr[11:2]``). A byte or halfword write changes only
the bytes that it addresses. Reads of the register map and writes
of ``CTRL`` and ``SCRATCH`` end with OKAY and no wait state. Writes of the
read-only registers and every access outside the map get the AHB-Lite
two-cycle ERROR response. The response to each kind of transfer is listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Transfer
     - Response
     - Read data and effect
   * - read of 0x000 to 0x024
     - OKAY, no wait state
     - the register's value
   * - write of ``CTRL`` (0x004) or ``SCRATCH`` (0x00C)
     - OKAY, no wait state
     - the register is written
   * - write of ``ID`` (0x000), ``STATUS`` (0x008) or a counter (0x010
       to 0x024)
     - ERROR
     - ``ahb_hrdata`` 0, no register changed
   * - read or write of 0x028 to 0xFFF
     - ERROR
     - ``ahb_hrdata`` 0, no register changed
   * - IDLE or BUSY, or ``ahb_hsel`` low, at any offset
     - OKAY, no wait state
     - none

An ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is low
and ``ahb_hresp`` is high. In the second, both are high. ``ahb_hrdata`` is 0
in both cycles, and an erroring write changes no register and starts no
counter clear. The address phase that the master presents in the first
cycle is not sampled, because ``ahb_hready`` is low then. The one presented
in the second cycle is sampled, and it may be a new transfer or IDLE. Should
the bus hold ``ahb_hready`` low in the second cycle, ``ahb_hresp`` stays
high until a cycle with ``ahb_hready`` high, in which the transfer
completes.

Releases 1.0 and 1.0.1 answered every transfer with OKAY and no wait state,
with ``ahb_hreadyout`` tied high and ``ahb_hresp`` tied low. A write to a
read-only register was ignored, and an access to 0x028 to 0xFFF read 0 and
wrote nothing. Release 1.1 keeps that response, with the same read data and
register effects, for every transfer that does not get ERROR. Release 1.1
added the ERROR response as an ECO on the routed top of 1.0.1; from release
1.2 on it is part of the RTL, and the top is built from it.

6.2 Reset during a response
---------------------------

``ahb_hreadyout`` is high in every cycle in which ``rst_fab_n`` is low, and
no transfer is taken then. An ERROR response whose first cycle meets
``rst_fab_n`` low ends in that cycle as OKAY, with ``ahb_hresp`` low. One
whose second cycle meets it completes as ERROR. The master thus never sees a
first ERROR cycle followed by OKAY. Because the reset acts within the cycle,
``ahb_hreadyout`` and ``ahb_hresp`` have a combinational path from
``rst_fab_n``, which releases 1.0 and 1.0.1 did not have.
