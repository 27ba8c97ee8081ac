First whole sign-off run
========================

Run 7's routed database went through the final stage (fill, views, extraction) and the GDS stage without the ECO, and ``signoff run signoff/chalet_dbc.toml -j 7`` then judged it. The run took 54 minutes. Its RTL is that of 8550d11, so the bench, coverage and mutants read the RTL of 302d1c3 while the netlists are older. Twenty checks passed and nine failed::

    SIGNOFF FAIL chalet_dbc (not signed off): 20 passed; failed: gatesim, rtl,
    crossings, slack, clocks, electrical, constrained, exceptions, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, size, equiv, structure, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc and goals. DRC ran on 53 of the die's 264 windows and found no marker outside the 18 rules that stock blocks also break. LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck.

Slack per mode and corner, worst endpoint, in ps:

======= ===== ====== ====== =====
mode    check SS     TT     FF
======= ===== ====== ====== =====
func    setup -28.5  +127.7 +193.1
func    hold  +40.1  +21.0  +1.2
shift   setup +540.8 +651.6 +708.1
shift   hold  -3.7   -1.0   -8.3
capture setup -28.5  +124.7 +190.9
capture hold  +37.8  +21.0  +1.2
======= ===== ====== ====== =====

Other figures: 80.8 mW on the workload, IR drop 2.31% on VDD and 1.81% on VSS against 3%, mean clock arrival at the port registers 198.9 ps on tclk and 165.4 ps on pclk in func at SS, port register skew within 14.3 ps of that mean on tclk (limit 44.4 ps), and 412,700 um of signal wire.

What failed, by class:

- Setup (slack): 5 endpoints at SS in func and capture, -69.9 ps in all, on the paths from the frame builders' valid flags into the bank stage's write data. The ECO stage had repaired these to +6.1 ps on this database before its detailed route was stopped.
- Hold in shift (slack): 9 endpoints at FF, on scan inputs and on the first flops of chains, up to -8.3 ps. Some scan inputs reach their first flop with no port buffer.
- Electrical: 285 pins over the 320 ps slew limit at SS, nearly all behind one tie cell (``TIELOx1``) with 198 loads and 2 ns of slew, and 10 ports that reach logic with no buffer: the clock ports and scan inputs stitched after the port buffers were placed.
- Clocks: the six controller registers on the tclk and pclk port nets have no buffer ahead of them, and one clock pin reaches 64.7 ps of slew at TT against 60 ps.
- Crossings: no ``[[crossing]]`` entry existed. Fifteen entries now name every crossing, and ``--only crossings`` passes on this database.
- Constrained and exceptions: in func and capture the scan ports had false paths and no port delays, and those false paths matched no path. The SDCs now give the ports delays against the domain of each chain's end and keep a false path only to ``scan_out``.
- Gatesim and rtl: the netlists predate the PENDING_HP fix, so ``link_errors`` fails on them and the netlist differs from the RTL in the link transmitter. The rtl check also left 318 netlist registers without a partner, which needs a look on a netlist of the current RTL.
- Record: no ``runs/signoff.csv`` yet.

With the new crossing entries and scan port delays, ``signoff --only constrained,exceptions,sdc,crossings`` on the same database passed constrained (26 of 26), exceptions (3 of 3) and crossings (19 of 19), and failed sdc only for ``scan_in`` in func and capture, which had no budget in the configuration. The configuration now gives it a zero budget there, and an early run on run 8's placement passes sdc (32 of 32).

The ECO stage now splits the tie cell's fan-out, buffers the bare ports, runs ``repair_design`` and then repairs setup and hold. Every remaining miss stands in ``signoff/pending`` with its figure. Run 8, on the current RTL, has the ECO stage in its chain but has not yet reached a final database.
