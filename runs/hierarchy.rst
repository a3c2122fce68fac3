Slice port budgets from flat timing
===================================

Runs slice-15 and top-22, then slice-16 and top-23, work on the one miss of
runs slice-14 and top-21: flat timing across the hierarchy. Each pair was built
with ``make`` in the working checkout, four flow threads, the top on the slice
of the same pair. Slice figures are from ``signoff run`` on the slice, quad
figures from ``signoff run`` on the quad, and flat figures from
``scripts/flat_sta.py`` on the same databases.

Cause in top-21
---------------

Flat timing read functional setup -11.20 ps at SS on ``req{0,2,3}_payload[46]``
into ``u_sliceN/u_port.req_ready`` and -2.28 ps on ``req3_valid`` into slice 3's
request head clock gate; sign-off with the slice's timing views passed them. A
development session of OpenSTA on the same netlists and SPEF (run top-21 with
slice-14) read, for ``req3_payload[46]``:

* the slice alone, against its 500 ps request budget: setup +32.7 ps at SS into
  ``req_ready``, hold +28.6 ps at FF into ``head_line[7]`` (the short path);
* flat: setup -11.20 ps at SS, hold +22.8 ps at FF;
* on the path, two hold buffers of the top (``hold10159``, ``hold7493``, 58.8 ps
  at SS, 23.5 ps at FF) and one inside the slice on the pin's own net
  (``hold9017``, 67.7 ps at SS, 30.5 ps at FF), which every path from the pin
  passes.

Flat setup is therefore 44 ps worse than the slice alone, and flat hold 6 ps
worse with the top's buffers, 29 ps worse without them. Taken from the slice's
mean clock arrival, the request payload reaches the slice's pins at 485 ps at
SS once the top's hold buffers are off, and ``req_valid``, through the top's
reset gate, at 561 ps. Hold at FF, with only the top's input buffer, sits at
about -30 ps. The slice's constraints had 500 ps and 0 ps.

The ECO of top-21 also read hold into the slices 29 to 44 ps short of its aim
on extracted parasitics, and swapped 26 buffers of the slices' clock paths to a
faster flavour. That moved the slices' clocks earlier and cost setup into them
45 to 56 ps (ECO log of top-21).

Slice-15 and top-22
-------------------

Change: the slice's request budgets became 510 ps (payload) and 575 ps
(``req_valid``), every input of the slice took a minimum of -40 ps, and the
slice's hold repair kept its 30 ps setup margin (``-setup_margin``), so that a
hold buffer goes behind the fork where the long path has no room. The top's ECO
reads the extracted parasitics before its constraints, so that
``at_mean_arrival`` picks its register as sign-off does.

Judged at global route (development sessions, placement parasitics, both
databases under the new constraints): request payload setup +4.7 ps against
-11.7 ps for the slice-14 database, ``req_valid`` +13.7 against -58.4 ps, and
hold into every input at FF +12.6 against -29.9 ps. The slice's slow view moved
the setup arc of ``req_payload[46]`` from 110 to 84 ps and its hold arc from
149 to 110 ps.

Slice-15, ``signoff run``: SIGNOFF PASS, 29 checks. Setup +7.0 / +109.1 /
+163.5 ps and hold +27.3 / +17.3 / +10.5 ps at SS / TT / FF, IR drop 0.502%
(VDD) and 0.481% (VSS) against 0.6%, clock slew 34.3 ps, port skew 33.6 ps,
30,969 cells placed, 4,204.5 um2 of cells. Its ``--record`` run passed too and
wrote the slice's row of ``signoff.csv``. Detailed routing took 3,165 s.

Top-22: the ECO found hold into the slices 29 to 46 ps above its aim and swapped
no slice clock buffer; it took 584 s, against 4,899 s in top-21. ``signoff
run``: SIGNOFF FAIL on ``clocks`` alone (30 checks pass)::

  fail slew/func/TT 71.343 ps (at most 60), u_arbiter/copied[1]$_SDFF_PN0_/CLK; 8 of 2754 pins over

Setup +5.5 / +95.5 / +132.5 ps, hold +11.2 / +9.9 / +5.3 ps, port skew 42.5 ps
at SS, insertion delay 644 ps at SS, 242.5 mW, IR drop 1.52%, 29,637 cells of
the top's own. The leaf buffer ``clkbuf_leaf_23`` of the south arm drives 16
register clock pins spread over 100 um of the south strip, though the tree
builder's cluster diameter is 35 um; the ECO had already swapped the buffer to
its fastest flavour.

Flat timing: the request paths passed, but functional setup read -29.50 ps at
SS (TNS -275.64 ps), on ``u_config/cfg_mask_ways[*]`` and
``cfg_mask_class[*]`` into slice 3's ``u_replace.mask_write_*`` registers::

  u_config/cfg_mask_ways[1]  ->  u_slice3/u_replace.mask_write_ways[1]   -29.50
  u_config/cfg_mask_ways[5]  ->  u_slice3/u_replace.mask_write_ways[5]   -28.77
  u_config/cfg_mask_ways[6]  ->  u_slice3/u_replace.mask_write_ways[6]   -27.60
  u_config/cfg_mask_ways[12] ->  u_slice3/u_replace.mask_write_ways[12]  -25.57
  u_config/cfg_mask_class[2] ->  u_slice3/u_replace.mask_write_class[2]  -25.32

