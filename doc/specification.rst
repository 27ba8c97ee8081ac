chalet_dbc specification
========================

``chalet_dbc`` takes trace from four AMBA ATB ports, compresses each port's stream in its own lane, packs the code into 16-byte formatter frames, keeps the frames in a 16 KB trace buffer and sends them to a debug host over a USB 3.2 Gen 2 link through a 32-bit PIPE. Commands from the host arrive on a bulk OUT endpoint and leave on a 64-bit stream to the debug access port (DAP). The block is one flat level in ASAP7 with about 50,000 standard cells and nine SRAM macros.

Ports and registers are given in the interface note. This note gives the behaviour behind them, the formats that a host decodes, and the plan for floorplan, clocks and timing.

Clocks and modes
----------------

===== ========= ========== ===================================================================
clock frequency period     domain
===== ========= ========== ===================================================================
tclk  1.125 GHz 0.8888 ns  ATB ports, lanes, formatter, trace buffer, drain, packet writer, command reader, DAP stream
pclk  312.5 MHz 3.2 ns     PIPE, link layer, protocol layer, USB side of the two-clock SRAMs
aclk  200 MHz   5.0 ns     APB register file
sclk  100 MHz   10.0 ns    scan shift on every tree; the aclk tree in capture
===== ========= ========== ===================================================================

The four clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.

======= ========= =========== ============================= ==================
mode    test_mode scan_enable trees clocked by              clocks in the SDC
======= ========= =========== ============================= ==================
func    0         0           tclk, pclk, aclk              tclk, pclk, aclk
shift   1         1           sclk on all three             sclk, tclk, pclk
capture 1         0           two pulses of tclk and pclk,  tclk, pclk, sclk
                              sclk on the aclk tree
======= ========= =========== ============================= ==================

In shift, tclk and pclk still run the clock controllers' counters.

Clock controllers
~~~~~~~~~~~~~~~~~

An on-chip clock controller sits at the root of tclk and another at the root of pclk. Each has a pulse path, an ICG on the PLL clock whose enable comes from a pulse counter clocked by the free-running PLL clock, and a mux selected by ``scan_enable`` that gives ``sclk`` in shift. A second mux selected by ``test_mode`` gives the raw clock in func.

In capture the counter sees ``scan_enable`` fall through a two-flop synchronizer, waits four more cycles and then opens the ICG for exactly two cycles. The ICG passes whole pulses only, so no runt pulse can appear. The counter re-arms when ``scan_enable`` rises again. The capture ICG has its own test enable tied low, because a test enable from ``scan_enable`` let the mux pass runt pulses in simulation.

A ``scan_enable`` window shorter than four cycles of a clock gives that clock no pulse, and windows of about 4 to 9 cycles can cut the second pulse short, which the 40 ns rule below excludes. The last pclk pulse ends within 27.2 ns of ``scan_enable`` falling.

The test protocol must:

- hold ``sclk`` low whenever ``scan_enable`` changes, so the shift mux only switches between two low inputs,
- keep ``scan_enable`` low for at least 40 ns per capture, which covers the pclk sequence (2 + 4 + 2 cycles, 25.6 ns),
- hold each reset pin steady through shift and capture, because in ``test_mode`` the pins reach the domains' flops directly,
- change ``test_mode`` only while every domain is in reset.

The latest arrival of ``scan_enable`` at any scan-enable pin must be under three tclk periods (2.67 ns), so every SE pin has settled before the first capture pulse. A project script reports it after the clock tree.

The aclk tree has a plain mux, ``test_mode ? sclk : aclk``.

Resets
~~~~~~

Each domain has one reset synchronizer, two flops with asynchronous clear that are kept out of scan. Every other flop resets synchronously from its output, because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the synchronizer output is replaced by the reset pin. Ready and valid outputs are gated by the synchronizer output, so no port accepts or offers a transfer from the first cycle of reset.

Trace path
----------

Stages
~~~~~~

The path from the port register to the SRAM write edge is at most eight tclk cycles for every accepted beat, including any wait.

==== ============= ==================================================================
edge stage         contents
==== ============= ==================================================================
0    port register ATB inputs into one register; ``atready`` is a flop set from the lane's credit count
1    compare       history compare and update of both words, the one-cycle loop
2    code          code bits and length of the beat
3    pack          offset add and barrel shift into the lane accumulator; a completed frame enters the lane's frame queue
4    lane frame    the head of the frame queue is the lane's output register
5    bank register rows numbered in lane order, one register next to each bank
6    SRAM write    up to four rows a cycle, one per bank
==== ============= ==================================================================

A row can wait one cycle for a drain read, so the last write is at edge 7. A lane's frame can be offered at edge 4 at the earliest, so the table leaves one cycle in hand. A pause of the lanes' intake for a drain read and a bank wait can fall on the same row, and that row is then written at edge 8, which is the bound. The unit bench of the trace path (``make trace-bound``) checks every beat up to a trigger against edge 8, with the drain's reads swept over 216 phases around the trigger.

ATB port
~~~~~~~~

A beat is accepted at edge 0 when ``atvalid`` and ``atready`` are both high. The port register drops a beat instead of passing it on when:

- capture is not enabled, or the buffer has been stopped by a trigger (beats are accepted and discarded so that the trace fabric never stalls),
- ``atid`` is 0x00 or 0x70 to 0x7F.

``atready`` is low in reset, when the lane is out of credit, and when the buffer occupancy is at or above WATERMARK. Each lane counts credit against its four-entry frame queue (beats not yet coded, frames queued, frames decided but not yet queued, and its open frame), so that the queue never overflows and the compare loop never stalls. The credit count includes the beat accepted in the same cycle, so no skid entry is needed behind the port register.

Flush requests to the source use ``afvalid`` and ``afready``. COMMAND.FLUSH raises ``afvalid`` on every port. Each port drops it on the cycle after it sees ``afready``. When all four have answered, the lanes flush as described below.

Compressor lane
~~~~~~~~~~~~~~~

Each lane keeps ``HISTORY_DEPTH`` 32-bit words, each with a valid bit. ``HISTORY_DEPTH`` is a parameter with a range of 8 to 32, a power of two. It is set to 8, the depth that brings the block nearest 50,000 cells (57,900 cells after synthesis at 8 and 66,400 at 16). Index width ``W`` is log2 of the depth (3 at depth 8).

A beat gives word 0 (``atdata[31:0]``) and word 1 (``atdata[63:32]``) with the bytes at or above ``atbytes + 1`` set to zero. Word 1 is absent when ``atbytes`` is below 4.

The code of a beat is, in this order:

1. A header. ``0`` (one bit) when ``atbytes`` is 7 and ``atid`` equals the previous beat's ``atid`` in this segment. Otherwise ``1`` followed by ``atid`` (7 bits) and ``atbytes`` (3 bits), 11 bits in all.
2. Word 0. ``1`` followed by the index (W bits) when the word matches a valid history entry, otherwise ``0`` followed by the 32-bit word.
3. Word 1, if present, coded the same way.

Every field is written least significant bit first. When several entries match, the lowest index is coded.

A miss shifts the history by one place, inserts the word at entry 0 with its valid bit set, and drops the oldest entry. A hit leaves the history unchanged. Word 1 is matched against the history as word 0 left it, including a word 0 that has just been inserted. So a beat whose two words are equal and new codes word 1 as a hit on index 0.

A beat codes to 9 to 77 bits at depth 8 and 13 to 77 at depth 32.

Segments
~~~~~~~~

A lane's code stream is cut into segments. A segment starts at a frame boundary with an empty history (every valid bit clear) and with no previous ``atid``, so its first beat always has the 11-bit header. The first frame of a segment has the restart flag set. A host can therefore start decoding a lane at any frame with the restart flag.

A lane opens a new segment:

- when tclk leaves reset with capture enabled, and when capture is enabled,
- after a flush (FLUSH command, trigger, timed flush, capture stop),
- at re-arm and at COMMAND.RESTART,
- every RESTART_INTERVAL frames, counted from the segment's first frame (0 disables this). The segment is closed after the first beat whose code reaches bit (N - 1) x 104 of the segment, so that every such segment has exactly N frames, the last one ended as a flushed frame. RESTART_INTERVAL is read when a segment opens.

An event that opens a segment (flush, restart, re-arm, capture enable, trigger) takes effect before the beat accepted at the same edge. ``atbN_syncreq`` is high for one tclk cycle when the lane opens a segment, so the source can emit its own synchronization packet into the new segment. Events in one cycle open one segment, and opens in consecutive cycles keep ``atbN_syncreq`` high for two cycles. While capture is off, ``atbN_syncreq`` pulses are free. A segment that is opened without a flush first ends the previous segment's last frame as a flushed frame.

Frames
~~~~~~

The buffer holds 16-byte frames in the CoreSight formatter layout. Each frame carries one lane.

====== =====================================================================
byte   contents
====== =====================================================================
0      ID byte: ``(id << 1) | 1``
1      header byte: bit 7 restart flag, bits 6:0 offset of the first beat that starts in this frame, 127 when none does
2..14  13 code bytes, first code bit in bit 0 of byte 2
15     auxiliary byte
====== =====================================================================

In the formatter layout a byte at an even position holds data in bits 7:1 with bit 0 clear, and its bit 0 is carried in bit ``k`` of byte 15 for the byte at position ``2k``. Bit 0 of byte 15 belongs to the ID byte and is 0, which means the new ID applies from byte 1. So after removing the formatter layout a lane frame gives 14 bytes: the header byte and 13 code bytes (104 code bits). The header offset counts code bits from bit 0 of the first code byte, 0 to 103.

In a buffer row the frame's byte ``k`` is in row bits ``8k+7:8k``.

A code may run across a frame boundary into the lane's next frame.

**Flushed frames.** A flush completes the lane's partial frame. The code bits that follow the last beat are an end mark, a ``1`` followed by seven zero bits (an ``atid`` of 0, which no beat can carry), and then zero bits up to the end of the frame. When fewer than eight bits are left, the end mark is cut short there. When no bits are left, no end mark is written. Every flushed frame is still a full lane frame of 14 bytes under the lane's ID, so a demultiplexer that joins the lane's bytes keeps the frame alignment. A flushed frame whose lane has no code bits at all is not written.

A decoder therefore reads a lane as follows. It waits for a frame with the restart flag, empties its history, and decodes codes from the header offset. When a beat header is ``1`` with an ``atid`` of 0, or when the frame ends inside a code and the lane's next frame has the restart flag, the rest of the frame is padding.

**Trigger frame.** After a trigger the formatter writes one frame with ID 0x7D, a header byte of 0x00 and 13 code bytes of 0x00.

Bank stage and trace buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has 1,024 rows of 128 bits in four banks of ``fakeram_256x128``. Row ``r`` lies in bank ``r[1:0]`` at address ``r[9:2]``.

Frames that the lanes finish in one cycle get consecutive row numbers in lane order, lane 0 first, followed by a trigger frame if there is one. Consecutive rows always fall in different banks, so the buffer takes up to four lane frames a cycle (and a trigger frame in a cycle of its own) and no lane waits for another.

Each bank has a bank register that holds the row it will write. A drain read takes its bank when no write uses it. A read that has waited one cycle has priority in the next cycle, and the row held for its bank waits that cycle. Rows of later numbers may be written before it. The write pointer that the drain and the occupancy count follow is the first row not yet written, so the drain never reads a row that is missing.

Occupancy is the number of rows written and not yet read by the drain. At or above WATERMARK, every port drops ``atready``.

WATERMARK range
~~~~~~~~~~~~~~~

Rows that can still arrive after occupancy reaches WATERMARK come from what the lanes hold. ``atready`` drops one cycle after the stall is registered, and the credit count already covers every beat that a lane has accepted, so a lane holds at most its four queue entries and three frames that its pipeline can still complete, plus the row in its bank register: 8 rows a lane, 32 for four. A flush adds one frame per lane and a trigger one more, 5 in all. WATERMARK must therefore be at most 1,024 - 37 = 987. The reset value is 960, which leaves 27 rows of margin, and the testbench's watermark run checks that no row is lost at 987.

The register enforces the limit. A write of 988 or more is refused with PSLVERR and leaves WATERMARK as it was (interface note, section APB), so APPLY can only copy a value of 987 or less. The register and its tclk shadow are 10 bits wide, and the reset value is in range, so no path can bring a larger value to the lanes.

Trigger
~~~~~~~

``cti_trigger`` is registered at the port register together with the beats. The trigger edge is the edge that first registers ``cti_trigger`` high while ``cti_trigger_ack`` is low. Beats accepted at or before the trigger edge are kept. Beats accepted after it are dropped at the port register, before they reach the history.

The trigger travels through each lane's pipeline as a marker behind the lane's last kept beat. At the marker each lane flushes its partial frame, and the formatter then writes the trigger frame. Every beat accepted at or before the trigger edge is written by edge 8 after the trigger edge, and ``cti_trigger_ack`` rises at most 12 tclk cycles after the trigger edge. It falls on the cycle after ``cti_trigger`` is seen low.

With CONTROL.TRIGGER_ENABLE clear, or with capture not enabled or already stopped, a trigger is acknowledged within 12 cycles and does nothing else.

A trigger that finds fewer than five free rows is acknowledged at once and sets STATUS.TRIGGER_NO_ROOM. No flush or trigger frame is written, and the buffer stops.

