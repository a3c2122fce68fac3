Top clock tree and routing
==========================

Runs top-3 to top-5 took ``slc_quad`` from the placed trial netlist to its
first routed database. Stages up to placement read the slice's views from its
placed database. The clock tree and later stages read the slice's routed views
(``build/slice/views``); run top-5 read views written from the slice's
global-routed database instead (``make top-gds
top_final_views=$PWD/build/slice/views_groute``), so that the top's tree could
start while the slice was in detailed routing. Its slice insertion delay
(255 ps at SS, placement parasitics) is therefore an estimate.

Last bump column without a VSS feed (top-3)
-------------------------------------------

The bump list stopped on the grid of run top-3::

  no VSS M9 strap under the bump at (475.0, 25.0) um

The last bump column stands 1.28 um inside the east edge of the 476.28 um die.
The M9 pair of each column put VDD west and VSS east of the column's centre, so
the last VSS strap (475.8 to 477.4 um) fell outside the core and was dropped
without a message. The pairs now stand 2.5 um west of the column centres, and
every bump has nine feed points on each of its rail's straps under its 16 um
footprint (50 bumps, 225 points a rail).

Scan stitching and a tie net (top-4)
------------------------------------

Chains 32 to 37 take 262 core-clock flops each and chains 38 and 39 take 423
and 422 register-clock flops. The scan shift simulation on a netlist written
from run top-3 failed on chain 32 alone: the tie cell that had held
``scan_out[32]`` at 0 also drives ``slice_id`` bits, and its net kept the name
``scan_out[32]`` after the port moved to the chain, so the written netlist
joined the two. The placement stage now renames such a net
(``scan_out_32_constant``). Setup slack after placement is -21.7 ps (SS,
placement parasitics), against -15.9 ps for run top-2.

Core clock tree (top-5)
-----------------------

The tree builder made a macro tree for the four slice clock pins and the 37
clock gates of the core clock, a register tree for its 583 ungated flops, and a
tree behind each gate. Before any balancing by hand, the core clock reached its
registers between 452 and 1,041 ps at SS::

  Clock clk
    452.5         network latency u_bandwidth/g_class[15].lines[9]$_SDFF_PP0_/CLK
           1041.1 network latency u_registers/core_reset_delayed$_DFF_P_/CLK
                  588.7 skew
   1040.4 source latency u_config/cfg_mask_ways[13]$_SDFF_PP0_/CLK ^
   -360.2 target latency u_slice1/clk ^

The register clock's mean arrival was 212 ps against the core clock's 838 ps,
and the stage added 26 buffers at the ``reg_clk`` root to bring it to the core
clock's mean. Hold repair against a tree with 589 ps of skew had not finished
its first pass after ten minutes (WNS -206 ps, TNS -54,441 ps at FF), so this
run repairs setup only and leaves hold to the rebuilt tree. The cause is the
balancing between the gated branches, the slices' insertion delay and the
register tree, and it is the top's first problem for timing closure.

Three trial trees on the placed database of run top-4, in scratch sessions,
show where the skew comes from (SS, placement parasitics, ``clk`` registers):

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - as in run top-5, slices on the tree
     - 452.5
     - 1,041.1
     - 588.7
   * - slice clock pins off the tree
     - 251.1
     - 621.3
     - 370.2
   * - slice pins off, ``-no_insertion_delay``
     - 221.1
     - 675.8
     - 454.7

With the slices off the tree, the tree builder still puts the 37 clock gates
on a macro tree with sinks up to 345 um apart and inserts 13 delay buffers to
balance the ungated register tree against it. ``-delay_buffer_derate 0``
changed nothing, and taking the 13 delay buffers out left 344 ps. Read at SS
alone, the top's 1,575 core-clock registers arrive between 428 and 621 ps, and
the 41 latest (600 ps and more) are in the west block. Run top-5 was stopped
in its second detailed-routing iteration (5,525 violations).

Slice trunk (top-6)
-------------------

