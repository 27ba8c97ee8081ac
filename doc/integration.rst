chalet_dbc integration
======================

``chalet_dbc`` is a trace streamer for an application processor. It takes trace from four AMBA ATB ports, compresses each port's stream, keeps the frames in a 16 KB trace buffer and sends them to a debug host over a USB 3.2 Gen 2 link through a 32-bit PIPE. Commands from the host leave on a 64-bit stream to the debug access port. The block is one flat ASAP7 level with nine SRAM macros, four asynchronous clocks and three modes (func, shift, capture). Its behaviour is given in the specification (chalet_dbc specification), and its ports and registers in the interface note (chalet_dbc interface).

Views
-----

``make handoff`` builds ``build/chalet_dbc/handoff/`` from the final database as it stands. It never remakes the final database or the GDS, so it cannot start the layout flow, and it stops if either is missing. It writes the views of ``make flow-views`` first, each from an OpenROAD session of its own, then the tables, and then reads the folder back with other tools. ``SIGNOFF_OUT`` names the sign-off run whose slacks the read-back must match (default ``build/signoff/chalet_dbc``, where a whole ``signoff run`` writes), and the read-back fails where that run has no timing. ``make signoff`` builds the folder before the sign-off run, which compares its text views with ``views/``, so ``make handoff`` after it reads the folder back against that run. Thread counts follow ``FLOW_THREADS``.

=================================== ======================================== ==========================================
view                                file in ``handoff/``                     written by
=================================== ======================================== ==========================================
layout                              ``chalet_dbc.gds``                       the flow's KLayout stream (``flow-gds``)
netlist with the scan chains        ``chalet_dbc.v``                         ``flow/handoff.tcl``
parasitics at SS, TT and FF         ``chalet_dbc_SS.spef`` and so on         the final stage's extraction
constraints of each mode            ``chalet_dbc_func.sdc`` and so on        ``flow/views.tcl``
reasons for the exceptions          ``chalet_dbc_constraints.txt``           written by hand
func timing model at SS, TT and FF  ``chalet_dbc_slow.lib`` and so on        ``flow/views.tcl``
shift and capture timing models     ``chalet_dbc_shift_slow.lib`` and so on  ``flow/views.tcl``
what the timing models leave out    ``chalet_dbc_models.txt``                written by hand
abstract                            ``chalet_dbc.lef``                       ``flow/views.tcl``
pin order by edge                   ``chalet_dbc_pins.tsv``                  ``flow/handoff.tcl``
pin placement for the floorplan     ``chalet_dbc_pins.tcl``                  ``flow/handoff.tcl``
scan chains and test settings       ``chalet_dbc_scan.txt``                  ``flow/handoff.tcl``
checksums and source commit         ``MANIFEST.tsv``                         ``scripts/handoff/manifest.py``
=================================== ======================================== ==========================================

The small text views (LEF, Liberty, the three SDCs, the pin table, the ``place_pin`` list and the chain description) are also committed in ``views/``, each marked as generated with its generator. Sign-off holds them equal to the ones just built (``[[rebuilt]]`` in ``signoff/chalet_dbc.toml``), so a hand-off that drifts from the committed views stops the sign-off. The netlist, GDS and SPEF are never committed.

Note the following about these views:

- The netlist leaves out fill, decap and tap cells. The SRAMs are instances of ``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` with no module in the netlist, so they are black boxes to be bound to the kit's views.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics. Their divider is ``|``, because the flat instance names hold ``/``.
- The SDCs hold resolved values only. Each port budget counts from a register clock pin (``-reference_pin``) whose arrival is nearest the mean clock arrival at SS, TT and FF together, so the netlist, libraries and SPEF must be read before the SDC. The kit's ICG has a ``when`` condition on its clock arcs under which OpenSTA passes no edge through a gate whose enable is held by case analysis. The flow and the read-back read run-time copies of the sequential libraries without it, as sign-off does.
- Each timing model comes from a session with one mode and one corner loaded, from that mode's SDC without its port drivers, because a driving cell would be counted into every arc. The nine sessions run side by side, one thread each. Only the func models are committed in ``views/``. The shift and capture models (``chalet_dbc_shift_slow.lib``, ``chalet_dbc_capture_fast.lib`` and so on) are in the hand-off folder alone, for the SoC's scan and at-speed timing. ``chalet_dbc_models.txt`` gives the clock of each port group in each mode.
- The kit's SRAM macros have no layout, so the GDS holds them as empty cells. Their timing views are typical only and are derated by 10% each way, so every figure that depends on them is an estimate.
- The chain description is traced in the final database from each ``scan_in`` to its ``scan_out``, so a chain reordered after the clock tree is described as it is wired.

Read-back
~~~~~~~~~

``make handoff`` ends with four read-backs (``scripts/handoff/read_back.sh``), and fails if any of them does:

- OpenSTA (``sta``) reads the netlist, the SPEF, the kit's libraries and each mode's SDC from the hand-off folder alone, and its worst setup and hold in each mode at SS and FF must lie within 1 ps of the sign-off run's. Every loaded net must carry parasitics.
- The LEF, the pin table and the ``place_pin`` list must agree with the final DEF pin for pin (edge, order, direction, layer and position), and the supply pins must lie on M9 alone.
- KLayout reads the GDS and must find one top cell, whose bounding box is the die.
- OpenSTA reads each of the nine timing models in a session of its own, and ``scripts/handoff/check_models.py`` finds in each the library name of its file, a pin for every port of the netlist, and a setup and hold arc (inputs) or a clock-to-output arc (outputs) against the mode's clock for every port of the groups in ``chalet_dbc_models.txt``.

``make handoff-bad`` runs each read-back on a damaged copy (a moved pin in the LEF and in the ``place_pin`` list, a clock dropped from the func SDC, a shift model whose sclk arcs name tclk, and a GDS with a second top cell), and each must fail.

On run 21 the read-back gave these worst slacks, against the whole sign-off run on run 21:

======= ====== ================= ================= ================= =================
mode    corner setup, hand-off   setup, sign-off   hold, hand-off    hold, sign-off
======= ====== ================= ================= ================= =================
func    SS     12.397 ps         12.397 ps         19.323 ps         18.830 ps
func    FF     192.098 ps        191.753 ps        8.678 ps          8.642 ps
shift   SS     549.761 ps        549.761 ps        23.956 ps         23.680 ps
shift   FF     720.094 ps        720.094 ps        10.069 ps         10.069 ps
capture SS     12.397 ps         12.397 ps         14.500 ps         14.216 ps
capture FF     189.551 ps        189.367 ps        6.090 ps          6.229 ps
======= ====== ================= ================= ================= =================

The largest difference is 0.49 ps. On run 18, each figure that differed in sign-off's reports was that of a path from or to a port, whose budget counts from a reference register. The hand-off chooses that register once for all three corners, and sign-off chooses one at each corner. Run 21's differing paths were not read.

Pins
----

Pin positions are in the DEF and in ``chalet_dbc_pins.tsv``, which lists every signal pin by edge in order, with its direction, layer and the position of its centre along the edge. West and east run from south to north, and north and south from west to east, all from the die's south-west corner at (0, 0). ``chalet_dbc_pins.tcl`` holds the same pins as ``place_pin`` commands for the SoC floorplan. Signal pins are on M4 on the east and west edges and on M5 on the north and south edges.

===== ===== ====== ================================================================================================
edge  clock pins   contents
===== ===== ====== ================================================================================================
west  tclk  385    ``atb0_*`` to ``atb3_*`` from north to south, ``cti_*`` between lanes 1 and 2, ``dap_*`` at the south end
east  pclk  87     ``pipe_tx_*`` and ``pipe_power_down`` in the upper half, ``pipe_rx_*`` and ``pipe_phy_status`` in the lower half, ``pclk`` at mid-height
north aclk  82     ``apb_*`` and ``aclk`` near the middle of the block
south       55     ``tclk`` near the middle of the block, ``sclk``, ``test_mode``, ``scan_enable`` and the three resets just east of it, ``scan_in`` and ``scan_out`` under the west region
===== ===== ====== ================================================================================================

Supply
------

VDD and VSS are the block's only supply pins. Each is ten vertical M9 straps, 1.6 um wide with 1.6 um between the two rails, one pair every 21.6 um, and the LEF gives them on M9 alone. The parent grid connects to these straps.

The block is allowed 3% IR drop per rail, measured from its M9 pins, with 5 mW for each trace buffer bank and 2 mW for each of the five two-clock SRAMs. On run 21 sign-off measured 2.26% (15.8 mV) on VDD and 1.73% (12.1 mV) on VSS at 80.9 mW, which leaves 0.74% of the block's share. The drops of the levels add, so the parent grid's drop from the bumps to the block's M9 pins comes on top of the block's, and the chip budget must be shared between the two levels.

Clocks
------

The parent provides four clocks, asynchronous to each other and free-running. tclk and pclk must also run in shift and capture, because the clock controllers count on them and make the capture pulses from them.

===== ========= ================== ===================== ========================================
clock frequency source             needed in             inside the block
===== ========= ================== ===================== ========================================
tclk  1.125 GHz SoC trace PLL      func, shift, capture  clock controller at the pin
pclk  312.5 MHz USB PHY PIPE clock func, shift, capture  clock controller at the pin
aclk  200 MHz   APB fabric         func                  mux, replaced by sclk when ``test_mode`` is high
sclk  100 MHz   test controller    shift, capture        shift clock of every tree, capture clock of aclk
===== ========= ================== ===================== ========================================

The block constraints take 3% of each period as setup uncertainty and 8 ps as hold uncertainty, and the jitter of the clocks supplied must fit within them.

tclk and pclk are built to reach every register and SRAM clock pin at most 350 ps after the block pin, through the controller, with at most 80 ps of skew, in func and in capture. The parent should budget the full 350 ps. aclk and sclk have no insertion limit. Run 21's final database, with its extracted parasitics (``make flow-final-clocks``), gave these figures:

===== ====== ===================== ======================== ==========
clock corner insertion in func     insertion in capture     skew
===== ====== ===================== ======================== ==========
tclk  SS     232.8 ps              267.4 ps                 43.5 ps
tclk  FF     160.7 ps              180.8 ps                 34.4 ps
pclk  SS     197.4 ps              230.9 ps                 43.0 ps
pclk  FF     142.5 ps              162.3 ps                 43.8 ps
===== ====== ===================== ======================== ==========

Capture adds the controller's pulse path to the insertion. The latest ``scan_enable`` arrival at an SE pin was 1,806.5 ps at SS, against the limit of three tclk periods (2,666.4 ps).

Clock controllers
~~~~~~~~~~~~~~~~~

A clock controller sits at each of the tclk and pclk pins. In func a mux selected by ``test_mode`` passes the raw clock. In shift a second mux, selected by ``scan_enable``, passes sclk. In capture a counter on the free-running clock sees ``scan_enable`` fall through a two-flop synchronizer, waits four cycles and opens an ICG for exactly two cycles, so the trees get two whole pulses at the functional rate. The counter re-arms when ``scan_enable`` rises. The aclk tree has a plain mux, ``test_mode ? sclk : aclk``, so aclk registers capture on sclk. The last pclk pulse ends within 27.2 ns of ``scan_enable`` falling.

Port budgets
~~~~~~~~~~~~

A budget is the part of the cycle left to the parent. The input budget is the latest time after the edge at which data may reach the pin, and the output budget is the time the parent needs from the pin to the next edge. Both count from the mean arrival of the clock at the block's registers, not from the clock pin. Flops in the parent on these paths must therefore be clocked in step with the registers in the block, which is about one insertion delay after the edge at the clock pin. Every minimum is zero, so inputs from the parent must stay stable until that edge.

================================ ===== ====== ====== ==================================
ports                            clock input  output modes
================================ ===== ====== ====== ==================================
``atb*``, ``cti_*``, ``dap_*``   tclk  450 ps 400 ps func, capture
``pipe_*``                       pclk  1.4 ns 1.6 ns func, capture
``apb_*``                        aclk  2.5 ns 2.5 ns func, and against sclk in capture
``scan_in``, ``scan_out``        sclk  3.0 ns 3.0 ns shift
every other port                 sclk  3.0 ns 3.0 ns shift
================================ ===== ====== ====== ==================================

Ports are timed with a ``BUFx4`` (RVT) driver and a 10 fF load. The budgets are the specification's, in ``signoff/chalet_dbc.limits.toml``, and ``signoff/chalet_dbc.toml`` adds the ports and modes that the specification leaves open:

- In shift every functional port is held to the scan budget, 3.0 ns each way against sclk.
- In capture the APB ports keep their func budget of 2.5 ns, against sclk, which clocks the aclk registers there.
- In func and capture each ``scan_in`` has a zero budget (the SDC spans 10 ps each side) against the mean arrival of the clock of its chain's first flop, only so that it has a reference clock. ``scan_out`` is not timed outside shift.
- The reset pins are bounded by their own domain's period with clock latency ignored, and have no hold check.

The reference clock of each port is the clock in the table above, taken at its mean arrival at the block's registers. The SDC names as ``-reference_pin`` the register clock pin nearest that mean, so at the top the port's budget moves with the block's own tree.

Resets
------

``tclk_reset_n``, ``pclk_reset_n`` and ``aclk_reset_n`` are active low, one for each domain. Each is asserted asynchronously and released through a two-flop synchronizer inside the block. A domain can be reset alone. The specification (section "Resets of one domain") gives the full behaviour, in short:

====== =========================================================================================================
reset  effect when it alone is asserted
====== =========================================================================================================
tclk   The lanes, trace buffer, drain, command reader and DAP stream reset, and ``atready`` and ``dap_valid`` fall at once. Slots already handed to pclk survive and are still sent in order. pclk abandons its command buffer contents. Capture restarts as tclk leaves reset with the applied configuration, and an APPLY or COMMAND written during the reset completes at once.
pclk   The link and protocol layers reset and the link trains again with the applied LINK_ENABLE and USB_ID, and an APPLY written during the reset completes at once. tclk empties the command buffer and every slot, and every lane opens a new segment, so the host decodes each lane again from its restart frame.
aclk   An APPLY or COMMAND in flight finishes, then the register file takes its reset values. tclk and pclk keep their last applied configuration, and status sampling restarts.
====== =========================================================================================================

Each pin must stay asserted for at least three cycles of the slowest neighbouring clock, so that both other domains see it. That is 15 ns (three aclk cycles) for ``tclk_reset_n`` and ``pclk_reset_n`` and 9.6 ns (three pclk cycles) for ``aclk_reset_n``. While ``test_mode`` is high every tree can run on sclk, and the minimum is then 30 ns. In ``test_mode`` each pin replaces its synchronizer output and resets its domain synchronously.

``test_mode`` must change only while all three domains are in reset.

Test
----

======= ============= =============== ===========================================
mode    ``test_mode`` ``scan_enable`` trees clocked by
======= ============= =============== ===========================================
func    0             0               tclk, pclk, aclk
shift   1             1               sclk
capture 1             0               two pulses of tclk and pclk, sclk on aclk
======= ============= =============== ===========================================

The tester must:

- shift the 24 chains on sclk at up to 100 MHz, with each chain's domain as ``chalet_dbc_scan.txt`` gives it,
- hold sclk low whenever ``scan_enable`` changes,
- keep ``scan_enable`` low for at least 40 ns per capture, which covers the pclk pulse sequence,
- keep tclk and pclk running in shift and capture,
- hold the three reset pins steady through shift and capture, since in ``test_mode`` they reach the domains' flops directly.

The scan flops drive QN only, so the data is inverted once at every flop. Patterns must follow the inversion counts in ``chalet_dbc_scan.txt``, which gives for each chain its domain, its ``scan_in`` and ``scan_out`` ports, its length and its flops in order from ``scan_in``, with the inversions up to each flop. The flow splits the chains among the domains by each netlist's flop counts (specification, section Scan), with the tclk chains on the lowest port indices, then pclk, then aclk. The release 1.0 hand-off has 24 chains of 9,139 flops: chains 0 to 15 on tclk (376 or 377 flops), 16 to 21 on pclk (468) and 22 and 23 on aclk (156). For the same counts the flow now gives 16 tclk, 7 pclk and 1 aclk chain, so the next hand-off's ``scan_in[22]`` and ``scan_out[22]`` belong to pclk. The chains may also be reordered after the clock tree, so the description is always taken from the final database that goes with the netlist.

Routing layers
--------------

Signals are routed on M2 to M7 and clock nets on M4 to M7, with M1 holding the cell pins and rails. M8 and M9 carry supply only, as straps 1.6 um wide at a 21.6 um pitch. The block may use every track of M2 to M7 across its area, so no parent signal may cross it on those layers.

Changes from release 1.2
------------------------

Release 1.3's views come from run 34, a clean build of the mended RTL with the new tree stage.

- Trace path. A REARM or a capture start that reaches tclk in the cycle after the trigger edge now wins at the ATB ports as it does in STATUS, so beats are kept from then on (specification, "Trace path rules settled in the design").
- Outline and pins. The die, the LEF and both pin tables are unchanged from release 1.2.
- Clock tree. The latest tclk arrival at a register or SRAM pin fell by 22 ps at SS (260.1 ps against 282.0 in the slow timing model), and the block's own tclk skew is within the specification's 80 ps again.
- Port timing. The budgets are unchanged. The largest arc changes at SS are the clock-to-output of ``dap_valid`` (-91 ps, 477 ps) and ``atb0_syncreq`` (-79 ps), and the setup of ``apb_paddr[3]`` (+66 ps).
- Scan. The chain split stays 15 tclk, 8 pclk and 1 aclk, longest 402 flops, and the chains' order follows the new tree's leaves, so the chain description must be taken from this hand-off.

Changes from release 1.1
------------------------

Release 1.2's views come from run 32, its build of the mended RTL. The block's function changes on the link and the register interface only.

- USB link. The CRC-5 of link commands and the header CRC-16 now follow the standard's bit order, so a standard host accepts them. Bulk OUT sends ERDY after an ACK with NumP 0. After a pclk reset the block waits for the ``pipe_phy_status`` of each power state change before the next one, so the PHY must answer every change, including the one to P3 that a pclk reset makes.
- Registers. An APPLY or COMMAND written while tclk or pclk is held in reset completes at once, and the status fields of a domain in reset read their reset values (interface note, sections "Registers" and "Requests that meet").
- Outline. The die is 221.832 x 112.860 um, against 221.886 x 112.320 um.
- Pins. Every pin keeps its edge, layer and direction. The order within the west and north groups changed for 130 of the 609 signal pins, and pin positions moved by up to 7.7 um (north edge), 7.1 um (west), 0.3 um (east) and 0.05 um (south).
- Scan. The chain split stays 15 tclk, 8 pclk and 1 aclk, longest 402 flops.

Changes from release 1.0
------------------------

Release 1.1's views came from run 30, and run 31, the clean build of its release commit in one pass, gave the same databases byte for byte. Its pins and outline were those of run 29.

- Outline. The die is 221.886 x 112.320 um, against 218.754 x 111.240 um, because the netlist grew by 2.0% in the link and the outline keeps 53% starting utilization.
- Pins. Every pin keeps its edge, layer and direction. The order within the ATB groups on the west edge and the APB group on the north edge changed for 257 of the 609 signal pins, and pin positions moved by up to 8.6 um (north edge), 6.8 um (west), 1.7 um (south) and 0.6 um (east). The pin table and the ``place_pin`` list in ``views/`` give every position.
- Scan. The chains are split 15 tclk, 8 pclk and 1 aclk, against 16, 6 and 2. ``scan_in[15]`` and ``scan_out[15]`` now carry a pclk chain instead of a tclk one, and ``scan_in[22]`` and ``scan_out[22]`` a pclk chain instead of an aclk one. The longest chain is 402 flops against 468, so a shift takes 402 sclk cycles.
- Port timing. The port budgets are unchanged. The largest arc changes at SS are the clock-to-output of ``pipe_tx_elec_idle`` and ``pipe_power_down[0]`` (+100 ps, 573 ps against a budget of 1,600 ps) and the setup of ``atb0_afready`` (-92 ps), which follows the pin reordering (``make compare-views``, run record "Release 1.1").
- Constraints and models. In func and capture the stand-alone SDCs bound the crossings between clocks instead of listing every register, and cover the same paths: 0.29 MB each against 5.1 MB. The shift SDC keeps the lists (5.30 MB). Shift and capture timing models at SS, TT and FF now sit beside the func ones in the hand-off folder, and the read-back checks their pins and arcs.
- USB framing. The SoC's USB host, through the PIPE PHY, must frame packets as the USB 3.2 standard asks for Gen 2: HPSTART, DPHSTART with two length field replicas, DPPSTART, DPPEND, DPPABORT, LCSTART and Idle Symbols of 0x5A, with units starting at any symbol. The block starts its own units on symbols 0, 4, 8 and 12 of a data block. The SLC and EPF values are taken from public Gen 2 implementations and are open in the specification.
- Link training. The block still trains by the specification's own subset of the LTSSM. A host that runs the standard's Gen 2 Polling substates, ordered set layouts and scrambler will not train with it (design review R36 to R38).

Known limitations
-----------------

The README's open points that bear on integration, as of run 21:

- Margins are small: hold +6.2 ps at FF in capture, setup +12.4 ps at SS, and the worst slew 309.5 ps against 320 ps. The hold margin leaves little for the parent, because flat timing across levels can read a block's hold a few picoseconds worse than the block alone.
- A Gen 2 link frames a non-deferred DPH with DPHSTART and length field replicas and uses its own framing symbols. Release 1.0 follows the specification's own packet framing, so a host that follows the standard would not parse its packets. Release 1.1 fixes this.
- Neither release trains with a host that runs the standard's Gen 2 Polling substates, scrambler and ordered set layouts (design review R36 to R38).
- In release 1.0, link losses other than a Hot Reset abandon the slots that pclk holds without opening new segments. Release 1.1 opens new segments after them.
- DRC ran on a sample of the die's windows (53 of 264 on run 21), not on the whole die.
- With ``scan_enable`` low for 10 ns the pclk controller gives no pulse. The test protocol's 40 ns window avoids it.