After a trigger the buffer is stopped (STATUS.TRIGGERED). Beats are accepted and discarded until COMMAND.REARM, which clears TRIGGERED and opens a new segment on every lane. The drain goes on sending what the buffer holds.

Drain and packet slots
~~~~~~~~~~~~~~~~~~~~~~

The drain reads rows in order and writes each as two 64-bit words, bits 63:0 first, into one of four packet slots. Each slot is a ``fakeregfile_128x64`` of 1,024 bytes (64 rows). Slots are filled in the order 0, 1, 2, 3, 0 and so on, and pclk sends them in the same order, one IN data packet per slot.

A slot is handed over:

- when it holds 64 rows,
- short, with a multiple of 16 bytes, when the buffer is empty and a flush has been requested since the slot was started (FLUSH command, trigger, timed flush, or capture disabled).

FLUSH_INTERVAL, when not zero, requests a flush every FLUSH_INTERVAL x 1,024 tclk cycles. The lanes then flush their partial frames and the drain hands over a short slot once the rows written before the flush are in it.

Each slot has three levels and a length register:

===== ====== ========================================================================
level driver meaning
===== ====== ========================================================================
full  tclk   set when the slot is handed over; the length is held stable while set
busy  pclk   set from the first read of the slot until the slot is acknowledged or abandoned
done  pclk   set when the host has acknowledged the slot's packet, or pclk abandons it
===== ====== ========================================================================

The handshake has four phases: tclk sets ``full``, pclk sets ``busy`` and later ``done``, tclk sees ``done`` and clears ``full``, and pclk sees ``full`` low and clears ``done`` and ``busy``. tclk writes a slot only when its ``full`` is clear and the synchronized ``busy`` and ``done`` are both low. The length is in units of 16 bytes, 1 to 64.

Trace path rules settled in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bank stage gives the four lanes one shared ``frame_ready``. It is low only in the cycle in which a read that has waited takes its bank, so a bank register never holds two rows and a row waits at most one cycle.
- The trigger frame goes into a cycle with no lane frame, after every lane has reported ``trigger_done``. ``cti_trigger_ack`` rises when the trigger row enters its bank register, one or two edges before it is written.
- The drain issues a read at most every other cycle, one row for two slot words. The read data passes a 4:1 AND-OR with a registered select straight into one 128-bit register.
- Occupancy is registered from the write pointer less the read pointer. The watermark stall and the no-room flag (occupancy at or above 1,020) are registered from it.
- The lanes get one flush pulse for a FLUSH once every port has answered ``afvalid``, one for each FLUSH_INTERVAL expiry, and one when capture is disabled. None is sent while a trigger is being handled.
- The drain's own flush request follows the lane flush by 12 cycles, or the taking of the trigger row, or a trigger with no room. It stays pending through full slots until the buffer is empty. The slot in progress then goes out short, or the request is dropped when there is nothing to send.
- FLUSH_INTERVAL counts with a 1,024-cycle prescaler and a countdown that reloads at expiry. After reset, or when the interval changes from 0, the first flush comes one prescaler period late.
- A capture start drops unread rows, clears FRAMES, TRIGGERED and TRIGGER_NO_ROOM. FRAMES counts lane and trigger rows as they enter the bank registers. CAPTURING means capture is enabled and the buffer is not stopped.
- While tclk sees pclk in reset or the link's restart hold, the tclk side restarts. The protocol layer raises the hold at the end of a Hot Reset and when the link falls to SS.Disabled, Rx.Detect or SS.Inactive after it has reached U0, so every link loss restarts the tclk side as a Hot Reset does. It drops buffered rows and rows in flight, and the drain and packet writer start again at slot 0 with every ``full`` low. The lanes get a restart pulse as the restart begins, which closes their segments, and every port then accepts and drops beats as while capture is stopped. A second pulse as the restart ends opens the new segments, and only this one raises ``atbN_syncreq``. A restart lasts at least 16 tclk cycles, even after a shorter pclk reset, so every row of an old segment is written within the eight-edge bound while the buffer is still being emptied. The first frame of every lane that reaches the buffer after a restart is therefore its restart frame.
- The ``busy`` and ``done`` synchronizers are never cleared, and ``full`` with the slot pointer clears only while pclk is seen in reset, so a tclk reset never reorders or overwrites a slot that was handed over.
- A trigger with no room sets both TRIGGERED and TRIGGER_NO_ROOM and is acknowledged on the next cycle, as is a trigger that does nothing. A REARM during a trigger clears the flags and lets the sequence finish. Beats accepted after the trigger edge are dropped until the REARM reaches tclk, and kept from then on. A REARM or a capture start that reaches tclk in the cycle after the trigger edge wins over the trigger. TRIGGERED then stays clear and CAPTURING set, the trigger frame and ``cti_trigger_ack`` follow as for any trigger, and beats are kept as after any other REARM.

Command path
~~~~~~~~~~~~

OUT command packets of 8 to 256 bytes in whole 64-bit words sit in one ``fakeregfile_64x64`` (512 bytes) used as a circular buffer. Its write port is on pclk and its read port on tclk.

pclk writes a packet's words at its uncommitted write pointer while the data packet arrives, and commits them only after a good CRC-32. A packet is written only when the buffer has room for its whole length, so no write passes the read pointer. The committed pointer crosses to tclk as a Gray code that steps one word per pclk cycle up to each new commit point, so only one bit changes per pclk edge. The end of each committed packet is held in one of two end-pointer registers, written at the commit and read by tclk only once the Gray pointer has passed the packet's first word.

The command reader on tclk sends each packet on ``dap_*``, one word a beat, with ``dap_last`` on its final word, through two register slices that carry the stream to the west edge. Its read pointer crosses back to pclk as a Gray code, which gives pclk the free space.

USB link layer
--------------

The block is the MAC side of a 32-bit PIPE at 312.5 MHz, Gen 2 x1 only. The PHY serializes, keeps the receive elastic buffer, transmits and detects LFPS, and detects the receiver. The encoding below is the subset that the block implements. Field meanings follow the Universal Serial Bus 3.2 Specification, and the exact bit positions and symbol values used on this interface are given here.

Blocks
~~~~~~

Data travels in 132-bit blocks, a 4-bit sync header and 16 bytes. A block takes four valid cycles. In its first cycle ``pipe_tx_start_block`` is high and ``pipe_tx_sync_header`` gives the type: 4'b0011 for a data block and 4'b1100 for a control block. Byte 0 of a block is in bits 7:0 of its first cycle.

Eight blocks are 1,056 bits, which is 33 cycles of 32 bits, so ``pipe_tx_data_valid`` is low for one cycle in every 33. The cycle with ``pipe_tx_data_valid`` low carries nothing and is not counted in a block. The receive side uses the same signals on ``pipe_rx_*``.

Scrambling
~~~~~~~~~~

Data blocks are scrambled. Control blocks and sync headers are not, and they do not advance the scrambler. The scrambler is a 23-bit LFSR ``s`` with the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. It is loaded with 0x1DBFBC at the first data block after each SDS ordered set. For each data bit, least significant bit of each byte first and bytes in order, the scrambled bit is the data bit XOR ``s[22]``, and then ``s`` becomes ``{s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}``. The receiver descrambles with its own copy in the same way.

Ordered sets
~~~~~~~~~~~~

Ordered sets fill one control block.

======= ================================================================================
set     bytes 0 to 15
======= ================================================================================
TS1     0x1E, link functionality, then 14 bytes of 0x4A
TS2     0x2D, link functionality, then 14 bytes of 0x45
SDS     16 bytes of 0xE1; the next block is a data block and the scrambler restarts
SKP     12 bytes of 0xCC, 0x33, then three bytes of 0x00
======= ================================================================================

Link functionality bit 0 is the hot reset request, and the other bits are 0.

In U0 and Recovery.Idle the transmitter sends a SKP ordered set after every 40 data blocks, later when a packet is in progress (see Packet framing). The receiver drops SKP ordered sets wherever they appear. Other control blocks in U0 are handled as the LTSSM section and its rules settled in the design give.

Packet framing
~~~~~~~~~~~~~~

The framing is that of the Universal Serial Bus 3.2 Specification, physical layer section Symbol Encoding (its table of special symbols) and link layer sections Packets and Packet Framing, Link Commands, Logical Idle and Link Error Rules/Recovery. In U0 the data blocks carry packets, link commands and Idle Symbols, one symbol to a byte. Every symbol of a data block is scrambled, framing symbols and Idle Symbols included, and none of them is sent in a control block.

======= ===== =====================================================================
symbol  value meaning
======= ===== =====================================================================
SHP     0x9A  start of a header packet
DPHP    0x95  start of a non-deferred DPH
SDP     0x96  start of a DPP
END     0x65  normal end of a DPP
EDB     0x69  end of a nullified DPP
SLC     0x4B  start of a link command (value open, see the open points below)
EPF     0x36  last symbol of every framing ordered set (value open, as SLC)
IS      0x5A  Idle Symbol, in every symbol that carries no packet or link command
======= ===== =====================================================================

Each framing ordered set is four symbols. The word column gives the set as a 32-bit word when it starts on a word boundary, symbol 0 in bits 7:0.

========= ==================== ============ ===========================================================
set       symbols 0 to 3       as a word    marks
========= ==================== ============ ===========================================================
HPSTART   SHP SHP SHP EPF      0x369A9A9A   start of every header packet except a non-deferred DPH
DPHSTART  DPHP DPHP DPHP EPF   0x36959595   start of a non-deferred DPH
DPPSTART  SDP SDP SDP EPF      0x36969696   start of a DPP
DPPEND    END END END EPF      0x36656565   normal end of a DPP
DPPABORT  EDB EDB EDB EPF      0x36696969   end of a nullified or partially nullified DPP
LCSTART   SLC SLC SLC EPF      0x364B4B4B   start of a link command
========= ==================== ============ ===========================================================

Multi-byte fields are sent least significant byte first (Byte Ordering).

================= ============================================================================================ ===========
unit              symbols in order                                                                             length
================= ============================================================================================ ===========
header packet     HPSTART, 12 header bytes, CRC-16 (2 bytes), link control word (2 bytes)                      20
non-deferred DPH  DPHSTART, 12 header bytes, CRC-16, link control word, length field replica, the same again   24
DPP               DPPSTART, 0 to 1,024 data bytes, CRC-32 (4 bytes), DPPEND                                    data + 12
nullified DPP     DPPABORT                                                                                     4
link command      LCSTART, link command word (2 bytes), the same word again                                    8
================= ============================================================================================ ===========

Every DPH that the block sends is non-deferred and starts with DPHSTART. Each length field replica is a copy of the DPH's data length field (DW1 bits 31:16), bits 7:0 first, so bytes 20 to 23 of the DPH repeat its bytes 10 and 11 twice. The replicas let a receiver find the end of the DPP when the DPH itself is bad (Header Packet Structure). A deferred DPH, which a hub can forward in place of a data packet, starts with HPSTART, has no replicas and no DPP, and is buffered and credited as a TP (Header Packet Framing, Deferred DPH).

The DPP follows its DPH with no symbol between them (Data Payload Structure and Spacing between DPH and DPP). Its data length comes from the DPH, and its CRC-32 is sent least significant byte first. A zero-length DPP is DPPSTART, a CRC-32 of 0x00000000 and DPPEND. A nullified DPP is DPPABORT in place of the whole DPP. A partially nullified DPP keeps its full length, may carry Idle Symbols in its data, has an invalid CRC-32 and ends with DPPABORT (Data Packet Payload). The block sends neither kind.

Placement
^^^^^^^^^

The standard lets a packet or link command start at any symbol of a data block, 0 to 15, and run on into the following data blocks (Gen 2 Packet Placement, Link Command Placement). Idle Symbols fill every symbol between them, in runs of any length, none included, so packets and link commands may follow one another directly (Logical Idle). Nothing comes between a DPH and its DPP, no link command is placed inside a packet, and no SKP ordered set is placed inside a packet (Clock Compensation). A DPP has no padding: its DPPEND follows the last CRC-32 byte wherever that falls.

The block's data path is 32-bit words, four to a data block, and the block starts every packet and link command on a word boundary, symbol 0, 4, 8 or 12. The standard allows this but does not ask for it, so a host may start a packet at any symbol and the receiver must realign. On transmit:

- Header packets, DPHs and link commands are whole words, and a DPP starts in the word after its DPH.
- A DPP whose length is not a multiple of 4 ends inside a word, and the block fills the rest of that word with 4 - (length mod 4) Idle Symbols. Every other word that carries nothing is four Idle Symbols, 0x5A5A5A5A.
- The SKP count of 40 data blocks runs on through packets, and each time it expires one more SKP ordered set is owed. While one is owed, the block starts no further packet or link command, lets the one in progress finish, fills the rest of that data block with Idle Symbols and then sends every owed SKP ordered set back to back. A data packet runs from its DPH to its DPPEND, so a SKP ordered set never separates the two. A 1,024-byte DP spans at most 68 data blocks, so at most two are owed after it, and the average stays one SKP ordered set in 41 blocks.
- The block sends a DPH only once its data is ready (``dpp_tx_valid``), so it never nullifies a DPP. A DPP cut off by entry to Recovery is left without an end, which the standard allows, and is sent again with its DPH after Recovery.

