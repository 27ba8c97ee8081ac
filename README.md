# chalet_dbc

`chalet_dbc` is a trace streamer for an application processor, built in ASAP7. Four AMBA ATB ports feed four compressor lanes, whose frames go into a 16 KB trace buffer of four SRAM banks. The buffer drains through four packet slots to a USB 3.2 Gen 2 link (32-bit PIPE, bulk IN and bulk OUT) and a debug host, and commands from the host leave on a 64-bit stream to the debug access port. It runs on four asynchronous clocks (tclk 1.125 GHz, pclk 312.5 MHz, aclk 200 MHz, sclk 100 MHz) in three modes (func, shift, capture), with 69,336 placed standard cells on the final database of run 34 (release 1.3) and nine SRAM macros, as one flat level.

![routed layout](runs/routed.png)

The picture is run 34's final database, with the standard cells coloured by unit, the macros outlined and the pin groups labelled (`make picture`, `scripts/layout_picture.py`).

## Status

Release 1.0 (commit 964d4dd, clean build run 21) is the last signed-off release, and its figures in the first table still stand for it. Releases 1.1 (d44032a, run 31) and 1.2 (RTL of 99cdb0b, run 32) were built but not signed off, on the die area goal alone, and release 1.2's layout also missed the tclk skew target.

Release 1.3 mends the two points that release 1.2 failed. An ATB port now lets a REARM or a capture start that reaches tclk in the cycle after the trigger edge win over the trigger, as STATUS already did, so software no longer sees capture running while every port drops its beats (a32d759). The bench's `trigger` run has a case for it that fails on the RTL of 99cdb0b. The tree stage now groups the loads of each buffer of the last inner tclk and pclk level to at most 60 um of span, feeds each buffer of that level and each SRAM clock buffer from the nearest driver above it, and places the buffers that it adds on the path from their drivers (577e200, 7a4c684). The run record "Release 1.3" has both mends, the trials that chose the tree rule, and run 33, which was stopped.

Its build, run 34, is a fresh clone of 7a4c684 with an empty build folder and the locked limits beside it, built in one pass at twelve flow threads in 1 hour 17 minutes. Sign-off on 7af45d4, which adds that build's views, gave `SIGNOFF OPEN chalet_dbc (not signed off): 29 passed; open: goals`. Every check passed but the die area goal, which stays in `signoff/pending`: the die is 25,036.0 um2 against 24,600, as on release 1.2. The pending row's text was brought up to run 34 after that run, which read release 1.2's text for the same item and figure. The own clock report on the final database meets every target, with tclk skew 69.2 ps at SS against 80 (run 32: 85.5 ps). Setup is +6.5 ps at SS, hold +11.0 ps at FF, and the port register skew 24.9 ps against 44.4, with no ECO step for it. The release run was not run, since the die is open and it allows nothing open.

The block would still not train with a host that follows the standard's Gen 2 link training: the Polling substates, the scrambler and the ordered set layouts follow the specification's own subset (design review R36 to R38, serious, open). No release is ready for tapeout until they are closed.

This table's figures are release 1.0's: run 21, judged on 964d4dd by the release run, and the own checks on its final database. The table of release 1.3 follows it.

