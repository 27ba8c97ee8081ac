Fourth whole sign-off run
=========================

Runs 12 to 15 take up the four sign-off misses of run 10 (slack, electrical, sdc and rtl), and run 16 takes the RTL of 302d1c3 through the whole flow again, from synthesis, with the changes below. ``signoff run signoff/chalet_dbc.toml -j 8 --record`` judges it.

Changes
-------

- rtl. After hierarchical synthesis, 22 registers of the protocol's header path differed from the RTL (run 10). They are all fed by two state registers without reset, ``req_kind_q`` in the bulk IN endpoint and ``answer_kind_q`` in endpoint 0, which Yosys's FSM pass re-encoded. The synthesis hook now marks both ``fsm_encoding "none"``, so that they keep their RTL coding. The RTL itself is unchanged.
- scan_in in func and capture. Each input delay still counts from the clock pin of its chain's first flop, and now spans 20 ps each side of it (``-min -20``, ``-max 20``) instead of a single point, so that it holds the specification's window of [0, 0] ns against the mean arrival that sign-off takes, which differed from the pin's by -2.7 to +9.3 ps on run 10.
- Slew of high-fanout nets. ``flow_split_loads`` in ``flow/setup.tcl`` reads the slew violators at a share of the 320 ps limit after ``repair_design`` and splits each net of more than 24 loads into groups by location, one BUFx12f each. Global route repair splits nets over 85% of the limit. The ECO splits only nets still over the limit itself.
- ECO setup margin. The ECO repairs setup to 12 ps instead of 5 ps, since on run 10 sign-off read capture 3.7 ps below func on the same path, and the ECO times func only.

Run 12: the link and protocol layers flattened
----------------------------------------------

A first answer to the rtl miss flattened ``u_link`` and ``u_protocol`` into the top in the synthesis hook. The netlist had 8,054 flip-flops. Timing at the slow corner, func SDC:

=================================== ============== =========
stage                               tclk setup     tclk hold
=================================== ============== =========
placement repair (ideal clocks)     -0.2 ps        n/a
clock tree, after repair            -16.8 ps       +10.0 ps
global route, before repair         -90.3 ps       -96.6 ps
global route with repair            -55.0 ps       -42.3 ps
=================================== ============== =========

TNS at global route with repair was -411 ps. About 199 tclk sinks arrived at 340 ps or later after global route, against at most 276 ps after the tree: one leaf net, ``clknet_5_24__leaf_tclk_root`` with 10 loads, went from 181.6 to 315.1 ps, its buffer 55 um from its sinks. The cause was not found, and the run was stopped before detailed route. The flattening was reverted, and the layers are kept as modules again.

Run 13: the new closing steps on run 10's placement
---------------------------------------------------

Run 10's databases from synthesis to scan stitching went through the new closing steps. The tree stage ended at -11.8 ps setup and +8.6 ps hold. At global route, before repair, setup and hold read -4.9 ps; the split took lane 0's frame net of 98 loads into 6 groups, and repair ended at +0.5 ps setup and +19.5 ps hold with no overflow. The run was stopped in detailed route, once run 14 had shown the cause of the rtl miss.

Run 14 and run 15: the FSM encoding
-----------------------------------

Run 14 kept only ``req_kind_q`` in its coding. ``signoff run --only rtl`` on its floorplan database found 12 of 8,682 registers differing, all in the header arbiter, fed from ``answer_kind_q``. Placement repair read +8.9 ps setup and +10.9 ps hold; the run was stopped at the tree.

Run 15 kept both registers in their coding (581b429). ``signoff run --only rtl`` on its floorplan database passed, 7 of 7 items, in 736 seconds, with 314 of 26,811 points on random cycles. Timing at the slow corner, func SDC:

=================================== ============== ========= ========
stage                               tclk setup     tclk hold overflow
=================================== ============== ========= ========
placement                           -12.1 ps       n/a       n/a
placement repair (ideal clocks)     -1.6 ps        +10.2 ps  n/a
clock tree, before repair           -10.0 ps       -68.3 ps  n/a
clock tree, after repair            -11.0 ps       +10.0 ps  n/a
capture session                     +20.8 ps       +10.0 ps  n/a
global route, before repair         +0.2 ps        -6.2 ps   0
global route with repair            +29.4 ps       +17.3 ps  0
detailed route, extracted           +8.7 ps        -2.8 ps   0
=================================== ============== ========= ========

- The tree stage inserted 3,008 hold buffers in func, 355 in shift and 11 in capture; the tree is five levels deep.
- Global route split lane 3's frame net of 119 loads into 8 groups.
- Detailed route ended with no violations after about 100 minutes.
- The extracted hold miss is ``scan_in[12]`` into lane 0's frame register ``entry_q[0][44]`` at SI, at the fast corner, from the new -20 ps bound. Five pins in the bank stage had up to 333.2 ps of slew.
- The ECO, with the split at 95% of the limit, passed pin access after DRT-1231 on ``u_link/u_link_tx/u_retry.header[3][5]`` (201 nets cleared), and then kept 30 violations from iteration 3 to 64, around the new split buffers in lane 1's frame builder and in the bank stage. The ECO now splits only nets over the limit itself.

Run 15's databases were lost before its sign-off run ended, so run 15 has no sign-off figures; run 16 repeats it from synthesis.

Run 16: the whole flow again
----------------------------

Run 16 repeats run 15 from synthesis to the routed database, with the stage scripts of a5cd706, at eight threads. Every stage up to the extracted route gave exactly run 15's figures: placement -12.1 ps, placement repair -1.6 and +10.2 ps, the tree -11.0 and +10.0 ps, global route with repair +29.4 and +17.3 ps with no overflow, and the extracted route +8.7 ps setup and -2.8 ps hold at the fast corner. Detailed route ended with no violations after 53 minutes.

The ECO took four tries on the routed database:

======================================= ================================ ====================================
ECO                                     edits                            result
======================================= ================================ ====================================
1: buffers (a5cd706)                    3 slew buffers on 2 nets, 1 Vt   DRT-1231, 201 nets cleared, 22
                                        swap, 1 hold buffer              violations from iteration 3 to 55
2: swaps first, hold margin 5 ps        5 Vt swaps, 1 hold buffer        DRT-1231 on the same pin, 201 nets
(ec730e5)                                                                cleared, 19 violations, stopped
3: hold buffers only for a miss         5 Vt swaps                       no route, but the swapped cells'
(f4d0a06)                                                                nets without wires
4: swaps before the incremental global  5 Vt swaps                       no net to route again, none lost
route (d3e6019)
======================================= ================================ ====================================

- Each route stopped on the SE pin of ``u_link/u_link_tx/u_retry.header[3][5]``, a flop that no ECO touched, at (198.3, 51.8) um. Once its neighbours' wires were cleared, the first pass of the router counted about 500 violations over the whole die, and those that stayed lay mostly in the bank stage (shorts on M2 to M4 between x = 91 and 132 um), in both tries, although the second added no cell there. Both also kept an M2 spacing fault at (39.9, 73.2) um between VDD and ``clknet_1_0_0_tclk_root``. The cause is not known. Run 15's ECO, with its split, had ended the same way with 30 violations.
- The slew misses were two nets from lanes 1 and 3 into the bank stage, each driven by an INVx1 (333.2 ps at ``place3966/A``). With the driver in SLVT, repair_design found no slew miss.
- The hold miss is ``scan_in[12]`` into lane 0's ``entry_q[0][44]`` at SI, through ``hold11314`` (BUFx2) and the port buffer ``cts_port_buffer_58021`` (BUFx4). Both went from LVT to RVT, which took the fast corner from -2.8 to +3.5 ps; no further cell on that path can be swapped.
- In the first three tries the setup repair swapped one cell on the bank stage's ``bank_write_data`` paths, from +8.7 to +12.1 ps.
- A swapped cell keeps its footprint and pins, so the third ECO routed nothing. Its final report then read -41.0 ps of hold on the ``scan_in[12]`` path, with 0.5 fF on the port buffer's output net: ``global_route -end_incremental`` had dropped the wires of the nets on the cells swapped after ``-start_incremental`` (all eight nets of the four cells that were read), and with no net on the list the detailed route never ran. A short trial on the routed database showed the same with a single swap, and no loss for a swap made before ``-start_incremental``. The fourth ECO makes its swaps first, routes again any net that loses its wires, and stops if a net that had wires, or a new one, has none at the end.
- In the fourth ECO the setup swap went to an INVx11 on lane 1's frame path instead.