Hold read +11.24 ps at SS and +5.31 ps at FF, and shift mode passed. The path
runs 475 ps from the west block to slice 3's pin and then through seven hold
buffers inside the slice (230 ps at SS) into a register at the pin: the -40 ps
minimum had asked for them. Timed with the slice's slow view, the same path
reads +10.5 ps, 40 ps more optimistic than flat.

Slice-16 and top-23
-------------------

Changes, each from the runs above:

* Only the inputs that the top drives from its pins through buffers (requests,
  ``scan_en``, ``test_mode``, ``scan_in``) keep the -40 ps minimum; inputs that
  the top drives from its registers go back to 0 ps, since a register's
  clock-to-output alone exceeds the 44 ps at FF.
* The top's clock tree stage splits a leaf whose register pins span more than
  60 um at the widest gap along its longer side, the far group on a copy of the
  leaf buffer. On the clock tree database of top-22 it splits
  ``clkbuf_leaf_23`` alone (16 pins over 100 um, 8 moved).
* The setup ECO by threshold-voltage swaps takes the endpoint's worst path again
  after each walk that swapped a cell, up to four walks.
* The slice's ECO swaps the driver of a pin over 300 ps of slew to its next
  faster flavour, where hold through it keeps the aim, as the top's ECO does.

The first two came before slice-16's routing. Slice-16's ECO then read setup
-1.1 ps at SS on ``u_tracker.s3_line_match_q[7]``: the swap of the launch
register ``u_pipeline.alloc_way_select[3]`` had handed the endpoint to a path
from ``alloc_way_select[2]``, whose cells the walk had not seen. With the walks
taken again, the same routed database read +13.7 ps of setup and +9.0 ps of
hold at the ECO. Its ``signoff run --record`` then failed ``electrical`` alone:
11 loads of ``place3468`` (a BUFx3 with 23 loads) read up to 334.4 ps of slew
at SS against 320 ps, on the ECO's extraction and on sign-off's alike. With the
slew swap the ECO took that buffer to SLVT (332.4 to 317.6 ps on the ECO's
extraction). The slice's three Liberty views and its LEF abstract came out byte
for byte the same as before the two ECO changes, so top-23, which had been
started on them, stands on the final slice.

Slice-16, ``signoff run --record`` on the final database: SIGNOFF PASS, 28
checks, the slice's rows of ``signoff.csv`` written. Setup +13.7 / +135.0 /
+187.0 ps and hold +26.4 / +18.5 / +8.9 ps at SS / TT / FF, worst signal slew
319.7 ps at SS (against 320), IR drop 0.503% (VDD) and 0.483% (VSS), clock slew
45.3 ps at TT, port skew 36.6 ps, 30,901 cells placed, 4,199.3 um2 of cells,
56.7 mW, mutants 30 of 30 and 20 of 20. The slow view's request arcs: setup of
``req_payload[46]`` 69 ps (slice-14: 110 ps), of ``req_valid`` 42 ps (109 ps).

Top-23 split three wide leaves at its tree stage (``clkbuf_leaf_23`` of the
south arm, 16 pins over 100.5 um, and two leaves of ``reg_clk`` over 85 and
112 um). Its ECO read setup into the slices 111 to 133 ps on extracted
parasitics (37 to 56 ps after the ECO of top-21) and hold into them 2.3 to
8.7 ps above its allowance, and swapped one slice clock buffer. Its setup walks
then had 254 endpoints under the 5 ps aim (51 in top-22), and after 61 minutes
had worked through 51 of them, when the session that ran it ended.

Top-23: the register clock on extracted parasitics
--------------------------------------------------

Cause. A development session of OpenSTA on top-23's routed database and its
extraction, in the ECO's setting, read setup -65.0 ps at SS (TNS -4,794.5 ps),
on ``u_registers/throttle_rate[156]`` into
``u_bandwidth/g_class[13].tokens[9]``::

  651.9   clock network delay, reg_clk (launch, late)
  519.8   clock network delay, clk (capture, early)
  1530.2  data arrival time
  1465.2  data required time
  -65.0   slack (VIOLATED)

The two clocks enter on their own ports, so no common path is credited and the
5% derates apply to the whole of both trees. Mean clock arrivals at SS, by arm
(same session):

.. list-table::
   :header-rows: 1

   * - Registers
     - Global route stage (its estimate)
     - Routed, placement estimate
     - Routed, extraction
   * - ``clk``, west / south / east arm
     - 664.8 / 669.5 / 662.9 ps
     - 596.8 / 607.5 / 605.8 ps
     - 606.5 / 617.5 / 616.9 ps
   * - ``reg_clk``
     - 625.4 ps, then two buffers added
     - 666.1 ps
     - 661.8 ps

