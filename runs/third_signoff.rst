Third whole sign-off run
========================

Run 10 takes the RTL of 302d1c3 through the whole flow again, from synthesis, with the changes below, and ``signoff run signoff/chalet_dbc.toml -j 8 --record`` judges it. A second netlist from flat synthesis went as far as global route beside it (run 11).

Changes
-------

- Register names. Yosys named a register that drives an output port after the port: ``header_words`` in the link receiver came out as ``dph_rx_data``. A hook in the canonicalize step writes the flattened RTL as read, and ``flow/register_names.py`` renames such flip-flops in the synthesized netlist, 674 of them, with every other line unchanged. The crossing entries follow the new names.
- ``scan_in`` reference. After the tree, each ``scan_in`` input delay in func and capture counts from the clock pin of its chain's first flop (``-reference_pin``), the only register it reaches, since sign-off takes the budget from the mean arrival at the registers on the port's paths.
- Clock controllers. The tclk and pclk controllers move beside their clock pins after global placement. On run 9 the pclk controller stood 100 um from its pin, and the port net behind it gave 69.9 ps of clock pin slew at TT.
- Global route repair margins. Run 9 lost 18.5 ps of setup and 11.4 ps of hold between global route and the extracted route. Setup is now repaired with a 30 ps margin there, hold with 20 ps and slew with 10% in hand.
- ECO. New and resized cells keep one clear site beside them; a round that changes no net writes the routed database as it stands; and after DRT-1231 the wires of every net of the cells within 2 um of the pin's cell are destroyed before the next route.

Flow figures
------------

From the flow's own reports at the slow corner, func SDC unless named:

=================================== ============== ========= ========
stage                               tclk setup     tclk hold overflow
=================================== ============== ========= ========
placement repair (ideal clocks)     +20.2 ps       +10.6 ps  n/a
clock tree, before repair           -8.6 ps        -63.8 ps  n/a
clock tree, after repair            -11.8 ps       +8.6 ps   n/a
capture session                     +20.3 ps       +10.0 ps  n/a
global route, before repair         -4.9 ps        -4.9 ps   0
global route with repair            +2.0 ps        +18.9 ps  0
detailed route, extracted           +1.6 ps        +7.6 ps   0
ECO, before its route               +5.7 ps        no miss   n/a
=================================== ============== ========= ========

- The tree stage inserted 2,385 hold buffers in func, 231 in shift and 16 in capture.
- Global route repair inserted 11 slew buffers on 6 nets, 5 setup buffers and 1,353 hold buffers, and resized 73 cells. Its setup repair stopped at +2.0 ps, short of the 30 ps margin: the worst paths run from the ATB ports into the lane ports' ``used_q`` registers, through four hold buffers that func needs there.
- Detailed route ended with no violations after 89 minutes of routing at 8 threads, with other runs beside it.
- Between global route and the extracted route, setup moved by -0.4 ps and hold by -11.3 ps (run 9: -18.5 and -11.4 ps).
- The ECO found 3 slew misses, which it buffered (2 buffers), and 4 setup endpoints under its 5 ps margin, which one Vt swap lifted to +5.7 ps. It rerouted 6 nets. Its detailed route passed pin access without DRT-1231 and ended with no violations after 34 minutes. That first run then stopped before writing its database, because its script file had been changed on disk while it ran, and the stage was run again.

The register names and the rtl check
------------------------------------

``signoff run --only rtl`` on run 10's stitched database, with the new names, still failed: 22 of 8,687 registers differ, in the protocol's header path, and 300 netlist registers have no partner. ``header_words`` now carries its RTL name, and still 51 of its 96 bits have none: bits 9 to 24 and 64 to 95, which nothing reads beyond the header buffers, and a few that feed ``dw1_q``. Hierarchical synthesis keeps such bits at each kept module's ports, while the flattened RTL drops them.

The same check on a netlist from flat synthesis (``SYNTH_HIERARCHICAL = 0``), read at the floorplan stage, passed in 20 minutes; one netlist register had no partner. That netlist has 7,967 flip-flops against 8,648.

Run 11: flat synthesis to global route
--------------------------------------

The flat netlist went through the same flow, with the tree roots renamed to the clock's name (after flat synthesis a root net carried an alias with escaped brackets, which the tree builder's ``-clk_nets`` could not find, CTS-0056). Timing at the slow corner, func SDC:

=================================== ============== =========
stage                               tclk setup     tclk hold
=================================== ============== =========
placement repair (ideal clocks)     -22.5 ps       +10.3 ps
clock tree, after repair            -25.4 ps       +10.0 ps
capture session                     -74.3 ps       +10.0 ps
global route with repair            -94.7 ps       +12.0 ps
=================================== ============== =========

The worst path again runs from an ATB port into a lane port's ``used_q``. There the input delay counts from the tclk mean arrival, 317.4 ps, while the capture flop's clock arrives at 193.2 ps, 124 ps earlier; on run 10 the same figures were 225.0 and 194.2 ps. The flat tree is the first thing to look at before flat synthesis is taken up.

Sign-off
--------

``signoff run signoff/chalet_dbc.toml -j 8 --record`` on run 10's final database (``make flow-gds``, ECO included), with the RTL of 302d1c3 and the constraints and stage scripts of db998c3, took 64 minutes::

    SIGNOFF FAIL chalet_dbc (not signed off): 23 passed; failed: clocks; open:
    rtl, slack, electrical, sdc; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

clocks failed only on its pending row from run 9, which nothing failed under; the row is removed. Slack per mode and corner, worst endpoint, in ps:

======= ===== ====== ====== ======
mode    check SS     TT     FF
======= ===== ====== ====== ======
func    setup +2.2   +126.4 +192.2
func    hold  +30.8  +24.5  +7.6
shift   setup +516.7 +644.3 +713.8
shift   hold  +24.5  +16.0  +7.6
capture setup -1.5   +123.6 +189.9
capture hold  +26.9  +21.5  +7.6
======= ===== ====== ====== ======

- slack: one capture endpoint at SS, ``atb2_atid[1]`` into ``u_trace_path/lanes[2].u_lane.u_port.used_q[1]``, the path that also bounds func (+2.2 ps). The ECO repairs in func only.
- electrical: one net of 98 loads in lane 0's frame builder, driven by one BUFx24, at 328.3 ps of slew at SS, 338.9 ps at TT and 364.3 ps at FF against 320 ps. The ECO's slew repair, on the flow's own extraction, left it.
- sdc: each ``scan_in`` now counts from its chain's first flop, and sign-off still fails all 24 ports in func and capture against the mean arrival it takes for each, at -2.7 to +9.3 ps on the four that it names, against a window of [0, 0] ns.
- rtl: as in the trial on the stitched database: 22 registers differ and 300 netlist registers have no partner.

Other figures from the same run: 63,771 cells, 67% utilization at sign-off, 80.9 mW, IR drop VDD 2.32% and VSS 1.82%, DRC passing with 41,541 markers in the 17 rules that stock blocks also break, LVS passing, crossings 19 of 19, gatesim 24 of 24, coverage 97.1% of lines and 95.8% of branches, mutants 30 of 30 and 19 of 20.

Own checks on the final database: ``scripts/clock_report.tcl`` passes with tclk skew 74.2 ps at SS and insertion 263.2 ps in func and 295.9 ps in capture, pclk insertion 181.5 and 213.4 ps and skew 25.4 ps, and the latest scan enable at 1,448.9 ps; the shift simulation passes 24 of 24 chains; ``scripts/check_vt.tcl`` gives 0.9% SLVT; ``scripts/check_scan_domains.tcl`` and ``make controller-gates`` at SS and FF pass.
