# chalet_dbc

`chalet_dbc` is a trace streamer for an application processor, built in ASAP7. Four AMBA ATB ports feed four compressor lanes, whose frames go into a 16 KB trace buffer of four SRAM banks. The buffer drains through four packet slots to a USB 3.2 Gen 2 link (32-bit PIPE, bulk IN and bulk OUT) and a debug host, and commands from the host leave on a 64-bit stream to the debug access port. It runs on four asynchronous clocks (tclk 1.125 GHz, pclk 312.5 MHz, aclk 200 MHz, sclk 100 MHz) in three modes (func, shift, capture), with 62,875 standard cells on the final database of run 9 (fill and decaps aside) and nine SRAM macros, as one flat level.

![routed layout](runs/routed.png)

The picture is run 9's final database, routed and filled, from the run table in `runs/`.

## Status

The design is not signed off. The whole sign-off run on run 9 (`signoff run signoff/chalet_dbc.toml -j 8 --record` after `make flow-gds FLOW_ECO=0`, with the RTL, constraints and stage scripts of 0ff56f5, so the final stage took the routed database without the ECO) ended SIGNOFF FAIL: 22 checks passed; rtl, slack, clocks and electrical failed on items in `signoff/pending`; sdc failed on `scan_in` in func and capture; gatesim and record failed only on pending rows that nothing fails under any more. It took 66 minutes. Each miss now stands in `signoff/pending`, the two stale rows are gone, and `runs/signoff.csv` holds the run's figures. The run record "Second whole sign-off run" in `runs/` gives the detail.

RTL freeze: the RTL of 302d1c3 is frozen. On run 9's final netlist every bench test passes at gate level (`gatesim`), while `rtl` is open: 23 registers of the protocol's header path differ from the RTL, all fed by registers of the link receiver's header store that the check could not pair with the RTL, and no run has yet shown whether that is a difference in function. A later RTL change needs a reason from a report, a review or a failing test.

| target | limit | measured | from |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 pass | sign-off `bench`, run 9 |
| coverage | 90% of lines and branches | lines 97.1%, branches 95.8% | sign-off `coverage`, run 9 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20, one survivor listed below | sign-off `mutants`, run 9 |
| sustained IN payload | at least 27 bits per pclk | 28.65 | bench run `workload` |
| setup, every mode, SS with OCV | no negative slack | -13.4 ps in func and capture at SS (13 endpoints, TNS -53.8 ps) | sign-off `slack`, run 9 |
| hold, every mode, SS to FF | no negative slack | -1.5 ps at FF in every mode (1 endpoint) | sign-off `slack`, run 9 |
| slew | 320 ps | 333.6 ps at FF on one net of lane 3's history (31 pins) | sign-off `electrical`, run 9 |
| tclk and pclk insertion | at most 350 ps | tclk 269.6 ps in func and 301.1 ps in capture at SS; pclk 231.7 and 260.6 ps | `scripts/clock_report.tcl`, run 9 final |
| tclk and pclk skew | at most 80 ps | tclk 83.5 ps at SS, 80.9 at TT, 82.8 at FF: missed; pclk 32.8 ps at SS | `scripts/clock_report.tcl`, run 9 final |
| clock pin slew at TT | at most 60 ps | 69.9 ps at a pclk controller counter, 6 pins over | sign-off `clocks`, run 9 |
| outline | near 2:1, west to east | core 215.7 x 108.5 um | run 4 |
| starting utilization | 53% | 54.3% on the RTL of 302d1c3 | `scripts/check_floorplan.tcl`, CI of 721548f |
| routing | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no router violation; sign-off `routing` passes | run 9 |
| DRC and LVS | no error beyond a stock block's | pass (LVS traced to the cells' pins) | sign-off `drc`, `lvs`, run 9 |
| SLVT share | at most 32% of cells | 0.7% (453 of 62,875) | `scripts/check_vt.tcl`, run 9 final |
| static IR drop | within 3% per rail | VDD 2.32%, VSS 1.82%, at 80.8 mW | sign-off `ir`, `power`, run 9 |
| controller pulses | two per capture, no runt | pass on RTL; on run 9's final netlist with SDF at SS and FF: pass (pclk gives no pulse in the 10 ns window, as listed below) | `make controller`, `make controller-gates` |
| no unknown control output after reset | none | pass | `make xcheck` |
| scan shift through every chain | 24 chains pass | pass, 24 chains, on run 9's final netlist; fails with one link cut on run 7's | `make flow-final-scan-shift` |
| latest scan enable at an SE pin | under 2,666 ps | 1,482.1 ps at SS on the final database | `scripts/clock_report.tcl`, run 9 final |
| shift hold exceptions between domains | proof | pass: 8,636 scan flops fed from their own domain, 18 unscanned flops with no foreign fan-in | `scripts/check_scan_domains.tcl`, run 9 final |