The global route stage balances the register clock to the latest core arm on
global-route parasitics, which read the core arms 50 to 60 ps later than
extraction; the register clock's delay lies in its chain of 17 buffers, and
moved by less than 5 ps. Its two added buffers therefore left the register
clock 44 ps after the latest core arm once routed, and every path from it into
the core clock lost that much. The clock-gated registers were not the cause:
their means at the tree stage lay within 37 ps of the free registers' (613.1 ps)
and moved with the rest.

Change (``flow/top/eco.tcl``): the ECO swaps the register clock's delay buffers
to the next faster flavour, from the port, while the register clock's mean
stands more than 12 ps after the latest core arm and hold from its registers
keeps 5 ps at SS and FF. The swaps need no routing. On top-23's routed
database, nine swaps (BUFx4 LVT to SLVT, 3.9 ps each) took the register clock
from 661.8 to 626.6 ps; before any other swap, setup read -29.9 ps at SS (TNS
-438.0 ps, 62 endpoints under 5 ps) and hold from the register clock 21.4 ps.

Top-23's ECO with the change: 505 s. Nine register clock buffers and one slice
clock buffer swapped, no hold swap, 29 setup swaps on 62 endpoints, none left
under 0.5 ps, no pin over 300 ps of slew; setup +5.0 ps at SS and hold +7.8 ps
at the ECO's last reading. The one-corner setup stage took 78 s.

Top-23, ``signoff run --record`` on the quad (slice-16's run below it):
SIGNOFF PASS, 30 checks, the quad's rows of ``signoff.csv`` written.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +5.0 ps
     - +97.6 ps
     - +137.5 ps
   * - hold, both modes
     - +20.9 ps
     - +17.8 ps
     - +7.8 ps
   * - output setup, functional mode
     - +40.2 ps
     - +120.9 ps
     - +166.6 ps
   * - setup, shift mode
     - +382.6 ps
     - +569.1 ps
     - +665.9 ps
   * - port register skew on ``clk``
     - 36.8 ps
     - 32.7 ps
     - 30.0 ps

Clock slew 49.3 ps at TT (limit 60; 59.8 ps in top-21, 71.3 ps in top-22),
worst signal slew 283.3 ps at SS, IR drop 1.503% (VDD) and 1.522% (VSS)
against 1.8%, 242.5 mW under the virus, mean clock arrival of the port
registers on ``clk`` 574 ps at SS, 3,565.6 um2 of the top's own cells, wire
length 298,531 um, mutants 28 of 30 and 20 of 20, ``drc`` on 231 of 1,152
windows. The worst setup path is ``u_registers/last_grant_write`` into
``response_data[18]``; the worst hold at FF is a scan shift path in the
register file's throttle rates.

Own scripts on the same databases (``make own-checks``): every one passes.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/flat_sta.py``
     - pass: functional setup +5.05 ps at SS and +137.47 ps at FF, hold
       +1.76 ps at SS and +4.00 ps at FF; shift mode setup +100.43 ps at SS,
       hold as in the functional mode
   * - ``scripts/scan_shift.py``
     - pass: slice 8 chains of 497 to 500 flops, quad 40 chains of 300 to 500
   * - ``scripts/reset_xcheck.sh``, RTL and routed netlists
     - pass
   * - ``scripts/slvt_share.py``
     - pass: slice 12.56%, top's own 2.48%, quad 10.63% (limit 32%)
   * - ``scripts/ir_phases.py``
     - pass: at 1.25 times the virus power the top reads 1.86% / 1.86%
       (nominal phase) and 1.84% / 1.84% (swapped); stacked with the slice
       2.49% / 2.46% and 2.47% / 2.45%, against 3%

The worst flat hold path runs from ``req1_payload[41]`` into slice 1's
``u_port.head_line[2]``, +1.76 ps at SS. The flat setup miss of top-21
(-11.20 ps on the request inputs) and of top-22 (-29.50 ps on the configuration
inputs into slice 3) are both gone; the ``flat_sta`` row, the last in
``signoff/pending``, is removed.

Memory BIST at gate level: sign-off's ``gatesim`` check of top-23 ran the
bench on the final netlist of the quad (the slices' final netlists inside),
every test from four seeds, the ``bist`` run among them, and all passed. The
``bist`` run from seed 1, as the bench printed it (status ``01f``: done set
for the four slices and the top, no fail bit)::

  NOTE 4999.500 ns cycle 5000: core logic in reset, 0 requests in flight dropped
  NOTE 9597.300 ns cycle 9597: BIST done after about 3100 cycles, status 01f
  NOTE 10197.300 ns cycle 10197: ports stopped 45 cycles after Update-DR, 40 commands of the last 10 cycles only counted
  NOTE 10199.500 ns cycle 10200: core logic in reset, 0 requests in flight dropped
  test bist: 12631 cycles, 4212 commands checked (1750 RETRY), 867 memory requests, 0 errors
  BENCH PASS

``slice_gds.png`` is now drawn from the GDS of slice-16 (``flow/common/gds_image.py``);
``top_gds.png`` is drawn from the GDS of top-23.
