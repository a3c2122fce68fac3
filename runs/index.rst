Runs
====

Each row is one flow run. Up to placement, timing is at the slow corner (SS,
0.63 V, 100 C) in the functional mode, with ideal clocks, placement
parasitics, 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty, and hold
is before any repair. From the clock tree on, setup is at SS and hold at FF
with propagated clocks, from the flow's last session, except where a row names
a sign-off run. The SRAM views are typical-only, so every slack here is an
estimate. Overflow is the global-route figure and DRC the detailed router's
count of violations left.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - slice-1
     - slice
     - placed
     - -244
     - -2,618
     -
     -
     -
     -
     -
   * - slice-2
     - slice
     - placed
     - -79
     - -568
     -
     -
     -
     -
     -
   * - slice-3
     - slice
     - placed
     - -54
     - -264
     -
     -
     -
     -
     -
   * - slice-5
     - slice
     - placed
     - +13.3
     - 0
     - +12.4
     -
     -
     - 4,662
     - 30,857
   * - slice-6
     - slice
     - placed
     - +2.9
     - 0
     - +12.6
     -
     -
     - 3,714
     - 25,000
   * - top-1
     - top
     - placed
     - -11.4
     - -57.4
     - -9.0
     - 0
     -
     - 2,931
     - 23,760
   * - top-2
     - top
     - placed
     - -15.9
     - -106.9
     - -9.1
     - 0
     -
     - 3,239
     - 23,058
   * - slice-7
     - slice
     - placed, scan stitched
     - +2.9
     - 0
     -
     -
     -
     -
     -
   * - slice-8
     - slice
     - detailed route, stopped
     - -31.0 (flow mode)
     - -173.6
     - +8.8
     - 0
     - 10,981 after the first iteration
     -
     -
   * - slice-9
     - slice
     - routed, GDS, sign-off
     - -27.2 (sign-off, SS)
     - -111.6
     - -2.4 (sign-off)
     - 0
     - 2
     -
     -
   * - top-3
     - top
     - placed
     - -21.7
     -
     -
     -
     -
     -
     -
   * - top-4
     - top
     - placed
     - -21.7
     -
     -
     -
     -
     -
     -
   * - top-5
     - top
     - detailed route, stopped
     - -154
     - -6,797
     - -208 (no repair)
     - 0
     - 5,525 in the second iteration
     -
     -
   * - top-6
     - top
     - detailed route, stopped
     - -225.3 (after the tree)
     - -6,620.6
     - -137.8 (6,552 hold buffers)
     - 0 before repair; GRT-0232 after it
     - 10,148 after the first iteration
     -
     - 30,384
   * - top-7
     - top
     - routed, GDS, sign-off
     - -185.5 (sign-off, SS)
     - -3,129
     - -93.7 (sign-off, FF)
     - 0
     - 0
     -
     - 26,275
   * - top-8
     - top
     - routed, GDS, sign-off without DRC
     - -207.4 (sign-off, SS)
     - -4,463
     - -93.4 (sign-off, FF)
     - 0
     - 0
     - 3,199.8
     - 26,347
   * - slice-10
     - slice
     - routed, GDS, sign-off
     - +27.6 (sign-off, SS)
     - 0
     - -6.9 (sign-off, FF)
     - 0
     - 0
     - 4,201.9
     - 30,685
   * - top-9
     - top
     - routed, GDS, sign-off
     - -91.9 (sign-off, SS)
     - -7,804
     - -234.7 (sign-off, FF)
     - 0
     - 0
     - 3,375.7
     - 27,531
   * - slice-11
     - slice
     - hold ECO, GDS, sign-off
     - +27.6 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - 4,201.9
     - 30,685
   * - top-10
     - top
     - routed, GDS, sign-off of slack, clocks, electrical, macros, LVS
     - -187.7 (sign-off, SS)
     - -10,110
     - -152.1 (sign-off, FF)
     - 0
     - 0
     -
     -
   * - top-11
     - top
     - routed, GDS, sign-off
     - -106.7 (sign-off, SS)
     - -4,960
     - -127.9 (sign-off, FF)
     - 0
     - 0
     - 3,286.7
     - 27,240
   * - top-12
     - top
     - trial: routed, sign-off of slack, clocks, electrical
     - -104.5 (sign-off, SS)
     - -4,273
     - -27.2 (sign-off, FF)
     - 0
     - 0
     -
     -
   * - slice-12
     - slice
     - rebuilt from a clean checkout, routed, GDS, sign-off
     - +9.5 (sign-off, SS)
     - 0
     - +4.3 (sign-off, FF)
     - 0
     - 0
     - 4,206.8
     - 30,754
   * - top-13
     - top
     - routed, GDS, sign-off
     - +0.4 (sign-off, SS)
     - 0
     - -46.8 (sign-off, shift mode, SS); functional +4.9 (FF)
     - 0
     - 0
     - 3,263.2
     - 26,816
   * - top-14
     - top
     - trial: routed, sign-off of slack, clocks, electrical
     - -46.7 (sign-off, SS)
     - -3,877
     - +5.5 (sign-off, FF)
     - 0
     - 0
     -
     -
   * - slice-13
     - slice
     - rebuilt, routed, ECO, GDS, sign-off (PASS)
     - +12.1 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 4,164.7
     - 30,449
   * - top-15
     - top
     - trial: memory port stage on slice-12's views, global route
     - +49.6 on ``mem_ready`` (global route, SS)
     -
     -
     - 0
     -
     -
     -
   * - top-16
     - top
     - rebuilt on slice-13's views, routed, ECO, GDS, sign-off
     - -100.9 (sign-off, SS, output); registers +1.5
     - -721.1 (outputs)
     - -2.9 (sign-off, SS)
     - 0
     - 0
     - 3,682.2
     - 30,577
   * - top-17
     - top
     - scan outputs' setup budget to shift mode, SRAM and slice clock pin buffers, routed, ECO, GDS, sign-off
     - -7.7 (sign-off, SS, ``mem_ready``)
     - -112.5
     - -27.1 (sign-off, SS)
     - 0
     - 0
     - 3,624.1
     - 30,024
   * - top-18
     - top
     - TAP clock arms, request-input hold in the flow mode, slice lag set for the estimate, slice clock swaps in the ECO, routed, GDS, sign-off
     - -1.2 (sign-off, SS, ``mem_ready``)
     - -1.2
     - +18.6 (sign-off, SS); +8.4 (FF)
     - 0
     - 0
     - 3,574.5
     - 29,311
   * - top-19
     - top
     - top-18's routed layout, ECO with clock slew swaps and a second setup pass, GDS, sign-off
     - -1.2 (sign-off, SS, ``mem_ready``)
     - -1.2
     - +18.6 (sign-off, SS); +8.4 (FF)
     - 0
     - 0
     - 3,574.5
     - 29,311
   * - top-20
     - top
     - top-19's ECO database, setup ECO one corner a session with the parasitics read first, GDS, sign-off: SIGNOFF PASS
     - +5.0 (sign-off, SS)
     - 0
     - +18.6 (sign-off, SS); +8.4 (FF)
     - 0
     - 0
     - 3,574.5
     - 29,311
   * - release-a6c121c slice
     - slice
     - clean-checkout build from synthesis, GDS, sign-off: SIGNOFF PASS
     - +9.3 (sign-off, SS)
     - 0
     - +21.9 (sign-off, SS); +8.7 (FF)
     - 0
     - 0
     - not read
     - not read
   * - release-a6c121c quad
     - top
     - clean-checkout build on that slice, GDS, sign-off: SIGNOFF FAIL (clocks, record)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - 31,468
   * - slice-14
     - slice
     - release build of ``617c7c0`` from an empty build folder, GDS, sign-off: SIGNOFF PASS
     - +11.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, SS); +9.8 (FF)
     - 0
     - 0
     - 4,168.6
     - 30,513
   * - top-21
     - top
     - release build of ``617c7c0`` on slice-14, GDS, sign-off: every check but ``record`` passes (cell area 2.02% over top-20's record); flat setup -11.20 ps at SS
     - +5.2 (sign-off, SS)
     - 0
     - +16.3 (sign-off, SS); +5.1 (FF)
     - 0
     - 0
     - 3,646.6
     - 30,316
   * - slice-15
     - slice
     - request budgets 510 / 575 ps, -40 ps hold budget on every input, hold repair keeping the setup margin; GDS, sign-off: SIGNOFF PASS
     - +7.0 (sign-off, SS)
     - 0
     - +27.3 (sign-off, SS); +10.5 (FF)
     - 0
     - 0
     - 4,204.5
     - 30,969
   * - top-22
     - top
     - on slice-15, ECO reading parasitics before constraints; sign-off fails ``clocks`` alone (clock slew 71.3 ps at TT); flat setup -29.50 ps at SS (configuration inputs into slice 3)
     - +5.5 (sign-off, SS)
     - 0
     - +11.2 (sign-off, SS); +5.3 (FF)
     - 0
     - 0
     - 3,600.3
     - 29,637
   * - slice-16
     - slice
     - -40 ps hold budget on pin-driven inputs only, setup ECO walks taken again, slew swap; GDS, sign-off: SIGNOFF PASS
     - +13.7 (sign-off, SS)
     - 0
     - +26.4 (sign-off, SS); +8.9 (FF)
     - 0
     - 0
     - 4,199.3
     - 30,901
   * - top-23
     - top
     - on slice-16, wide clock leaves split, ECO bringing the register clock back to the core clock on extracted parasitics; sign-off: SIGNOFF PASS; flat timing passes (setup +5.05 ps at SS, hold +1.76 ps at SS)
     - +5.0 (sign-off, SS)
     - 0
     - +20.9 (sign-off, SS); +7.8 (FF)
     - 0
     - 0
     - 3,565.6
     - 29,280
   * - slice-17
     - slice
     - RTL repairs (20-bit reset generation, FILL check at acceptance), eight threads; sign-off: SIGNOFF OPEN, IR drop 0.610% on VSS under the windowed virus
     - +14.5 (sign-off, SS)
     - 0
     - +25.6 (sign-off, SS); +11.2 (FF)
     - 0
     - 0
     - 4,186.1
     - 30,817
   * - top-24
     - top
     - RTL repairs on slice-17, eight threads; stopped at global route (arms about 900 ps, epoch timer's clock gate 163 um from its registers)
     - -160 (global route, before repair)
     -
     -
     -
     -
     -
     -
   * - top-25
     - top
     - clock gates moved beside their registers before the tree; stopped in detailed routing (core reset to the ready outputs)
     - -115.9 (global route)
     -
     -
     - 0
     -
     -
     -
   * - top-26
     - top
     - a reset branch of its own to the four ready gates; stopped in detailed routing (core reset to the slices' req_valid)
     - -76.5 (global route)
     -
     -
     - 0
     -
     -
     -
   * - top-27
     - top
     - the reset branch also to the four req_valid gates; detailed routing stopped at once (DRT-0222, buffers left without loads)
     - -31.2 (global route)
     -
     -
     - 0
     -
     -
     -
   * - top-28
     - top
     - buffers left without loads by the branch removed; sign-off: SIGNOFF FAIL on clocks (reset synchronizer's leaf, port skew 92.4 ps, slew 71.5 ps) and on a stale crossing entry; flat setup -20.32 ps at SS
     - +5.4 (sign-off, SS); -27.9 at global route
     - 0
     - +13.8 (sign-off, SS); +5.3 (FF)
     - 0
     - 0
     - 3,663.8
     - 30,285
   * - slice-18
     - slice
     - slice-17's flow with one more M5 strap pair inside each tag SRAM column, second checkout; sign-off: IR 0.351% / 0.348%, every check passes but the pending row that it retires; taken into the working checkout, sign-off there: SIGNOFF PASS (28 checks), again at ``bebf053`` with the bench of the TAP reset repair (figures unchanged)
     - +10.7 (sign-off, SS)
     - 0
     - +24.8 (sign-off, SS); +9.1 (FF)
     - 0
     - 0
     - 4,193.2
     - 30,920
   * - top-29
     - top
     - on slice-18; setup into a slice with 29.7 ps more uncertainty in the flow, wide leaves split before the clock repeaters; clock arms rebalanced on extraction after routing (20 delay buffers out); unhold stage: the core reset synchronizer's output flop clocked ahead of its leaf, 144 hold buffers out and 20 loads moved ahead of one, 0 violations after the incremental route; ECO 114 swaps; `signoff run --only` slack, clocks, electrical, parasitics, corners, routing and placement: clocks pass (port skew 22.6 ps, clock slew 39.8 ps), setup fails at SS on 29 payload registers of the memory port stage; other checks not run (RTL before the TAP reset repair)
     - -32.5 (sign-off, SS); +83.9 (TT), +142.8 (FF)
     - -541.3 (sign-off, SS)
     - +9.4 (sign-off, SS); +7.8 (FF)
     - 0
     - 0
     - 3,719.3
     -
   * - top-30
     - top
     - on slice-18, RTL with the TAP reset repair; 11 delay buffers out in the rebalance stage; unhold stage: two hold buffers sized up first (one to BUFx6f), four port register clock pins moved, 107 hold buffers out and 28 loads moved ahead of one; ECO 32 swaps; sign-off at ``aef9f8f``: SIGNOFF PASS (30 checks); flat setup -9.75 ps at SS
     - +5.1 (sign-off, SS); +121.9 (TT), +180.5 (FF)
     - 0
     - +14.3 (sign-off, SS); +7.7 (FF)
     - 0
     - 0
     - 3,715.4
     - 30,878
   * - top-31
     - top
     - top-30's unhold database; ECO with a pass that aims setup into the slices' inputs at 5 ps plus the slice's derate allowance (18 inputs, 29 swaps); sign-off at ``c1613ab``: SIGNOFF PASS (30 checks); flat setup +0.19 ps at SS
     - +5.1 (sign-off, SS); +121.9 (TT), +180.5 (FF)
     - 0
     - +14.3 (sign-off, SS); +7.7 (FF)
     - 0
     - 0
     - 3,715.4
     - 30,878
   * - top-32
     - top
     - top-30's unhold database; ECO with the pass into the slices' inputs aimed at twice the derate allowance (27 inputs, 61 swaps); sign-off at ``30466e1``: SIGNOFF PASS (30 checks); flat setup +5.07 ps at SS, on the same path as sign-off
     - +5.1 (sign-off, SS); +121.9 (TT), +180.5 (FF)
     - 0
     - +14.3 (sign-off, SS); +7.7 (FF)
     - 0
     - 0
     - 3,715.4
     - 30,878

Records: `slice_place.rst`_ (runs slice-1 to slice-6), `slice_route.rst`_
(slice-7 to slice-9), `top_place.rst`_ (top-1 and top-2), `top_route.rst`_
(top-3 to top-8), `closure.rst`_ (slice-10 to slice-13 and top-9 to top-20,
the top grid study and the ECO trials), `release.rst`_ (release runs,
slice-14 and top-21), `hierarchy.rst`_ (slice-15, slice-16, top-22 and
top-23: the slice's port budgets from flat timing, and the register clock
on extracted parasitics) and `repairs.rst`_ (slice-17, slice-18 and top-24 to top-32:
the RTL repairs of release 1.0, the slice grid, the rebalance and unhold stages).

.. _release.rst: release.rst
.. _hierarchy.rst: hierarchy.rst
.. _repairs.rst: repairs.rst

.. _slice_place.rst: slice_place.rst
.. _top_place.rst: top_place.rst
.. _slice_route.rst: slice_route.rst
.. _top_route.rst: top_route.rst
.. _closure.rst: closure.rst
