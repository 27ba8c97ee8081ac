# chalet_dbc

`chalet_dbc` is a trace streamer for an application processor, built in ASAP7. Four AMBA ATB ports feed four compressor lanes, whose frames go into a 16 KB trace buffer of four SRAM banks. The buffer drains through four packet slots to a USB 3.2 Gen 2 link (32-bit PIPE, bulk IN and bulk OUT) and a debug host, and commands from the host leave on a 64-bit stream to the debug access port. It runs on four asynchronous clocks (tclk 1.125 GHz, pclk 312.5 MHz, aclk 200 MHz, sclk 100 MHz) in three modes (func, shift, capture), with 63,066 placed standard cells on the final database of run 17 and nine SRAM macros, as one flat level.

![routed layout](runs/routed.png)

The picture is run 17's final database, routed and filled, from the run table in `runs/`.

## Status

The design is not signed off. The whole sign-off run on run 17 (`signoff run signoff/chalet_dbc.toml -j 8 --record` after `make flow-gds`, with the RTL of 302d1c3 and the constraints and stage scripts of d21ae85, ECO included) ended SIGNOFF FAIL: 25 checks passed; sdc is open on its row in `signoff/pending`; slack and clocks failed only on their pending rows from run 16, which nothing fails under any more and which are now removed. It took 24 minutes, and `runs/signoff.csv` holds its figures. The run record "Fourth whole sign-off run" in `runs/` gives the detail.

Run 17 is run 16's stitched database through the tree stage of 845115e, which moves each level-5 tclk buffer to the centre of the leaf buffers that it drives. That took the final tclk skew from 96.0 to 52.8 ps at SS, and the clock of lane 0's frame register `entry_q[0][44]`, the first flop of the `scan_in[12]` chain, from 50.7 to 29.2 ps after the tclk mean. Every slack in every mode and corner is now positive, and the port skew passes. The one miss left is sdc: the `scan_in[12]` delay in func and capture, which counts 20 ps each side of that flop's own clock pin, spans [9.2, 49.2] ps against the mean, outside the window of [0, 0]. The func and capture SDCs now count each `scan_in` delay from the mean arrival of its domain's clock instead; run 18 takes that change from the tree stage on and has no result yet, so the figures below are run 17's.

RTL freeze: the RTL of 302d1c3 is frozen. Every bench test passes on run 17's final netlist at gate level (`gatesim`, 24 of 24). The rtl check passes on run 17: the protocol's two unreset state registers, `req_kind_q` and `answer_kind_q`, now keep their RTL coding through synthesis (`fsm_encoding "none"` in the synthesis hook), and the RTL itself is unchanged. A later RTL change needs a reason from a report, a review or a failing test.