| target | limit | measured | from |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 pass | sign-off `bench`, run 21 |
| coverage | 90% of lines and branches | lines 97.3%, branches 96.1% | sign-off `coverage`, run 21 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20; the survivor is proved equivalent (`make mutant-proof`) | sign-off `mutants`, run 21 |
| sustained IN payload | at least 27 bits per pclk | 28.65 | bench run `workload`, run 21 |
| trace path write bound | every beat at or before a trigger written by edge 8 | edge 8, over 216 drain phases | `make trace-bound` |
| setup, every mode, SS with OCV | no negative slack | func and capture +12.4 ps, shift +549.8 ps; TNS 0 | sign-off `slack`, run 21 |
| hold, every mode, SS to FF | no negative slack | at FF +6.2 ps in capture and +8.6 ps in func (`scan_in[13]` into a DAP slice flop's SI), +10.1 ps in shift; at SS +14.2 ps or more; TNS 0 | sign-off `slack`, run 21 |
| slew and capacitance | 320 ps, as the libraries set | pass: worst 303.1 ps at SS and 309.5 ps at FF, 12.3 fF against 23.04 | sign-off `electrical`, run 21 |
| netlist against the RTL | equal | pass: 155 of 155 outputs and 8,844 of 9,437 registers proved, 593 compare points by 64 random runs of 20,000 cycles | sign-off `rtl`, run 21 |
| die area | at most 24,600 um2 | 24,334.2 um2 | sign-off `goals`, run 21 |
| tclk and pclk insertion | at most 350 ps | tclk 232.8 ps in func and 267.4 ps in capture at SS; pclk 197.4 and 230.9 ps | `scripts/clock_report.tcl`, run 21 final |
| tclk and pclk skew | at most 80 ps | tclk 43.5 ps at SS, 37.0 at TT, 34.4 at FF; pclk 43.0 ps at SS | `scripts/clock_report.tcl`, run 21 final |
| port register skew and clock pin slew | as the limits set | pass | sign-off `clocks`, run 21 |
| outline | near 2:1, west to east | die 218.8 x 111.2 um | sign-off `placement`, run 21 |
| final utilization | none | 68% (flow), 68.3% (sign-off) | flow final report and sign-off `placement`, run 21 |
| routing | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no router violation | sign-off `routing`, run 21 |
| DRC and LVS | no error beyond a stock block's | pass, 0 violations (41,702 markers in the 16 rules that stock blocks break) on 53 of the die's 264 windows that the run draws; LVS traced to the cells' pins (the kit has no LVS deck) | sign-off `drc`, `lvs`, run 21 |
| SLVT share | at most 32% of cells | 0.9% of 66,407 cells | `scripts/check_vt.tcl`, run 21 final |
| static IR drop | within 3% per rail | VDD 2.26%, VSS 1.73%, at 80.9 mW | sign-off `ir`, `power`, run 21 |
| controller pulses | two per capture, no runt | pass on RTL and on run 21's final netlist with SDF at SS and FF (pclk gives no pulse in the 10 ns window, as listed below) | `make controller`, `make controller-gates` |
| no unknown control output after reset | none | pass | `make xcheck` |
| link arbiter | a TP passes a DPH that waits for credit | 15 cycles against 17 | `make link-arbiter` |
| scan shift through every chain | 24 chains pass | pass, 24 chains, 532 shifts, on run 21's final netlist with the chains regrouped after the tree | `make flow-final-scan-shift` |
| latest scan enable at an SE pin | under 2,666 ps | 1,806.5 ps at SS on the final database | `scripts/clock_report.tcl`, run 21 final |
| shift hold exceptions between domains | proof | pass: 9,139 scan flops fed from their own domain, 18 unscanned flops with no foreign fan-in | `scripts/check_scan_domains.tcl`, run 21 final |
| hand-off read-back | every view read back | pass: worst setup and hold of every mode at SS and FF within 0.49 ps of sign-off's; 609 signal pins and the two supply pins agree in LEF, pin table, `place_pin` list and DEF; one GDS top cell equal to the die | `make handoff`, run 21 |

## Release 1.3

Release 1.3 is the RTL of a32d759 with the tree stage of 7a4c684, built by run 34 and judged by sign-off on 7af45d4. Its figures are in `runs/signoff.csv`, its hand-off folder's manifest is `runs/handoff_manifest_1_3.tsv` (written by `scripts/handoff/manifest.py` on run 34's clone), and the run record "Release 1.3" has the mends, the stages and the tree trials. A rebuild of run 34 needs `FLOW_THREADS=12`, because the flow repeats exactly only at a fixed thread count.

