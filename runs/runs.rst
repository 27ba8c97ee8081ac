Runs
====

Each row is one run of the flow on the full design. Timing is from the flow's own report at the slow corner. Up to placement repair it uses the flow SDC with ideal clocks, so hold figures there are not final. From the clock tree on it uses the func SDC with propagated clocks and estimated parasitics, except where a row says extracted or sign-off. DRC is the detailed router's own count, or sign-off's where the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 12 16 10 9 9 10

   * - run
     - RTL
     - stage reached
     - cells
     - tclk WNS / TNS (ps)
     - tclk hold (ps)
     - overflow
     - DRC
     - util.
   * - 1
     - ``HISTORY_DEPTH`` 16, first floorplan
     - placement
     - 66,396 (synthesis)
     - -113.8 / -2,434.7
     - -11.9
     - n/a
     - n/a
     - 60.4% at floorplan
   * - 2
     - ``HISTORY_DEPTH`` 16, core sized for 53%
     - placement
     - 66,457 (synthesis)
     - -58.6 / -822.4
     - -12.1
     - n/a
     - n/a
     - 53.4%
   * - 2
     - same
     - placement repair
     -
     - -0.5 / -0.8
     - +9.9
     - n/a
     - n/a
     -
   * - 3
     - ``HISTORY_DEPTH`` 8
     - placement
     - 57,883 (synthesis)
     - -38.7 / -533.1
     - -12.1
     - n/a
     - n/a
     - 53.1%
   * - 3
     - same
     - placement repair
     - 62,840
     - +4.7 / 0
     - +10.0
     - n/a
     - n/a
     -
   * - 4
     - commit 759f0c1 (registered DAP handshake)
     - placement
     - 57,832 (synthesis)
     - +36.2 / 0
     - -12.2
     - n/a
     - n/a
     - 53.1%
   * - 4
     - same
     - placement repair
     - 62,668
     - +36.3 / 0
     - +9.9
     - n/a
     - n/a
     -
   * - 5
     - commit d4fb466 (CI run from a clean clone)
     - placement
     - 57,843 (synthesis)
     - +32.8 / 0
     - -12.2
     - n/a
     - n/a
     - 53.1%
   * - 6
     - RTL of d4fb466, flow scripts of the record's commit
     - clock tree, func mode
     - 66,865
     - +1.4 / 0
     - -24.3
     - n/a
     - n/a
     - 67%
   * - 6
     - same
     - global route, no repair
     - 66,865
     - -36.2 (func)
     - -26.2
     - 0
     - n/a
     - 67%
   * - 7
     - RTL of 8550d11, flow scripts of 0a1ead5, SLVT trees
     - clock tree, func mode
     - 64,954
     - -5.2 / -8.3
     - +10.0
     - n/a
     - n/a
     - 66%
   * - 7
     - same
     - global route with repair
     - 65,594
     - -28.7 / -140.8 (func)
     - +10.0
     - 0
     - n/a
     - 66%
   * - 7
     - same
     - detailed route
     - 65,594
     - n/a
     - n/a
     - 0
     - 0
     - 66%
   * - 7
     - same, final stage without the ECO
     - sign-off (extracted, SS)
     - 61,734
     - -28.5 / -69.9 (func)
     - -8.3 (shift, FF)
     - n/a
     - 0 (router), DRC pass
     - 67%
   * - 8
     - RTL of 302d1c3, placement density 0.65
     - placement
     - 57,758 (synthesis)
     - -337.5 / -53,453.0
     - -11.6
     - n/a
     - n/a
     - 54.3%
   * - 8
     - same, placement density 0.72 (07b009f)
     - placement
     - 57,758 (synthesis)
     - +17.7 / 0
     - -12.1
     - n/a
     - n/a
     - 54.3%
   * - 8
     - same
     - global route with repair
     - 66,137
     - +6.4 / 0 (func)
     - +9.6
     - 0
     - n/a
     - 67%
   * - 8
     - same
     - detailed route
     - 66,137
     - n/a
     - n/a
     - 0
     - 0
     - 67%
   * - 8
     - same
     - ECO, before its edits (extracted, SS)
     - 66,137
     - -11.2 / -31.0 (func); pclk -304.1, aclk -466.3
     - +2.3
     - n/a
     - n/a
     - 67%
   * - 9
     - RTL of 302d1c3, run 8's placement; ties and port buffers before the tree, scan inputs in their chain's domain (c552562)
     - clock tree
     - 66,432
     - -3.3 / -3.3 (func); +20.7 (capture)
     - +9.8
     - n/a
     - n/a
     - 67%
   * - 9
     - same
     - global route with repair
     - 66,735
     - +5.1 / 0 (func)
     - +9.9
     - 0
     - n/a
     - 67%
   * - 9
     - same
     - detailed route, extracted (SS)
     - 66,735
     - -13.4 / -53.8 (func)
     - -1.5
     - 0
     - 0
     - 67%
   * - 9
     - same, ECO (d9c0dc5)
     - ECO: edits, then a route that did not close
     - n/a
     - +6.2 / 0 (func, before the route)
     - +5.1
     - n/a
     - 152
     - 67%
   * - 9
     - same, final stage without the ECO (``FLOW_ECO=0``)
     - sign-off (extracted, SS)
     - 62,875
     - -13.4 / -53.8 (func and capture)
     - -1.5 (FF, every mode)
     - n/a
     - 0 (router), DRC pass
     - 67%
   * - 10
     - 302d1c3, register names kept (4703595)
     - global route with repair
     - n/a
     - +2.0 / 0 (func)
     - +18.9
     - 0
     - n/a
     - n/a
   * - 10
     - same
     - detailed route, extracted (SS)
     - n/a
     - +1.6 / 0 (func)
     - +7.6
     - 0
     - 0
     - n/a
   * - 10
     - same, ECO and final stage (db998c3)
     - sign-off (extracted, SS)
     - 63,771
     - -1.5 / -1.5 (capture); func passes
     - pass (every mode)
     - n/a
     - 0 (router), DRC pass
     - 67%
   * - 11
     - 302d1c3, flat synthesis (trial)
     - global route with repair
     - n/a
     - -94.7 / -1,102.2 (func)
     - +12.0
     - 0
     - n/a
     - n/a
   * - 12
     - 302d1c3, link and protocol flattened (e36dad5)
     - global route with repair, stopped
     - n/a
     - -55.0 / -411.0 (func)
     - -42.3
     - 0
     - n/a
     - n/a
   * - 13
     - 302d1c3, run 10's placement, new closing steps (53e38c9)
     - global route with repair, stopped in detailed route
     - n/a
     - +0.5 / 0 (func)
     - +19.5
     - 0
     - n/a
     - n/a
   * - 14
     - 302d1c3, ``req_kind_q`` kept as coded
     - placement repair, stopped at the tree
     - n/a
     - +8.9 / 0
     - +10.9
     - n/a
     - n/a
     - n/a
   * - 15
     - 302d1c3, ``req_kind_q`` and ``answer_kind_q`` kept as coded (581b429)
     - final database without the ECO, whose route kept 30 violations; sign-off cut off
     - n/a
     - +8.7 / 0 (func)
     - -2.8
     - 0
     - 0
     - 67%
   * - 16
     - 302d1c3, as run 15
     - final database after the ECO (d3e6019)
     - 64,461
     - +13.9 / 0 (func)
     - +3.5
     - 0
     - 0 (sign-off)
     - 67%
   * - 17
     - 302d1c3, run 16's stitched database, level-5 tclk buffers at their loads (845115e)
     - detailed route, extracted, before the ECO
     - n/a
     - -15.8 / -46.4 (func)
     - -6.8
     - 0
     - 0
     - n/a
   * - 17
     - same
     - final database after the ECO (d21ae85)
     - 63,066
     - +12.5 / 0 (capture, SS)
     - +7.0 (shift, FF)
     - 0
     - 0 (sign-off)
     - 67%
   * - 18
     - 302d1c3, run 17's stitched database, scan_in delays from the mean (e0c98cb)
     - detailed route, extracted, before the ECO
     - n/a
     - -11.4 / -26.5 (func)
     - -10.4 (FF)
     - 0
     - 0
     - n/a
   * - 18
     - same
     - final database after the ECO (e0c98cb)
     - 63,054
     - +13.2 / 0 (func and capture, SS)
     - +3.2 (capture, FF)
     - 0
     - 0 (sign-off)
     - 67%

   * - 19
     - 4b83d17, from an empty build folder (clean build), stage scripts of 2f95d3d
     - detailed route, extracted, before the ECO
     - n/a
     - +9.3 / 0 (func)
     - -2.3 (shift, FF)
     - 0
     - 0
     - n/a
   * - 19
     - same
     - final database after the ECO in every mode
     - 66,676
     - +11.5 / 0 (func and capture, SS)
     - +10.7 (every mode, FF)
     - 0
     - 0 (sign-off)
     - 66%
   * - 20
     - 90b5b85 (frame queues packed), buffers from synthesis removed at the floorplan, ECO slew split first
     - global route, after repair (stopped in detailed route)
     - n/a
     - +7.6 / 0
     - +18.9
     - 0
     - n/a
     - 68%
   * - 21
     - 3203d9c (R22, R24), from an empty build folder (clean build), global route of 41cb2a6
     - detailed route, extracted, before the ECO
     - n/a
     - +1.5 / 0 (func and capture, SS)
     - +2.8 (capture, FF)
     - 0
     - 0
     - n/a
   * - 21
     - same
     - final database after the ECO in every mode
     - 66,407
     - +12.4 / 0 (func and capture, SS)
     - +6.2 (capture, FF)
     - 0
     - 0 (sign-off)
     - 68%
   * - 22
     - 3203d9c, chain split from the flop counts (a1153c3), four threads
     - stitching and the shift simulation, 16/7/1 chains
     - n/a
     - +8.6 / 0
     - +11.1
     - n/a
     - n/a
     - 67%
   * - 22
     - same
     - global route, after repair
     - n/a
     - +7.0 / 0
     - +16.2
     - 0
     - n/a
     - 68%
   * - 23
     - 3203d9c, crossings of func and capture bounded between clocks, four threads
     - placement
     - 63,941
     - -28.6 / -37.0
     - -12.0
     - n/a
     - n/a
     - 59.0% (placer)
   * - 24
     - 2f95d3d (run 19's stitch stage), four threads
     - clock tree, for the tclk skew of runs 19 and 21
     - n/a
     - -4.2 / -6.0
     - +9.9
     - n/a
     - n/a
     - n/a
   * - 25
     - 7b4ac8e (run 21's RTL and scripts), four threads
     - clock tree, for the tclk skew of runs 19 and 21
     - n/a
     - -11.4 / -32.9
     - +10.0
     - n/a
     - n/a
     - n/a
   * - 26
     - 0abde98, Gen 2 framing and link rules, four threads
     - placement and the early sign-off checks
     - n/a
     - +9.7 / 0
     - -12.2
     - n/a
     - n/a
     - n/a
   * - 27
     - 8aed03e, clean clone, eight threads
     - placement repair, stopped for the R20 and SKP fixes
     - n/a
     - -1.4 / -1.4
     - +10.1
     - n/a
     - n/a
     - n/a
   * - 28
     - 1f423ee, release 1.1 clean build, eight threads
     - detailed route, extracted, before the ECO
     - n/a
     - +20.5 / 0 (func and capture, SS)
     - +7.8 (shift, FF)
     - 0
     - 0
     - 68%
   * - 29
     - 1f423ee, release 1.1 clean build in one pass, eight threads
     - sign-off and release: FAIL on clock pin slew at TT (6 pins), open on die area
     - 68,426
     - +20.5 / 0 (func and capture, SS)
     - +9.5 (FF, every mode)
     - 0
     - 0
     - 68%
   * - 30
     - 1f423ee, far leaf sinks on their own buffers, the ECO's upsize; restarted at the ECO
     - sign-off: OPEN on die area alone (29 passed); release: FAIL on die area alone (30 passed)
     - 68,330
     - +28.0 / 0 (func, SS)
     - +8.2 (FF, capture)
     - 0
     - 0
     - 68%
   * - 31
     - 1f423ee at d44032a, release 1.1 clean build in one pass, eight threads; the same databases as run 30
     - sign-off: OPEN on die area alone (29 passed); release: FAIL on die area alone (30 passed)
     - 68,330
     - +28.0 / 0 (func, SS)
     - +8.2 (FF, capture)
     - 0
     - 0
     - 68%
   * - 32
     - 96a2601 trial (every release 1.2 mend but the configuration crossing's), eight threads
     - stopped at the tree (no level-5 tclk buffer by its old name), then to global route after e36ce1b
     - not read
     - -37.1 / -95.7 (global route)
     - +16.8
     - 0
     - n/a
     - 68%
   * - 32
     - 99cdb0b, release 1.2 clean build, twelve threads; ECO restarted for the far scan enable loads (188facf)
     - sign-off on 60feecc: FAIL on port register skew (1 of 413, 0.26 ps over), open on die area (28 passed)
     - 69,175
     - +10.0 / 0 (func, SS; capture +5.8)
     - +9.3 (FF, shift)
     - 0
     - 0
     - 68%
   * - 32
     - the same build, ECO restarted again with the port register step (ebfe105)
     - sign-off on bdd5b55: OPEN on die area alone (29 passed); the own clock report misses tclk skew (85.5 ps against 80)
     - 69,185
     - +10.3 / 0 (func, SS; capture +5.8)
     - +7.5 (FF, every mode)
     - 0
     - 0
     - 68%
   * - 33
     - a32d759 at 577e200, release 1.3 clean build, twelve threads; last inner tree level grouped and fed from the nearest driver
     - stopped in detailed route (tree skew 66.6 ps at SS, global route tclk -49.5 ps)
     - not read
     - -49.5 / -130.3 (global route)
     - +17.4
     - 0
     - n/a
     - n/a
   * - 34
     - a32d759 at 7a4c684, release 1.3 clean build in one pass, twelve threads; feeds capped, SRAM clock buffers fed from the nearest driver
     - sign-off on 7af45d4: OPEN on die area alone (29 passed); own clock report passes (tclk skew 69.2 ps at SS)
     - 69,336
     - +11.2 / 0 (func, SS; capture +6.5)
     - +11.0 (FF, every mode)
     - 0
     - 0
     - 68%

Records:

- First placements: runs 1 and 2, the first placements of the whole design.
- History depth: run 3, the choice of ``HISTORY_DEPTH``.
- DAP handshake: run 4, the DAP packet counter taken off the input budget.
- First clock tree: run 6, scan stitching, the shift simulation, the first clock tree and global route.
- SLVT clock trees and detailed route: run 7, the tree buffer, repair in each mode and the first detailed route.
- First whole sign-off run: run 7's final database judged by every check.
- Placement density: run 8, the placer's divergence at a density of 0.65.
- Second whole sign-off run: run 8's ECO finding, run 9 from the tree to sign-off, and the ECO route that did not close.
- Third whole sign-off run: run 10 from synthesis with the register names kept, to sign-off with the ECO, and run 11, flat synthesis to global route.
- Fourth whole sign-off run: run 12, the link and protocol layers flattened; run 13, the new closing steps on run 10's placement; runs 14 and 15, the protocol's state registers kept in their RTL coding; run 16 from synthesis to sign-off, with an ECO of threshold voltage swaps only; run 17, the last tclk tree level at its loads.
- Fifth whole sign-off run: runs 17 and 18 from run 16's stitched database, the ECO's swap loops and the ``scan_in`` delays from the mean.
- Bank stage selects: the cause of the worst setup path and of the global route drop of runs 17 and 18, and one select register per bank and lane, judged to global route.
- Clean build: run 19 from an empty build folder to sign-off, with the RTL changes since the freeze of 302d1c3, the chain regrouping after the tree and the ECO in every mode.
- Sign-off closure: run 20, the trial of the register name, slew and die area fixes to global route, and run 21, the clean build on the final RTL to sign-off and release.
- Scan chain split: run 22, the split of the chains among the domains by their flop counts, from synthesis to global route with the shift simulation after stitching.
- Crossing bounds between clocks: run 23, the crossings of func and capture bounded between clocks and held to the register lists, and the trial of the shift and capture timing models.
- Release 1.1: runs 24 and 25 to the clock tree for the tclk skew of runs 19 and 21, run 26 with the Gen 2 framing to placement, run 27 stopped after placement, run 28, the clean build of release 1.1 stopped in the ECO, run 29, the clean build of release 1.1 in one pass to sign-off, run 30, the far leaf sinks from the tree to sign-off, restarted at the ECO, and run 31, the clean build of release 1.1 in one pass to sign-off and the release run.
- Release 1.2: run 32, the trial of 96a2601 to global route and the clean build of release 1.2 with its two ECO restarts and sign-off runs.
- Release 1.3: run 33, the clean build of the first tree rule, stopped in detailed route, and run 34, the clean build of release 1.3 in one pass to sign-off.

Run 5 is the CI flow on the RTL that the later commits keep. It decided nothing new: it took 21 minutes from a clean clone for the whole of ``make check``, and the link receiver change moved tclk at placement from +36.2 to +32.8 ps.

The layout picture ``placed.png`` is run 4 after placement repair, and ``routed.png`` is run 34's final database (release 1.3), with the standard cells coloured by unit. Both are drawn by ``scripts/layout_picture.py``.