The receiver accepts every placement that the standard allows a host: a packet or link command starting at any symbol, Idle runs of any length including none, units that cross into the next data block, DPPs of 0 to 1,024 bytes ending at any symbol, nullified and partially nullified DPPs, and link commands back to back. It searches for a start at every symbol and realigns each packet and link command so that its first symbol is in bits 7:0 of a link layer word. SKP ordered sets between data blocks and the cycles with ``pipe_rx_data_valid`` low are dropped, and a unit or a framing ordered set that crosses a block boundary continues in the next data block, so the receiver keeps the last three symbols of a data block across them.

The receiver writes each data word whole into a buffer of 16 symbols and reads the next eight from any symbol. Between units it waits until it holds eight symbols and then looks at the windows that start at the first four. It takes a unit's framing ordered set together with the symbols before it, or drops four symbols when no window qualifies. Inside a unit it takes a word a cycle, and at the end of a DPP it takes the last CRC-32 bytes and DPPEND together when DPPEND is already in the buffer. So it takes at least four symbols in every cycle in which it holds eight, and never holds more than twelve before a word is written.

Receive rules
^^^^^^^^^^^^^

- A framing ordered set, LCSTART included, is taken when at least three of its four symbols hold their expected values (Packet Framing Error, Link Command Errors), and a unit with two wrong symbols in its framing is not seen. The earliest window that qualifies is taken unless the window at symbol k + 1 also qualifies with its first symbol right and the window at k has its first symbol wrong, or has only its fourth symbol wrong while that of k + 1 is EPF. The unit then starts at k + 1, and the search therefore looks at eight symbols, across two words. No header packet or link command begins with EPF, so a set with one wrong symbol in any position, EPF included, is taken at its own first symbol whenever the symbol before it is not its own framing symbol (5A 95 95 36 36 is a DPHSTART at the first 95). A whole set after an Idle Symbol hit into its framing symbol (95 95 95 95 36) is taken at its own position too.
- In Idle, a symbol that is neither IS nor the first symbol of a framing ordered set taken as above is skipped, and the search goes on at the next symbol. The standard calls this an Idle Symbol error, and it starts no Recovery.
- Inside a packet or a link command the receiver counts symbols and looks for no framing, so data bytes may take any value. The search resumes at the symbol after the unit's last symbol, which may be in the same word.
- A DPPSTART, DPPEND or DPPABORT found by the search in Idle belongs to a DP whose DPH was not seen. It is a packet framing error and starts Recovery, and nothing more is taken before Recovery, so the payload of that DPP is never parsed as packets.
- A link command is valid when both of its words are equal, are defined in the link command table and pass their CRC-5, or when one word is defined and passes its CRC-5 while the other is undefined or fails its CRC-5 (Link Command Errors). Any other link command is ignored.
- A header packet with a bad CRC-5 or CRC-16 is answered with LBAD, and the receiver ignores headers until LRTY. When header packets fail three times in a row, the third failure sends no LBAD and starts Recovery (Receiving Header Packets, Header Packet Error). Only headers checked outside the ignore window count here, which are the one that gave the LBAD and the first header after each LRTY, and a header received properly clears the count.
- In the ignore window a DPH gives no LGOOD, LBAD or buffer, but it is still checked to delimit its DPP as in the table below, and the DPPSTART and DPPEND rules apply to that DPP. Link commands are taken throughout the window.

A DPH is handled as follows (Receiving Data Packet Header in Gen 2 Operation).

