chalet_dbc interface
====================

This note gives what is seen at the ports and registers of ``chalet_dbc``. It is written so that the block can be verified from it. Internal formats (code stream, frames, link encoding) are in the specification.

Clocks, resets and test
-----------------------

============== === ===== ============================================================
port           dir width notes
============== === ===== ============================================================
tclk           in  1     trace clock, 1.125 GHz
pclk           in  1     PIPE clock from the PHY, 312.5 MHz
aclk           in  1     APB clock, 200 MHz
sclk           in  1     scan shift clock, 100 MHz
tclk_reset_n   in  1     active low, asserted asynchronously, released synchronously inside
pclk_reset_n   in  1     as above, for the pclk domain
aclk_reset_n   in  1     as above, for the aclk domain
test_mode      in  1     0 in func, 1 in shift and capture; changes only in reset
scan_enable    in  1     1 in shift
scan_in        in  24    chain inputs, tclk chains first, then pclk, then aclk, split by flop count
scan_out       out 24    chain outputs, held low until the chains are stitched
============== === ===== ============================================================

ATB ports (west, tclk)
----------------------

One slave port per lane, N = 0 to 3. A beat is accepted on a rising tclk edge with ``atbN_atvalid`` and ``atbN_atready`` both high.

================ === ===== =====================================================================
port             dir width notes
================ === ===== =====================================================================
atbN_atdata      in  64    trace bytes, byte 0 in bits 7:0
atbN_atbytes     in  3     number of valid bytes less one (7 is a full beat)
atbN_atid        in  7     trace source ID; 0x00 and 0x70 to 0x7F are reserved by ATB
atbN_atvalid     in  1
atbN_atready     out 1     driven by a flop; low in reset, at the watermark and when the lane is out of credit
atbN_afvalid     out 1     flush request, high from a FLUSH command until ``atbN_afready`` is seen
atbN_afready     in  1     flush acknowledge from the source
atbN_syncreq     out 1     one tclk cycle high each time the lane opens a segment
================ === ===== =====================================================================

Bytes above ``atbytes`` are ignored (coded as zero). A beat with ``atid`` 0x00 or 0x70 to 0x7F is accepted and dropped, since ATB never carries trace under those IDs and the code stream uses ATID 0 as its end mark.

Cross trigger and debug access stream (west, tclk)
--------------------------------------------------

================= === ===== ===============================================================
port              dir width notes
================= === ===== ===============================================================
cti_trigger       in  1     four-phase request: rises, stays high until the acknowledge
cti_trigger_ack   out 1     rises when the trigger is complete, falls after ``cti_trigger`` falls
dap_data          out 64    one command word
dap_last          out 1     last word of a command packet
dap_valid         out 1
dap_ready         in  1
================= === ===== ===============================================================

The DAP stream is a valid/ready stream. Once ``dap_valid`` is high it stays high with stable data until ``dap_ready`` is seen on a rising tclk edge.

PIPE (east, pclk)
-----------------

The block is the MAC of a 32-bit PIPE at 312.5 MHz for a Gen 2 x1 link.

A Hot Reset from the host empties the trace buffer and the packet slots, as a pclk reset does, while the link stays trained. IN packets not yet acknowledged, the trace held in the block and the beats accepted during the Hot Reset are lost. The link starts its header sequence numbers again from 0 with empty retry and receive buffers, as after Polling, so no packet from before the Hot Reset is sent again. The first IN packet after the Hot Reset has sequence number 0 and is sent only after the host's ACK. Every lane opens a new segment, with one ``atbN_syncreq`` pulse on each port, so the host decodes every lane again from its restart frame. Committed commands are kept. A link loss after U0 (SS.Disabled, Rx.Detect or SS.Inactive) empties the buffer and slots in the same way at the loss, so after the host reconnects and enumerates the block again, every lane's first frame is a restart frame.

===================== === ===== ===========================================================
port                  dir width notes
===================== === ===== ===========================================================
pipe_tx_data          out 32    byte 0 of the cycle in bits 7:0
pipe_tx_data_valid    out 1     low one cycle in 33
pipe_tx_start_block   out 1     first cycle of a 132-bit block
pipe_tx_sync_header   out 4     block type, valid with ``pipe_tx_start_block``
pipe_tx_elec_idle     out 1
pipe_tx_detect_rx     out 1     receiver detection in P2; LFPS with ``pipe_tx_elec_idle`` low in P0
pipe_power_down       out 2     0 P0, 1 P1, 2 P2, 3 P3
pipe_rx_data          in  32
pipe_rx_data_valid    in  1
pipe_rx_start_block   in  1
pipe_rx_sync_header   in  4
pipe_rx_valid         in  1     block lock
pipe_rx_status        in  3     3'b011 with ``pipe_phy_status`` reports a receiver detected
pipe_rx_elec_idle     in  1     low while LFPS or data is received
pipe_phy_status       in  1     one-cycle completion of a power state change or receiver detection
===================== === ===== ===========================================================

APB (north, aclk)
-----------------

APB3 slave, 12-bit byte address, 32-bit data. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops, so every transfer takes at least one wait state. An access to an address not in the table, or not a multiple of 4, completes with ``apb_pslverr`` high, reads zero and writes nothing. A write to a read-only register is ignored without an error. A write to WATERMARK whose 32-bit value is above 987 (988 or more) completes with ``apb_pslverr`` high and leaves WATERMARK unchanged, so a read returns the old value. Values of 987 and below are written as usual. A write to APPLY while it is busy waits.

