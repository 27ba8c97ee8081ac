Release 1.2
===========

Release 1.1 failed six cases when its RTL was simulated from the ports. Two of them kept the block from working with a USB 3.2 host at all, and one hung the APB bus. Release 1.2 mends each at its cause, adds a bench case for each, and lays the block out again from an empty build folder (run 32). The flow, floorplan rules, constraints and targets of 1.1 stay, except for two ECO steps and one name in the tree stage, all below.

RTL since the freeze of 1f423ee
-------------------------------

- CRC-5 and header CRC-16 (d35dde3). Both generators now run reflected, bit 0 first, so that bits 15:11 of a link control or command word hold the inverted CRC-5 remainder bit-reversed, as the USB 2.0 token CRC-5, and the header CRC-16 goes out bit-reversed like the CRC-32. LGOOD_15 is now 0x180F (was 0xF00F) and the Port Capability LMP's CRC-16 field 0x9167 (was 0xE689). ``dbc_link_tx`` and ``dbc_link_rx`` use only these two modules, so the receive checks follow.
- Framing search (655d41e). The receiver took the earliest window with three of four framing symbols right, so an Idle Symbol followed by a set whose third symbol read EPF (5A 95 95 36 36) started the unit one symbol early. A window now gives way to the one a symbol later when that window qualifies with its first symbol right and the earlier window's first symbol is wrong, or only its fourth symbol is wrong while the later one's is EPF.
- Bulk OUT ERDY (eef28b6). ``flow_wait_q`` was set only by an NRDY. An ACK of a good packet with NumP 0 now sets it too, and an ACK with NumP above 0 clears it, so the ERDY that the host waits for comes once 256 bytes and an end-pointer register are free.
- Power state handshake (ed61c52). The LTSSM owns the registered ``pipe_power_down`` and gives the PHY a change only after the ``pipe_phy_status`` of the change before, across a pclk reset too. ``power_pending`` and a one-cycle copy of the reset have no reset, so that a reset out of P0 counts as a change whose answer may come during or after it. The state timer bounds the wait.
- Configuration crossing (86320f2, a1f379f). Each of tclk and pclk has its own APPLY request and a pending flag on aclk. A domain that aclk sees in reset counts as acknowledged, so no APB transfer waits on it, and it is asked again once it leaves reset. A COMMAND written while tclk is in reset completes and is dropped. The status registers of a domain that aclk sees in reset read their reset values.

The bench against release 1.1
-----------------------------

The host model's CRC-5 and CRC-16 were changed to the standard's order and are checked at the start of every run against words written out in the bench (LGOOD_15 0x180F, LGOOD_0 0x1000, LCRD1_A 0xA080, LCRD2_A 0x9884, LRTY 0x3900, LBAD 0x8980, LUP 0xB400 and 0x9167 for the Port Capability header), so they cannot follow the RTL. The new cases are in ``out_commands`` (ERDY after NumP 0, the three framing patterns), ``reset_pclk`` (short pclk resets against a PHY that answers 2 to 6 cycles late, STATUS during a held pclk reset), ``reset_tclk`` (OCCUPANCY during a held tclk reset) and ``registers`` (APPLY, WATERMARK and COMMAND writes while pclk or tclk is held in reset).

With the RTL of 1f423ee and this bench, every one of the twelve runs fails at the first link command::

    usb host: LGOOD_15 of the device advertisement as f00f, expected 180f (CRC-5 in the USB 3.2 bit order)

Because that check stops every run first, the other five cases were seen failing on the RTL of 1f423ee only with a scratch copy of the host in the old CRC order, which is not committed. Each failed at its own check::

    no ERDY on bulk OUT within 2000 pclk cycles of the DAP stream taking both packets, after an ACK with NumP 0 (USB 3.2 flow control)
    ...: pipe_tx_detect_rx rose before the pipe_phy_status of the change to P2
    SET_DPHSTART with symbol 2 as 36 after an Idle Symbol, to be taken at its own first symbol: device entered Recovery (TS1 received in U0)
    APB access to 010 not complete within 64 aclk cycles (WATERMARK write after an APPLY with pclk_reset_n low); an APB transfer must complete while another domain is held in reset
    OCCUPANCY 755 1 us into a tclk reset, expected the reset value 0
    STATUS 00000139 1 us into a pclk reset: LINK_U0 1, CONFIGURED 1, LTSSM state 3, expected the reset values (SS.Disabled, 0)

