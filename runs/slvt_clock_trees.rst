SLVT clock trees and detailed route
===================================

Run 7 took the RTL of 8550d11 from synthesis through detailed route with the flow scripts of commit 0a1ead5, in the default build folder, at eight threads. It decided the clock tree buffer and the repair after the tree, and it is the first run with detailed routing.

The first clock tree (run 6) was built from RVT buffers and missed the 350 ps insertion limit on tclk in func and capture and on pclk in capture. Capture adds the capture gate and the shift mux ahead of the tree. Run 7 builds every tree from ``BUFx12f_ASAP7_75t_SL`` and swaps the seven cells of the controllers' clock paths (two capture gates, four muxes and the aclk mux) to SLVT before the tree. The clock report after the tree, with placement parasitics::

    CLOCK func    tclk slow sinks 6017 insertion 255.0 ps skew 52.5 ps
    CLOCK func    pclk slow sinks 2324 insertion 214.1 ps skew 44.7 ps
    CLOCK capture tclk slow sinks 6017 insertion 286.2 ps skew 52.5 ps
    CLOCK capture pclk slow sinks 2324 insertion 243.5 ps skew 44.7 ps
    SCAN_ENABLE slow pins 8636 latest 1568.7 ps limit 2666.4 ps
    CLOCK REPORT PASS cts.odb

=============================== ======= ====== ======
figure, slow corner             limit   run 6  run 7
=============================== ======= ====== ======
tclk insertion, func (ps)       350     373.7  255.0
tclk insertion, capture (ps)    350     427.7  286.2
pclk insertion, func (ps)       350     318.3  214.1
pclk insertion, capture (ps)    350     368.5  243.5
tclk skew (ps)                  80      68.9   52.5
pclk skew (ps)                  80      78.8   44.7
=============================== ======= ====== ======

Repair after the tree now reads each mode's own SDC. The flow SDC leaves ``test_mode`` free, so its mean clock arrival lies between the func and capture latencies, which hid hold misses on the ATB inputs in run 6. The tree stage repairs setup and hold in func (1,803 hold buffers), and two more sessions repair hold in shift (36 buffers, mostly on scan paths) and in capture (56 buffers).

The shift session showed the reset pins bounded by the tclk period into ``atb*_atready`` at -2,574 ps. In shift the reset bypass makes each reset pin a path through the logic to the functional outputs, whose shift budget is 3 ns, and every domain runs on sclk. The shift SDC now bounds each reset by the sclk period.

Global route had no overflow. Before repair, tclk read -145.0 ps in func against the routed estimates, most of it on 16 nets with slew violations. Repair fixed the slew on 16 nets with 29 buffers and 40 resized cells, and added 518 hold buffers, mostly on the trace buffer banks' data inputs. After the incremental route tclk stood at -28.7 ps on 21 endpoints, on paths from the frame builders into the bank stage's write data::

    TIMING groute tclk setup worst -28.7 tns -140.8 violations 21
    TIMING groute tclk hold worst 10.0 tns 0.0 violations 0
    ROUTE overflow after repair 0

Detailed route took five iterations and 85 minutes (with other runs on the machine), from 24,111 violations after the first pass, mostly M2 end-of-line keep-outs, to none::

    [INFO DRT-0199]   Number of violations = 0.
    ROUTE violations 0

The SLVT share after global route is 0.7% (468 cells). What run 7 did not reach: extraction, the ECO stage, the GDS and a whole sign-off run, and the clock report with extracted parasitics.