============ === ===== =====
port         dir width notes
============ === ===== =====
apb_psel     in  1
apb_penable  in  1
apb_pwrite   in  1
apb_paddr    in  12
apb_pwdata   in  32
apb_prdata   out 32
apb_pready   out 1
apb_pslverr  out 1
============ === ===== =====

Registers
---------

Configuration registers live on aclk. They reach the tclk and pclk logic only through APPLY, which copies every configuration register into shadow registers in both domains. Status registers are sampled from tclk and pclk continuously, each sample being a request and acknowledge round trip, so a read returns a value at most about 40 aclk cycles old. While tclk or pclk is in reset, the fields from that domain read their reset values, and during a pclk reset the LTSSM state reads 0 (SS.Disabled).

======= ================ ==== =========== ==========================================================================
address name             type reset       fields
======= ================ ==== =========== ==========================================================================
0x000   ID               RO   0x44420100  block identification
0x004   CONTROL          RW   0x00000000  0 CAPTURE_ENABLE, 1 LINK_ENABLE, 2 TRIGGER_ENABLE
0x008   COMMAND          WO   0           0 REARM, 1 FLUSH, 2 RESTART; each bit is a one-shot request
0x00C   APPLY            RW   0           write 1 to bit 0 to copy configuration to the shadows; reads 1 while busy
0x010   WATERMARK        RW   960         9:0 rows, 0 to 987; the lanes stop at or above this occupancy
0x014   FLUSH_INTERVAL   RW   0           15:0, in units of 1,024 tclk cycles; 0 disables the timed flush
0x018   RESTART_INTERVAL RW   64          7:0 frames between forced segment starts; 0 disables them
0x01C   LANE_ID          RW   0x13121110  6:0 lane 0, 14:8 lane 1, 22:16 lane 2, 30:24 lane 3. The four IDs must be distinct and within 0x01 to 0x6F, and change only by an APPLY made while capture is already disabled.
0x020   USB_ID           RW   0x0DB01209  15:0 idVendor, 31:16 idProduct
0x024   LINK_TICK        RW   313         9:0 pclk cycles per link timer tick (1,001.6 ns at reset)
0x040   STATUS           RO   0           0 CAPTURING, 1 TRIGGERED, 2 TRIGGER_NO_ROOM, 3 LINK_U0, 7:4 LTSSM state, 8 CONFIGURED, 9 DAP_BUSY
0x044   OCCUPANCY        RO   0           10:0 rows held in the trace buffer
0x048   FRAMES           RO   0           31:0 frames written since capture was enabled
0x04C   IN_PACKETS       RO   0           31:0 bulk IN data packets acknowledged by the host
0x050   LINK_ERRORS      RO   0           15:0 headers resent, 31:16 entries to Recovery
0x054   COMMANDS         RO   0           31:0 command packets sent on the DAP stream
======= ================ ==== =========== ==========================================================================

LTSSM state codes: 0 SS.Disabled, 1 Rx.Detect, 2 Polling, 3 U0, 4 U3, 5 Recovery, 6 Hot Reset, 7 SS.Inactive. Bits outside the listed fields read 0 and ignore writes, and COMMAND reads 0.

CONTROL, WATERMARK, FLUSH_INTERVAL, RESTART_INTERVAL, LANE_ID, USB_ID and LINK_TICK take effect at the next APPLY. A new FLUSH_INTERVAL, 0 included, takes effect when the countdown running at the APPLY expires. COMMAND bits act at once. One four-phase request and acknowledge carries the bits of a write into tclk, so that a reset on either side can never turn a level into a false command. A COMMAND write of 0 does nothing. A CAPTURE_ENABLE that rises through APPLY starts a capture with an empty buffer and new segments on every lane.

Requests that meet
------------------

============================================================ ==========================================================================================
case                                                         outcome
============================================================ ==========================================================================================
APB write to a configuration register while APPLY is busy    the write waits (``apb_pready`` low) until the apply completes, then takes effect for the next APPLY
APB write to COMMAND while an earlier command is in flight    the write waits until the earlier request is acknowledged
APPLY while tclk or pclk is in reset                         the apply completes without waiting for that domain, which copies the configuration registers as it leaves reset, writes made after the APPLY included
COMMAND write while tclk is in reset                         the write completes and the command is dropped
APB write to WATERMARK above 987 while APPLY is busy         the write waits as any configuration write does, then completes with ``apb_pslverr`` high and changes nothing
write and drain read on one bank in one cycle                the write wins, unless the read has waited a cycle; then the read wins and that row and all later rows wait one cycle
trigger and watermark in one cycle                           the trigger is taken; beats after it are dropped as for any trigger
trigger with fewer free rows than flush and trigger frames   the trigger is acknowledged at once, TRIGGER_NO_ROOM is set, no trigger frame is written
FLUSH while a trigger is being handled                       the trigger's flush serves both
OUT packet while the command buffer lacks room               the host gets NRDY; ERDY follows once a whole 256-byte unit is free
OUT data packet longer than 256 bytes or not whole words     STALL on the endpoint; nothing is written
tclk reset while pclk sends or retries a slot                the slot stays held until pclk drops ``busy``; tclk refills it only after that
pclk reset while the DAP stream is in a packet               the command reader finishes the packet, then empties the command buffer
Hot Reset while trace is buffered or IN packets are held     the buffer and every slot are emptied and every lane opens a new segment, as at a pclk reset; the command buffer is kept
link loss after U0 with trace buffered or IN packets held    the same as a Hot Reset, at the loss
aclk reset                                                   an APPLY or COMMAND in flight finishes first; configuration then returns to reset values at aclk only, and the shadows keep the last applied values
============================================================ ==========================================================================================
