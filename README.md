# chalet_dbc

`chalet_dbc` is a trace streamer for an application processor, built in ASAP7. Four AMBA ATB ports feed four compressor lanes, whose frames go into a 16 KB trace buffer of four SRAM banks. The buffer drains through four packet slots to a USB 3.2 Gen 2 link (32-bit PIPE, bulk IN and bulk OUT) and a debug host, and commands from the host leave on a 64-bit stream to the debug access port. It runs on four asynchronous clocks (tclk 1.125 GHz, pclk 312.5 MHz, aclk 200 MHz, sclk 100 MHz) in three modes (func, shift, capture), with 61,734 standard cells on the final database of run 7 (fill, taps and decaps aside) and nine SRAM macros, as one flat level.

![routed layout](runs/routed.png)

The picture is run 7's final database, routed and filled, from the run table in `runs/`.

## Status

The design is not signed off. The first whole sign-off run (run 7, RTL of 8550d11, final stage without the ECO) passed 20 checks and failed 9, and each miss stands in `signoff/pending`. The RTL of this commit differs from run 7's only in the link transmitter's PENDING_HP timer (302d1c3). Run 8 takes that RTL through the current flow. Its detailed route ended with no violations, and its ECO stage was running when this README was written. Bench, coverage and mutant figures come from `signoff run --only` on the RTL and bench of 302d1c3. The RTL is not yet frozen.

| target | limit | measured | from |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 pass | sign-off `bench`, 302d1c3 |
| coverage | 90% of lines and branches | lines 97.1%, branches 95.8% | sign-off `coverage`, 302d1c3 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20, one survivor listed below | sign-off `mutants`, 302d1c3 |
| sustained IN payload | at least 27 bits per pclk | 28.65 | bench run `workload` |
| setup, every mode, SS with OCV | no negative slack | -28.5 ps in func and capture at SS (5 endpoints); TT and FF pass | sign-off `slack`, run 7 |
| hold, every mode, SS to FF | no negative slack | func +1.2 ps at FF; shift -8.3 ps at FF (9 endpoints) | sign-off `slack`, run 7 |
| tclk and pclk insertion | at most 350 ps | final database, SS: tclk 267.4 ps in func and 298.3 ps in capture, pclk 203.1 and 233.2 ps | `scripts/clock_report.tcl`, run 7 |
| tclk and pclk skew | at most 80 ps | final database, SS: tclk 73.2 ps, pclk 42.7 ps | `scripts/clock_report.tcl`, run 7 |
| port registers near the mean clock arrival | 5% of the period | tclk within 14.3 ps (limit 44.4 ps) | sign-off `clocks`, run 7 |
| clock pin slew at TT | at most 60 ps | 64.7 ps at one pin | sign-off `clocks`, run 7 |
| outline | near 2:1, west to east | core 215.7 x 108.5 um | run 4 |
| starting utilization | 53% | 54.3% on the RTL of 302d1c3 | `scripts/check_floorplan.tcl`, CI of 721548f |
| routing | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no router violation; sign-off `routing` passes | run 7 |
| DRC and LVS | no error beyond a stock block's | pass (LVS traced to the cells' pins) | sign-off `drc`, `lvs`, run 7 |
| SLVT share | at most 32% of cells | 0.8% (468 of 61,734) | `scripts/check_vt.tcl`, run 7 |
| static IR drop | within 3% per rail | VDD 2.31%, VSS 1.81%, at 80.8 mW | sign-off `ir`, `power`, run 7 |
| controller pulses | two per capture, no runt | pass on RTL; pass on run 7's clock-tree netlist with SDF at SS and FF | `make controller`; the `controller-gates` recipe |
| no unknown control output after reset | none | pass | `make xcheck` |
| scan shift through every chain | 24 chains pass | pass, 24 chains, netlist before the clock tree | run 6, `make flow-scan-shift` |
| latest scan enable at an SE pin | under 2,666 ps | 1,706.5 ps at SS on the final database | `scripts/clock_report.tcl`, run 7 |
| shift hold exceptions between domains | proof | pass: 8,636 scan flops fed from their own domain, 18 unscanned flops with no foreign fan-in | `scripts/check_scan_domains.tcl`, run 7 |

## Closed and open

Closed:

- Specification with the physical design, interface note, integration note and design review table (`doc/`).
- RTL of every unit at full size, with `HISTORY_DEPTH` 8 (run record "History depth").
- Python reference model and its vectors (`model/`, `tests/cases/`).
- Self-checking testbench with a USB host and PHY model (`tb/`), twelve runs, with the three cases found by the protocol models.
- Two Murphi models of the link flow control and the IN slots (`make model`, outside CI).
- Constraints for func, shift and capture, with every crossing listed for sign-off.
- The flow from synthesis to GDS, with its own checks, and a whole sign-off run on run 7 (run record "First whole sign-off run").
- Clock trees within the insertion and skew limits on the final database, in func and capture, at SS and FF.
- Coverage in CI.

Open:

- Sign-off misses of run 7, each in `signoff/pending`: setup at SS (-28.5 ps), hold in shift at FF (-8.3 ps), slew behind one tie cell with 198 loads, ten ports with no buffer, six controller registers with no buffer ahead of them and one clock pin at 64.7 ps of slew, and `gatesim` and `rtl` on netlists older than the RTL. The ECO stage now repairs the first four classes, but it has not yet reached a final database: its first attempt crashed after extracting in the same session, and its second was stopped for time.
- The constrained and exceptions misses of run 7 (scan ports in func and capture) are fixed in the SDCs. On run 7's final database `constrained` (26 of 26), `exceptions` (3 of 3) and `crossings` (19 of 19) then passed, and `sdc` failed only for `scan_in`, which `signoff/chalet_dbc.toml` now gives a zero budget in func and capture. That last change has passed an early run on run 8's placement, not yet a run on a final database.
- The rtl check of run 7 left 318 netlist registers without a partner; a netlist of the current RTL has to show whether that is more than the RTL difference.
- `runs/signoff.csv` is not written, and RTL freeze is not declared.
- The clock report covers SS and FF, not TT. The shift simulation covers the stitched netlist before the tree only, and `make controller-gates` has not run on a final database.
- The tie cells are split in the ECO stage rather than at the floorplan.
- One mutant survives: the LTSSM's `after_count` reset (`rtl/dbc_ltssm.sv:281`). It looks equivalent, because `after_count` is read only in the LFPS polling state and every way into that state passes the `entering` edge that also clears it, but no proof has been run.
- After a pclk reset a lane can send frames of its old segment before its restart frame. The host discards them, and the specification says so.
- WATERMARK is not checked against its range, and a value above 987 can overwrite rows.
- A Hot Reset drops the slots that pclk holds without opening new segments, so the host loses trace until each lane's next restart frame.
- The bench builds in Verilator only.
- The specification's port budgets leave some ports and modes without an entry. `signoff/chalet_dbc.toml` adds three entries, each with its reason, so that every port has a driver, a load and a budget in every mode.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` (Debian package, for `make model` only).

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/chalet_dbc.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan and scan rules), and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place`, `make repair`, `make model`, `make controller`, `make xcheck`, `make vectors`, and the later stages `make flow-stitch`, `flow-scan-shift`, `flow-cts`, `flow-clocks`, `flow-route`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds`, `flow-final-clocks` and `flow-views`. `make controller-gates`, `make check-vt` and `make check-scan-domains` run the own checks on the final database. `make signoff` builds every stage to GDS, runs those checks and then the whole sign-off. `build/` may be a link to a cache folder and is never committed.

Flat timing across a hierarchy does not apply: the block is one flat level.
