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
then had 254 endpoints under the 5 ps aim (51 in top-22), mostly
``u_registers/response_data`` and the bandwidth unit's token counters, and
were still running 50 minutes into the stage when this record was written.

``slice_gds.png`` is now drawn from the GDS of slice-16 (``flow/common/gds_image.py``);
``top_gds.png`` is still that of top-21.