Sign-off
--------

``signoff run signoff/chalet_dbc.toml -j 8 --record`` on run 16's final database (``make flow-gds``, ECO included), with the RTL of 302d1c3 and the constraints and stage scripts of d3e6019, took 27 minutes::

    SIGNOFF FAIL chalet_dbc (not signed off): 23 passed; failed: rtl, clocks,
    electrical; open: slack, sdc; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

rtl and electrical failed only on their pending rows from run 10, which nothing failed under; both rows are removed. Slack per mode and corner, worst endpoint, in ps:

======= ===== ====== ====== ======
mode    check SS     TT     FF
======= ===== ====== ====== ======
func    setup +13.9  +144.3 +202.4
func    hold  +21.9  +17.0  +3.5
shift   setup +531.2 +654.3 +720.5
shift   hold  +13.4  -7.3   -22.3
capture setup +13.9  +141.3 +200.0
capture hold  +17.4  +13.7  +1.0
======= ===== ====== ====== ======

Each failing corner has one endpoint, so TNS equals WNS there. The worst setup path in func and capture runs from lane 1's frame ``valid_q[0]`` into the bank stage's ``bank_write_data[258]``.

The misses share one flop, lane 0's frame register ``entry_q[0][44]``, the first flop of the ``scan_in[12]`` chain. Its tclk arrives at 247.7 ps at SS in func, against a mean of 197.0 ps, behind ``clkbuf_leaf_138_tclk_root``, whose input wire from ``clkbuf_5_27_0_tclk_root`` adds about 56 ps::

    port_skew/func/SS/tclk: 0.050653 ns (at most 0.04444),
      u_trace_path/lanes[0].u_lane.u_frame/entry_q[0][44]$_DFFE_PP_/CLK at 0.2477, mean 0.197
    input_delay/func: scan_in[12]: [0.03065, 0.07065] ns against the mean clock arrival at SS
    hold/shift/FF: -0.022253 ns, scan_in[12] to
      u_trace_path/lanes[0].u_lane.u_frame/entry_q[0][44]$_DFFE_PP_/SI

- slack: in shift, ``scan_in[12]`` counts from the reference pin that the shift SDC takes for the sclk mean, at 137.4 ps at FF, and the flop's clock comes at 214.7 ps. The path through ``hold11314`` and the port buffer, both RVT after the ECO, is 22.3 ps short at FF. The ECO times func only.
- clocks: port skew of the same register, 50.0 to 51.5 ps against 44.4 ps, in func and capture at every corner.
- sdc: ``scan_in[12]`` in func and capture counts from that register's clock pin, so its 20 ps window each side lies 30.7 to 70.7 ps after the mean. The other 23 ports pass, so the window itself serves.

Other figures from the same run: 64,461 placed cells, 67.5% utilization at sign-off, 80.9 mW, IR drop VDD 2.32% and VSS 1.82%, DRC passing with 41,558 markers in the 17 rules that stock blocks also break, LVS passing, crossings 19 of 19, gatesim 24 of 24, equiv 6 of 6, coverage 97.1% of lines and 95.8% of branches, mutants 30 of 30 and 19 of 20, clock pin slew 29.3 ps at TT.

Own checks
----------

On the final database, with ``make`` at four threads:

- ``scripts/clock_report.tcl`` fails: tclk skew is 96.0 ps at SS, 93.1 at TT and 94.8 at FF in func and capture against 80 ps, with the latest sink in the bank stage (``bank_write_data[110]``). Insertion is 282.1 ps in func and 315.5 ps in capture at SS for tclk, and 186.2 and 219.1 ps for pclk, whose skew is 26.6 ps. The latest scan enable reaches an SE pin at 1,356.4 ps at SS. The same script on the tree stage's database, with estimated wires, read 91.2 ps of tclk skew at SS, so the tree itself is over the limit. Run 10's final database read 74.2 ps.
- The shift simulation passes 24 of 24 chains (451 shifts), ``scripts/check_vt.tcl`` gives 0.9% SLVT (554 of 64,461 cells), ``scripts/check_scan_domains.tcl`` passes (8,636 scan flops, 18 unscanned), ``make controller`` and ``make controller-gates`` at SS and FF pass, with no pclk pulse in the 10 ns window as before, and ``make xcheck``, ``make register-names`` and ``make mutant-proof`` pass.

Run 17: the last tclk level at its loads
----------------------------------------

The tree stage's database of run 16 already read 91.2 ps of tclk skew at SS, with both the earliest and the latest sink in the bank stage. Of the 32 level-5 tclk buffers, most stood at the H-tree's branch points in the channel between the SRAM columns (x = 106 to 120 um), and ``clkbuf_5_27_0_tclk_root`` at (106.8, 46.7) um drove 12 leaf buffers between 49 and 83 um in x and 82 and 108 um in y, up to 105 um away. ``-distance_between_buffers 60`` on the tree builder gave 99.2 ps, and ``-balance_levels`` gave the same tree as before.

After the tree, ``flow/cts.tcl`` now moves each level-5 tclk buffer to the centre of the leaf buffers that it drives (845115e). Run 17 takes run 16's stitched database through the new tree stage at eight threads:

=================================== ============== ==============
tree stage, SS, func SDC            run 16         run 17
=================================== ============== ==============
tclk skew (clock_report.tcl)        91.2 ps        41.7 ps
tclk insertion                      288.6 ps       244.3 ps
setup before repair                 -10.0 ps       -4.2 ps
hold before repair                  -68.3 ps       -45.9 ps
setup, hold after repair            -11.0, +10.0   0.0, +10.0
hold buffers in func, shift,        3,008, 355,    1,725, 222,
capture                             11             12
=================================== ============== ==============

The skew is read on each run's tree database after the hold stages, with estimated wires. A trial of the same change at four threads gave the same figures. The latest tclk sink of run 17 is an SRAM clock pin (``g_slot[1].u_slot_ram``) at 244.3 ps. pclk is unchanged at 26.2 ps.

At global route, before repair, run 17 read -99.3 ps of setup with 142 endpoints over, against +0.2 ps on run 16. Repair brought it to +6.2 ps setup and +19.4 ps hold with no overflow (run 16: +29.4 and +17.3 ps). The split took one bank stage net of 47 loads into 2 groups.

Detailed route ended with no violations after 49 minutes. On the extracted wires, before the ECO, tclk setup read -15.8 ps (9 endpoints, TNS -46.4 ps) and hold -6.8 ps at the fast corner (1 endpoint), against +8.7 and -2.8 ps on run 16.

Run 17's ECO
------------

The first ECO on run 17 crashed the timer (an assertion in its edge table) right after its first setup swap: the swap loop read the pins of paths found before the swap, and a swap rebuilds the timing arcs of its cell. Since d21ae85 the loops take each path's output pins as names before any swap. With that, the ECO (``make flow-gds`` at eight threads) did:

- slew: the drivers of two nets over the limit in lanes 0 and 3 to SLVT; ``repair_design`` still added one buffer, and lane 3's frame net ``net3363`` (119 loads) was split into 8 groups;
- setup: 23 cells to SLVT, most on the bank stage's ``bank_write_data`` paths;
- hold: the port buffer of ``scan_in[12]`` from LVT to RVT, and one hold buffer on the same path into ``entry_q[0][44]`` at SI (-2.7 ps in the ECO's own timing);
- route: 10 cells added or moved, 26 swapped in place, 13 nets routed again, no violations in 19 minutes, no net lost.

The final stage read +15.3 ps of tclk setup and +7.7 ps of hold, 67% utilization.

Sign-off of run 17
------------------

``signoff run signoff/chalet_dbc.toml -j 8 --record`` on run 17's final database, with the RTL of 302d1c3 and the constraints and stage scripts of d21ae85, took 24 minutes::

    SIGNOFF FAIL chalet_dbc (not signed off): 25 passed; failed: slack, clocks;
    open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

slack and clocks failed only on their pending rows from run 16, which nothing fails under any more; both rows are removed. Slack per mode and corner, worst endpoint, in ps (no endpoint fails, so every TNS is 0):

======= ===== ====== ====== ======
mode    check SS     TT     FF
======= ===== ====== ====== ======
func    setup +15.8  +135.1 +194.8
func    hold  +33.9  +20.8  +7.7
shift   setup +526.5 +649.7 +716.1
shift   hold  +29.8  +17.5  +7.0
capture setup +12.5  +131.9 +192.0
capture hold  +29.6  +17.7  +7.4
======= ===== ====== ====== ======

Worst paths: func setup at SS from lane 2's frame ``valid_q[0]`` into the bank stage's ``bank_write_data[369]``; capture setup at SS from the port ``atb2_atid[1]`` into lane 2's ``used_q[1]``; hold at FF from the packet writer's ``wen_q[1]`` into slot 1's SRAM ``wen_in`` (func) and from ``scan_in[12]`` into ``entry_q[0][44]`` at SI (shift and capture).

The one miss left is sdc::

    input_delay/func: scan_in[12]: [0.009202, 0.0492] ns against the mean clock arrival at SS
    input_delay/capture: scan_in[12]: [0.009233, 0.04923] ns against the mean clock arrival at SS

``entry_q[0][44]`` is now clocked 29.2 ps after the tclk mean at SS instead of 50.7 ps, inside the port skew limit of 44.4 ps, but a window of 20 ps each side of its own clock pin still misses the mean. The func and capture SDCs now count each ``scan_in`` delay from the mean arrival of its domain's clock, 10 ps each side; run 18 takes that change from the tree stage on.

Other figures from the same run: 63,066 placed cells, 67.0% utilization at sign-off, 80.5 mW, IR drop VDD 2.32% and VSS 1.82%, DRC passing with 41,783 markers in the 17 rules that stock blocks also break, LVS passing, crossings 19 of 19, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 (319 of 26,816 compare points on random cycles), coverage 97.1% of lines and 95.8% of branches, mutants 30 of 30 and 19 of 20, clock pin slew 29.6 ps at TT.

On run 17's final database, with ``make`` at four threads: ``scripts/clock_report.tcl`` passes, with tclk skew 52.8 ps at SS, 47.6 at TT and 46.8 at FF, insertion 246.1 ps in func and 279.6 ps in capture at SS, pclk 185.1 and 217.9 ps with 26.0 ps of skew, and the latest scan enable at 1,350.3 ps at SS; the row ``tclk_skew`` is removed. The shift simulation passes 24 of 24 chains, ``scripts/check_vt.tcl`` gives 0.8% SLVT (535 of 63,066 cells), ``scripts/check_scan_domains.tcl`` passes, ``make controller`` and ``make controller-gates`` at SS and FF pass, and ``make xcheck``, ``make register-names`` and ``make mutant-proof`` pass.

Not done
--------

- The sdc miss of ``scan_in[12]``: the SDC change is in run 18.
- Run 17's global route read -99.3 ps before repair, against +0.2 ps on run 16; not looked into.
- The ECO route's stall after DRT-1231 on run 16 is not understood. On run 17 the ECO route, with 10 new or moved cells, passed without it.
