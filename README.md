# chalet_dbc

`chalet_dbc` is a trace streamer for an application processor, built in ASAP7. Four AMBA ATB ports feed four compressor lanes, whose frames go into a 16 KB trace buffer of four SRAM banks. The buffer drains through four packet slots to a USB 3.2 Gen 2 link (32-bit PIPE, bulk IN and bulk OUT) and a debug host, and commands from the host leave on a 64-bit stream to the debug access port. It runs on four asynchronous clocks (tclk 1.125 GHz, pclk 312.5 MHz, aclk 200 MHz, sclk 100 MHz) in three modes (func, shift, capture), with about 65,600 placed cells after global route (run 7) and nine SRAM macros, as one flat level.

![placed layout](runs/placed.png)

The picture is run 4 after placement repair, from the run table in `runs/`.

## Status

The design is not signed off. Run 7 took the flow through the clock tree, global route and detailed route with no violations. The GDS stage, the ECO stage and a whole sign-off run have not yet completed on any database. Run 7 used the RTL of 8550d11; the RTL of this commit differs from it only in the link transmitter's PENDING_HP timer (302d1c3). Bench, coverage and mutant figures come from `signoff run --only design,bench` and `--only coverage,mutants` on the RTL and bench of 302d1c3.

| target | limit | measured | from |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 pass | sign-off `bench`, 302d1c3 |
| coverage | 90% of lines and branches | lines 97.1%, branches 95.8% | sign-off `coverage`, 302d1c3 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20, one survivor listed below | sign-off `mutants`, 302d1c3 |
| sustained IN payload | at least 27 bits per pclk | 28.65 | bench run `workload` |
| setup in all modes at SS with OCV | no negative slack | after global route with repair, func, flow estimate: tclk -28.7 ps (21 endpoints), pclk +540.7 ps, aclk +423.4 ps; no extracted figure yet | run 7 |
| hold at SS and FF | no negative slack | after global route with repair, func, flow estimate: tclk +10.0 ps, pclk +10.1 ps, aclk +15.7 ps | run 7 |
| tclk and pclk insertion | at most 350 ps | after the tree, slow corner: tclk 255.0 ps in func and 286.2 ps in capture, pclk 214.1 and 243.5 ps | run 7, `make flow-clocks` |
| tclk and pclk skew | at most 80 ps | after the tree, slow corner: tclk 52.5 ps, pclk 44.7 ps | run 7, `make flow-clocks` |
| outline | near 2:1, west to east | core 215.7 x 108.5 um | run 4 |
| starting utilization | 53% | 53.1% | `scripts/check_floorplan.tcl`, run 5 |
| routing | signals M1 to M7, supply M8 and M9, no violation | detailed route of run 7: 0 violations, signals on M2 to M7 | run 7 |
| SLVT share | at most 32% of cells | 0.7% after global route (468 cells) | run 7 |
| static IR drop | within 3% per rail | not measured | open |
| controller pulses | two per capture, no runt | pass at 10 ns and 40 ns windows, on RTL | `make controller` |
| no unknown control output after reset | none | pass | `make xcheck` |
| scan shift through every chain | 24 chains pass | pass, 24 chains, netlist before the clock tree | run 6, `make flow-scan-shift` |
| latest scan enable at an SE pin | under 2,666 ps | 1,568.7 ps after the tree | run 7, `make flow-clocks` |
| global route overflow | none | 0, before and after repair | run 7 |

## Closed and open

Closed:

- Specification with the physical design, interface note, integration note and design review table (`doc/`).
- RTL of every unit at full size, with `HISTORY_DEPTH` 8, the depth nearest 50,000 cells (run record "History depth").
- Python reference model and its vectors (`model/`, `tests/cases/`).
- Self-checking testbench with a USB host and PHY model (`tb/`), twelve runs, with the three cases found by the protocol models.
- Two Murphi models of the link flow control and the IN slots (`make model`, outside CI).
- Constraints for func, shift and capture, and the flow from synthesis through detailed route.
- Clock trees within the insertion and skew limits after the tree, in func and capture, at both corners (run 7).
- Coverage in CI.

Open:

- The GDS, the ECO stage and a whole sign-off run in every mode and corner. Setup in func after global route was -28.7 ps on tclk at the flow's estimate; no figure with extracted parasitics exists yet. IR drop, DRC and LVS are not measured, and `gatesim` has not been run. The stages after placement (`make flow-stitch` to `make flow-gds`) are not in CI.
- The clock figures are from the tree with placement parasitics. The same report on the final database with extracted parasitics (`make flow-final-clocks`) has not run.
- The shift simulation covers the stitched netlist before the tree only.
- One mutant survives: the LTSSM's `after_count` reset (`rtl/dbc_ltssm.sv:281`). It looks equivalent, because `after_count` is read only in the LFPS polling state and every way into that state passes the `entering` edge that also clears it, but no proof has been run.
- After a pclk reset a lane can send frames of its old segment before its restart frame. The host discards them, and the specification now says so.
- WATERMARK is not checked against its range, and a value above 987 can overwrite rows.
- A Hot Reset drops the slots that pclk holds without opening new segments, so the host loses trace until each lane's next restart frame.
- The bench builds in Verilator only.
- The specification's port budgets leave some ports and modes without an entry. `signoff/chalet_dbc.toml` adds three entries, each with its reason, so that every port has a driver, a load and a budget in every mode.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` (Debian package, for `make model` only).

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/chalet_dbc.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan and scan rules), and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place`, `make repair`, `make model`, `make controller`, `make xcheck`, `make vectors`, and the later stages `make flow-stitch`, `flow-scan-shift`, `flow-cts`, `flow-clocks`, `flow-route`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds`, `flow-final-clocks` and `flow-views`. `make signoff` builds every stage to GDS, runs the own checks that need the layout and then the whole sign-off. `build/` may be a link to a cache folder and is never committed.

Flat timing across a hierarchy does not apply: the block is one flat level.