The short pclk reset case failed on 2 of its 45 resets there (15 ns at phases 0.05 and 0.25 with every ``pipe_phy_status`` 6 cycles late), fewer than the 20 to 40% that a slower PHY model gave. The HPSTART and LCSTART patterns and the ERDY case were reached by skipping the cases before them in ``out_commands``. On the mended RTL (60feecc) ``signoff run --only design,bench`` passes 18 of 18 items with 28.32 payload bits per pclk, and the longest run (``link_errors``) simulates in 9.2 s.

Run 32
------

Run 32 is a clean clone of 99cdb0b (the mended RTL) at ``/work/rel14`` with an empty build folder and the locked limits beside it, built with ``make -j 2 flow-gds flow-views flow-handoff FLOW_THREADS=12``. Twelve threads were used, because the machine had no other flow job, and the flow repeats exactly only at a fixed thread count, so a rebuild of run 32 needs ``FLOW_THREADS=12``. A first build on eight threads, of 96a2601 (every mend but the configuration crossing's), had stopped at the tree stage::

    Error: cts.tcl, 167 no level-5 tclk buffer found to move

The tree builder had named all 32 level-5 tclk buffers ``clkbuf_5_N__f``, where earlier netlists gave ``clkbuf_5_N_0``. The step now takes both names (e36ce1b).

====================================== ===================== =====================
stage                                  run 32                run 31 (release 1.1)
====================================== ===================== =====================
die (um)                               221.832 x 112.860     221.886 x 112.320
synthesis area with the macros (um2)   15,016.2              14,961.9
global route, tclk setup / hold (ps)   -2.0 / +16.3          +27.2 / +19.2
detailed route                         42 min, 0 violations  77 min, 0 violations
====================================== ===================== =====================

Global route had no overflow in either run. Detailed route took 8 min 56 s for pin access and 33 min for the passes (25,323, 4,144, 3,428, 127 and 4 violations after the first five), at twelve threads with 24.0 GB at its peak.

The ECO then stopped the build with six slew violations left in every mode. They were the scan enable pins of net2327, driven by ``load_slew2327``, a BUFx16f beside the trigger flops at (112.2, 67.0) um: two of its 23 loads stand beside it and 21 stand 45 to 55 um to its west in the bank stage and lane 0's frame builder, at up to 329.7 ps at SS against 320. The net had too few loads for the split step (more than 24) and the upsize rounds had no larger drive to give. ``flow/eco.tcl`` now puts the loads that stand more than 35 um from such a driver behind a BUFx12f at their centre (188facf). On run 32 that was one buffer at (67.3, 85.4) um for the 21 pins, and the ECO, restarted from the routed database, left no slew or capacitance violation (ps):

======== ====== ============ =========== =========== ==========
mode     corner setup before setup after hold before hold after
======== ====== ============ =========== =========== ==========
func     SS     -2.6         +16.3       +36.1       +36.2
func     FF     +182.2       +190.0      +10.8       +10.8
shift    SS     +507.0       +507.0      +26.9       +27.3
shift    FF     +697.9       +697.9      +6.1        +6.5
capture  SS     -6.8         +12.1       +31.8       +31.9
capture  FF     +179.6       +187.4      +9.5        +9.6
======== ====== ============ =========== =========== ==========

The hand-off folder was written at 05:29, the views were copied into the repository (5141e5e) and the clone was brought up to 60feecc with the bench. Sign-off on that commit failed one check::

    FAIL  clocks       25 of 27 items passed
    fail port_skew/func/SS/tclk: 0.044699 ns (at most 0.04444), u_trace_path/lanes[0].u_lane.u_port.out_bytes[2]$_DFF_P_/CLK at 0.2565, mean 0.2118; 1 of 413 port registers over

The own clock report failed the tclk skew target as well, 85.5 ps at SS against 80 (run 31: 62.2). The latest sinks are lane 0's frame entries at 284.4 ps of insertion. Their clock path runs from ``clkbuf_4_15_0_tclk_root`` at (108.9, 67.5) um to ``clkbuf_5_31__f_tclk_root`` at (35.8, 101.5) um, 107 um of wire and 82 ps at SS, and then 66 um on to ``clkbuf_leaf_183_tclk_root`` at (101.6, 105.8) um. The tree stage had moved that level-5 buffer to the centre of its 12 leaf buffers, which lie from the west edge to x = 102 um. The earliest sinks, in the bank stage, see 198.9 ps. ``out_bytes[2]`` hangs on ``clkbuf_leaf_123_tclk_root``, on the same late branch.

The port register skew is mended by an ECO step (ebfe105). In the func session, a port register whose clock arrives at SS more than 40 ps after the mean of its clock's port registers moves to the nearest leaf within 10 um that arrives at least 20 ps earlier. On run 32's routed database the step finds 398 tclk, 85 pclk and 150 aclk port registers and moves three clock pins: ``out_bytes[2]`` to ``clkbuf_leaf_122_tclk_root`` (5.2 um away) and two trigger flops to nearby leaves. The tree's skew is not mended by it. That needs the level-5 step of the tree stage to keep each buffer near the path from its driver to its loads, and a new build.

The ECO stage ran again from the routed database with the new step (06:09 to 06:43). Its route took 12.5 minutes from 149 violations after the first pass to 0. The moved clock pins cost hold at FF on paths into those registers (ps):

======== ====== ============ =========== =========== ==========
mode     corner setup before setup after hold before hold after
======== ====== ============ =========== =========== ==========
func     SS     -2.6         +16.3       +36.1       +36.2
func     FF     +182.2       +190.0      +10.8       +7.5
shift    SS     +507.0       +507.0      +26.9       +27.1
shift    FF     +697.9       +697.9      +6.1        +6.3
capture  SS     -6.8         +12.1       +31.8       +31.9
capture  FF     +179.6       +187.4      +9.5        +7.5
======== ====== ============ =========== =========== ==========

The hand-off folder was written again at 06:52. Only the three func timing models changed among the committed views (bdd5b55), and sign-off ran on that commit::

    SIGNOFF OPEN chalet_dbc (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    pass port_skew/func/SS/tclk: 0.04114 ns (at most 0.04444), u_trace_path/lanes[0].u_lane.u_port.out_beat$_SDFF_PN0_/CLK at 0.253, mean 0.2118; 0 of 413 port registers over

====================================== ===================== =====================
figure                                 run 32                run 31 (release 1.1)
====================================== ===================== =====================
setup at SS (ps)                       +5.8 (capture)        +28.0
hold at FF (ps)                        +7.5                  +8.2
worst slew (ps)                        319.4                 318
clock pin slew at TT (ps)              35.0                  39.7
tclk port register skew at SS (ps)     41.1 (limit 44.4)     not recorded here
tclk skew at SS (ps), own report       85.5 (limit 80)       62.2
die (um2)                              25,036.0              24,922.2
placed cells                           69,185                68,330
IR drop VDD                            2.15% at 80.92 mW     2.15% at 80.54 mW
coverage, lines and branches           98.21%, 97.07%        98.19%, 97.13%
mutants                                29/30, 19/20          30/30, 19/20
====================================== ===================== =====================

The worst hold path at FF starts at ``out_bytes[2]``, the register that the ECO moved to an earlier leaf, and ends at a history flop's SI, so the move cost hold where the first sign-off had +9.3 ps. Setup at SS fell from +28.0 on run 31 to +5.8 ps on ``atb3_atid[5]`` into lane 3's ``atready_q``, an input port path whose budget counts from the clock's mean arrival.

The own checks on the final database passed except the tclk skew: the shift simulation (24 chains, 466 shifts), SLVT 1.0% of 69,185 cells, the scan domains (9,428 scan flops, 18 unscanned), the crossing bounds in func and capture, and the controllers with SDF at SS and FF. The four-state check, the trace bound, the link arbiter (16 cycles against 18), the register names and the mutant proofs ran on the same commit's RTL. ``make handoff`` read the hand-off folder back against the second sign-off run (every mode's worst setup and hold at SS and FF within 1 ps, 609 signal pins and both supply pins equal, one GDS top cell equal to the die, every model with its pins and arcs), and ``make handoff-bad`` rejected every damaged copy. ``make picture`` drew ``routed.png``. A ``.ci/run`` rehearsal of bdd5b55 in a fresh clone with an empty HOME passed.

Not run
-------

- The release run, since the die is open and the release run allows nothing open.
- ``make model``. The Murphi models have no bulk OUT flow control.
- A clean build in one pass of the final commit. Run 32 was restarted twice at the ECO stage, and the stages before it ran once.
- The five cases other than the CRC, each on the RTL of 1f423ee with the committed bench, because the CRC check stops every run first (they were run with a scratch host in the old CRC order).
