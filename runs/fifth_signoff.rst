Fifth whole sign-off run
========================

Run 18 takes run 17's stitched database through the tree stage and every later stage again, with the constraints of e0c98cb, at eight threads (``make flow-gds``). ``signoff run signoff/chalet_dbc.toml -j 8 --record`` judges it.

Changes
-------

- scan_in in func and capture. On run 17 the only sign-off miss was the ``scan_in[12]`` delay, which counted 20 ps each side of the clock pin of its chain's first flop, ``entry_q[0][44]``, clocked 29.2 ps after the tclk mean at SS, so that the window missed the mean. Each ``scan_in`` delay now counts from the mean arrival of its domain's clock, as every other port's does, 10 ps each side. The hold check at the SI pin then carries the flop's own clock offset, and the flow's hold repair covers it.
- ECO (d21ae85). The swap loops read each path's output pins as names before any swap; on run 17 reading a path found before a swap crashed the timer.

Stages
------

Timing at the slow corner, func SDC, except where a corner is named:

=================================== ============== =========== ========
stage                               tclk setup     tclk hold   overflow
=================================== ============== =========== ========
clock tree, before repair           -4.2 ps        -50.6 ps    n/a
clock tree, after repair            0.0 ps         +10.0 ps    n/a
global route, before repair         -99.3 ps       -2.9 ps     0
global route with repair            +6.2 ps        +19.4 ps    0
detailed route, extracted           -11.4 ps       -10.4 ps FF 0
final database, after the ECO       +13.2 ps       +5.6 ps FF  0
=================================== ============== =========== ========

- The tree stage moved all 32 level-5 tclk buffers to their loads and added 1,721 hold buffers in func, 222 in shift and 11 in capture (run 17: 1,725, 222 and 12). Its hold before repair read -50.6 ps instead of run 17's -45.9 ps; the worst endpoint was not read.
- Global route gave run 17's figures. Its repair found 9 slew violations and split two nets over 85% of the slew limit, the bank stage's ``net4807`` (47 loads, 2 groups) and lane 3's frame ``net3363`` (119 loads, 8 groups); run 17 split only the first.
- Detailed route ended with no violations after 53 minutes. On the extracted wires, tclk setup read -11.4 ps (6 endpoints, TNS -26.5 ps) and hold -10.4 ps at the fast corner (1 endpoint). 23 of the ECO's 28 setup swaps were cells of the bank stage, whose ``bank_write_data`` paths are the worst at sign-off too. After the swaps, the hold repair read -4.2 ps at ``entry_q[0][44]``'s SI pin, from ``scan_in[12]``, and one buffer took it to +4.2 ps.
- The ECO swapped one slew driver and 28 setup cells to SLVT, two cells on the ``scan_in[12]`` path (``hold10299`` and the port buffer) from LVT to RVT, and added one buffer for slew and one for hold. It routed 4 nets again, with no violations after 18 minutes, and no net lost its wires.

Sign-off
--------

The first whole run, ``signoff run signoff/chalet_dbc.toml -j 8 --record``, with the RTL of 302d1c3 and the constraints and stage scripts of e0c98cb, took 25 minutes::

    SIGNOFF FAIL chalet_dbc (not signed off): 27 passed; failed: sdc; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

sdc failed only on its pending row from run 17, which nothing fails under any more (32 of 33 items passed); the row is removed, and ``signoff/pending`` is empty. The second whole run, with the same command on the same database, gave the verdict below.

It took 24 minutes::

    SIGNOFF PASS chalet_dbc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` holds them.

Slack per mode and corner, worst endpoint, in ps, from the first run (no endpoint fails, so every TNS is 0):

======= ===== ====== ====== ======
mode    check SS     TT     FF
======= ===== ====== ====== ======
func    setup +13.2  +135.9 +194.1
func    hold  +25.7  +18.0  +5.6
shift   setup +521.4 +646.3 +713.7
shift   hold  +19.8  +14.3  +7.4
capture setup +13.2  +132.9 +191.7
capture hold  +21.4  +14.6  +3.2
======= ===== ====== ====== ======

Worst paths:

- setup at SS, func and capture: lane 1's frame ``valid_q[0]`` into the bank stage's ``bank_write_data[246]``; at TT and FF, the ports ``atb2_atid[1]`` and ``atb3_atid[5]`` into their lanes' ``used_q[1]``; in shift, APB's ``lane_id[18]`` into ``u_config_cdc.cfg_lane_id[18]``.
- hold at FF: ``scan_in[12]`` into lane 0's ``entry_q[0][44]`` at SI in func (+5.6) and capture (+3.2); the packet writer's ``wen_q[1]`` into slot 1's SRAM ``wen_in`` in shift (+7.4). At SS and TT, ``scan_in[17]`` into the bulk OUT endpoint's ``write_q[2]`` at SI.

Other figures from the first run: 63,054 placed cells, 67.0% utilization at sign-off, 80.5 mW (1.24 mW leakage), IR drop VDD 2.32% and VSS 1.82%, DRC with no violation and 41,778 markers in the 17 rules that stock blocks also break, on 53 of the die's 264 windows, LVS passing (traced to the cells' pins; the kit has no LVS deck), crossings 19 of 19, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 (319 of 26,816 compare points on 20,000 random cycles), coverage 97.1% of lines and 95.8% of branches, mutants 30 of 30 and 19 of 20, clock pin slew 29.6 ps at TT, wire length 390,826 um.

Each sign-off run checks DRC on a draw of 53 of the die's 264 windows. Two more draws, ``signoff run signoff/chalet_dbc.toml --only drc --seed 2`` and ``--seed 3``, on the same GDS, each passed with no violation (42,676 markers in 18 stock-broken rules, and 39,356 in 17); how far the three draws overlap was not counted.

Own checks
----------

On run 18's final database, with ``make`` at four threads:

- ``scripts/clock_report.tcl`` passes: tclk insertion 247.6 ps in func and 281.2 ps in capture at SS, skew 54.1 ps at SS, 48.9 at TT and 48.1 at FF; pclk insertion 185.6 and 218.3 ps, skew 26.2 ps at SS. The latest scan enable reaches an SE pin at 1,370.1 ps at SS, against 2,666.4 ps.
- The shift simulation passes 24 of 24 chains (451 shifts). ``scripts/check_vt.tcl`` gives 0.9% SLVT of 63,054 cells. ``scripts/check_scan_domains.tcl`` passes (8,636 scan flops, 18 unscanned).
- ``make controller`` on RTL and ``make controller-gates`` at SS and FF pass: two tclk pulses in each of 20 captures with ``scan_enable`` low for 10 and 40 ns; pclk gives none in the 10 ns window and two in the 40 ns window, as listed in the README.
- ``make xcheck``, ``make register-names`` and ``make mutant-proof`` pass.

Not done
--------

- The global route reads -99.3 ps of setup before its repair on runs 17 and 18, against +0.2 ps on run 16; the repair found 9 slew violations there and split lane 3's 119-load frame net. Whether those nets cause the drop is not shown.
- The ECO times func only. Capture hold at FF on ``scan_in[12]`` came out at +3.2 ps, below func's +5.6 ps.
- The ECO route's stall after DRT-1231 on run 16 is not understood; the ECO routes of runs 17 and 18 passed without it.