## Closed and open

Closed:

- Specification with the physical design, interface note, integration note and design review table (`doc/`).
- RTL of every unit at full size, with `HISTORY_DEPTH` 8 (run record "History depth"), frozen at 302d1c3.
- Python reference model and its vectors (`model/`, `tests/cases/`).
- Self-checking testbench with a USB host and PHY model (`tb/`), twelve runs, with the three cases found by the protocol models.
- Two Murphi models of the link flow control and the IN slots (`make model`, outside CI).
- Constraints for func, shift and capture, with every crossing listed for sign-off (`crossings` passes 19 of 19 on run 9).
- The flow from synthesis to GDS, with its own checks, and whole sign-off runs on run 7 and run 9.
- Tie cells split and clock and scan ports buffered before the tree: sign-off's electrical and clocks checks no longer find a shared tie cell, a bare port or a register on a port net.
- Coverage in CI.

Open:

- Sign-off misses of run 9, each in `signoff/pending` with its figure: the rtl check (below), setup at SS (-13.4 ps, 13 endpoints) and hold at FF (-1.5 ps, 1 endpoint), slew on one net of lane 3's history (333.6 ps at FF), clock pin slew at TT (69.9 ps at a pclk controller counter, 6 pins over), and the `scan_in` budget in func and capture (sdc).
- The ECO stage does not yet close. On run 9 its edits repaired setup to +6.2 ps and hold to +5.1 ps, but its detailed route stopped on DRT-1231 at an SE pin in lane 3's history that the ECO had not touched, and after that net was stripped and routed again 152 violations were left. A try with the unchanged cells locked during legalization, now in `flow/eco.tcl`, stopped on the same pin, so that pin's access needs a closer look. Run 9's sign-off figures therefore come from `make flow-gds FLOW_ECO=0`, which takes the routed database to the final stage. Until the ECO closes, `make signoff` stops at the ECO stage, and `make signoff FLOW_ECO=0` rebuilds run 9's results.
- tclk skew on the final database is 83.5 ps at SS against 80 ps (run 7: 73.2 ps).
- The SDC gives each `scan_in` the domain's mean arrival, while sign-off judges it against the mean arrival at the registers it reaches, the chain's first flop. The fix changes the func and capture SDCs, and so the tree stage onwards.
- The rtl check: 23 register next states differ and 282 netlist registers have no partner, all in or fed by the link receiver's header store. Keeping register names through synthesis is the next step; it reruns the whole flow.
- One mutant survives: the LTSSM's `after_count` reset (`rtl/dbc_ltssm.sv:281`). It looks equivalent, because `after_count` is read only in the LFPS polling state and every way into that state passes the `entering` edge that also clears it, but no proof has been run.
- After a pclk reset a lane can send frames of its old segment before its restart frame. The host discards them, and the specification says so.
- WATERMARK is not checked against its range, and a value above 987 can overwrite rows.
- A Hot Reset drops the slots that pclk holds without opening new segments, so the host loses trace until each lane's next restart frame.
- With `scan_enable` low for 10 ns, the pclk controller gives no pulse, and the controller test accepts that; by reasoning, its enable synchronizer and two pclk periods take longer than the window. Only tclk gives its two pulses there.
- The bench builds in Verilator only.
- The specification's port budgets leave some ports and modes without an entry. `signoff/chalet_dbc.toml` adds three entries, each with its reason, so that every port has a driver, a load and a budget in every mode.
- The controllers are not placed at their clock pins by script, and the east SRAM rows sit about 1 um west of their intended centre.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` (Debian package, for `make model` only).

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/chalet_dbc.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan and scan rules), and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place`, `make repair`, `make model`, `make controller`, `make xcheck`, `make vectors`, and the later stages `make flow-stitch`, `flow-scan-shift`, `flow-cts`, `flow-clocks`, `flow-route`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds`, `flow-final-clocks`, `flow-final-scan-shift` and `flow-views`. `FLOW_ECO=0` on any of these takes the routed database to the final stage without the ECO, as run 9 did. `make controller-gates`, `make check-vt` and `make check-scan-domains` run the own checks on the final database. `make signoff` builds every stage to GDS, runs those checks and then the whole sign-off. `build/` may be a link to a cache folder and is never committed.

Flat timing across a hierarchy does not apply: the block is one flat level.
