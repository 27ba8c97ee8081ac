Release 1.3
===========

Release 1.2 failed two points of the requirements. A REARM that reached tclk in the cycle of the trigger mark left STATUS showing capture while every ATB port dropped its beats, and run 32's tree missed the tclk skew target (85.5 ps at SS against 80). Release 1.3 mends the port at its cause, adds a bench case for it, changes the tree stage's rule for the last inner level, and lays the block out again from an empty build folder (run 34). The floorplan, constraints and targets of release 1.2 stay.

The REARM at the trigger edge
-----------------------------

The trigger control cleared its stopped flag when ``cmd_rearm`` or a capture start came with the trigger edge, so the REARM won there and STATUS read CAPTURING. Each ATB port set its own halt flag whenever the trigger mark was high, so the trigger won there and the port dropped every beat until the next REARM or capture start. The port now ranks the events as the trigger control does: ``halted_next = (trigger || halted_q) && !cmd_rearm && !capture_rise`` (a32d759). The specification's trace path rules now say that a REARM or a capture start in the cycle after the trigger edge wins.

The bench's ``trigger`` run now ends with REARM trials (c4e995f). ``cti_trigger`` rises 0 to 47 tclk cycles after the setup phase of a REARM write, and the bench tells from ``atbN_syncreq`` alone whether the REARM and the trigger opened their segments in one cycle (one syncreq cycle) or apart (two). The REARM's crossing delay moves by a cycle with the phase of aclk against tclk, so the sweep can step over the colliding cycle. In the default sign-off run and in 11 of 30 seeds it did, so the trial is repeated at the offset that the last trial measured, up to 16 times, and the run fails if no trial meets the colliding cycle. Where STATUS then reads CAPTURING and not TRIGGERED, 300 cycles of beats on all four ports must decode at the host, and where it reads TRIGGERED, beats are dropped until the next REARM.

With the port of 99cdb0b in place and the new bench, the ``trigger`` run fails::

    BENCH ERROR trigger: offset 12: STATUS reads CAPTURING and not TRIGGERED, yet 1196 beats accepted after the trigger never decode

The other eleven runs pass there. On a32d759 all twelve pass, and the trials meet the colliding cycle at offset 12 after one retry. The ``trigger`` run simulates 193 us (42 us before) and takes about 2 s. Over 30 seeds every run passed, and the hits found from the ports matched the cycles in which ``cmd_rearm`` and the trigger mark were high together, by a scratch probe that is not committed. The ports are idle from the REARM write until STATUS is read, so the trials do not check which beats around the trigger edge itself are kept. A REARM one cycle off the trigger mark opens two segments back to back and keeps ``atbN_syncreq`` high for two cycles. The bench's check of single-cycle syncreq pulses gives way to the trials' own count in that window, and the specification now states it.

The tree's last inner level
---------------------------

