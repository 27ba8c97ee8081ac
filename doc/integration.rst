chalet_dbc integration
======================

``chalet_dbc`` is a trace streamer for an application processor. It takes trace from four AMBA ATB ports, compresses each port's stream, keeps the frames in a 16 KB trace buffer and sends them to a debug host over a USB 3.2 Gen 2 link through a 32-bit PIPE. Commands from the host leave on a 64-bit stream to the debug access port. The block is one flat ASAP7 level with nine SRAM macros, four asynchronous clocks and three modes (func, shift, capture). Its behaviour is given in the specification (chalet_dbc specification), and its ports and registers in the interface note (chalet_dbc interface).

Views
-----

The Makefile builds the views into ``build/chalet_dbc/final`` and ``build/chalet_dbc/views``. ``make flow-final`` runs the flow from synthesis to the final stage, ``make flow-gds`` streams the GDS from the final DEF, and ``make signoff`` builds both and runs the sign-off.

=============================== ======================== ================
view                            file                     target
=============================== ======================== ================
layout                          ``chalet_dbc.gds``       ``flow-gds``
placed and routed design (DEF)  ``chalet_dbc.def``       ``flow-final``
netlist with the scan chains    ``chalet_dbc.v``         ``flow-final``
netlist with supply pins        ``chalet_dbc_pg.v``      ``flow-final``
parasitics (SPEF)               ``chalet_dbc.spef``      ``flow-final``
func constraints (SDC)          ``chalet_dbc_func.sdc``  ``flow-final``
OpenROAD database               ``chalet_dbc.odb``       ``flow-final``
SDC of each mode, as read       ``views/*.sdc``          ``flow-views``
timing model at each corner     ``views/*.lib``          ``flow-views``
abstract (LEF)                  ``views/chalet_dbc.lef`` ``flow-views``
=============================== ======================== ================

Note the following about these views:

- The SDC sources in ``constraints/`` find the reference pins of the port budgets through the SDC procedures of the ``signoff`` command, so they must be read where that command is installed. The SDCs that the final and views stages write hold the resolved constraints and need no such procedure.
- The kit's SRAM macros have no layout, so the GDS holds them as empty cells. Their timing views are typical only and are derated by 10% each way, so every figure that depends on them is an estimate.
- The SPEF is extracted with the kit's one rule file and serves the slow and fast corners alike.
- Each timing model and each mode's SDC comes from a session of its own with one corner loaded, and the timing models are written without the SDC's port drivers.
- The stitch stage writes ``build/chalet_dbc/scan_chains.txt``, which gives the length and inversion count of each chain.

Pins
----

Pin positions are in the DEF. Signal pins are on M4 on the east and west edges and on M5 on the north and south edges.

===== ===== ================================================================================================
edge  clock pins
===== ===== ================================================================================================
west  tclk  ``atb0_*`` to ``atb3_*`` from north to south, ``cti_*`` between lanes 1 and 2, ``dap_*`` at the south end
east  pclk  ``pipe_tx_*`` and ``pipe_power_down`` in the upper half, ``pipe_rx_*`` and ``pipe_phy_status`` in the lower half, ``pclk`` at mid-height
north aclk  ``apb_*`` and ``aclk`` near the middle of the block
south       ``tclk`` near the middle of the block, ``sclk``, ``test_mode``, ``scan_enable`` and the three resets just east of it, ``scan_in`` and ``scan_out`` under the west region
===== ===== ================================================================================================

Supply
------

VDD and VSS are the vertical M9 straps, 1.6 um wide with 1.6 um between them, one pair every 21.6 um. The parent grid connects to these straps.

The block is allowed 3% IR drop per rail, measured from its M9 pins, with 5 mW for each trace buffer bank and 2 mW for each of the five two-clock SRAMs. Any drop in the parent grid up to those pins adds to it, so the chip budget must be shared between the two levels.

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

tclk and pclk are built to reach every register and SRAM clock pin at most 350 ps after the block pin, through the controller, with at most 80 ps of skew, in func and in capture. The parent should budget the full 350 ps. aclk and sclk have no insertion limit.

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

Ports are timed with a ``BUFx4`` (RVT) driver and a 10 fF load.

Resets
------

``tclk_reset_n``, ``pclk_reset_n`` and ``aclk_reset_n`` are active low, one for each domain. Each is asserted asynchronously and released through a two-flop synchronizer inside the block. A domain can be reset alone, with the effects given in the specification (section "Resets of one domain").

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

- shift the 24 chains on sclk at up to 100 MHz, with the chain domains as listed in the interface note,
- hold sclk low whenever ``scan_enable`` changes,
- keep ``scan_enable`` low for at least 40 ns per capture, which covers the pclk pulse sequence,
- keep tclk and pclk running in shift and capture,
- hold the three reset pins steady through shift and capture, since in ``test_mode`` they reach the domains' flops directly.

The scan flops drive QN only, so the data is inverted once at every flop. Patterns must follow the inversion count of each chain in the chain report.

Routing layers
--------------

Signals are routed on M2 to M7 and clock nets on M4 to M7, with M1 holding the cell pins and rails. M8 and M9 carry supply only, as straps 1.6 um wide at a 21.6 um pitch. The block may use every track of M2 to M7 across its area, so no parent signal may cross it on those layers.
