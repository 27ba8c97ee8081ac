Placement density
=================

Run 8 took the RTL of 302d1c3, whose only change is the link transmitter's PENDING_HP timer, through the flow of 0a1ead5. Global placement at the target density of 0.65 diverged. The overflow stalled between 0.11 and 0.12, just above the placer's stopping point of 0.10, and over its last 50 iterations the placer spread the cells until the wire length had doubled::

    410 |   0.1178 |  3.242939e+05 |   +7.04% |
    440 |   0.1167 |  4.782003e+05 |  +15.64% |
    457 |   0.0997 |  5.965278e+05 |          |
    TIMING place tclk setup worst -337.5 tns -53453.0 violations 551

The CI run of 721548f placed the same netlist and gave the same figures, so the result follows from the netlist and not from the machine. Run 7's netlist, placed at the same density, crossed 0.10 at iteration 403 with 290,843 um. The free area allows 0.59 at the least, and the placer's own report puts 90% use of the free space at 0.653, so 0.65 left the density penalty almost no room.

Two placements were tried from the same power grid database at eight threads:

=========================== ========= ========= =============== ==============
setting                     iteration HPWL (um) tclk setup (ps) tclk hold (ps)
=========================== ========= ========= =============== ==============
density 0.65                457       604,782   -337.5          -11.6
density 0.65, stop at 0.15  372       295,858   +7.2            -12.1
density 0.72                398       279,175   +17.7           -12.1
=========================== ========= ========= =============== ==============

The flow now places at 0.72, and run 8 went on from that placement. After the clock tree tclk stood at -3.9 ps in func, and after global route with repair at +6.4 ps with no overflow and hold at +9.6 ps. Its detailed route ended with no violations.