The tree stage used to move each level-5 tclk buffer to the centre of its leaf buffers. The builder clusters the leaves under that level loosely, and on run 32 ``clkbuf_5_31__f_tclk_root`` drove twelve leaf buffers from x = 5 to x = 102 um, so the centre lay 107 um from its driver. Placing the buffer on the path from its driver alone (its loads' centre clamped into the box that every shortest driver-to-load path crosses) made the tree worse, because the long wire then hung on the buffer's output with all its loads. On run 32's stitched database, with placement parasitics at SS in func, the tclk skew was:

====================================================================== ==========
tree stage rule                                                        tclk skew
====================================================================== ==========
level-5 buffers at their loads' centre (run 32)                        74.5 ps
the same, clamped onto the path from the driver                        96.9 ps
loads grouped to 60 um of span, each group its own buffer, on the path 63.5 ps
as above, each buffer fed from the level's nearest driver              54.2 ps
====================================================================== ==========

The stage now does the last two for the last inner level of tclk and pclk (577e200). Run 33, a clean build of 577e200, gave 66.6 ps on its own tree. Two SRAM clock buffers there hung on a net whose driver stood 100 um away, since each was fed from the input net of the nearest leaf buffer, and one level-3 buffer had collected 13 buffers below it while another kept none. Global route then missed tclk setup by 49.5 ps on the reset paths to ``atbN_atready``, and run 33 was stopped in detailed route. The stage now feeds each SRAM clock buffer from the leaf buffers' input net whose driver is nearest, lets a net take no more buffers of the last inner level than the most that the builder gave one net, and removes tree buffers left without loads (7a4c684). On run 33's stitched database that gave 47.6 ps. On run 32's it gives 63.5 ps, where the uncapped feed gave 54.2, so the cap is not better on every netlist.

The ECO's port register skew step, which run 32 needed behind its late branch, is now ``flow/eco_port_skew.tcl``. The build does not source it. It ran inline in ``flow/eco.tcl`` from ebfe105 up to a32d759.

Run 34
------

Run 34 is a clean clone of 7a4c684 at ``/work/rel15`` with an empty build folder and the locked limits beside it, built with ``make -j 2 flow-gds flow-views flow-handoff FLOW_THREADS=12`` from 15:57 to 17:14 in one pass. A rebuild of run 34 needs ``FLOW_THREADS=12``.

====================================== ===================== =====================
stage                                  run 34                run 32 (release 1.2)
====================================== ===================== =====================
die (um)                               221.832 x 112.860     221.832 x 112.860
synthesis area with the macros (um2)   15,016.9              15,016.2
tree stage, last inner level           48 buffers, 8 new     32 tclk buffers moved
tclk skew on the tree, SS (ps)         47.6                  74.5
global route, tclk setup / hold (ps)   +6.0 / +14.8          -2.0 / +16.3
detailed route                         33 min, 0 violations  42 min, 0 violations
====================================== ===================== =====================

The tree stage moved no buffer of the last inner level to another net. Its 8 new group buffers and the SRAM clock buffers took the nearest feeds, and it split 11 far leaf sinks onto two new leaf buffers. Global route had no overflow. Detailed route took 33 minutes at twelve threads, 2 min 32 s of it for pin access, with 24.5 GB at its peak. The ECO found no slew, capacitance or tie cell to mend, swapped eleven cells to SLVT for setup (ten hold buffers and an OR5) and six to RVT for hold, and rerouted no net (ps):

======== ====== ============ =========== =========== ==========
mode     corner setup before setup after hold before hold after
======== ====== ============ =========== =========== ==========
func     SS     +7.1         +18.1       +29.3       +29.3
func     FF     +189.2       +193.1      -0.7        +8.6
shift    SS     +522.3       +522.3      +12.4       +12.4
shift    FF     +705.7       +705.7      +3.7        +7.6
capture  SS     +2.4         +13.4       +24.9       +24.9
capture  FF     +186.6       +190.5      -3.2        +6.1
======== ====== ============ =========== =========== ==========

The hand-off folder was written at 17:14. Its LEF and pin tables equal release 1.2's, and the other views were copied into the repository (7af45d4). Sign-off on that commit gave::

    SIGNOFF OPEN chalet_dbc (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    pass port_skew/func/SS/tclk: 0.024939 ns (at most 0.04444), u_trace_path/u_trigger.ack_q$_SDFFE_PN0P_/CLK at 0.1765, mean 0.2015; 0 of 413 port registers over

====================================== ===================== =====================
figure                                 run 34                run 32 (release 1.2)
====================================== ===================== =====================
setup at SS (ps)                       +6.5 (capture)        +5.8 (capture)
hold at FF (ps)                        +11.0                 +7.5
worst slew (ps)                        300.7                 319.4
clock pin slew at TT (ps)              30.2                  35.0
tclk port register skew at SS (ps)     24.9 (limit 44.4)     41.1, after the ECO step
tclk skew at SS (ps), own report       69.2 (limit 80)       85.5
tclk insertion, func / capture (ps)    259.9 / 294.5         284.4 / 318.2
pclk skew at SS (ps), own report       33.5                  35.1
die (um2)                              25,036.0              25,036.0
placed cells                           69,336                69,185
IR drop VDD / VSS                      2.15% / 1.65%         2.15% / 1.65%
power on the workload (mW)             80.79                 80.92
signal wire (um)                       423,813               421,751
coverage, lines and branches           98.21%, 97.07%        98.21%, 97.07%
mutants                                29/30, 19/20          29/30, 19/20
====================================== ===================== =====================

The worst setup path is still an ATB input port into lane 2's credit count (``atb2_atid[3]`` into ``used_q[1]``), whose budget counts from the clock's mean arrival. The worst hold at FF is between two frame entries of lane 1. The latest tclk sink on the final database is lane 0's ``out_word1[7]`` in the history and the earliest a trigger unit flop. The skew rose from 47.6 ps on the tree to 69.2 ps on the extracted final database, as on run 29 (41.0 to 62.6).

The own checks on the final database passed: the clock report (every target), the shift simulation (24 chains, 466 shifts), SLVT 0.9% of 69,336 cells, the scan domains (9,428 scan flops, 18 unscanned), the crossing bounds in func and capture, and the controllers with SDF at SS and FF. The four-state check, the trace bound (edge 8 over 216 drain phases), the link arbiter, the register names and the mutant proofs ran in the CI rehearsal of a9144c8, whose RTL is the same. ``make handoff`` read the hand-off folder back against the sign-off run (every mode's worst setup and hold at SS and FF within 1 ps), ``make handoff-bad`` rejected every damaged copy, and ``make picture`` drew ``routed.png``.

Not run
-------

- The release run, since the die is open and the release run allows nothing open.
- Sign-off with the pending row's new text. The row was rewritten after the sign-off run on 7af45d4, which read release 1.2's text for the same item and the same figure.
- ``make model``.
- The REARM trials with beats offered between the REARM write and the STATUS read.
