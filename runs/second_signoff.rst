Second whole sign-off run
=========================

Run 9 takes the RTL of 302d1c3 from run 8's placement through the tree, routing, the ECO and the final stage, and ``signoff run signoff/chalet_dbc.toml -j 7 --record`` judges it.

What run 8 showed
-----------------

Run 8's ECO session read the extracted parasitics of its routed database and found, before any edit::

    TIMING eco_func_before tclk setup worst -11.2 tns -31.0 violations 8
    TIMING eco_func_before pclk setup worst -304.1 tns -1607.9 violations 6
    TIMING eco_func_before aclk setup worst -466.3 tns -900.7 violations 2

The pclk and aclk misses ran from ``scan_in`` ports to the SI pins of the first flops of the pclk and aclk chains. The func and capture SDCs timed every ``scan_in`` against tclk, and the SI pins keep their setup and hold checks with ``scan_enable`` low, so each of those ports made a path from tclk into another domain. The ECO's setup repair worked on the worst of them first, could not mend it, and left the tclk misses as they were.

Changes
-------

- The func and capture SDCs now give each ``scan_in`` the clock of its chain's first flop, found forward through buffers, as ``scan_out`` already took that of the chain's last flop. On run 8's routed database the same ports then showed between +2,878 and +4,632 ps of setup and at least +15.7 ps of hold.
- The tie fan-out is split, and every input port that reaches logic gets a buffer, in the tree stage before ``clock_tree_synthesis`` (``flow/ports_ties.tcl``). The clock ports get the tree's SLVT buffer, so the controller registers and muxes on the port nets are clocked through a buffer. The ECO does the same only for what is left.
- Capture repairs setup with a 20 ps margin in its own session after the tree.
- A 20 ps hold margin in shift was tried and dropped: it inserted 1,577 hold buffers against 4 at 10 ps, many on functional inputs, and capture setup after the tree fell to -23.1 ps on ATB inputs into the lane ports.

Flow figures
------------

From the flow's own reports at the slow corner, func SDC unless named:

============================== ============== ========= ========
stage                          tclk setup     tclk hold overflow
============================== ============== ========= ========
clock tree, after repair       -3.3 ps        +9.8 ps   n/a
capture session                +20.7 ps       +10.1 ps  n/a
global route with repair       +5.1 ps        +9.9 ps   0
detailed route, extracted      -13.4 ps       -1.5 ps   0
============================== ============== ========= ========

The detailed route ended with no violations. On the extracted routed database the capture SDC showed the same 13 setup endpoints as func, and shift the same single hold endpoint (-1.4 ps); the worst slew was 333.6 ps against 320 ps on one net in lane 3's history.

The ECO's edits repaired setup to +6.2 ps and hold to +5.1 ps, with 21 hold buffers, 6 cells swapped to a faster Vt and one slew buffer, but its route never closed:

- The first ECO split the tie cells a second time, which replaced all 643 of them (724 changed cells), and its route stopped on DRT-1231 at the SE pin of ``u_trace_path/lanes[3].u_lane.u_history/entry_q[0][158]``, on a net that the ECO had not touched.
- With the tie split limited to shared ties (68 changed cells), the route stopped on the same pin. With that pin's net stripped of its wires, the route that followed passed pin access and left 152 violations, shorts and end-of-line spacing among lane 3's history nets, the same count in each of its last 62 iterations. A try with the unchanged cells locked during legalization, outside the flow on a copy of the routed database, stopped on the same pin as well, and its second route ended its first iteration with 425 violations, still running when this record was written. The ECO stage therefore stays open, and the final stage took the routed database (``make flow-gds FLOW_ECO=0``).

Sign-off
--------

``signoff run signoff/chalet_dbc.toml -j 8 --record`` on that final database, with the RTL, constraints and configuration of d9c0dc5, took 66 minutes::

    SIGNOFF FAIL chalet_dbc (not signed off): 22 passed; failed: gatesim, sdc,
    record; open: rtl, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

Slack per mode and corner, worst endpoint, in ps:

======= ===== ====== ====== ======
mode    check SS     TT     FF
======= ===== ====== ====== ======
func    setup -13.4  +142.3 +202.1
func    hold  +28.5  +17.8  -1.5
shift   setup +534.1 +654.1 +718.1
shift   hold  +22.9  +14.0  -1.4
capture setup -13.4  +139.3 +199.8
capture hold  +24.2  +14.7  -1.5
======= ===== ====== ====== ======

Setup TNS at SS is -53.8 ps in func and in capture; each hold miss is one endpoint.

Worst paths: the setup misses at SS run from the bank stage's ``frame_ready`` into lane 1's frame builder entries (``entry_q[0][7]`` and its neighbours), 13 endpoints in func and the same in capture. The one hold miss at FF runs from lane 3's frame builder (``entry_q[0][102]``) into the bank stage's ``bank_write_data[110]``, in every mode.

What failed, by class:

- Slack: the setup and hold misses above, both repaired by the ECO's edits on this database before its route failed.
- Electrical: one net of lane 3's history, 31 pins over the 320 ps slew limit at FF (333.6 ps) and 10 at SS. The tie cells and ports of run 7 no longer appear.
- Clocks: 69.9 ps of clock pin slew at TT at ``u_clock_reset.pclk_controller.count_q[1]``, 6 pins over 60 ps. The tree check, which failed on run 7 for the six controller registers on the port nets, passes with the port buffers.
- Sdc: ``scan_in`` in func and capture, whose zero budget sign-off measures from the mean arrival at the registers that the port reaches, the chain's first flop, while the SDC counts it from the domain's mean arrival.
- Gatesim: every test passes on both netlists; the check failed only because the pending row for it was still there.
- Record: the configuration's pending row for it was still there; ``--record`` wrote ``runs/signoff.csv`` in this run.
- Rtl (open): 23 of 8,687 registers' next states differ from the RTL, all in the protocol's header path (the header arbiter's ``dw0_q`` and ``dw1_q`` bits, ``hdr_tx_dpp``, and bulk IN's ``dph_waiting_q`` and ``req_kind_q[1]``). 282 registers of the netlist have no RTL partner: the link receiver's header store (``u_buffers.header``), the header bits that synthesis named after the ``dph_rx_data`` port, the protocol's ``rx_header_q``, and the four lanes' ``credit_return``. The 23 registers read the unpartnered ones, and 419 more points stayed undecided. The gate-level runs of every test pass on the same netlist, so no difference in function has been seen in simulation, but nothing proves the 23 equal. Keeping register names through synthesis, as sign-off's help suggests, is the next step; it changes synthesis and so the whole flow.

Passed: lock, design, bench, coverage, mutants, size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, exceptions, constrained and goals. Other figures: 80.8 mW on the workload, IR drop 2.32% on VDD and 1.82% on VSS against 3%, 386,062 um of signal wire, 8,585.7 um2 of cell area in a core of 23,415 um2, coverage 97.1% of lines and 95.8% of branches, and mutants 30 of 30 and 19 of 20 in control. DRC ran on 53 of the die's 264 windows and found no marker outside the 17 rules that stock blocks also break.

Own checks on the same final database: ``scripts/clock_report.tcl`` gives tclk 269.6 ps of insertion in func and 301.1 ps in capture at SS, with 83.5 ps of skew at SS, 80.9 ps at TT and 82.8 ps at FF, over the 80 ps target (run 7: 73.2 ps); pclk 231.7 and 260.6 ps with 32.8 ps of skew; the latest scan enable 1,482.1 ps. ``scripts/check_vt.tcl`` counts 0.7% SLVT (453 of 62,875 cells), ``scripts/check_scan_domains.tcl`` passes on 8,636 scan flops and 18 unscanned flops, the shift simulation passes all 24 chains on the final netlist, and ``make controller-gates`` passes at SS and FF with ``scan_enable`` low for 10 ns and 40 ns (tclk two pulses in each window; pclk two pulses in the 40 ns window and none in the 10 ns window).

``scripts/clock_report.tcl`` now measures each mode at each corner in a session of its own, TT included. On run 7's final database it gave the same SS figures as before (tclk 267.4 ps and 73.2 ps of skew in func), and on run 7's placed database, with no tree, it failed all 24 of its insertion and skew targets. The shift simulation on run 7's final netlist passed all 24 chains, and failed with one link of chain 5 cut.