Run top-6 keeps the slice clock pins off the builder's tree as well. A trunk
of its own runs from the clock port to the four slice pins, buffered along its
length, and the stage then delays whichever is earlier, the trunk or the
top's own tree, until the slices' flops (trunk arrival plus the mean of the
view's 255 and 368 ps of insertion) and the top's registers have one mean
arrival. The register clock is then delayed to the same mean::

  slice insertion 311.6 ps, slice flops 671.8 ps, core clock registers 439.9 ps
  core_clock_delay: arrival 677.0 ps, target 671.8 ps

The trunk itself takes 360 ps to reach the slice pins, which sets the whole
quad's insertion delay near 680 ps at SS.

After the tree, setup repair (functional mode, SS, placement parasitics) left
-225.3 ps into ``u_slice0/req_valid`` on 75 endpoints, and hold repair at FF
inserted 6,552 buffers and left -137.8 ps into ``u_slice3/req_payload[41]``.
The repair after global routing first removed 741 of those buffers as part of
setup repair, and the hold pass that followed had not ended after 25 minutes;
with buffer removal barred, setup repair resized 3,561 cells without moving the
worst slack (-425.3 ps with global-route parasitics), and the incremental
route after it stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Global routing before that repair had no overflow (336,947 um, 11.2% of the
resources). The global-route stage of the top now routes without repairing.
Detailed routing from there, on six threads, ended its first iteration with
10,148 violations after 13 minutes and was stopped in its second iteration,
so run top-6 has no GDS and no sign-off run. The paths into the slices' request
inputs and the hold buffers both come from the clock tree, which is the next
work at the top.

Balanced slice trunk and the first routed top (top-7)
-----------------------------------------------------

Three faults in run top-6's tree were found in its reports:

- The trunk was one buffered net to all four slice pins, which it reached
  between 126 ps (slice 0) and about 550 ps (slice 3), so slice 0's flops were
  clocked 240 ps early and the request paths into it missed by 225 ps.
- Every reading of the constraints sources the platform's RC settings, whose
  clock wire estimate is 51 ohm/um, and so undid the stage's M5 setting
  (19 ohm/um) before every measurement.
- Setup repair removed the buffers that the electrical repair had put on the
  scan inputs of slices 2 and 3, and left each on a single 400 um wire with
  755 ps of slew at the slice pin. The slice views carry no slew limit, so
  nothing flagged it.

The trunk now runs along the south strip: a BUFx12f at the clock port, one
below each slice clock pin that drives the next segment east, and a BUFx4 for
each slice. Delay buffers ahead of the BUFx4 of the three nearer slices bring
all four pins to within 12 ps of the latest. Clock wires are estimated as M5
after each reading of the constraints, setup repair keeps every buffer
(``-skip_buffer_removal``), the SDC sets the kit's 320 ps slew limit, and each
``slice_id`` bit has a tie cell of its own. The SLVT cells join after synthesis
so that repair can swap them in; synthesis with SLVT had mapped 34% of the top's
cells to it::

  u_slice0/clk: 161.3 ps from the trunk
  u_slice3/clk: 319.3 ps from the trunk
  slice insertion 194.5 ps, slice flops 514.9 ps, core clock registers 334.1 ps
  core_clock_delay: arrival 525.6 ps, target 514.9 ps
  reg_clk_delay: arrival 527.8 ps, target 525.6 ps

After the tree, setup repair left -129.6 ps (19 endpoints, all from
``mem_ready``), and hold repair at FF inserted 1,993 buffers, against 6,552 in
run top-6. Global routing had no overflow (315,864 um). Detailed routing on
eight threads took 62 minutes, with 8,469, 1,120, 780, 35 and then no
violations (270,728 um of wire).

Slice views without wire parasitics
-----------------------------------

The slice's views stage extracted the routed slice and wrote the SPEF, but
never read it back, so ``write_timing_model`` ran without wire parasitics. The
slow view's clock insertion was 147 to 242 ps, where the extracted slice gives
231 to 341 ps. Run top-7's tree was balanced against the first figure, which
clocks the slices' flops about 90 ps after the top's registers. The stage now
reads the SPEF, and the sign-off run below reads the corrected views.

Tree on the corrected views (top-8)
-----------------------------------

Run top-8 repeats the tree, routing and final stages on the same placement with
the corrected slice views (``build/top8``, the scripts of commit ``90ce09a``
run one by one). The slices' flops now sit 286 ps behind their pins at SS, so
the top's tree was delayed to 622 ps::

  u_slice0/clk: 178.1 ps from the trunk
  u_slice3/clk: 336.1 ps from the trunk
  slice insertion 285.9 ps, slice flops 623.2 ps, core clock registers 334.1 ps
  core_clock_delay: arrival 622.1 ps, target 623.2 ps
  reg_clk_delay: arrival 624.4 ps, target 622.1 ps

After the tree, setup repair left -140.7 ps on 56 endpoints and hold repair at
FF inserted 2,052 buffers. Global routing had no overflow (314,761 um), and
detailed routing took 61 minutes on eight threads, with 8,377, 1,177, 801, 48
and then no violations (270,533 um of wire).

First sign-off runs of the quad
-------------------------------

Run top-7 is the first whole run at the top (``signoff run
signoff/slc_quad.toml``, four cores). Run top-8 left out DRC, which took over an
hour of top-7's run, and the checks that read only the RTL (design, bench,
coverage, mutants, rtl), which do not change with the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - setup WNS, functional mode, SS
     - -185.5 ps (104 endpoints, -3,129 ps in all)
     - -207.4 ps (166 endpoints, -4,463 ps in all)
   * - setup WNS, TT / FF
     - -74.0 / -12.6 ps
     - -92.0 / -28.3 ps
   * - hold WNS, functional mode, SS / TT / FF
     - -25.0 / -64.0 / -93.7 ps
     - -11.3 / -64.3 / -93.4 ps
   * - hold misses at FF
     - 186 endpoints
     - 159 endpoints
   * - signal slew over 320 ps, SS
     - 48 pins, worst 437 ps
     - 53 pins, worst 446 ps
   * - clock pins over 60 ps of slew, TT
     - 78, worst 195 ps
     - 75, worst 178 ps
   * - port registers of ``clk`` over 50 ps from the mean, SS
     - 14 of 148 (82 ps)
     - 15 of 148 (69 ps)
   * - static IR drop, VDD / VSS
     - 2.391% / 2.548%
     - 2.391% / 2.548%
   * - power, virus workload
     -
     - 244.1 mW
   * - flat timing, functional mode: setup at SS, hold at FF
     - -218.6 / -93.7 ps
     - -142.7 / -93.4 ps