| target | limit | measured | from |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 pass | sign-off `bench`, run 17 |
| coverage | 90% of lines and branches | lines 97.1%, branches 95.8% | sign-off `coverage`, run 17 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20; the survivor is proved equivalent (`make mutant-proof`) | sign-off `mutants`, run 17 |
| sustained IN payload | at least 27 bits per pclk | 28.65 | bench run `workload` |
| setup, every mode, SS with OCV | no negative slack | func +15.8 ps (lane 2's frame `valid_q[0]` into the bank stage), capture +12.5 ps (port `atb2_atid[1]`), shift +526.5 ps; TNS 0 | sign-off `slack`, run 17 |
| hold, every mode, SS to FF | no negative slack | at FF: func +7.7 ps, shift +7.0 ps, capture +7.4 ps; at SS +29.6 ps or more; TNS 0 | sign-off `slack`, run 17 |
| slew | 320 ps | pass | sign-off `electrical`, run 17 |
| tclk and pclk insertion | at most 350 ps | tclk 246.1 ps in func and 279.6 ps in capture at SS; pclk 185.1 and 217.9 ps | `scripts/clock_report.tcl`, run 17 final |
| tclk and pclk skew | at most 80 ps | tclk 52.8 ps at SS, 47.6 at TT, 46.8 at FF; pclk 26.0 ps at SS | `scripts/clock_report.tcl`, run 17 final |
| port register skew | tclk 44.4 ps, pclk 160, aclk 250, sclk 500 | pass | sign-off `clocks`, run 17 |
| clock pin slew at TT | at most 60 ps | 29.6 ps | sign-off `clocks`, run 17 |
| outline | near 2:1, west to east | core 215.7 x 108.5 um | sign-off `placement`, run 17 |
| starting utilization | 53% | 54.3% on the RTL of 302d1c3 | `scripts/check_floorplan.tcl`, CI of 721548f |
| final utilization | none | 67% (flow), 67.0% (sign-off) | flow final report and sign-off `placement`, run 17 |
| routing | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, no router violation; sign-off `routing` passes | run 17 |
| DRC and LVS | no error beyond a stock block's | pass, 0 violations (41,783 markers in the 17 rules that stock blocks break); LVS traced to the cells' pins | sign-off `drc`, `lvs`, run 17 |
| SLVT share | at most 32% of cells | 0.8% of 63,066 cells | `scripts/check_vt.tcl`, run 17 final |
| static IR drop | within 3% per rail | VDD 2.32%, VSS 1.82%, at 80.5 mW | sign-off `ir`, `power`, run 17 |
| controller pulses | two per capture, no runt | pass on RTL; on run 17's final netlist with SDF at SS and FF: pass (pclk gives no pulse in the 10 ns window, as listed below) | `make controller`, `make controller-gates` |
| no unknown control output after reset | none | pass | `make xcheck` |
| scan shift through every chain | 24 chains pass | pass, 24 chains, on run 17's final netlist | `make flow-final-scan-shift` |
| latest scan enable at an SE pin | under 2,666 ps | 1,350.3 ps at SS on the final database | `scripts/clock_report.tcl`, run 17 final |
| shift hold exceptions between domains | proof | pass: 8,636 scan flops fed from their own domain, 18 unscanned flops with no foreign fan-in | `scripts/check_scan_domains.tcl`, run 17 final |

## Closed and open

Closed:

- Specification with the physical design, interface note, integration note and design review table (`doc/`).
- RTL of every unit at full size, with `HISTORY_DEPTH` 8 (run record "History depth"), frozen at 302d1c3.
- Python reference model and its vectors (`model/`, `tests/cases/`).
- Self-checking testbench with a USB host and PHY model (`tb/`), twelve runs, with the three cases found by the protocol models.
- Two Murphi models of the link flow control and the IN slots (`make model`, outside CI).
- Constraints for func, shift and capture, with every crossing listed for sign-off (`crossings` passes 19 of 19 on run 17).
- The flow from synthesis to GDS, ECO included, with its own checks, and whole sign-off runs on runs 7, 9, 10, 16 and 17.
- Flip-flops keep their RTL register names through synthesis (`flow/register_names.py`, tested by `make register-names`).
- rtl: the netlist matches the RTL on run 17 (319 of 26,816 compare points rest on 20,000 random cycles).
- electrical: slew passes on runs 16 and 17. The ECO swaps the drivers of nets over the limit to SLVT, and splits a net that is still over it.
- The ECO now works by threshold voltage swaps made ahead of its incremental global route, so that a swapped cell keeps its wires, and it adds buffers only for a real hold miss. On run 16 it swapped five cells and routed nothing again; on run 17 it swapped 26 cells, added or moved 10 and routed 13 nets again with no violations.
- Setup and hold in every mode and corner on run 17, and the port skew (sign-off `clocks`).
- tclk skew: 52.8 ps at SS on run 17's final database, against 96.0 ps on run 16, since the tree stage moves the level-5 tclk buffers to their loads (845115e).
- Coverage in CI.
- The one surviving mutant, the LTSSM's `after_count` reset (`rtl/dbc_ltssm.sv:281`), is proved equal to the RTL at the module's outputs by `make mutant-proof` (SymbiYosys, `abc pdr`, 5 s). The proof drives both copies from the same inputs, asserts reset in the first cycle and lets it return at any time, and holds every other register equal and `after_count` equal in the LFPS polling state as invariants. On a mutant that also drops the clear on `entering` (`tests/mutant_proof/run.sh --bad`), the proof fails at step 5 and a bounded run shows the outputs differing at step 159. The proof covers the LTSSM alone, with a synchronous reset.

Open:

- sdc on run 17 (row in `signoff/pending`): `scan_in[12]` in func and capture, whose reference was its first flop's clock pin, 29.2 ps after the tclk mean at SS, spans [9.2, 49.2] ps against the mean, outside the [0, 0] window. The other 23 `scan_in` ports pass. The SDCs now count each `scan_in` delay from its clock's mean arrival; run 18, which takes that change from the tree stage on, has no result yet.
- Each ECO route on runs 15 and 16 stopped on DRT-1231 at the SE pin of `u_link/u_link_tx/u_retry.header[3][5]`, a flop that no ECO touched, and after the wires around it were cleared the route kept 19 to 30 violations. The cause is not known; run 17's ECO route passed without it.
- Run 17's global route read -99.3 ps of setup before repair, against +0.2 ps on run 16, and repair took it to +6.2 ps; not looked into.
- Run 12's global route delayed about 199 tclk sinks to 340 ps or more, against at most 276 ps after the tree, with the link and protocol layers flattened. The cause was not found, and that netlist was dropped.
- After a pclk reset a lane can send frames of its old segment before its restart frame. The host discards them, and the specification says so.
- WATERMARK is not checked against its range, and a value above 987 can overwrite rows.
- A Hot Reset drops the slots that pclk holds without opening new segments, so the host loses trace until each lane's next restart frame.
- With `scan_enable` low for 10 ns, the pclk controller gives no pulse, and the controller test accepts that; by reasoning, its enable synchronizer and two pclk periods take longer than the window. Only tclk gives its two pulses there.
- The bench builds in Verilator only.
- The specification's port budgets leave some ports and modes without an entry. `signoff/chalet_dbc.toml` adds three entries, each with its reason, so that every port has a driver, a load and a budget in every mode.
- The east SRAM rows sit about 1 um west of their intended centre.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` (Debian package, for `make model` only).

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/chalet_dbc.toml --only lock,design,bench,coverage,mutants`, the controller and four-state simulations, the register naming test, the proof of the surviving mutant (`make mutant-proof`), the flow from synthesis through placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, and the floorplan and scan rules), and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place`, `make repair`, `make model`, `make controller`, `make xcheck`, `make vectors`, and the later stages `make flow-stitch`, `flow-scan-shift`, `flow-cts`, `flow-clocks`, `flow-route`, `flow-droute`, `flow-eco`, `flow-final`, `flow-gds`, `flow-final-clocks`, `flow-final-scan-shift` and `flow-views`. `FLOW_ECO=0` on any of these takes the routed database to the final stage without the ECO, as run 9 did. `make register-names` tests the register naming after synthesis. `make controller-gates`, `make check-vt` and `make check-scan-domains` run the own checks on the final database. `make signoff` builds every stage to GDS, runs those checks and then the whole sign-off. `build/` may be a link to a cache folder and is never committed.

Flat timing across a hierarchy does not apply: the block is one flat level.