================================================================ =====================================================================================================
DPH                                                              action
================================================================ =====================================================================================================
received properly (CRC-5, CRC-16, sequence number, free buffer)  LGOOD_n. The replicas are ignored, and the DPH's data length delimits the DPP
bad CRC-5 or CRC-16, replicas equal and 0 to 1,024               LBAD. The DPP that follows is delimited by the replica length and dropped, and every packet is ignored until LRTY or Recovery
bad CRC-5 or CRC-16, replicas different                          Recovery
bad CRC-5 or CRC-16, replicas equal and above 1,024              Recovery (a case that the standard does not cover)
good CRCs, sequence number not the expected one                  Recovery
good CRCs, no free Type 2 buffer                                 Recovery
good CRCs, data length above 1,024                               Recovery, and its DPP is dropped (the block's choice)
================================================================ =====================================================================================================

The four symbols after a DPH must be DPPSTART or DPPABORT (Receiving Data Packet Payload). DPPABORT there is a nullified DPP, which is complete and hands nothing up. After DPPSTART come the data and the CRC-32, length + 4 symbols, and then DPPEND or DPPABORT. DPPEND ends the DPP, which is good if its CRC-32 checks. DPPABORT ends it as a partially nullified DPP, which is dropped. If neither DPPSTART nor DPPABORT follows the DPH, or neither DPPEND nor DPPABORT comes where the DPP should end, the DPP is dropped and the link enters Recovery (Packet Framing Error).

Framing errors
^^^^^^^^^^^^^^

The standard's Link Error Count counts only the moves from U0 to Recovery for an error. Single framing symbol errors, Idle Symbol errors, CRC errors and replica errors go to an optional Soft Error Count, which the block does not implement (Link Error Statistics). The block counts every entry to Recovery in LINK_ERRORS bits 31:16.

=============================================================== ============================================================= ========
case                                                            action                                                        Recovery
=============================================================== ============================================================= ========
one symbol of a framing ordered set wrong                       unit taken                                                    no
symbol in Idle that starts no framing ordered set               skipped                                                       no
link command seen but not valid                                 ignored                                                       no
header packet or DPH with a bad CRC-5 or CRC-16                 LBAD, then as above                                           no
third header packet in a row that fails                         no LBAD                                                       yes
header packet or DPH with an unexpected sequence number         dropped                                                       yes
DPH with a bad CRC and different or out-of-range replicas       dropped with its DPP                                          yes
DPH followed by neither DPPSTART nor DPPABORT                   DPP dropped                                                   yes
DPPSTART, DPPEND or DPPABORT found in Idle                      nothing taken until Recovery                                  yes
good DPH with a data length above 1,024                         DPP dropped                                                   yes
DPP without DPPEND or DPPABORT where it should end              DPP dropped, ``dpp_rx_good`` low                              yes
DPPABORT after a DPH or at the end of a DPP                     DPP dropped, ``dpp_rx_good`` low                              no
DPP with a bad CRC-32                                           DPP dropped, ``dpp_rx_good`` low                              no
=============================================================== ============================================================= ========

A unit whose framing has two or more wrong symbols is lost without an error of its own. A lost header packet shows as a sequence number error at the receiver or as a PENDING_HP time-out at its sender (Packet Framing Error), and a lost link command shows through the header flow control rules.

Open points
^^^^^^^^^^^

The following were not found in a copy of the standard that can be cited, and must be checked against it before the RTL is signed off.

- The Gen 2 values of SLC and EPF. A copy of the USB 3.1 table of special symbols gives SLC as 0x5A, which USB 3.2 gives to the Idle Symbol (Logical Idle), so that entry changed between the two. No copy gave EPF. 0x4B and 0x36 are the values used by public Gen 2 implementations and stand here as working values.
- Whether EPF is scrambled. Every other framing symbol is scrambled and sent only in data blocks, and the block treats EPF the same way.
- The tables of valid packet framing symbol orders (Packet Framing Error) and of valid link command symbol orders (Link Command Errors). The three-of-four rule above is the rule of those sections' text.
- The figure of the non-deferred DPH. Each replica is taken as a plain copy of the 16-bit data length field, bits 15:11 included, with no check of its own beyond the range 0 to 1,024 that Receiving Data Packet Header in Gen 2 Operation gives.
- The table of the Logical Idle definition and the summary table of error types and recovery.
- The Gen 2 SDS ordered set. The Ordered sets table gives 16 bytes of 0xE1, and a public Gen 2 implementation sends four bytes of 0xE1 and twelve of 0x55.
- Whether a SKP ordered set can reach the block lengthened or shortened by the PHY's elastic buffer, in steps of four SKP symbols. If it can, the receiver takes every block start from ``pipe_rx_start_block`` and never from a count of four cycles.

CRCs
~~~~

The polynomials and seeds follow the USB 3.2 specification. Bit order on this interface is as follows.

- CRC-16 of a header packet covers the 12 header bytes. ``c`` starts at 0xFFFF. For each bit ``d``, least significant bit of each byte first, ``f = c[0] ^ d``, ``c = c >> 1``, and if ``f`` then ``c = c ^ 0xD008`` (0x100B reflected). The field sent is ``~c``, bits 7:0 in the first byte, so the highest-order coefficient of the remainder is in bit 0. The header bytes 80 00 00 00 01 01 00 00 00 00 00 00 give the field 0x9167.
- CRC-5 of a link control word or link command word covers its bits 10:0, bit 0 first, as the USB 2.0 token CRC-5. ``c`` starts at 0x1F. For each bit ``d``, ``f = c[0] ^ d``, ``c = c >> 1``, and if ``f`` then ``c = c ^ 0x14`` (0x05 reflected). Bits 15:11 of the word are ``~c``, so the highest-order coefficient of the remainder is in bit 11. LGOOD_15 is 0x180F and LBAD is 0x8980.
- CRC-32 of a DPP covers its data bytes. It is the reflected CRC-32 with polynomial 0x04C11DB7 as used by Ethernet: start at 0xFFFFFFFF, process bytes least significant bit first with the reflected polynomial 0xEDB88320, and invert at the end. It is sent least significant byte first.

A link control word is sent bits 7:0 first.

Link control word of a header packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ============================
bits  field
===== ============================
3:0   header sequence number
8:4   0
9     delayed
10    deferred (always 0 from the block)
15:11 CRC-5
===== ============================

Link commands
~~~~~~~~~~~~~

======== ============== ===================================================
command  word bits 10:0 use
======== ============== ===================================================
LGOOD_n  0x000 + n      header ``n`` (0 to 15) received good
LCRD1_x  0x080 + x      Type 1 receive buffer ``x`` freed, x = 0 to 3 for A to D
LCRD2_x  0x084 + x      Type 2 receive buffer ``x`` freed, x = 0 to 3 for A to D
LRTY     0x100          the headers that follow are a retry
LBAD     0x180          a header was received bad
LGO_U1   0x201          request U1
LGO_U2   0x202          request U2
LGO_U3   0x203          request U3
LAU      0x280          request accepted
LXU      0x300          request refused
LPMA     0x380          acceptance seen
LUP      0x400          device present, sent in U0 when nothing else was sent for 10 us
======== ============== ===================================================

A link command is taken or ignored under the receive rules of Packet framing.

Every command carries the bit values of the USB 3.2 link command bit definitions: class in bits 10:9, type in bits 8:7 and subtype in bits 3:0, with bit 2 of an LCRD selecting Type 2 at Gen 2x1.

Header flow control
~~~~~~~~~~~~~~~~~~~

Header packets fall into two traffic classes, each with its own receive buffers, credits and credit letters. The class follows from the packet type, since the block has no periodic endpoint.

====== =================================================== ===================================
class  sent by the block                                   received by the block
====== =================================================== ===================================
Type 1 LMPs and TPs                                        LMPs, TPs and ITPs
Type 2 DPHs (endpoint 0 and bulk IN), with their DPPs      DPHs (endpoint 0 and bulk OUT)
====== =================================================== ===================================

Both classes share one series of header sequence numbers, which counts modulo 16, and one PENDING_HP timer.

The transmitter gives every header packet the next sequence number and keeps it in an eight-entry retry buffer until its LGOOD arrives, so that four headers of each class can be outstanding. It sends a header of a class only while it holds a credit of that class. Credits arrive as LCRD1_A to LCRD1_D and LCRD2_A to LCRD2_D, each class in its own order A, B, C, D, and each header sent for the first time since the last entry to U0 uses the next credit of its class. An LCRD out of order within its class, an LGOOD_n other than the one for the oldest header outstanding, or a header not acknowledged within 10 us (PENDING_HP timer) starts Recovery. So LGOOD_n acknowledges exactly one header, and a lost LGOOD ends in Recovery even when a later one arrives, as the USB 3.2 specification asks in Link Error Rules/Recovery, subsection ACK Tx Header Sequence Number Error. Only the partner's advertisement may acknowledge several headers at once.

The header arbiter of the protocol layer holds one header in its output register, and the link takes it into the retry buffer once every earlier header has been sent and its class holds a credit. A credit is counted off when its header is first sent. The link shows a class open to the arbiter only while that class holds a credit that no header in the retry buffer has claimed, and in the cycle a header is taken, its own credit is already left out. The arbiter loads a request only if its class is open, so the header in its register always has a credit waiting for it and a request of a closed class is passed over. A partner that withholds the credits of one class therefore stalls only the headers of that class, and headers of the other class pass the waiting ones. Within a class, headers are sent in the order the arbiter granted them.

Headers already numbered are always sent in number order, so after Recovery a resent header waits for its own class. A header gets its sequence number when it is taken into the retry buffer, which is when it is first sent, as the USB 3.2 specification numbers headers.

The header in the arbiter's register was loaded on a credit that the link showed open, and Recovery discards that credit with all the others. When the link leaves U0, it moves a header still in the arbiter's register into a parking register of one header, without a sequence number. Its class stays closed to the arbiter until it is taken, and the other class is loaded and sent as usual. After Recovery the parked header is taken and numbered on the first credit of its class, once every resent header has gone out, and it goes before any header of the other class waiting at that moment. So no later header of its class passes it, and it never waits while its class holds a credit and the retry buffer has nothing left to send. Hot Reset and a link clear empty the parking register with the retry buffer.

Each class has a CREDIT_HP timer. It runs in U0 while the partner's credits of its class are fewer than four after a header of the class was sent, or while the partner's advertisement of that class is awaited. It restarts with every header of the class sent and every credit of the class received, and it stops when four credits are held. Its expiry starts Recovery.

On LBAD the transmitter sends LRTY and then resends every header in the retry buffer that has not been acknowledged, oldest first, each with its data packet payload if it is a DPH. A resent DPH has its DPP resent as well, read again from its packet slot. A header resent after LRTY uses no new credit, since the partner did not take a buffer for it.

The receiver checks each header's CRC-16 and CRC-5 and its sequence number. A good header with the expected number goes into one of the eight receive buffers, four for each class, and is answered by LGOOD_n. When the protocol layer has finished with a header, its buffer is freed and LCRD1_x or LCRD2_x is sent for the class of that header, x in order A to D within the class. Type 1 buffers are read and freed in arrival order. A DPH goes to the protocol layer as it arrives and its DPP follows at line rate, so a Type 2 buffer keeps no copy and only counts as used. A bulk OUT DPH keeps its buffer until the answer to it has gone to the header arbiter, so the host gets no LCRD2 for a DP that the block could not yet answer, and every other DPH frees its buffer on arrival. A header with a bad CRC is answered by LBAD, and the receiver ignores headers until it sees LRTY. Packet framing gives the rules for a bad DPH and for three failures in a row. A good header with an unexpected number starts Recovery. A DPP whose DPH was dropped is dropped too.

On every entry to U0, both sides advertise. The block sends LGOOD_n for the last header it received good (15 after Rx.Detect or Hot Reset), then LCRD1_x for each free Type 1 buffer and LCRD2_x for each free Type 2 buffer, and then resends from its retry buffer every header that the host's LGOOD did not cover. After Polling or Hot Reset every buffer is free, so the advertisement is LCRD1_A to LCRD1_D and LCRD2_A to LCRD2_D. Credits held before Recovery are discarded and come again from the host's advertisement.

The advertisements are checked as the USB 3.2 specification asks in Link Error Rules/Recovery, subsections Header Sequence Number Advertisement Error and SuperSpeedPlus Type 1/Type 2 Rx Buffer Credit Advertisement Error. Each of the following starts Recovery:

- a header that arrives before the block has sent its LGOOD advertisement,
- a Type 1 header before the block's first LCRD1 since the entry to U0, and a Type 2 header (a DPH) before its first LCRD2,
- an LCRD1, LCRD2 or LGO_Ux that arrives before the partner's LGOOD advertisement,
- an LGO_Ux that arrives before the partner's first LCRD1 and first LCRD2.

An LGO_Ux that starts Recovery is not answered.

LTSSM
~~~~~

Times count LINK_TICK pclk cycles a tick, 1,001.6 ns at reset. The testbench shortens the tick.

============= ===================================================================================================== =========================
state         behaviour                                                                                             exits
============= ===================================================================================================== =========================
SS.Disabled   P3, electrical idle                                                                                   CONTROL.LINK_ENABLE set: Rx.Detect
Rx.Detect     P2; every 12 ms assert ``pipe_tx_detect_rx`` until ``pipe_phy_status``                                receiver seen (rx_status 3'b011): Polling; 8 failed tries: SS.Disabled
Polling       substates below, in P0                                                                                U0, or a substate time-out: Rx.Detect
U0            data blocks with Idle Symbols, packets and link commands, SKP                                         errors or TS1: Recovery; LGO_U3 accepted: U3
U3            P3, electrical idle                                                                                   LFPS from the host: Recovery
Recovery      substates below                                                                                       U0, Hot Reset, or a substate time-out: SS.Inactive
Hot Reset     send TS2 with hot reset set until 8 are received with it clear                                        U0, and the protocol layer resets; a time-out: SS.Inactive
SS.Inactive   P0, electrical idle for 12 ms                                                                         Rx.Detect
============= ===================================================================================================== =========================

CONTROL.LINK_ENABLE clear sends the link to SS.Disabled from any state.

Polling substates, each with its own time-out:

- LFPS (360 ms): send an LFPS burst (``pipe_tx_elec_idle`` low with ``pipe_tx_detect_rx`` high) of 1 tick every 10 ticks. A burst is received as ``pipe_rx_elec_idle`` low while ``pipe_rx_valid`` is low. Leave after 16 bursts sent, 2 received and 4 sent after the first received.
- Active (12 ms): send TS1. Leave after 8 consecutive TS1 or TS2 received.
- Configuration (12 ms): send TS2. Leave after 8 consecutive TS2 received and 16 sent after the first was received.
- Idle (2 ms): send SDS, then idle data blocks. Leave for U0 after SDS and one whole idle data block received and two idle data blocks sent. An idle data block is 16 Idle Symbols (0x5A before scrambling), and the first data block after SDS is scrambled from the seed. The received block is checked after descrambling. The standard's exit rule, eight Idle Symbols received and 16 sent after the first received, is met whenever this one is, and a host's first 16 symbols after its SDS are always Idle Symbols.

Recovery substates are Active (TS1, 12 ms), Configuration (TS2, 6 ms) and Idle (SDS, 2 ms), with the same rules. A TS2 received with hot reset set goes to Hot Reset.

The partner may reach U0 first and send its advertisement while the block is still in Polling.Idle, Recovery.Idle or the idle exit of Hot Reset, which the standard allows. The framing receiver therefore runs on every data block from the first one after the partner's SDS, and handles the link commands and header packets it finds there as in U0. An error that would start Recovery in U0 is held and starts Recovery on entry to U0.

In U0 an LGO_U1 or LGO_U2 is answered by LXU. An LGO_U3 is answered by LAU. After LPMA the link enters U3. The host wakes it with an LFPS of at least 1 tick, and the block answers with a burst of 1 tick and goes to Recovery.

Errors that start Recovery: a PENDING_HP or CREDIT_HP time-out, a credit or sequence error, an LGOOD_n other than the one expected, an advertisement error (see Header flow control), a TS1 in U0, the framing errors marked for Recovery in Packet framing, or the loss of block lock (``pipe_rx_valid`` low) in U0.

Link layer rules settled in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The USB rules leave some choices open. The block makes them as follows, and the host model follows the same rules.

- The cycle with ``pipe_tx_data_valid`` low follows every eighth block. The receiver accepts it anywhere.
- The SKP count runs in every state that sends data blocks and restarts at SDS.
- Rx.Detect tries once the P2 ``pipe_phy_status`` has been seen, then 12 ms after the start of each try. After 8 failures SS.Disabled holds until LINK_ENABLE is cleared and set again.
- ``pipe_power_down`` changes only after the ``pipe_phy_status`` of the change before it, so every answer is paired with its own change. A pclk reset that finds ``pipe_power_down`` out of P3 moves it to P3 at once, and the PHY may answer that change during the reset or after it. The state timer restarts at each change, and an answer still missing when it reaches 12 ms (360 ms in Polling.LFPS) is no longer waited for. The handshake has no defined state at power-up, so the first try can wait 12 ms unless the PHY asserts ``pipe_phy_status`` during its own reset.
- A received LFPS is ``pipe_rx_elec_idle`` falling while ``pipe_rx_valid`` is low. U3 wake is armed only after electrical idle has been seen in P3, and the one-tick answer starts on a tick.
- Training counts of eight consecutive ordered sets stay counted once reached. A partner's SDS and idle block are remembered from the Active substate onwards.
- Hot Reset ends with SDS, idle blocks and the Idle exit rule. Its active part has 12 ms and its exit 2 ms, as Hot Reset.Active and Hot Reset.Exit in the standard.
- The header flow control is cleared while the link is in Hot Reset.Active, as in Rx.Detect. The Tx and Rx header sequence numbers start again at 0, and the retry buffer and the receive buffers are emptied, so no header sent or received before the Hot Reset is sent, resent or handed up after it. U0 after a Hot Reset therefore starts as U0 after Polling, with LGOOD_15 and four credits of each class. The USB 3.2 specification asks for this in Header Packet Flow Control, subsection Initialization, for a port that enters U0 from Polling or Hot Reset.
- TS2, SDS and unknown control blocks in U0 are dropped as SKP ordered sets are, and count in no error. A unit that one of them interrupts continues in the next data block.
- LCRD1 and LCRD2 letters restart at A at every U0 entry. The first LCRD of each class after an entry to U0 may carry any letter, and the order of that class is checked from it onwards.
- A header sent since the last entry to U0 keeps its credit through LRTY and its resend, and every resent header has the delayed bit set.
- The PENDING_HP timer expires between 10 and 11 ticks, and each CREDIT_HP timer between 5 and 6 ticks. LUP is sent after 10 ticks with nothing sent.
- Link commands have priority in the order LGOOD, LBAD, LCRD1, LCRD2, LRTY, LXU, LAU, then headers, then LUP.
- On receive, the DPP reaches the protocol layer realigned to words, data byte 0 in bits 7:0 of the first word. The words run on through the four CRC-32 bytes, so the last one or two words hold CRC bytes after the DPH length, and the last word is padded with zero bytes. A DPP that is nullified, ends with DPPABORT or is cut short by Recovery ends with ``dpp_rx_good`` low. A nullified DPP is ``dpp_rx_end`` alone, with no ``dpp_rx_valid`` word before it.
- A good header that finds no free receive buffer of its class starts Recovery.
- The status counters wrap. LINK_ERRORS counts from the pclk reset and a Hot Reset leaves it as it is. It is a status of the block for the debug software, not a USB state, and a host often answers the errors it counts with a Hot Reset, which would otherwise hide them.
- The block runs only at Gen 2x1, so it is a SuperSpeedPlus port and keeps the two traffic classes of the USB 3.2 specification (sections Link Commands, Header Packet Flow Control and its subsections Initialization, SuperSpeedPlus Type 1/Type 2 Rx Buffer Credit and Timeouts, and Link Control Word). Type 1 holds periodic DPs, TPs, ITPs and LMPs, and Type 2 holds asynchronous DPs. Each class has four buffers and four credits at Gen 2x1, and header sequence numbers count modulo 16.
- The standard asks for Tx header buffers for four unacknowledged headers of each class and Rx buffers for four packets of each class, so the retry buffer and the receive buffers have eight entries each.

Because PENDING_HP is 10 ticks, a tick must be longer than a tenth of the longest DPP, 270 cycles at 1,024 bytes. The reset value of LINK_TICK is 313 cycles (1,001.6 ns), the smallest count whose ten ticks reach the 10 us of PENDING_HP, since 312 cycles would let it expire after 9,984 ns. With it the timers run as follows.

=========== ================ ================== ================
timer       ticks            time at reset (us) bound (us)
=========== ================ ================== ================
PENDING_HP  10 to 11         10.016 to 11.018   10
CREDIT_HP   5 to 6           5.008 to 6.010     5 (open)
LUP         9 to 10 idle     9.014 to 10.016    10 (tU0LTimeout)
=========== ================ ================== ================

A testbench that shortens the tick keeps it at 100 or more while trace flows.

The bounds come from the USB 3.2 specification. PENDING_HP_TIMER is 10 us in the table Transmitter Timers Summary of the Link Layer section, subsection Transmitter Timers. Its notes count the delays of long active cables and re-timers in that value, so a shorter timer would start Recovery against a host that meets the standard. The CREDIT_HP_TIMER value of the same table could not be read, so CREDIT_HP keeps its 5 us and is open. The same notes ask a SuperSpeedPlus port to return LGOOD_n or LBAD within 1.5 us of a header. The block sends LGOOD first of all link commands, so by count it waits at most for a DPP of 1,024 bytes (270 cycles, 864 ns) and one SKP ordered set. No run measures it.

LUP may leave up to 16 ns after the nominal 10 us of tU0LTimeout (section U0 Requirements). PENDING_HP and LUP share the tick, and a tick short enough for LUP (312 cycles) would let PENDING_HP expire before its 10 us. We keep the tick for PENDING_HP, whose early expiry starts Recovery, because the host checks LUP only against its 1 ms tU0RecoveryTimeout.

The LTSSM time-outs follow the table LTSSM State Transition Timeouts of the LTSSM section for a Gen 2 x1 upstream port.

============================= ========= ==========================
time-out                      USB 3.2   block
============================= ========= ==========================
tRxDetectQuietTimeoutUFP      12 ms     12 ms between tries
tPollingLFPSTimeout           360 ms    360 ms
tPollingActiveTimeout         12 ms     12 ms
tPollingConfigurationTimeout  12 ms     12 ms
tPollingIdleTimeout           2 ms      2 ms
tRecoveryActiveTimeout        12 ms     12 ms
tRecoveryConfigurationTimeout 6 ms      6 ms
tRecoveryIdleTimeout          2 ms      2 ms
tHotResetActiveTimeout        12 ms     12 ms
tHotResetExitTimeout          2 ms      2 ms
teSSInactiveQuietTimeout      12 ms     12 ms in SS.Inactive
tU0LTimeout                   10 us     LUP, as above
tU0RecoveryTimeout            1 ms      none (open)
============================= ========= ==========================

At the reset tick of 1,001.6 ns each time-out ends at most 0.2% after the table's value and never before it. The block does not run tU0RecoveryTimeout, which starts Recovery after 1 ms without a link command from the host. A host that meets the standard sends LDN every 10 us, but the testbench's host sends none, so the rule is open until the host model sends LDN. The timers of U1, U2 and of a wake that the block starts do not apply, because the block refuses U1 and U2 and never leaves U3 by itself.

USB protocol layer
------------------

The protocol layer serves endpoint 0, bulk IN endpoint 1 and bulk OUT endpoint 1. It handles every header packet that the link layer passes up: link management packets, transaction packets, DPHs and isochronous timestamp packets (which it drops).

Header packets
~~~~~~~~~~~~~~

A header is three 32-bit words, DW0 in bytes 0 to 3, least significant byte first.

==== ====== ===============================================================================
word bits   field
==== ====== ===============================================================================
DW0  4:0    type: 0x00 LMP, 0x04 TP, 0x08 DPH, 0x0C ITP
DW0  24:5   route string (0); for an LMP, bits 8:5 are the LMP subtype
DW0  31:25  device address
DW1  3:0    TP subtype: 1 ACK, 2 NRDY, 3 ERDY, 4 STATUS, 5 STALL
DW1  6      TP retry (Rty)
DW1  7      direction: 1 for IN (device to host)
DW1  11:8   endpoint number
DW1  20:16  TP NumP
DW1  25:21  TP sequence number
DW1  4:0    DPH sequence number
DW1  6      DPH end of burst (EOB)
DW1  15     DPH setup
DW1  31:16  DPH data length in bytes
DW2  31:0   0
==== ====== ===============================================================================

The block sends headers with its current device address and accepts headers whose address equals it (0 until SET_ADDRESS completes).

Link management packets
~~~~~~~~~~~~~~~~~~~~~~~

On its first entry to U0 after Rx.Detect the block sends a Port Capability LMP (subtype 4) with DW1 = 0x00000101 and DW2 = 0. It answers a Port Configuration LMP (subtype 5) with a Port Configuration Response LMP (subtype 6) with DW1 = 0x00000001, which accepts. A Port Configuration LMP that arrives while the response to an earlier one waits gets no response of its own. It drops every other LMP.

Endpoint 0
~~~~~~~~~~

A control transfer has a setup stage, an optional data stage and a status stage.

- Setup: the host sends a DPH with the setup bit, sequence number 0 and 8 bytes. The block answers with ACK (sequence number 1, NumP 1).
- Data IN: the host sends ACK (direction IN, sequence number 0, NumP 1). The block sends one DP of ``min(wLength, size)`` bytes with EOB set. The host answers with ACK (sequence number 1).
- Data OUT (SET_SEL, 6 bytes): the host sends a DP with sequence number 0, and the block answers with ACK (sequence number 1, NumP 1).
- Status: the host sends a STATUS TP, and the block answers with ACK (sequence number 0, NumP 0).

A request that is not served gets its setup ACK and then a STALL TP on endpoint 0 in place of its data or status stage.

======================= ================================================================================
request                 action
======================= ================================================================================
GET_DESCRIPTOR device   the 18-byte device descriptor
GET_DESCRIPTOR config   the 44-byte configuration set
GET_DESCRIPTOR BOS      the 42-byte BOS set
SET_ADDRESS             the new address applies after the status stage
SET_CONFIGURATION 0, 1  1 sets STATUS.CONFIGURED and resets endpoint 1; 0 clears it
SET_SEL                 6 data bytes, accepted and not used
SET_ISOCH_DELAY         accepted and not used
GET_STATUS              two bytes: 0x0000, or 0x0001 for a halted endpoint
CLEAR_FEATURE halt      endpoint 1 IN or OUT: clears the halt and resets its sequence number
other                   STALL
======================= ================================================================================

Descriptor bytes, in hex, with ``vl vh`` and ``pl ph`` the bytes of USB_ID's idVendor and idProduct:

- device: 12 01 20 03 FF 00 00 09 vl vh pl ph 00 01 00 00 00 01
- configuration: 09 02 2C 00 01 01 00 80 32, interface 09 04 00 00 02 FF 00 00 00, endpoint 1 IN 07 05 81 02 00 04 00, companion 06 30 03 00 00 00, endpoint 1 OUT 07 05 01 02 00 04 00, companion 06 30 01 00 00 00
- BOS: 05 0F 2A 00 03, USB 2.0 extension 07 10 02 02 00 00 00, SuperSpeed capability 0A 10 03 00 0E 00 01 0A FF 07, SuperSpeedPlus capability 14 10 0A 00 01 00 00 00 00 11 00 00 30 40 0A 00 70 40 0A 00

Bulk IN
~~~~~~~

Endpoint 1 IN sends one DP per packet slot, with the slot's length. Sequence numbers run modulo 32. The maximum burst is four.

- The host grants packets with ACK TPs (direction IN, endpoint 1). An ACK with sequence number ``s`` and NumP ``n`` acknowledges every packet before ``s`` and allows packets ``s`` to ``s + n - 1``.
- The block sends the next full slot while it holds a grant. When a packet is acknowledged its slot gets ``done``.
- An ACK with the retry bit asks again for packet ``s``. The block resends from ``s``, reading the slots again.
- The endpoint gives the link one DPH at a time, the next only once the link has started the DP before it. A DP is sent with EOB set when no further slot is full at that moment. After EOB, or after an NRDY sent because a grant found no full slot, the block sends ERDY (NumP 1) as soon as a slot is full, and the host then grants again.
- An ACK with NumP 0 that follows no EOB or NRDY only ends the grant. No ERDY follows, and the endpoint waits for the host's next ACK with NumP above 0.
- At a pclk reset the pclk levels go low, and tclk, seeing the reset, drops every ``full`` and starts again at slot 0. Hot Reset and a link loss after U0 do the same through the restart hold (see Resets of one domain), so the host loses the packets it had not acknowledged and decodes every lane from the first frame after it reconnects.

Bulk OUT
~~~~~~~~

Endpoint 1 OUT takes command packets.

- A DPH whose length is over 256 bytes or not a multiple of 8 is answered with STALL, and nothing is written. The endpoint stays halted until CLEAR_FEATURE.
- A DPH that finds less free space than its length is answered with NRDY. After an NRDY, or an ACK with NumP 0, the endpoint sends ERDY (NumP 1) once at least 256 bytes and an end-pointer register are free. An ACK of a good packet with NumP above 0 ends the wait without an ERDY.
- Otherwise the data is written. With a good CRC-32 the packet is committed and answered with ACK (sequence number ``s + 1``, NumP the free space in whole 256-byte units after this packet, at most 2). With a bad CRC-32, or any DPP that ends with ``dpp_rx_good`` low (nullified, ended by DPPABORT), nothing is committed and the answer is ACK with the retry bit and sequence number ``s``.
- A DP with a sequence number other than the expected one is dropped and answered with ACK with the retry bit for the expected number.

Protocol layer rules settled in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A USB reset is the link in Hot Reset, SS.Disabled, Rx.Detect, Polling or SS.Inactive, and at Hot Reset it lasts until the second cycle of the U0 that follows. It sets the address to 0, clears the configuration, clears the OUT halt and sequence number, and keeps committed commands. Held IN slots are abandoned. At Hot Reset this happens as the Hot Reset begins, so tclk may refill them, and the restart hold at the U0 that follows then empties the buffer and every slot.
- Header priority towards the link is LMP, endpoint 0, bulk OUT, bulk IN. A header queued before a USB reset is dropped, so nothing goes out with an old address, and so is a received header that the protocol layer has not yet handled. A ``dpp_req`` restarts the DPP feed at any time.
- Endpoint 0 acts when the status stage's ACK is granted. It ignores the descriptor index, answers GET_STATUS for the device, the interface and endpoints 0x00, 0x01 and 0x81, STALLs SET_ADDRESS above 127 and configurations above 1, answers a setup DPP that ends with ``dpp_rx_good`` low by ACK with the retry bit and sequence number 0, and ignores a data-stage ACK when the length is 0. LMPs are taken at any address.
- SET_CONFIGURATION 1 and CLEAR_FEATURE on the IN endpoint rewind it: held slots are sent again from sequence number 0. A DP already granted when the rewind takes effect still goes out with its old sequence number.
- ``busy`` rises when the DPH is issued, which is when the slot length is read. After a pclk reset a slot is used only once its ``full`` has been seen low. ERDY for a newly full slot waits until every packet sent has been acknowledged.
- Bulk OUT acknowledges a zero-length DP and commits nothing, ignores words past the DPH length, gives NumP 0 and answers NRDY while both end-pointer registers hold packets not yet read, and queues its answers five deep. The queue holds one answer for each of the four Type 2 buffers and one ERDY, so no answer is ever dropped while the host withholds its Type 1 credits.
- The command reader opens a packet only when the binary write pointer is 1 to 64 words ahead of its read pointer, since its read pointer can run ahead of the stepping Gray pointer. ``cmd_rd_ready`` is a tclk level that tells pclk the reader has emptied its view: it is low in reset, while the reader finishes and empties after a pclk reset, for 16 tclk cycles after that, and until the reader sees the write pointer at 0. While it is low, pclk holds the command pointers at 0 and answers OUT data with NRDY, and after its own reset pclk waits to see it low and then high. Without it, pclk could restart at word 0 and overwrite a packet that the reader is still sending.
- Each DAP slice moves one word every other cycle, far above the command rate.

Unit boundaries
---------------

Link to protocol, on pclk
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== =========== ===========================================================================================================================================================================================
signal                      direction   meaning
=========================== =========== ===========================================================================================================================================================================================
hdr_tx_valid, hdr_tx_ready  to link     a header to send; ``hdr_tx_data[95:0]`` with DW0 in bits 31:0
hdr_tx_dpp, hdr_tx_tag[3:0] to link     a DPP follows; the tag names its source (bit 3 endpoint 0 buffer, bits 1:0 slot)
hdr_tx_open[1:0]            to protocol the arbiter may load a Type 1 (bit 0, TP or LMP) or Type 2 (bit 1, DPH) header, as its class holds a credit beyond that of a header taken in this cycle. ``hdr_tx_ready`` needs one credit
dpp_req_valid, dpp_req_tag  to protocol the link is about to send the DPH with this tag and needs its data (one cycle for every DPH sent, resends included)
dpp_tx_valid, dpp_tx_ready  to link     data words ``dpp_tx_data[31:0]``; the link sends the DPH only once ``dpp_tx_valid`` is high, and then takes a word on every cycle with ``dpp_tx_ready`` high until the DPH's length is sent
hdr_rx_valid, hdr_rx_ready  to protocol a good Type 1 header from a receive header buffer; taking it frees the buffer (LCRD1)
dph_release[2:0]            to link     Type 2 receive buffers freed in this cycle (one LCRD2 each)
dph_rx_valid, dph_rx_data   to protocol a copy of each good DPH when it arrives, one cycle, so that the data sink can prepare
dpp_rx_valid, dpp_rx_data   to protocol DPP data words in arrival order, with no back pressure
dpp_rx_end, dpp_rx_good     to protocol end of the DPP; good when it ended with DPPEND and its CRC-32 checked
link_u0, link_state[3:0]    to protocol LTSSM state as coded in the STATUS register
link_hot_reset              to protocol one cycle at the end of Hot Reset
link_first_u0               to protocol one cycle at the first U0 after Rx.Detect
=========================== =========== ===========================================================================================================================================================================================

The protocol layer takes a header within two cycles of ``hdr_rx_valid`` unless it is waiting for ``hdr_tx_ready``.

Lanes to bank stage, on tclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane offers at most one frame a cycle: ``frame_valid``, ``frame_data[127:0]`` (the whole 16-byte frame in row layout) and ``frame_ready``. It also passes ``trigger_done``, one cycle after the lane's flush frame for a trigger has been offered (or at once when it had nothing to flush), and ``credit_return``, one cycle for each frame taken. A lane counts credit for every beat it accepts and is never stopped by ``frame_ready`` in its compare loop.

Packet slots, across tclk and pclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four ``dbc_slot_ram`` wrappers stand at the top level. The packet writer drives their write ports and the bulk IN endpoint their read ports.

================================= ====== ===================================================================================================
signal                            driver meaning
================================= ====== ===================================================================================================
slot_wen[3:0], slot_waddr[6:0]    tclk   write one 64-bit word, ``slot_wdata[63:0]``
slot_full[3:0], slot_length[27:0] tclk   levels and lengths, 7 bits a slot, slot 0 in bits 6:0
slot_ren[3:0], slot_raddr[6:0]    pclk   read one word; ``slot_rdata[255:0]`` (slot ``i`` in bits ``64i+63:64i``) is valid on the next cycle
slot_busy[3:0], slot_done[3:0]    pclk   levels
================================= ====== ===================================================================================================

Each receiving side synchronizes the other side's levels with its own ``dbc_sync_cell`` instances and reads a length only while the synchronized ``full`` is high.

Command buffer, across pclk and tclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dbc_command_ram`` stands at the top level, written by the bulk OUT endpoint (``cmd_wen``, ``cmd_waddr[5:0]``, ``cmd_wdata[63:0]``) and read by the command reader (``cmd_ren``, ``cmd_raddr[5:0]``, ``cmd_rdata[63:0]`` on the next cycle). The pointers are ``cmd_wr_gray[6:0]`` and the two end pointers ``cmd_end0[6:0]``, ``cmd_end1[6:0]`` from pclk, and ``cmd_rd_gray[6:0]`` with the level ``cmd_rd_ready`` from tclk. Pointers are one bit wider than the 64-word address, so a full buffer differs from an empty one.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration crossing gives shadows in each domain and takes status samples from each.

====== ========================================================================================================================
domain signals
====== ========================================================================================================================
tclk   cfg_capture_enable, cfg_trigger_enable, cfg_watermark[9:0], cfg_flush_interval[15:0], cfg_restart_interval[7:0], cfg_lane_id[27:0] (7 bits a lane), cmd_rearm, cmd_flush, cmd_restart (one-cycle pulses)
pclk   cfg_link_enable, cfg_usb_id[31:0], cfg_link_tick[9:0]
tclk   sta_capturing, sta_triggered, sta_trigger_no_room, sta_dap_busy, sta_occupancy[10:0], sta_frames[31:0], sta_commands[31:0]
pclk   sta_link_u0, sta_ltssm_state[3:0], sta_configured, sta_in_packets[31:0], sta_retries[15:0], sta_recoveries[15:0]
====== ========================================================================================================================

WATERMARK is 10 bits wide in the register file and in its tclk shadow, because the register refuses every value above 987 (see WATERMARK range). The occupancy compare extends it with a zero.

Resets of one domain
--------------------

Each domain's reset is synchronized into its neighbours, with one exception: pclk has no synchronized view of the tclk reset. There each view holds that side's half of every shared handshake until both sides are out of reset. pclk learns of a tclk reset through the command reader's ready flag (``cmd_rd_ready``), which is low during the reset and for 16 cycles after it, and which pclk synchronizes; the slot levels need no view on the pclk side, because they survive a tclk reset.

=============== ====================================================================================================================
reset alone     effect
=============== ====================================================================================================================
tclk            lanes, buffer, drain, command reader and DAP stream reset; ATB ``atready`` and ``dap_valid`` low at once. The slot levels ``full`` and the slot pointer survive a tclk reset and clear only while tclk sees pclk in reset or the Hot Reset hold, so slots already handed over are still sent in order, and the slot that was partly written is written again from its start once it is free. pclk abandons its command buffer contents. The tclk configuration shadows keep their values through the reset, so capture restarts as tclk leaves reset with the applied CAPTURE_ENABLE, lane IDs, WATERMARK and intervals, and no new APPLY is needed. An APPLY or COMMAND written during the reset completes at once (interface note, section Requests that meet), and the tclk status fields read their reset values (interface note, section Registers).
pclk            link and protocol reset; the link goes to SS.Disabled until LINK_ENABLE. The pclk configuration shadows keep their values through the reset, so the link trains again with the applied LINK_ENABLE, USB_ID and LINK_TICK and no new APPLY is needed. An APPLY written during the reset completes at once (interface note, section Requests that meet), and the pclk status fields read their reset values (interface note, section Registers). tclk sees the synchronized reset: the command reader finishes a packet it has started, then empties its view of the command buffer; the buffer and every slot empty once the pclk levels are low; every lane opens a new segment. The host loses what was in flight, including beats accepted while tclk sees the reset, and every lane's first frame after the reset is its restart frame. An OUT packet whose ACK a pclk reset or Hot Reset cut off may or may not have been committed.
aclk            an APPLY or COMMAND in flight finishes, then the register file takes its reset values. tclk and pclk keep their last applied shadows. Status sampling restarts.
=============== ====================================================================================================================

A USB Hot Reset resets no domain, but on the trace side it acts exactly as a pclk reset does. At ``link_hot_reset`` the protocol layer raises the restart hold (``hot_reset_hold``), a pclk level that stays high for eight pclk cycles and reaches tclk through a synchronizer of its own. While the hold is high, bulk IN keeps its ``busy`` and ``done`` levels low and returns to slot 0, and it uses a slot again only once it has seen that slot's ``full`` low after the hold. tclk, seeing the hold, drops the buffered rows and every ``full`` and starts again at slot 0. Its lanes close their segments and drop beats until the hold ends. Every lane then opens a new segment and pulses ``atbN_syncreq``.

The host therefore sees the same as after a pclk reset, except that the link stays trained and keeps the state described in the link layer rules:

- IN packets not yet acknowledged and the trace held in the buffer and slots are lost,
- the first IN packet after the Hot Reset has sequence number 0, and the endpoint waits for the host's ACK before it sends,
- every lane's first frame after the Hot Reset is its restart frame, and beats accepted while tclk sees the hold are lost.

The protocol layer raises the same hold when the link falls to SS.Disabled, Rx.Detect or SS.Inactive after it has reached U0, once for each such loss. The trace side then restarts at the loss, and the trace accepted while the link is down waits in the buffer for the reconnection, with every lane's first frame a restart frame.

The command reader does not see the hold, so committed commands are kept and a packet on the DAP stream is not cut.

The first access after any reset ends is served normally: a beat offered in the first cycle with ``atready`` high is accepted, and an APB access in the first cycle after ``aclk_reset_n`` rises completes.

Crossings
---------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` at the smaller of the two periods, with ``set_false_path -hold``. The exceptions are written on cells, so that they still hold in shift. Synchronizers have two stages.

==== ==== ============================================================ =======================
from to   what                                                         scheme
==== ==== ============================================================ =======================
tclk pclk slot ``full``; slot lengths                                  synchronizer; qualified
pclk tclk slot ``busy`` and ``done``                                   synchronizer
pclk tclk restart hold (Hot Reset and link loss)                       synchronizer
pclk tclk command write pointer (Gray, one step a cycle); end pointers synchronizer; qualified
tclk pclk command read pointer (Gray); ``cmd_rd_ready``                synchronizer
aclk tclk configuration on APPLY; COMMAND requests                     qualified; synchronizer
aclk pclk configuration on APPLY                                       qualified
tclk aclk status and counters, sampled on request and acknowledge      qualified
pclk aclk status and counters, sampled on request and acknowledge      qualified
pins each resets                                                       reset
==== ==== ============================================================ =======================

Physical design
---------------

We harden the block flat, with one clock tree per functional clock. Synthesis runs in OpenROAD-flow-scripts at the slow corner. The flow's own stages follow, each saving a database: floorplan, scan flop swap, power grid, placement, placement repair, scan stitching, clock trees with hold repair in the test modes, global route with repair, detailed route, and fill with the hand-off views. Measured figures are kept in the run records.

Floorplan
~~~~~~~~~

Data flows from west to east. The ATB pins and the lanes are in the west region, the trace buffer banks in the centre, and the two-clock SRAMs, the USB layers and the PIPE pins in the east region.

The outline is computed from each synthesized netlist rather than fixed. The core area is the standard-cell area divided by 0.53, plus every macro with its halo, and the core is twice as wide as it is high. Flops are counted at the size of ``SDFHx1``, which replaces them in the scan stage. The height is rounded up to a whole number of row pairs and the width to the site. For the planned 50,000 cells (about 7,300 um2 with scan flops) and 8,230 um2 of macros with their halos, the rule gives a core of 208.9 x 105.3 um.

Utilization is the standard-cell area, not counting taps, fillers and decaps, over the core area less every macro and its halo. It starts at 53%. The floorplan check holds the placed design within 4 points of 53%, because port buffers and electrical repair add cells after the outline is set. Global placement runs at a target density of 65% to leave room for them.

=================== ======================================================= ============
item                rule                                                    planned (um)
=================== ======================================================= ============
row height          ASAP7 7.5-track row                                     0.27
site width                                                                  0.054
core to die margin  four rows on every side                                 1.08
macro halo          on every side of every macro                            1.0
bank channel        between banks 1 and 2                                   15.0
slot channel        between the two slots of each pair                      10.0
bank row            4 x 16.72 + 2 x 2.0 + 15.0, between outer macro edges   85.88
west region         64/120 of the core width less the row and its halos     64.6
east region         56/120 of the core width less the row and its halos     56.5
tap cell pitch      taps also serve as end caps                             25.0
=================== ======================================================= ============

The 64 to 56 split of the width beside the bank row comes from the planned cell area of each side at 53%. No placement region is fenced. The logic settles into its region because its pins and macros are there, and the floorplan check reports the cell density of the west, centre and east regions so that a crowded region shows up after placement.

The macros are found by master name and ordered by instance name. They are placed as below and fixed, each with a 1 um halo.

============== ====================== ============== =========== ====================================
macro          master                 size (um)      orientation pins face
============== ====================== ============== =========== ====================================
bank 0         ``fakeram_256x128``    16.72 x 84.0   R0          west, toward the lanes
bank 1         ``fakeram_256x128``    16.72 x 84.0   MY          east, into the channel
bank 2         ``fakeram_256x128``    16.72 x 84.0   R0          west, into the channel
bank 3         ``fakeram_256x128``    16.72 x 84.0   MY          east, toward the east region
slots 0 and 2  ``fakeregfile_128x64`` 8.36 x 33.6    MY          east, into the slot channel
slots 1 and 3  ``fakeregfile_128x64`` 8.36 x 33.6    R0          west, into the slot channel
command buffer ``fakeregfile_64x64``  8.36 x 28.0    R0          west, toward the command reader
============== ====================== ============== =========== ====================================

All macro pins are on one edge on M4, so the orientation sets the side they face. The banks stand in one row, centred in height, with banks 0 and 1 back to back, then the 15 um channel, then banks 2 and 3 back to back. The channel and the rows above and below the banks (about 10 um each) are left for the bank registers and crossbar, the buffer control, trigger and drain, the APB register file on the north side and the DAP slices on the south side. The macros block M1 to M4 only, so M5 to M7 route over them.

The five two-clock SRAMs stand in two short rows against the north and south core edges, centred in the width of the east region. The south row holds the command buffer and slots 2 and 3, and the north row holds slots 0 and 1 above them. None is rotated, so that their M4 supply bars stay horizontal under the vertical M5 straps. The north row is set down to the 0.048 um M4 track grid, because ``place_macro`` moves a macro onto the track of its pins and would otherwise push it past the core edge.

Pins are placed by query on their port names. Signal pins are on M4 on the east and west edges and on M5 on the north and south edges, at least two tracks apart. Positions are given against the core height and against the middle of the bank row, which is the middle of the bank channel.

===== ======================================== ====================================================
edge  pins                                     position
===== ======================================== ====================================================
west  ``atb0_*``                               0.78 to 1.00 of the core height
west  ``atb1_*``                               0.56 to 0.78
west  ``cti_*``                                0.52 to 0.56
west  ``atb2_*``                               0.30 to 0.52
west  ``atb3_*``                               0.08 to 0.30
west  ``dap_*``                                0 to 0.08, next to the DAP slices
east  ``pclk``                                 mid-height, on M4
east  ``pipe_tx_*``, ``pipe_power_down``       from 2 um above mid-height to the top
east  ``pipe_rx_*``, ``pipe_phy_status``       from the bottom to 2 um below mid-height
north ``aclk``                                 above the middle of the bank row, on M5
north ``apb_*``                                within 30 um of the middle of the bank row
south ``tclk``                                 below the middle of the bank row, on M5
south ``sclk``, ``test_mode``, ``scan_enable`` 4 to 30 um east of the middle of the bank row
south ``tclk_reset_n``, ``pclk_reset_n``,      as above
      ``aclk_reset_n``
south ``scan_in``, ``scan_out``                under the west region, up to 2 um short of bank 0
===== ======================================== ====================================================

Power grid
~~~~~~~~~~

Signals route on M2 to M7 and clock nets on M4 to M7. M1 holds the cell pins and rails, and M8 and M9 carry supply only. Global route keeps back 50% of the M2 tracks, 30% of M3 and 20% of M4 to M7 for pin access and the rails.

===== ========== ===============================================================
layer direction  use
===== ========== ===============================================================
M1               cell pins, VDD and VSS rails
M2    horizontal signals, rails over the M1 rails
M3    vertical   signals
M4    horizontal signals, clocks, east and west pins, SRAM pins and supply bars
M5    vertical   signals, clocks, straps, north and south pins
M6    horizontal signals, clocks, straps
M7    vertical   signals, clocks, sparse straps
M8    horizontal supply straps
M9    vertical   supply straps, which are the block's VDD and VSS pins
===== ========== ===============================================================

Each strap below is a VDD and VSS pair that repeats at the pitch. The metal share is the width of both straps over the pitch.

================== ========== ============ ========== =========== ===========
layer              width (um) spacing (um) pitch (um) offset (um) metal share
================== ========== ============ ========== =========== ===========
M1, M2 rails       0.018                   0.54       0
M5                 0.12       0.072        2.16       1.5         11%
M5 over the SRAMs  0.12       0.072        2.16       1.0         11%
M6                 0.288      0.096        4.32       1.504       13%
M7                 0.544      0.544        21.6       5.4         5%
M8                 1.6        1.6          21.6       5.4         15%
M9                 1.6        1.6          21.6       5.4         15%
================== ========== ============ ========== =========== ===========

The rails follow the cell rows, with M2 directly over M1. The M5 and M6 straps feed the cells, and M7 is kept sparse to leave its tracks to signals. The grid connects M1 to M2, M2 to M5 through M3 and M4, and then each layer to the next up to M9. The stock via arrays above M6 break the cut spacing rules, so their cuts are spread to a legal pitch of 0.078 um from M6 to M8 and 0.114 um from M8 to M9.

The SRAM supply pins are horizontal M4 bars. A grid of its own over each macro and its halo crosses them with M5 straps, which join the core M6 straps above.

The M9 straps are the block's VDD and VSS pins. The IR budget is 3% per rail, measured from those pins, with 5 mW for each bank and 2 mW for each two-clock SRAM. A parent's drop to the pins adds to it.

Clock trees
~~~~~~~~~~~

Each tree starts at the output of its root mux, so that the controllers and the counters on the free PLL clock stay above the tree.

===== ============================================ ================================= =============================
clock root mux                                     pin                               limits
===== ============================================ ================================= =============================
tclk  ``u_clock_reset.tclk_controller.mode_mux``   south edge, below the bank row    350 ps insertion, 80 ps skew
pclk  ``u_clock_reset.pclk_controller.mode_mux``   east edge, mid-height             350 ps insertion, 80 ps skew
aclk  ``u_clock_reset.aclk_mux``                   north edge, at the register file  none
===== ============================================ ================================= =============================

sclk has no tree of its own. It enters the three trees through the shift muxes and the aclk mux.

Every tree is built from ``BUFx12f`` in SLVT, as root and as tree buffer. An RVT tree gave 374 ps of tclk insertion in func at the slow corner (run record "First clock tree"), and a trial with LVT buffers gave 310 ps. Capture adds about 55 ps through the capture gate and the shift mux ahead of the tree, which would still take an LVT tree over the limit. So the tree buffers are SLVT, and the seven cells on the capture path are swapped to SLVT before the tree is built: the capture gate, shift mux and mode mux of each controller, and the aclk mux.

The tree builder clusters up to 25 sinks within 40 um and routes the clock nets on M4 to M7, with wire parasitics estimated on M5. The controllers stay where placement put them, beside their pins, and are locked while the tree is built. Left free, a root mux was pulled to the middle of its tree, which put 50 um of wire behind the port driver and the shift mux. After the tree, the first buffer of the tclk and pclk trees is moved beside its root mux, so that a tree buffer drives the trunk.

The builder can give one buffer of its last inner level leaf buffers that lie far apart. After the tree, the loads of each such buffer of tclk and pclk are grouped so that no group spans more than 60 um in x and y together, and each group but the largest gets a buffer of its own. Every buffer of that level is fed from the level's input net whose driver is nearest its group, so each leaf keeps its depth, but no net takes more buffers of the level than the most that the builder gave one net. An SRAM clock pin's own buffer is fed in the same way from the leaf buffers' input net whose driver is nearest. A buffer that the stage places goes to the centre of its loads, pulled into the box that every shortest path from its driver to one of its loads crosses, so no path through it is longer than the direct one.

A leaf cluster can span a bank macro, with flops on both sides of it. The builder then places the leaf buffer inside the macro, and legalization moves it to one side, far from the flops on the other. Sinks more than 35 um from their leaf buffer are therefore moved to a new leaf buffer, placed in the same way, one for each side of the old buffer, fed from the old buffer's input net so that they keep their tree level. On run 29, which had no such step, six bank stage flops stood 40 to 51 um from their buffer across the west bank macros and saw 86.7 ps of clock slew at TT against the limit of 60 ps.

The tree builder would put the SRAM clock pins on a tree of their own, clocked well ahead of the flops. Their pins are therefore taken off the roots before the tree is built. Afterwards each pin gets its own buffer at the pin, of the leaf buffer's type, fed as above. An SRAM is thus clocked at the leaf level with the flops around it. The two-clock SRAMs have one pin on each of their trees.

Insertion is the latest rising-edge arrival at any register or SRAM clock pin below the root mux, counted from the block pin and taken with the mode's derates. Skew is the spread between the latest and the earliest of those arrivals. A project script measures both for tclk and pclk in func and capture, at the slow and fast corners, once after the tree with placement parasitics and again on the final database with extracted parasitics. The same script reports the latest ``scan_enable`` arrival at an SE pin in capture.

Scan
~~~~

After the floorplan, every ``DFFHQNx1`` to ``DFFHQNx3`` becomes an ``SDFHx1`` of the same Vt under the same name, with its SE pin on ``scan_enable``. Flops whose clock pin sits on a clock port's own net are the controllers' counters and synchronizers, which run on the free PLL clock, and they are not swapped. The reset synchronizers have asynchronous clear and are not swapped either, and the stitch stage stops if either kind is found in scan.

The chains are stitched after placement repair, by location:

- 24 chains, each inside one domain, split among the domains by their flop counts as described below. A flop's domain is found by tracing its clock pin back through buffers, inverters, the clock muxes and the clock pin of any ICG to a functional clock port.
- Each domain's flops are sorted from west to east and cut into vertical strips of equal count, one strip a chain. The strips go to the chains in the order of their scan pins from west to east.
- A chain runs north up the west half of its strip and south down the east half, so it starts and ends near its pins on the south edge. The links from the pins to the far strips are long and are buffered by electrical repair.
- No chain ends on the first stage of a synchronizer cell, because the ``scan_out`` port would then be a second load on a node that can be metastable in func. The last flop that is not a first stage is moved to the end of the chain.
- ``SDFHx1`` drives QN only, so every flop inverts the shifted data. The stitch stage traces each chain from ``scan_in`` to ``scan_out`` and writes its length and inversion count to the chain report, which the shift simulation reads.

The buffer that held each ``scan_out`` low in the RTL takes the last flop of its chain, and its tie cell is removed.

Every chain shifts at once on sclk, so the longest chain sets the shift time. We split the 24 ports among the domains by the number of scan flops that each domain has in the netlist being stitched:

- every domain gets one chain,
- each further chain goes to the domain whose longest chain is then the longest, and on a tie to the first of tclk, pclk and aclk,
- a domain of n flops on c chains has chains of n/c flops rounded down or up, so its longest chain is n/c rounded up.

This gives the shortest longest chain that the ports allow. Any split whose longest chain is L has at least n/L chains, rounded up, in every domain. The rule gives a further chain only to a domain whose chains are the longest, so while they are longer than L no domain holds more chains than that, and the ports last until the longest chain is down to L. The tie rule makes the split repeat for the same counts. The ports keep the domain order, with tclk on the lowest indices, then pclk, then aclk, so that each domain takes neighbouring ports and the pin order does not change with the split. The stitch stage stops if a domain has no scan flops or if there are fewer scan flops than chains.

The flow computes the split again from every netlist at the stitch stage and prints it in the stitch log and at the head of the chain report, with each domain's flop count, its chains, its first port and its longest chain. The scan domain check computes the split again from the scan flops that it finds in each domain of a database, and fails if the chains of a domain do not start on the ports that the split gives it. The split of the netlist named here is:

- release 1.0 netlist, as stitched on run 22: 6,019 tclk, 2,808 pclk and 312 aclk flops (9,139 chained), split 16, 7 and 1, longest chain 402 flops (tclk 377, pclk 402, aclk 312).
- release 1.1 netlist, as stitched on run 28: 6,019 tclk, 3,093 pclk and 312 aclk flops (9,424 chained), split 15, 8 and 1, longest chain 402 flops (tclk 402, pclk 387, aclk 312). The link's Gen 2 framing and header parking added 285 pclk flops, so one tclk port went to pclk: ``scan_in[15]`` and ``scan_out[15]`` are now a pclk chain.

Release 1.0 itself was stitched with a fixed split of 16, 6 and 2 chains, whose pclk chains of 468 flops set its shift time.

After the clock tree, each chain is regrouped by the leaf buffer that clocks its flops, and its SI pins are stitched again. Its first and last flops, its length and its domain stay as they were, so the scan pins and the synchronizer rule hold, and the new order goes to a second chain report, which the shift simulation of the final netlist reads. Neighbours on one leaf share their clock arrival, so their short QN-to-SI links need no hold buffer.

Timing closure
~~~~~~~~~~~~~~

Every stage after synthesis reads the slow (SS) and fast (FF) libraries of all three Vt flavours and repairs at both corners together. The SRAM views are typical only, so the same view serves both corners, and their delays are derated by 10% each way on top of the 5% OCV.

============================================= ===== ==========================================================
cells                                         Vt    how
============================================= ===== ==========================================================
flops                                         RVT   LVT and SLVT flops are barred in every stage
logic                                         LVT   RVT logic is barred in synthesis and after
logic on paths that need it                   SLVT  freed in timing repair only
clock tree buffers, controller clock cells    SLVT  set at the clock tree stage
============================================= ===== ==========================================================

``DFFHQx4`` is barred because it has no scan twin, and repair may not add or resize scan flops or clock gates. SLVT is limited to 32% of the standard cells, not counting fill, decaps and taps, and a project script checks the share on the final database.

Port budgets count from the mean arrival of each clock at the block's registers. Before the tree that arrival is zero. After it, every stage reads its SDC again with propagated clocks, so the budgets follow the tree.

Placement runs electrical repair and buffers the ports, with no timing repair. Timing is repaired after placement, after the tree in each mode, and after global route. Placement and its repair use the flow SDC, which leaves ``test_mode`` and ``scan_enable`` free so that each tree carries both its functional clock and sclk. Later stages use the mode SDCs.

================= ============ ================ ============ =========== ============
stage             constraints  parasitics       setup margin hold margin buffer limit
================= ============ ================ ============ =========== ============
placement repair  flow SDC     placement        0            10 ps       20%
clock tree        func         placement        20 ps        10 ps       20%
hold in shift     shift        placement                     10 ps       5%
hold in capture   capture      placement                     10 ps       5%
global route      func         global route     5 ps         10 ps       5%
ECO, each mode    mode SDC     extracted        12 ps        0           2%
================= ============ ================ ============ =========== ============

The buffer limit caps the hold buffers as a share of the cells. The setup margin at the tree is there because global route costs tclk about 35 ps of setup against the placement estimates. Hold in shift and capture is repaired in sessions of their own, because one session cannot hold the SDCs of two modes. The clock reaches a domain's registers through the same tree in every mode, so these sessions mainly find the scan paths and the port paths, whose budgets follow each mode's own mean arrival. The ECO stage works on the routed database with the extracted parasitics. It times func, shift and capture at SS and FF before any edit, repairs each mode in turn in a session of its own with both corners loaded, redraws only the nets of cells it changed in one detailed route, and times every mode again on the new extraction. Its report gives each mode's worst setup and hold at both corners, before and after.

The SRAM views ask 50 ps of setup and 50 ps of hold on every input. With their clock pins at the leaf level, the address, data and enable inputs need hold buffers at both corners, so the bank channel, the rows beside the banks and the slot channels are kept clear of macros to give them room.

Protocol models
---------------

Two Murphi models, run by ``make model`` outside CI, check the header flow control of the link layer and the IN endpoint's slots. Each runs at the smallest size at which requests collide and takes under five minutes.

The link model has one direction, from the block's transmitter to the partner's receiver, with the header arbiter's output register in front of the retry buffer. The arbiter's load and the link's take of a header are separate steps, so any event can fall between them, a Recovery included. The partner has two buffers of each class and withholds the buffers of one class or of none, and the retry buffer has four entries. The model leaves out DPPs, LAU, LPMA, LUP and U3. Recovery is reduced to a TS1 exchange, and Hot Reset to one step that clears both sides and drops the arbiter's register. The partner's advertisement is sent in the same step as its entry to U0, so no header can reach it before it has advertised, and it may send one LGO_U1, which the block refuses with LXU. Timers fire only on a quiet link with no header ready to be sent, and a corrupted link command counts as lost. An LGOOD_n other than the next one expected starts Recovery, as the USB 3.2 specification's rules on receiving LGOOD_n ask. The RTL follows the same rule.

The model checks that the receiver hands up the headers of each class in grant order, each with a free buffer, and that every credit of a class is with the transmitter, on its way back as an LCRD, spent on a header not yet handed up, or in a receive buffer. The credit count is not checked from a lost LCRD until the next Recovery. It also checks that no Type 2 header reaches the receiver before its first LCRD2 since the entry to U0, that every header of a class not withheld is delivered, and that the arbiter's register is taken unless its class is withheld. A Hot Reset that keeps the retry buffer and a Recovery after which resent headers spend no new credit each break the credit count at once, and an arbiter that loads a request without a credit of its class stalls the other class, which fails the delivery check in the first cut below.

The whole configuration does not finish in five minutes, so it is checked in three cuts.

====================== ===================== ====== ========== ====== ========= =======
cut                    headers of each class faults Hot Resets LGO_U1 states    seconds
====================== ===================== ====== ========== ====== ========= =======
link_layer             3                     2      0          0      2,135,835 72
link_layer_hot_reset   2                     1      1          1      1,610,969 51
link_layer_bad_headers 2                     3      0          0      1,206,159 49
====================== ===================== ====== ========== ====== ========= =======

The seconds are the checker's own run with two threads, without the build. Every cut passes. Hot Reset is checked only with one fault in the run, and three bad headers in a row only without a Hot Reset or an LGO_U1.

The model found the following:

- A lost LGOOD of the advertisement left the transmitter silent for good, because the PENDING_HP timer did not run while the advertisement was awaited. The rule is that the timer also runs then.
- The CREDIT_HP rule as worded in Header flow control deadlocks if the timer runs only after a header of its class was sent since the entry to U0. The partner withholds its Type 1 buffers, CREDIT_HP1 starts Recovery, the partner advertises LGOOD_1 with LCRD2_A and LCRD2_B only, and both LCRD2s are lost. The transmitter then holds no header and no credit, has sent nothing since U0 and has seen the advertisement, so no timer runs and nothing arrives. The RTL's CREDIT_HP runs whenever its class holds fewer than four credits in U0, which the model follows, and then the link recovers.
- With an LCRD before the advertisement starting Recovery, a lost LGOOD of the advertisement ends in Recovery at the next LCRD, or at an LGO_U1 when the partner has no buffer free, not after PENDING_HP.
- A header held in the arbiter's register across Recovery is sent after the resent headers of the retry buffer, on the first advertised credit of its class that they leave, and no header of its class passes it. This holds with the partner withholding that class too, because the credit on which the header was loaded comes back in the advertisement.
- The check for a Type 2 header before the first LCRD2 never fires between two ports that follow the rules, and in the model no header can arrive before the advertisement, so only a faulty partner reaches either rule.

The model settles two rules that the specification leaves open. Three bad headers in a row count only the bad headers answered by LBAD, so a header ignored while LRTY is awaited does not count, and a good header with the expected number or an entry to U0 clears the count. The third bad header starts Recovery without an LBAD. The timers also wait while a header is ready to be sent, because a real timer is far longer than the time a ready header waits.

None of these cases is in the test plan yet.

The IN model runs the four slots cycle by cycle with their level handshakes across a reset of either side, ACK TPs with NumP of 1 or 4, and retry. It leaves out Hot Reset, the OUT endpoint and slot lengths, lets at most one synchronizer be late per edge, and takes 3 to 4 tclk edges per pclk edge. It found two faults:

- After a tclk reset, pclk could take slot 0 on a stale ``full`` while tclk refilled it. The rule is that a tclk reset leaves ``full`` and the slot pointer alone, rewrites a slot that was partly written, and lets slots already handed over be sent.
- After a reset the endpoint sent ERDY and ignored the host's first ACK, and both sides waited for ever. The rule is that after a reset the endpoint waits for the host's ACK.

A reset pin must stay asserted for at least three cycles of the slowest neighbouring clock, so that each neighbour sees it.

Throughput
----------

The PIPE carries 32 bits per pclk cycle. Block coding leaves 32 x 128 / 132 = 31.03. A 1,024-byte IN packet costs a 24-byte DPH with its length field replicas, a 4-byte DPPSTART, 4 bytes of CRC-32 and a 4-byte DPPEND, 1,060 bytes, and the host's ACK costs the block an LGOOD and an LCRD, 16 bytes more. A SKP ordered set after every 40 data blocks takes 1 block in 41. That leaves 31.03 x 1,024 / 1,076 x 40 / 41 = 28.8 bits of frame bytes per cycle. The target of 27 therefore needs the IN endpoint busy 94% of the time while the host grants credits, so the next slot must be full before the current DP ends.

The tclk side refills a slot far faster: 64 rows at two words a cycle take 128 tclk cycles (114 ns), against 1,076 bytes in 278 pclk cycles (890 ns).

Verification
------------

- A Python reference model of the lanes, formatter, buffer order and IN packets, with a decoder, writes the vectors that the testbench reads.
- Two Murphi models run by ``make model``: the link layer's header flow control and the IN endpoint's slots.
- A self-checking SystemVerilog testbench with a host and PHY model, run as the twelve runs of the test plan below.
- Own scripts: a scan shift simulation of all 24 chains, a four-state Icarus run in which no control output is unknown after reset, a simulation of each clock controller, and scripts for insertion delay, skew, utilization, SLVT share and the floorplan and scan rules.

Test plan
~~~~~~~~~

============ ===========================================================================================================================================================================================================================================================================================================================================================================
run          what it checks
============ ===========================================================================================================================================================================================================================================================================================================================================================================
workload     link training, enumeration, four lanes of partly compressible trace with the host granting; prints the sustained IN payload per pclk cycle (at least 27) and gives the activity for power; then 4,100 data blocks of back-to-back 1,024-byte DPs, all 1,024 bytes, with two SKP ordered sets owed at once at least once
saturate     four ports sending never-repeating full beats every cycle for 2,000 cycles; every accepted beat decodes
trigger      a light and a saturated trigger: acknowledge within 12 cycles, every beat at or before the trigger edge decodes and none after, then re-arm; then ``cti_trigger`` raised 0 to 47 tclk cycles after the setup phase of a REARM write, and again until the REARM reaches tclk in the cycle after the trigger edge at least once (one ``atbN_syncreq`` cycle for both opens). Where STATUS then reads CAPTURING and not TRIGGERED, beats offered afterwards must decode, and where it reads TRIGGERED they are dropped until the next REARM
lanes        a single lane of 200 full-rate beats against the reference model frame for frame; a decoder that starts after 50 IN packets; compression corners
flush        FLUSH with ``afvalid`` and ``afready``, flushed frames with end marks, the timed flush at FLUSH_INTERVAL 1, and timed flushes exactly 2,048 cycles apart at FLUSH_INTERVAL 2
watermark    credits withheld until ``atready`` falls at WATERMARK 987; nothing lost when credits return. The host then takes four IN packets on one grant with every slot full and acknowledges them with one ACK with NumP 4, which must get NRDY and then ERDY once a slot is full, after which the packets go on in order and every lane decodes. The USB 3.2 standard has the host send an ACK TP for each DP, so this ACK is a case that the specification adds (see Bulk IN)
reset_tclk   tclk reset during a DP from a slot; a beat in the first cycle after the reset; a tclk reset while pclk takes the first of two handed-over slots with a third partly written, after which both arrive whole and the third carries only trace accepted after the reset; with slots 1 and 2 held for retry and slot 3 next, packets A to D after the reset arrive in order and A does not wait for slot 3; no DAP word is sent twice and the next command arrives whole; the applied lane ID, WATERMARK and RESTART_INTERVAL still act OCCUPANCY reads 0 at 1 us and 3 us into a held tclk reset taken at about 760 rows.
reset_pclk   pclk reset while ``dap_ready`` holds a DAP packet; the PIPE shows reset within the first pclk cycle, the packet completes whole, the link trains again and the lanes restart; slots that fill before the host's first ACK get no ERDY, and the first packet after the ACK is number 0 and opens a segment on every lane; the same slot and command cases as ``reset_tclk``, and enumeration against the applied USB_ID STATUS reads SS.Disabled, not in U0 and not configured during a held pclk reset; ``pclk_reset_n`` low for 15 to 17 ns at several phases against a PHY that answers 2 to 6 cycles late, each followed by one detection and Polling.
reset_aclk   aclk reset in mid traffic; an APB access in the first cycle after it
out_commands OUT packets of 8 to 256 bytes on the DAP stream; the framing cases: one wrong symbol in each position of DPHSTART, DPPSTART, DPPEND, HPSTART and LCSTART and DPHP in the Idle Symbol before a DPHSTART (unit taken), each replica of a good DPH wrong (ignored), a DPH with a bad CRC-16 and equal replicas (LBAD), with unequal replicas (Recovery), DPPABORT in place of the DPP and of DPPEND (ACK with the retry bit, no Recovery), two wrong symbols in DPHSTART and in DPPEND (Recovery), two wrong symbols in DPHSTART over a payload of HPSTART and a good ITP (Recovery, the ITP never acknowledged), a good DP straight behind a bad DPH (ignored until LRTY, then taken), a bad DPH with two wrong symbols in its DPPEND (Recovery), a bad DPH three times in a row (Recovery, no third LBAD), replicas of 1,100 on a good DPH (taken) and on a bad one (Recovery), a good DPH of 1,025 bytes (Recovery, no answer), DPPABORT in place of a setup DPP and of its DPPEND (ACK with the retry bit, sequence 0), DPPs of 5 to 7 bytes, and host units started at each of the 16 symbols of a data block; 8-byte OUT DPs started at each of the 16 symbols with SKP ordered sets after their first and second data blocks and at their last block boundary, so that over the 16 DPs one follows each of the first 43 of the 44 symbols, a 64-byte DP with one after its first data block and two back to back after its third, 8-byte DPs started at each symbol of the last data block before the cycle in 33 with ``pipe_rx_data_valid`` low, which then follows each of their first 16 symbols, 8-byte DPs from each start symbol with two more such cycles between their words, a 64-byte DP with five and one with all three cases, each taken whole (ACK, no Recovery, the words on the DAP stream); the host's advertisement in the data block after its first idle block at every U0 entry, while the block is still in Polling.Idle or Recovery.Idle; 12, 256, 300 and 1,024-byte packets while a command is held; retry answers, an NRDY and its ERDY while the host holds its LCRDs back, so that the block holds back its LCRD2s; Recovery inside bulk IN DPPs with OUT answers waiting and one credit of each type advertised after it, on which a header of each type with work waiting must go out within 1,500 cycles Two 256-byte DPs with ``dap_ready`` low (ACK NumP 1, then NumP 0) and ERDY once the DAP stream has taken them; DPHSTART, HPSTART and LCSTART after an Idle Symbol with one symbol read as EPF, each taken at its own first symbol.
link_errors  header and DPP CRC errors, LBAD, a lost LGOOD, forced Recovery with an unknown control block after the host's seventh TS1 (the block sends no TS2 before eight more ordered sets), U3 suspend and wake, one TS1 in U0 and 16 SKP ordered sets with a bad first byte (dropped, no Recovery, traffic goes on), one SDS with a bad first byte (no Recovery), idle blocks of 0x00 from the host in Recovery.Idle for 3,000 cycles (no unit from the block, STATUS reads Recovery, then U0 on true idle blocks), Hot Reset with IN DPHs sent and their LGOODs held back and the host's advertisement sent while the block is still in the Hot Reset exit, after which the block advertises LGOOD_15 and four credits of each type, its first header has sequence number 0, no header comes again with the delayed bit, no DP repeats the data of a held one, and every lane's first frame is a restart frame; trace still decodes whole; then the advertised LGOOD lost after a forced Recovery, which must end in a second Recovery and resumed traffic; then a link loss with every slot sent and unacknowledged, after which no held packet reaches the host again and every lane's first frame is a restart frame, and the same after Recovery and SS.Inactive time out into Rx.Detect; then idle blocks of 0x00 from the host in Recovery.Idle at the training tick of 20 cycles until the Recovery.Idle time-out, which must come 1,999 to 2,000 ticks after the block's SDS and lead to SS.Inactive (electrical idle in P0, STATUS reads 7) and through Rx.Detect to Polling, after which trace flows again and every lane's first frame is a restart frame; the link rules, each of which must start Recovery: LGOOD_n for the header after the next one expected, LCRD1_A, LGO_U1 or LGO_U3 ahead of the host's LGOOD advertisement, an ITP before the block has advertised, an OUT DPH before its first LCRD2, the third bad header in a row (but not a bad header, a good one and two bad ones), an LGOOD for a header never sent, and CREDIT_HP with no credit of either type after an advertisement
registers    reset values, LINK_TICK of at least 313 so that PENDING_HP lasts 10 us, access types, PSLVERR, writes during APPLY, COMMAND one-shots, WATERMARK writes of 987, 988, 2,047 and all ones; APPLY, WATERMARK and two COMMAND writes complete within the bound while pclk or tclk is held in reset, and the domain then runs with the configuration applied meanwhile
============ ===========================================================================================================================================================================================================================================================================================================================================================================

Sign-off takes at most twelve bench runs, so the framing cases of the design review run inside ``out_commands``, and every run exercises the host's start positions, Idle runs and the checks on each unit the block sends. The Recovery.Idle time-out is waited for in full, 2,000 ticks, at the training tick of 20 cycles, since the LTSSM section lets the testbench shorten the tick and the RTL fixes the count of ticks. It takes 40,000 cycles (128 us). At the reset tick it would take 2 ms of simulated time, about 20 to 35 seconds at the bench's speed, which would not leave the whole bench within the 40 seconds that sign-off allows all runs together.

The host model checks its own CRC-5 and CRC-16 at the start of every run against link words and a header CRC written out from the USB 3.2 specification (LGOOD_15 0x180F, LBAD 0x8980, Port Capability 0x9167 among them). It checks every packet, CRC, sequence number, credit and ordered set it receives, and the host-side decoder demultiplexes the IN payload and decodes every lane from its restart frames against the beats that the ATB masters saw accepted. The testbench cannot look inside the block, so the eight-cycle bound from port register to SRAM write is checked by the unit bench of the trace path and, in the ``trigger`` run, by the order of the trigger frame against the last kept beats. The three cases found by the protocol models are in ``link_errors`` (the advertised LGOOD lost after Recovery), ``reset_tclk`` (a tclk reset while pclk takes a slot) and ``reset_pclk`` (a slot that is full before the host's first ACK).