| target | limit | measured | from |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 runs (18 of 18 items), with a REARM swept across the trigger edge in `trigger` | sign-off `bench`, run 34 |
| coverage | 90% of lines and branches | lines 98.21%, branches 97.07% | sign-off `coverage`, run 34 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 and 19 of 20. The control survivor is the LTSSM's `after_count` reset (proved equivalent); the other is the LFPS period counter at `rtl/dbc_ltssm.sv:341`, equivalent by reasoning only (listed below) | sign-off `mutants`, run 34 |
| sustained IN payload | at least 27 bits per pclk | 28.32 | bench run `workload`, run 34 |
| trace path write bound | every beat at or before a trigger written by edge 8 | edge 8, over 216 drain phases | `make trace-bound`, CI rehearsal of a9144c8 |
| link arbiter | a TP passes a DPH that waits for credit | pass | `make link-arbiter`, CI rehearsal of a9144c8 |
| setup, every mode, SS with OCV | no negative slack | func +11.2 ps (`atb2_atid[3]` into lane 2's `used_q[1]`), capture +6.5 ps on the same path, shift +522.3 ps | sign-off `slack`, run 34 |
| hold, every mode, SS to FF | no negative slack | at FF +11.0 ps in every mode (lane 1's frame entry 290 into entry 178); at SS +17.7 ps or more (`scan_in[22]` into a link receiver CRC flop's SI) | sign-off `slack`, run 34 |
| slew and capacitance | 320 ps, as the libraries set | pass: worst 300.7 ps at SS, 14.2 fF at FF against 23.04 | sign-off `electrical`, run 34 |
| clock pin slew at TT | at most 60 ps | pass: 30.2 ps, 0 of 9,446 pins over | sign-off `clocks`, run 34 |
| port register skew | 5% of the period | pass: tclk 24.9 ps at SS against 44.4, 0 of 413 port registers over | sign-off `clocks`, run 34 |
| netlist against the RTL | equal | pass: 155 of 155 outputs and 9,124 of 9,779 registers proved, no difference in 64 random runs | sign-off `rtl`, run 34 |
| die area | at most 24,600 um2 | **open**: 25,036.0 um2 (221.832 x 112.860 um); pending | sign-off `goals`, run 34 |
| tclk and pclk insertion | at most 350 ps | tclk 259.9 ps in func and 294.5 ps in capture at SS; pclk 200.6 and 234.5 ps | `scripts/clock_report.tcl`, run 34 final |
| tclk and pclk skew | at most 80 ps | tclk 69.2 ps at SS, 65.6 at TT, 64.9 at FF; pclk 33.5 ps at SS, 32.8 at TT, 33.1 at FF; the same in func and capture | `scripts/clock_report.tcl`, run 34 final |
| routing | signals M1 to M7, supply M8 and M9 | 0 violations, 0 opens, nothing above M7; detailed route 33 minutes at twelve threads | sign-off `routing`, run 34 |
| DRC and LVS | no error beyond a stock block's | pass on 56 of the die's 276 windows that the run draws; LVS traced to the cells' pins | sign-off `drc`, `lvs`, run 34 |
| SLVT share | at most 32% of cells | 0.9% of 69,336 cells | `scripts/check_vt.tcl`, run 34 final |
| static IR drop | within 3% per rail | VDD 2.15%, VSS 1.65%, at 80.79 mW | sign-off `ir`, `power`, run 34 |
| scan chains | the longest as short as 24 ports allow | 15/8/1, longest 402 flops; shift simulation 24 chains, 466 shifts on the final netlist | `make flow-final-scan-shift`, run 34 |
| latest scan enable at an SE pin | under 2,666 ps | 1,525.7 ps at SS | `scripts/clock_report.tcl`, run 34 final |
| shift hold exceptions between domains | proof | pass: 9,428 scan flops fed from their own domain, 18 unscanned | `scripts/check_scan_domains.tcl`, run 34 final |
| hand-off read-back | every view read back | pass: worst setup and hold of every mode at SS and FF within 1 ps of sign-off's; pins, GDS top cell and every shift and capture model read back; `make handoff-bad` rejects every damaged copy | `make handoff` and `make handoff-bad`, run 34 |

## Release 1.2

Release 1.2 is the RTL of 99cdb0b, built by run 32 and judged by sign-off on bdd5b55: SIGNOFF OPEN on `goals` alone (die 25,036.0 um2), with the own clock report missing the tclk skew target (85.5 ps at SS against 80). Its hand-off manifest is `runs/handoff_manifest_1_2.tsv`, and the run record "Release 1.2" has its mends, stages and figures (setup +5.8 ps at SS, hold +7.5 ps at FF). Its RTL has the REARM fault that release 1.3 mends.

## Release 1.1

Release 1.1 is commit d44032a (RTL of 1f423ee), built in one pass by run 31 and judged by sign-off on that commit: SIGNOFF OPEN on `goals` alone (die 24,922.2 um2), and the release run FAIL on `goals` alone. Its hand-off manifest is `runs/handoff_manifest_1_1.tsv`, and the run record "Release 1.1" has its stages and figures (setup +28.0 ps at SS, hold +8.2 ps at FF, tclk skew 62.2 ps at SS). Its RTL has the six faults that release 1.2 mends and the REARM fault that release 1.3 mends.

Release 1.0 stays buildable: a checkout of 964d4dd and `make signoff` rebuild it from an empty build folder.

## Release 1.0

Release 1.0 is commit 964d4dd. Its clean build is run 21 (run record "Sign-off closure"): `make signoff` from an empty build folder with every own check passing, then `make release` with SIGNOFF PASS and nothing open. `make handoff` built the integrator's folder from that build and read every view back: OpenSTA's worst setup and hold in every mode at SS and FF within 0.49 ps of sign-off's, 609 signal pins and both supply pins equal in the LEF, the pin table, the `place_pin` list and the DEF, and one GDS top cell equal to the 218.754 x 111.240 um die. `runs/release_manifest.tsv` is that folder's manifest, with each file's checksum. The integration note (`doc/integration.rst`) describes the views and their use. The limitations below still apply to the release, and its RTL has the faults that releases 1.2 and 1.3 mend.

## Closed and open

Closed:

- Specification with the physical design, interface note, integration note and design review table (`doc/`), with rows R13 to R40 for the reviews of the plan, the Gen 2 link, its packet framing and its physical side.
- RTL of every unit at full size, with `HISTORY_DEPTH` 8 (run record "History depth"), frozen for release 1.3 at a32d759 (release 1.2 at 99cdb0b, release 1.1 at 1f423ee, release 1.0 at 3203d9c).
- Gen 2 packet framing from the USB 3.2 standard (R25 to R35): the framing symbols and Idle Symbol, DPHSTART with two length field replicas, DPPEND straight after the CRC-32, units at any symbol on receive through a 16-symbol buffer, and the standard's framing errors. The host model was rewritten from the standard apart from the RTL, checks every unit the block sends symbol by symbol, and fails all twelve runs on the RTL of release 1.0.
- Release 1.2's mends, each with a bench case that passes on 99cdb0b: CRC-5 and header CRC-16 in the standard's bit order, checked against words written out in the bench (LGOOD_15 0x180F, Port Capability CRC-16 0x9167); ERDY after an ACK with NumP 0; every `pipe_phy_status` paired with its own power state change across a pclk reset; a framing set with one wrong symbol taken at its own first symbol after an Idle Symbol; APPLY and COMMAND writes that complete while tclk or pclk is held in reset; status fields of a domain in reset at their reset values.
- Release 1.3's mend: a REARM or a capture start that reaches tclk in the cycle after the trigger edge wins at the ATB ports as it does in STATUS, so the ports keep beats whenever STATUS shows capture running (specification, "Trace path rules settled in the design"). The `trigger` run sweeps a REARM across the trigger edge until one meets it, and fails on the RTL of 99cdb0b.
- Link rules: an LGOOD_n other than the next one expected (R21), the advertisement errors and three bad headers in a row (R23) start Recovery, a header held in the arbiter's register across Recovery is parked unnumbered so the other class runs (R20), and a link loss other than a Hot Reset opens a new segment in every lane. Each has a bench case in `link_errors` or `out_commands` that fails on the RTL of release 1.0.
- PENDING_HP lasts 10 us and the LTSSM time-outs follow the standard's tables (specification, "Link layer rules settled in the design").
- Review cases of the plan: realignment after a one-domain reset (R14), the configuration kept across it (R16), the drain waits (R15), WATERMARK writes above 987 (R17), new segments after a Hot Reset (R18), Hot Reset clearing the header flow control (R22) and LINK_TICK of 313 (R24).
- Python reference model and its vectors (`model/`, `tests/cases/`). They cover the trace frames and the IN payload, which the framing does not change.
- Self-checking testbench (`tb/`), twelve runs, with a USB host and PHY model written from the standard.
- Framing cases of R26 to R29 and R32 to R34 in `out_commands`, `link_errors` and `workload`, with OUT DPs split by a SKP ordered set after each of their symbols but the last, by the cycle in 33 with `pipe_rx_data_valid` low and by more such cycles between their words (`out_commands`) and the Recovery.Idle time-out into SS.Inactive under idle blocks of 0x00 (`link_errors`).
- Murphi models of the link flow control, now with the arbiter's register, Hot Reset and the R21 and R23 rules in three cuts, and of the IN slots (`make model`, outside CI, 6 of 6 pass, each under five minutes).
- Constraints for func, shift and capture. Func and capture bound their crossings between clocks, held to the register lists by `scripts/check_crossing_clocks.tcl`, so their written SDCs fell from 5.04 MB to 0.19 MB on run 23's placed database. Shift keeps the lists, because sclk drives every tree there.
- The flow from synthesis to GDS, with the ECO in every mode, its own checks, and whole sign-off runs on runs 7, 9, 10, 16, 17, 18, 19, 21, 29, 30, 31, 32 (twice) and 34. Runs 19, 21, 29, 31 and 34 are clean builds, runs 31 and 34 in one pass, run 29 repeats run 28's figures exactly at eight threads, and run 31, in one pass, repeats run 30's databases byte for byte. Run 30 started clean and was restarted at the ECO stage.
- Clock pin slew at TT: leaf sinks more than 35 um from their leaf buffer get a leaf buffer of their own after the tree (run 30: 22 sinks of five leaves, worst clock pin 39.7 ps against 60, run 29: 86.67 ps). The ECO upsizes a driver that stays over the slew limit in SLVT (run 30: one INVx2 for an INVx1).
- The ECO puts the loads more than 35 um from a driver that is still over the slew limit at its largest drive behind a buffer at their centre (run 32: 21 scan enable pins of the bank stage; run 34: none). The step that moved a port register whose clock came more than 40 ps after its clock's mean to an earlier leaf (run 32: three tclk registers) is `flow/eco_port_skew.tcl`, outside the build and CI. It ran inline in `flow/eco.tcl` from ebfe105 up to a32d759, and run 34's tree does not need it.
- The ECO times and repairs func, shift and capture at SS and FF, and `eco_report.txt` gives each mode's worst setup and hold before and after, with slew and capacitance counts.
- The stitch stage splits the 24 chains among the domains by the netlist's flop counts: 15 tclk, 8 pclk and 1 aclk chain on release 1.1, longest 402 flops against 468 on release 1.0. The chains are regrouped by clock leaf after the tree.
- The hand-off (`make handoff`): GDS, netlist, SPEF, stand-alone mode SDCs, timing models of func, shift and capture at SS, TT and FF, LEF, pin order, chain description and manifest, read back by OpenSTA, against the DEF and in KLayout. The small text views are committed in `views/` and held equal by sign-off's `rebuilt` check.
- The own checks are sign-off faults (`[[fault]]` in `signoff/chalet_dbc.toml`): controller runt, shift simulation, four-state check, Vt share, scan domains, floorplan and mutant proof.
- Flip-flops keep their RTL register names through synthesis (`flow/register_names.py`, tested by `make register-names`).
- The surviving mutant of the LTSSM's `after_count` reset (`rtl/dbc_ltssm.sv:320`) is proved equal to the RTL at the module's outputs by `make mutant-proof` (SymbiYosys, `abc pdr`), for the LTSSM alone with a synchronous reset. The bulk IN mutant that never sets `busy_q` is proved equal to the RTL except in two reachable cases, whose differences the same target finds again (bulk IN alone on pclk, with the tclk side as stated assumptions, `tests/mutant_proof/bulk_in_miter.sv`). One of them, an ACK of four packets, is now in bench run `watermark`, which kills the mutant in sign-off.
- The tree stage groups the loads of each buffer of the last inner tclk and pclk level to at most 60 um of span, gives each group its own buffer, feeds each buffer of that level and each SRAM clock buffer from the nearest driver above it that has room, places the buffers it adds on the path from their drivers, and removes buffers left without loads. Run 34's tclk skew at SS was 47.6 ps on the tree and 69.2 ps on the final database (run 32: 85.5 ps).
- tclk skew of runs 19 and 21: the trees of both commits rebuilt to the clock tree stage are alike (45.3 and 46.1 ps), so run 19's 72.5 ps arose after the tree. Run 29 shows the same rise from the tree to the extracted route (run record "Release 1.1").

Open:

- The link's physical side does not follow the USB 3.2 standard in ways that would keep a standard Gen 2 host from training the link (design review R36 to R38, serious): the Polling substates with SCD and LBPM signalling and TSEQ, the scrambler's restart after SYNC and its form, and the layouts of TS1, TS2, SDS and SKP with the SYNC ordered set. The block works only with a host that follows the specification's own training. This is the next work, with the standard's tables read in full.
- CREDIT_HP keeps 5 us, since the standard's value was not read (R39). A protocol analyser's test guide gives 5,000 us, citing the standard's timer table. The link has no tU0RecoveryTimeout.
- A second host model written from the standard, not committed, fails 8 of its 13 runs on a unit that the block starts at symbol 0 of the data block after the SKP count expired (R40).
- The framing values of SLC and EPF come from public Gen 2 implementations, and the standard's tables of valid framing symbol orders and the replicas' bits 15:11 were not read (specification, "Packet framing").
- The Recovery.Idle time-out under idle blocks of 0x00 (R27) is waited for in `link_errors` at the training tick of 20 cycles, 2,000 ticks in 40,000 cycles, and not at the reset tick's 2 ms, which the bench's time does not allow.
- The Murphi link model has the arbiter's register but no parking register, so it does not show the other class running while a header is parked.
- LINK_ERRORS is not cleared at Hot Reset, and LUP may leave up to 16 ns late; the specification gives the reasons.
- Release 1.3 is not signed off: sign-off on run 34 is open on the die area goal alone, and the release run was not run on it. Releases 1.1 and 1.2 are not signed off either (die area, and on release 1.2 the tclk skew).
- Detailed route took 33 minutes on run 34 (2 min 32 s of pin access) and 42 minutes on run 32 (8 min 56 s of pin access), both at twelve threads, against 77 minutes on run 31 at eight threads and 46 on run 21. On run 31 its three full passes over the die took 21.0, 22.7 and 20.6 minutes with about 7.4 of the eight threads busy, so other jobs' load was not the cause there. Why the passes took twice as long as on run 21 was not found: run 21's logs are gone, and run 32 ran on another machine at another thread count, so it does not settle it.
- The die of release 1.3 is 25,036.0 um2 against the goal of 24,600, as on release 1.2 (release 1.1: 24,922.2), listed in `signoff/pending` with its cause (the Gen 2 receiver, the parking register and release 1.2's mends), so sign-off ends open on it.
- The bulk IN `busy_q` mutant's other difference, at Hot Reset entry with a slot held, has no bench case. By reading the RTL the host sees no difference there (design review R41).
- With `scan_enable` low for 10 ns, the pclk controller gives no pulse, and the controller test accepts that; by reasoning, its enable synchronizer and two pclk periods take longer than the window. Only tclk gives its two pulses there.
- DRC ran on a sample of the die's windows, as the sign-off command draws them, not on the whole die.
- The trace path's write bound has no cycle in hand: the worst beat is written at edge 8, the limit.
- Margins are small: on release 1.0 (run 21) hold +6.2 ps at FF in capture, setup +12.4 ps at SS and the worst slew 309.5 ps against 320 ps; on release 1.3 (run 34) hold +11.0 ps at FF, setup +6.5 ps at SS in capture and the worst slew 300.7 ps.
- Most tree-stage hold buffers sit on input port paths, whose budgets count from the clock's mean arrival, and on SRAM inputs.
- A mutant of sign-off's general draw at `rtl/dbc_ltssm.sv:341` (bit 2 of the LFPS period counter's next value inverted) survives on runs 32 and 34. By reasoning it is equivalent: XOR with 4 at every step relabels the count, and the count still reaches 9 on the tenth tick after each burst. No proof or better test was written for it.
- The power state handshake has no defined state at power-up, so the first receiver detection can wait 12 ms unless the PHY asserts `pipe_phy_status` during its own reset, as PIPE PHYs do (specification, "Link layer rules settled in the design").
- A framing set whose preceding symbol equals its own first framing symbol, with a wrong EPF or with its second or third symbol read as EPF, is still taken one symbol early. No rule can tell a wrong EPF there from a set one symbol earlier, and between units that symbol is an Idle Symbol, so a second error is needed.
- A pclk reset shorter than aclk's view of it can let pclk load its shadows on the withdrawn APPLY request and then again on the next one, and a COMMAND written as a short tclk reset ends can still act. Neither was seen in 300 random meetings of writes and resets in a scratch simulation, which is not committed.
- With the committed bench every run stops first at the CRC-5 of the first link command on the RTL of release 1.1. The other five cases were each seen failing at their own check on that RTL only with a scratch copy of the host in the old CRC order, which is not committed. The short pclk reset case fails there on 2 of its 45 resets (15 ns at phases 0.05 and 0.25 with every `pipe_phy_status` 6 cycles late).
- `make model` was not run on releases 1.2 and 1.3. The Murphi models have no bulk OUT flow control, so the ERDY mend is outside them, and they do not model the trigger.
- The REARM trials keep the ATB ports idle from the REARM write until STATUS is read, so they do not check which beats around the trigger edge itself are kept. A REARM one cycle off the trigger mark opens two segments in consecutive cycles, and `atbN_syncreq` is then high for two cycles (specification, "Segments").
- The tree stage's limit on the buffers that one net may feed helped run 34's netlist (47.6 ps of tclk skew on the tree, against 58.2 without it) and not run 32's (63.5 against 54.2), so the rule is not the best on every netlist. On run 34 the skew rose by 21.6 ps from the tree to the final database, as on run 29, and the tree stage does not see that rise.
- The bench builds in Verilator only.
- The specification's port budgets leave some ports and modes without an entry. `signoff/chalet_dbc.toml` adds three entries, each with its reason, so that every port has a driver, a load and a budget in every mode.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` (Debian package, for `make model` only).

The test command, which CI runs through `.ci/run` as `make -j 4 check`, is:

    make check

It runs `signoff run signoff/chalet_dbc.toml --only lock,design,bench,coverage,mutants`, the controller and four-state simulations, the trace path's write bound (`make trace-bound`), the link arbiter test (`make link-arbiter`), the register naming test, the scan chain split against a search of every split (`make scan-split`), the proofs of the surviving mutants (`make mutant-proof`), the flow from synthesis through placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan and scan rules), and `signoff run --early` on the placed database. With four jobs the bench, the own simulations and the flow run side by side; a clean clone of a9144c8 took 19 minutes 12 seconds with an empty HOME, at the lowest priority beside run 34's detailed route. The commits after it change only documents, the views, the pending row's text, run records, `runs/signoff.csv`, the picture and the hand-off manifest.

`make -j 2 signoff` builds every stage to GDS, then runs the whole sign-off with `--record` beside the own checks on the final database, reads the hand-off folder back against that run (`make handoff`) and draws `runs/routed.png` (`make picture`). `make release` applies the release bars to the same build.

Other targets: `make synth`, `make place`, `make repair`, `make model`, `make controller`, `make xcheck`, `make vectors`, and the later stages `make flow-stitch`, `flow-scan-shift`, `flow-cts`, `flow-clocks`, `flow-route`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds`, `flow-final-clocks`, `flow-final-scan-shift`, `flow-views` and `flow-handoff`. `FLOW_ECO=0` on any of these takes the routed database to the final stage without the ECO, as run 9 did. `make controller-gates`, `make check-vt` and `make check-scan-domains` run the own checks on the final database. `make handoff` builds the integrator's folder `build/chalet_dbc/handoff/` from the final database and reads it back against the sign-off run in `SIGNOFF_OUT`, and `make handoff-bad` shows each read-back rejecting a damaged copy (integration note, section "Views"). Its small text views are committed in `views/`. `build/` may be a link to a cache folder and is never committed.

Flat timing across a hierarchy does not apply: the block is one flat level.