Both runs pass equivalence, structure, crossings, placement, grid, routing,
macros, corners, parasitics, the SDC, constraint and exception checks and the
gate-level bench on the routed netlist. Run top-7 also passes the bench,
coverage, mutants and the RTL comparison. Run top-7's DRC passes on
the 231 of 1,152 windows that the deck ran on, with 254,050 markers in the 18
rule classes that stock blocks break not judged, and its verdict is FAIL with 23
checks passing::

  SIGNOFF FAIL slc_quad (not signed off): 23 passed; failed: crossings, ir, lvs, slack, clocks, electrical, levels, record

Its crossing failure was the scan inputs, which the functional mode's SDC had
just left untimed; they have an entry of their own now and pass in run top-8.

The worst setup paths start at ``mem_ready``: its 550 ps budget, about 240 um
of wire from the east pins to the arbiter at the centre of the south strip and
five gates to the clock gates of the arbiter's head and spare registers, whose
clock comes about 150 ps ahead of the registers'. The hold misses at TT and FF
are ``reg_clk`` registers feeding ``clk`` registers: the stage aligns the two
trees' mean arrivals at SS alone, and the ``reg_clk`` root's chain of BUFx4
scales differently from the ``clk`` tree at the other corners. The corrected
views moved hold at SS from -25.0 ps (48 endpoints, mostly request inputs into
slice 1) to -11.3 ps (9 endpoints), and setup from -185.5 to -207.4 ps,
because the top's tree is now 97 ps later against the same port budgets.

LVS finds four shorts, one in each slice copy, between miss payload outputs that
the slice ties to a constant: one tie net inside the slice drives several
output pins, so the top's separate nets on those pins are joined through the
slice. The slice's next layout needs a tie cell for each constant output. The
top's IR drop is worst at the slices' supply pins (maps ``ir/top_vdd.png`` and
``ir/top_vss.png``, run top-7, red at the top's 1.8% share); the grid above the
slices is the next hot-spot work.

The project's own scripts on run top-8: the scan shift simulation passes on all
40 chains of the routed quad (745 s); the SLVT share is 1.96% of the top's own
26,347 cells and 10.46% of the quad's 146,023; the four-state reset check
passes with the routed netlists of run top-7. The first scan simulation of
run top-7 lost one bit in seven chains through a race between zero-delay clock
buffers, and passes since flip-flop outputs change 10 ps after the edge. The
IR script for the other bump phase first failed on 4,425 cells whose escaped
names it could not find in the power table, and took the slices' SRAMs at their
table power alone; it now follows sign-off's power (244.1 mW). At 1.25 times that power
its drop is 2.93% (VDD) and 3.07% (VSS) at the nominal phase and 2.91% and
3.06% at the swapped one, against 2.25%; at the nominal phase and 1.0 times it
reads 2.46% where sign-off reads 2.55%.
``top_gds.png`` is the GDS of run top-8.
