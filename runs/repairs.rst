RTL repairs of release 1.0
==========================

Release 1.0 (``966ea2f``) had three faults, each seen at the quad's ports. The
repairs change the slice and the top, so both levels were laid out again from
synthesis, with ``make`` in the working checkout, from an empty build folder,
eight flow threads at both levels: runs slice-17, top-24 (stopped at global
route), top-25 to top-27 (stopped in detailed routing) and top-28. Slice
figures are from ``signoff run --record`` on slice-17, quad figures from
``signoff run --record`` on top-28, and flat figures from ``make own-checks``
on the same databases.

Faults and repairs
------------------

Reset generation
  The 4-bit generation in memory IDs was cleared whenever both synchronized
  resets were low at once, and wrapped after 16 core resets. A FILL for a READ
  sent before a reset of both domains, an overlap of the two, or sixteen core
  resets then carried the generation of a READ sent after it and was
  installed. The generation is now 20 bits (ID bits 31:12), advances with every
  core reset and is cleared by no reset, so its power-up value is arbitrary.
  The slice compares it when it accepts a FILL (``head_current``), which takes
  the 20-bit compare out of the lookup cycle.

Epoch ends
  An epoch end was taken only while the counters were neither halved nor
  cleared, but the timer restarted on every end. With ``EPOCH_CYCLES`` of 257
  or 258 every other end was lost, and a ``CONTROL`` end during the clearing
  after a core reset did nothing. An end is now held until the counters are
  free, and an end that arrives while another is held is merged with it.

BIST start
  The TAP updated its instruction register and the BIST start toggle on the
  rising edge that leaves Update-IR or Update-DR, so a start with TCK stopped
  low in Update-DR did nothing. Both now update on the falling edge in
  Test-Logic-Reset, Update-IR and Update-DR.

Each fault has a test in the bench (``resets``, ``epoch`` and ``bist`` runs)
that fails on the RTL of ``966ea2f`` and passes on the repaired RTL. On
``966ea2f`` the held FILL got FILL and the READ after the resets the data from
before the WRITE; ``EPOCH_COUNT`` rose by 20 in place of 40 at 257 and at 258,
and read 0 after a ``CONTROL`` end written during the clearing; with TCK parked
in Update-DR the request ports stayed ready and STATUS bits 7:4 read 0.

The power virus
---------------

The sign-off power check averaged the whole ``virus`` run, about 9% of which
is reset, sweep, drain and register reads, and the virus held the memory port
at 676 requests per 1,000 cycles. The virus now keeps each slice's next memory
request ready when the port acknowledges the last, which holds the port at its
4 requests in 5 cycles (800), and the run fails below 800. It prints
``virus_start_ns`` and ``virus_end_ns``, and the ``[power]`` table of both
levels averages power between them (1,280.5 to 13,280.5 ns). About 37% of the
lookups in the window get RETRY, because the misses must outrun the port.

Slice-17
--------

Detailed routing on eight threads took 7,098 s, beside the top runs (11,843, 1,883, 1,472,
53 and then 2 violations, which the stubborn-tile pass removed). The ECO read
setup +14.5 ps and hold +11.0 ps, swapped five cells for setup and found no
pin over 300 ps of slew.

``signoff run --record``: SIGNOFF OPEN. Every check passes but ``ir``, whose
miss stands in ``signoff/pending``::

  fail drop/VSS: 0.60957 % (at most 0.6), 4.27 mV at clkbuf_leaf_21_clk_regs_macro (82.782, 118.8)

The power under the window is 57.1 mW (slice-16: 56.7 mW over the whole run),
and the peak is the same register clock leaf beside the tag SRAMs' clock pins
as in slice-16, whose drop was 0.503% on VDD and 0.483% on VSS. The grid was
not changed. Two mutants of the slice's new draw survived (the k = 3 adder of
the share test in ``u_replace``, and ``s2_error`` in ``stage_writer``). Two
directed tests in the ``traffic`` run now catch them: with the bench of
``216cab8`` the slice's mutant check caught 30 of 30 and 20 of 20
(``signoff run --only bench,mutants --record``), and the runs took 26.6 s
together.

.. list-table:: Slice, slice-16 against slice-17
   :header-rows: 1

   * - Figure
     - slice-16
     - slice-17
   * - setup, SS / TT / FF
     - +13.7 / +135.0 / +187.0 ps
     - +14.5 / +127.2 / +188.9 ps
   * - hold, SS / TT / FF
     - +26.4 / +18.5 / +8.9 ps
     - +25.6 / +18.8 / +11.2 ps
   * - shift setup at SS
     - +210.9 ps
     - +249.6 ps
   * - clock slew at TT, port skew at SS
     - 45.3 ps, 36.6 ps
     - 38.3 ps, 24.8 ps
   * - worst signal slew at SS
     - 319.7 ps
     - under 300 ps (ECO)
   * - power, IR drop
     - 56.7 mW, 0.503%
     - 57.1 mW, 0.610% (VSS)
   * - placed cells, cell area
     - 30,901, 4,199.3 um2
     - 30,817, 4,186.1 um2

Top-24 to top-28
----------------

Top-24 reached global route with the core clock's arms at 898, 911 and 885 ps
(top-23: about 665 ps at global route), and its repair there began at -160 ps
on ``u_slice2/req_valid``. It was stopped. The tree builder had inserted 125
delay buffers on ``clk``, 20 of them ahead of the west arm's register tree and
33 on the trunk, to balance the arms against the epoch timer's gated net
(``u_stack_distance/timer_clk``): its 32 sinks averaged 168 um of wire,
because the placer had left the gate 163 um south of its registers. The tree
stage now moves a clock gate that stands more than 20 um from the centre of its
registers to that centre before the arms are formed. On top-24's placement it
moved two gates, the timer's and the register file's epoch length gate (29 um).

Top-25 ran the tree stage and the rest on top-24's placement. The tree builder
inserted 43 delay buffers on ``clk``, and the arms stood at 683, 692 and 675 ps
at global route, but the global route stage's setup repair ended at -115.9 ps
(8 endpoints), on the ``reqN_ready`` outputs. Each is the core reset ANDed
with the slice's ready, and the reset reached the four gates at the north edge
through its own buffer tree from the synchronizer in the south fence, 210 um
away. In a development session on top-25's tree database (placement
parasitics, SS)::

  u_core_reset/u_sync/q  clock 703.3 ps, reference register 612.7 ps
  synchronizer clock pin to req0_ready: 567 ps at global route, budget 450 ps
  req3_ready / req0_ready / req2_ready / req1_ready:  -99.2 / -85.4 / -78.3 / -55.2 ps
  with a branch of its own from the synchronizer: -54.9 / -27.3 / -43.2 / +9.5 ps

Top-25 was stopped in detailed routing. The global route stage now gives the
four gates that branch, a buffer beside the synchronizer's output gate, which
the electrical repair then buffers along its length. Top-26 ran global route on
top-25's tree database: its repair began at -183.6 ps and ended at -76.5 ps
(7 endpoints), now on ``u_slice2/req_valid``, the same reset ANDed with
``req2_valid`` at the slice's pin (-12.4 ps there in a development session on
placement parasitics). Top-26 was stopped in detailed routing, and the branch
now feeds those four gates too. Top-27's global route repair ended at -31.2 ps
(3 endpoints, ``req3_ready``), but its detailed routing stopped at once::

  [ERROR DRT-0222] Pin place4751/Y is not visited by any guide

Buffers of the old reset tree that had driven only the moved gates were left
without loads. The stage now removes them, back towards the tree's root (13 on
top-25's tree database). Top-28 ran global route and the rest on top-25's tree
database, and its global route repair ended at -27.9 ps (3 endpoints,
``req3_ready``).

Top-28 ran detailed routing again from its global route database after the
session that had started it ended (0 violations, 5,049 s beside the slice run
below), then the ECO (2,847 s: 87 setup swaps, 5 slew swaps, worst setup
+1.0 ps and hold +5.3 ps on its own reading) and the rest.

Sign-off of top-28 (``signoff run -j 8 signoff/slc_quad.toml --record``, with
slice-17): SIGNOFF FAIL, 27 checks pass; ``clocks`` and ``crossings`` fail and
``levels`` is open on slice-17's IR row::

  setup  SS / TT / FF       +5.4 / +109.6 / +159.5 ps (output setup +3.7 ps at SS, mem_valid)
  hold   SS / TT / FF       +13.8 / +15.6 / +5.3 ps
  shift setup at SS         +364.6 ps
  power                     244.5 mW over the virus window (each slice 57.1 mW)
  IR, nominal phase         VDD 1.515%, VSS 1.532% (limit 1.8%)
  clocks  port_skew/func/SS/clk  92.4 ps (limit 50), u_core_reset/u_sync/q at 696.4 ps, mean 604.0 ps
  clocks  slew/func/TT           71.5 ps (limit 60), 9 pins of clkbuf_leaf_28_clk_south_arm_net_regs
  crossings  static/u_slice*.miss_payload[3]: bits 16 to 31 match no crossing

Cause of the clock misses, read in a development session on the final
database: the tree stage splits a leaf whose register pins span more than
60 um, and leaves the old buffer where it stood. ``clkbuf_leaf_28`` kept 9
sinks (the core reset synchronizer and seven arbiter flops, centroid at
(230.8, 23.9) um) and stayed at (286.6, 24.6) um, 56 um away, behind two wire
buffers of the trunk (``wire7198``, ``wire7197``). The synchronizer's output
now drives the ``reqN_ready`` gates, so it is a port register and its late
clock is judged against the mean. No other leaf buffer stands more than 21 um
from the centroid of its sinks. The tree stage now moves a split leaf's
buffer to the centre of the sinks that it keeps. That stage alone, run on
top-28's placement with six threads (a trial, not a layout: the flow pins
eight), split the same seven leaves and left leaf 28's buffer 8.2 um from its
9 sinks; no leaf buffer of that tree stands more than 21 um from its sinks.
The quad has not been laid out with it.

The crossing entry listed the miss payload bits 16 to 31 as constants inside
each slice. Since the repair they carry the reset generation from the top's
register, so they are timed, and the entry now lists bits 3, 4 and 77 to 79
only; ``signoff run --only crossings --out build/signoff/quad_crossings``
then passes (9 of 9).

Own scripts on top-28 with slice-17 (``make own-checks`` parts, working
checkout):

- scan shift: 40 chains of 306 to 502 flops pass (617 s);
- reset X check on both routed netlists: pass;
- SLVT share: slice 13.85%, top's own cells 2.24%, quad 11.56% (153,553 cells)
  against 32%;
- IR at 1.25 times the virus power: top 1.87% / 1.87% (nominal) and 1.86% /
  1.86% (swapped) against 2.25%; stacked with the slice 2.55% / 2.63% and
  2.53% / 2.62% against 3%;
- flat timing: FAIL at SS in the functional mode, setup -20.32 ps on one
  endpoint, ``generation[4]`` into ``u_slice0/u_port.head_current``. The
  generation registers hang on the same south arm behind the trunk's wire
  buffers (clock 764.7 ps at SS, flat), and the path crosses to slice 0 at the
  west end. The slice's view reads it as passing. Hold passes (+13.80 ps at
  SS, +5.25 ps at FF), and the shift mode passes.

Slice grid (slice-18)
---------------------

Slice-17's IR peak on VSS (0.610%) and slice-16's (0.503% on VDD) stood at
the east ends of the rails between the tag SRAM columns, at (82.8, 118.8) um:
the core's M5 straps are removed inside the macros' halos, so those rails ran
4.85 um past their last VSS strap, and the register clock's leaf buffer for
the east tags' clock pins sat at their end. The west rails ran 3.1 um, and
the channel between the shadow SRAM and the east tags had no strap of the
pitch below the PLRU (the grid generator's channel repair put one there).
The power stage adds one M5 pair inside each column's rows, 0.6 um from the
west halo and 1.3 um from the east one, running the core's height.

An OpenROAD estimate on the tree databases (input activity 0.3, not
sign-off's) read the VSS worst at 4.93 mV for slice-17 and 4.29 mV for
slice-18, and the east hot spot was gone. Slice-18 ran the whole slice flow
in a second checkout with the change (eight threads; detailed routing 0
violations), and its ``signoff run -j 6 --record`` gave 26 checks passing
and one item failing: the pending IR row, since nothing fails under it any
more. That checkout had no lock to compare, so ``lock`` read N/A in that run;
a later ``--only lock`` run on the same checkout, with the lock in reach,
passed (2 of 2)::

  IR                  VDD 0.351% at clkbuf_leaf_12_clk_regs_macro, VSS 0.348% at the PLRU macro (limit 0.6%)
  setup SS / TT / FF  +10.7 / +133.9 / +199.6 ps
  hold  SS / TT / FF  +24.8 / +17.0 / +9.1 ps
  shift setup at SS   +246.1 ps
  clock slew 37.4 ps at TT, port skew 32.5 ps at SS, signal slew 292.7 ps at SS
  power 57.1 mW, cell area 4,193.2 um2

The pending row is removed with the change. The quad was not laid out on
slice-18: a new slice view rebuilds the top from synthesis, and the quad
figures above are of top-28 on slice-17.

Slice-18 in the working checkout, top-29 and the rebalance stage
-----------------------------------------------------------------

The flow's stamps hashed each input file with its absolute path, so slice-18,
built in a second checkout, counted as out of date in the working one. The
stamps now name project files relative to the project. Slice-18's build
folder was taken into the working checkout, its stamps written again by the
stamp rules alone (same inputs: the slice's flow and RTL are unchanged since
``99dc061``), and ``make slice-gds slice-views`` then ran no stage.

Slice-18, ``signoff run -j 6 signoff/slc_slice.toml --record`` in the working
checkout: SIGNOFF PASS, 28 checks pass, ``lock`` among them (2 of 2); N/A:
frozen, antenna, rebuilt, levels, faults, record. Its figures equal those of
the second checkout's run above (``runs/signoff.csv`` unchanged).

Top-29 is the quad on slice-18 with three flow changes:

- Setup into a slice. Flat timing of top-28 read ``generation[4]`` into slice
  0's ``head_current`` at -20.3 ps, where the top's timing on the slice's view
  read +7.2 ps at ``u_slice0/cfg_generation[4]`` (development session on
  top-28's sign-off database, SS). The difference (27.5 ps) is the 5% derate
  on the slice's own 350 ps of data and 228 ps of clock, which the view's
  constants leave out. The flow's setup checks into a slice now take a further
  10% of the slice's largest insertion delay (29.7 ps with slice-18's view) as
  clock uncertainty at the slice's clock pin (``flow/top/load.tcl``);
  sign-off and the placement report read the constraints alone.
- Wide leaves. A first start of top-29 showed the south arm's leaf 29
  spanning 137 um (the core reset synchronizer and arbiter flops at
  x = 230 um, eight generation registers at 359 um) with its buffer 40 um
  from the synchronizer, whose clock read 863 ps at SS on placement
  parasitics. A repeater of ``repair_clock_nets`` on the leaf net had made the
  split skip it. The split now runs before the repeaters (six leaves split,
  leaf 29 among them; no leaf buffer more than 25.4 um, Manhattan, from the
  centre of its register pins on the tree database). That start was stopped
  and top-29 ran from the tree stage again.
- Timings of top-29 at eight threads: tree stage 885 s, global route 1,424 s,
  detailed route 5,251 s (0 violations).

The global route stage balanced the core clock's arms on global-route
parasitics, which read them at 683.2 (west), 700.9 (south) and 812.8 ps
(east), so it put 6 delay buffers ahead of the west arm, 5 ahead of the south
arm, 7 ahead of the slices' trunk and 7 ahead of the register clock. On
extracted parasitics of the routed database (development session, SS) the
register means were::

  arm or group        extraction   placement estimate on the routed database
  clk west arm        810.7 ps     778.9 ps
  clk south arm       774.6 ps     768.0 ps
  clk east arm        688.3 ps     765.1 ps
  reg_clk             814.5 ps     814.8 ps
  slice clock pins    562.0 to 582.8 ps

The east arm, at the end of a trunk of about 400 um, stood 122 ps before the
west arm. The ECO then swapped cells for setup at -187.1 ps on
``mem_ready`` into the memory port stage's payload registers (reference
register at 765.8 ps, capture at 593.3 ps through the east arm) and at
-120.9 ps from the register clock into the bucket counters of class 2. It was
stopped with 75 endpoints still under its aim, the worst at -123.0 ps, and
top-29 was not signed off.

Change (``flow/top/rebalance.tcl``, a stage between detailed routing and the
ECO): on extracted parasitics, delay buffers come out of the chains ahead of
the roots, nearest the root first, until each arm stands no more than 12 ps
before the latest arm that remains, the register clock 6 ps after it and the
slices' flops 40 ps after it. Each chain stands at its root, so only the nets
at the removed buffers are routed again, by an incremental global and
detailed route. On top-29's routed database (trial in a build folder of its
own, eight threads)::

  west      810.7 ps, 6 of 6 delay buffers out, 646.8 ps expected
  south     774.6 ps, 4 of 7 out, 668.8 ps expected
  east      688.3 ps, 1 of 1 out, 657.7 ps expected
  register  814.5 ps, 5 of 23 out, 681.9 ps expected
  slices    825.6 ps (flops), 4 of 9 out, 718.7 ps expected

The incremental detailed route routed the design again in its first
iteration (18 min 26 s, 264 violations), took 247 after the second and 0
after the fourth (51 min 46 s in all). On the stage's own extraction::

  west 653.4 ps, south 672.0 ps, east 660.6 ps (arms within 18.6 ps)
  register clock 684.8 ps, slices' flops 721.6 ps
  worst hold +4.8 ps at SS (flow mode, the stage's one corner)

The stage's database was then taken into the working build folder, its stamp
written by the stamp rule alone (same script and inputs), and the ECO and the
rest of top-29 resumed from it; at this commit the quad has not reached GDS or
sign-off through it.

The ECO on the rebalanced database began at hold +7.8 ps and setup into the
slices +9.9 to +80.8 ps (flow uncertainty). Two path groups stayed far
short at SS, read in a development session on the stage's database and
extraction before any swap (constraints alone)::

  mem_ready into u_memory_port/mem_payload[36]   -112.5 ps
    reference register 666.9 ps, capture 568.9 ps (memory port head clock gate)
    four hold buffers on mem_ready: hold9485, hold9487, hold7528, hold9486, 197 ps
  throttle_rate[24] (reg_clk) into u_bandwidth/g_class[2].tokens[11]   -131.7 ps
    five hold buffers after the register, 168 ps

The hold buffers came from the tree and global route stages' hold repairs,
which saw the clocks as balanced then. The ECO's swaps took the bucket path
to +13.1 ps, but left the memory port's payload registers about 44 ps short
at the time of this record, with its run going on. The quad of top-29 has
therefore not been signed off.

Top-29 through the unhold stage
-------------------------------

The ECO on the rebalanced database stopped where the section above leaves it.
Read again on the rebalance stage's extraction at both corners (flow mode, as
the ECO reads it), the register clock stands after the core clock's bucket
registers at SS and before them at FF::

  throttle_rate[25] (reg_clk) into g_class[2].tokens[11]
    SS   launch clock 683.1 ps   capture clock 559.4 ps
    FF   launch clock 357.9 ps   capture clock 424.6 ps

The register clock's delay lies in buffers and the core clock's in long wires,
so the two trees scale differently between corners. The tree and global route
stages had placed their hold buffers for clock arrivals that no longer hold,
and on ``mem_ready`` the four buffers sat on the trunk that feeds both the
short path into the payload multiplexers and the deep select tree. The
568.9 ps capture clock of the payload registers in the section above is their
early arrival with the 5% derate; their late arrivals lie within 15 ps of the
mean of the port registers.

Change (``flow/top/unhold.tcl``, a stage between the rebalance stage and the
ECO, with an incremental global and detailed route):

- Port registers of ``clk`` more than 30 ps after their mean take their
  clock from the net ahead of their leaf buffer. The port registers are
  counted as sign-off counts them (137); the tree stage's worst four paths to
  each output had missed the core reset synchronizer's output flop.
- For the endpoints under 10 ps of setup at SS (functional mode), worst
  first, each hold buffer on the worst path goes when the worst hold through
  it, less its own delay, keeps 15 ps at both corners with ``scan_en`` and
  ``test_mode`` free; measured after the change, hold through its former
  loads must keep 15 ps and setup must gain half its delay, or it goes back.
  Where it must stay, the path's own load alone may move to the net ahead of
  it. The list is taken again after each pass, up to six passes.

A path list from ``find_timing_paths`` holds one path for each path group. A
first trial judged the first entry only and left a scan input of the register
clock at -7.9 ps of hold; the stage takes the worst over the list. The swap
script's ``hold_through`` takes the first entry too, so the top's ECO now
defines it over every group; the slice's flow keeps the script as it stands.

Top-29 through the stage (eight threads, ``unhold.tcl`` of ``ab8b424``)::

  synchronizer output flop   715.5 -> 671.0 ps at SS (port mean 659.4 ps)
  hold buffers taken out     144, loads moved ahead of a buffer 20, 56 left
  endpoints under 10 ps      450 (pass 1) -> 262 (pass 6)
  incremental route          0 violations after the fourth iteration, 3,918 s

The ECO (3,997 s) began at -83.6 ps (``mem_ready`` into
``mem_payload[3]``) with hold +7.8 ps, swapped 114 cells and stopped at
-29.6 ps, every endpoint under its aim a payload register. The register
clock's first delay buffer took SLVT (684.6 to 680.7 ps against 671.3 ps for
the latest core arm). The bucket counters' paths, -131.7 ps before the stage,
met the aim. The extraction of the route read ``mem_ready``'s last hold
buffer, a BUFx2 before 22 loads, at 83.5 ps where the stage's own estimate on
the older parasitics had read 71.8 ps.

``signoff run -j 6 signoff/slc_quad.toml --only
slack,clocks,electrical,parasitics,corners,routing,placement`` on top-29's GDS
(commit ``3661605``'s checkout, the RTL before the TAP reset repair)::

  PASS  placement, parasitics, electrical, corners, routing (615 s)
  PASS  clocks  22 of 22; port skew on clk 22.6 / 20.9 / 26.6 ps (SS / TT / FF),
                clock slew 39.8 ps at TT
  FAIL  slack   setup/func/SS: -32.5 ps, mem_ready to
                u_memory_port/mem_payload[36]; 29 of 6090 endpoints, 541.3 ps in all
        setup +83.9 ps (TT), +142.8 ps (FF); output setup +21.1 ps at SS (mem_valid)
        hold +9.4 / +15.8 / +7.8 ps (SS / TT / FF); shift setup +388.7 ps at SS

The other checks (function, logic, DRC, LVS, IR, power and the project
checks) were not run on top-29: the TAP reset repair changes the RTL, so the
quad is laid out again (top-30). Top-28's clock misses are mended: the port
skew fell from 92.4 to 22.6 ps at SS and the clock slew from 71.5 to
39.8 ps at TT.

For the last 32.5 ps, the stage now also sizes up a hold buffer that must stay
on a path under its aim and drives four loads or more (``3661605``). On
top-29's unhold database, without a route, ``mem_ready``'s last buffer went
from BUFx2 to BUFx4f (+41.7 ps of setup, hold 17.9 ps through it), and the
worst setup before any swap from -83.6 to -41.9 ps; no layout has yet gone
through that step.

Top-30: the TAP reset repair laid out
-------------------------------------

Top-30 is the quad with the RTL of the TAP reset repair (``132c624``) on
slice-18, built by ``make top-gds top-bumps`` in the working checkout with
eight threads. Synthesis maps the 58 TAP flops and the four flops of the two
new synchronizers to DFFASRHQNx1 (2,770 flops, no latch). Both stages of the
BIST start's TAP reset synchronizer stay off the chains, since the kit's scan
flop has no asynchronous clear; 85 top flops are off the chains in all.

The rebalance stage read the arms on the droute's extraction and took 11
delay buffers out::

  arm        before     taken out   expected
  west       699.3 ps   2 of 2      624.7 ps
  south      661.3 ps   1 of 3      632.6 ps
  east       681.1 ps   2 of 2      618.0 ps
  register   728.3 ps   2 of 20     664.4 ps
  slices     769.5 ps   4 of 6      663.5 ps

The unhold stage of ``2f18689`` (sizes first, then clock moves and removals)
sized two hold buffers, one on the worst path into the payload register
``mem_payload[61]`` from BUFx2 to BUFx6f (hold 61.8 ps through it, setup +25.2 ps over
three steps), moved four port registers' clock pins (the core reset
synchronizer's output flop 675.9 to 634.0 ps at SS, port mean 634.1 ps),
took 107 hold buffers out and moved 28 loads ahead of one, with the
endpoints under 10 ps falling from 429 to 185 over six passes.

The first run of that stage (``d25cdb9``) locked every other cell while it legalized the
resized buffer, and check_placement then found three overlaps (DPL-0033).
With every cell free, the legalizer moved 16 cells by 0.05 to 0.38 um, and
their nets were routed again.

The ECO (532 s) began with hold +7.7 ps and 25 setup endpoints under its 5 ps
aim, the worst ``cfg_generation[19]`` into slice 0 at -35.5 ps against the
flow's allowance and the register file's ``response_data[5]`` at -26.9 ps. It
swapped 32 cells and two slew drivers and stopped at +5.1 ps of setup and
+7.7 ps of hold in the flow mode; ``mem_ready``'s paths into the payload
registers needed one swap (-1.1 to +10.7 ps). The corner sessions then read
+5.1 ps of setup at SS and +14.3 ps of hold in the functional mode::

  stage          seconds
  synthesis      176
  placement      385
  tree           1,104
  global route   998
  detailed route 4,883
  rebalance      3,164
  unhold         2,968 (the first try stopped at check_placement)
  eco            532
  eco_corners    124

The first whole ``signoff run -j 12 signoff/slc_quad.toml --record`` failed
crossings on two unlisted crossings, ``jtag_trst_n`` into the second stages of
both synchronizers, whose clears it drives as well; slack, clocks and the
layout checks that had ended passed. The run was stopped, the reset entry
names both stages since ``aef9f8f``, ``--only crossings`` passed (9 of 9), and
the whole run at ``aef9f8f`` (12 cores, 3,741 s to the last check) gave::

  SIGNOFF PASS slc_quad: 30 passed; not applicable: frozen, antenna, faults, record
  setup/func/SS   +5.1 ps   throttle_rate[12] to g_class[1].tokens[9]
  setup/func/TT   +121.9 ps, FF +180.5 ps   mem_ready to mem_payload[61]
  output setup    +89.4 ps at SS (mem_valid)
  hold            +14.3 / +10.5 / +7.7 ps (SS / TT / FF)
  shift setup     +377.6 ps at SS
  port skew, clk  15.4 / 15.7 / 14.9 ps; clock slew 45.2 ps at TT
  signal slew     297.6 ps at SS; IR 1.516% / 1.533%; power 244.8 mW
  mutants         27 of 30 (survivors 12, 16, 27) and 20 of 20

The own scripts on top-30 with slice-18: scan shift passes on 40 chains of
305 to 502 flops (18,725 scan flops, 85 off the chains), the four-state reset
check passes on the RTL and both routed netlists, the SLVT share is 11.46% of
154,558 cells, and the IR phases at 1.25 times the virus power read the top
at 1.87% / 1.87% (nominal) and 1.86% / 1.86% (swapped), stacked with the
slice 2.31% / 2.31% and 2.30% / 2.29% against 3%. Flat timing fails::

  mode/corner   setup WNS   setup TNS   hold WNS    hold TNS  check_setup  (ps)
  func_slow         -9.75       -9.75      14.27        0.00  clean
  func_fast        180.47        0.00       7.73        0.00  clean
  shift_slow       110.43        0.00      14.27        0.00  clean
  shift_fast       480.60        0.00       7.73        0.00  clean

The failing path runs from the top's ``generation[16]`` through four LVT
buffers on the top's side and the slice's input buffers into slice 0's
``u_port.head_current`` (arrival 1,520.4 ps, required 1,510.6 ps). The view
of the slice reads the path inside the slice with no derate, and the ECO's
allowance for setup into a slice brought ``cfg_generation[19]`` from -35.5 to
+10.1 ps, not bit 16. The miss is listed open.

Top-31: setup into the slices for flat timing
---------------------------------------------

Top-31 is top-30 from its unhold database on, with the ECO of ``c1613ab``,
built by ``make top-gds top-bumps`` in the working checkout with eight
threads; only the ECO, its corner sessions, the final stage and the GDS ran
again. Slice-18 is unchanged.

In top-30 the ECO left ``u_slice0/cfg_generation[16]`` at +9.5 ps on the
slice's view, above its 5 ps aim, and flat timing of both netlists read the
same path -9.75 ps at SS: the slice's view gives each input a setup constant
that takes the slice's clock tree without the 5% derates, and this path's
capture register sits behind a clock gate, 222.8 ps into the slice's tree.
The ECO now ends its setup swaps with a pass over the slices' inputs, aimed at
5 ps plus the slice's derate allowance at SS (5% of 296.8 ps, 19.8 ps in all),
with hold through each swapped cell at the 5 ps aim or above. It found 18
inputs under the aim, 12 generation bits into slice 0 (6.0 to 18.3 ps) and
6 request payload bits into slice 3 (12.2 to 18.8 ps), swapped 29 cells
(among them the launch registers of generation bits 11 and 16, LVT to SLVT),
and brought every one to the aim (``cfg_generation[16]`` 9.5 to 31.1 ps, the
least ``req_payload[45]`` at 20.8 ps). The stage took 1,436 s against 532 s
in top-30; the corner sessions (162 s) swapped nothing more and read +5.1 ps
of setup at SS and +14.3 ps of hold in the functional mode, as in top-30.

``signoff run -j 12 signoff/slc_quad.toml --record`` at ``c1613ab`` (12
cores, 4,345 s to the last check) gave the figures of top-30 to the tenth of a
picosecond::

  SIGNOFF PASS slc_quad: 30 passed; not applicable: frozen, antenna, faults, record
  setup/func/SS   +5.1 ps   throttle_rate[12] to g_class[1].tokens[9]
  setup/func/TT   +121.9 ps, FF +180.5 ps   mem_ready to mem_payload[61]
  output setup    +89.4 ps at SS (mem_valid)
  hold            +14.3 / +10.5 / +7.7 ps (SS / TT / FF)
  shift setup     +377.6 ps at SS
  port skew, clk  15.4 / 15.7 / 14.9 ps; clock slew 45.2 ps at TT
  signal slew     297.6 ps at SS; IR 1.516% / 1.533%; power 244.8 mW
  mutants         27 of 30 (survivors 12, 16, 27) and 20 of 20

The own scripts on top-31 with slice-18 pass: scan shift on 40 chains of 305
to 502 flops, the four-state reset check on both routed netlists, the SLVT
share at 11.47% of 154,558 cells (top's own 2.11%), the IR phases at 1.87% /
1.87% (nominal) and 1.86% / 1.86% (swapped), stacked 2.31% / 2.31% and
2.30% / 2.29%, and flat timing::

  mode/corner   setup WNS   setup TNS   hold WNS    hold TNS  check_setup  (ps)
  func_slow          0.19        0.00      14.27        0.00  clean
  func_fast        180.47        0.00       7.73        0.00  clean
  shift_slow       110.43        0.00      14.27        0.00  clean
  shift_fast       480.60        0.00       7.73        0.00  clean

The worst flat path is now ``generation[0]`` into the same register
(arrival 1,510.4 ps, required 1,510.6 ps). A session on top-31's ECO
database, with the ECO's constraints and parasitics, read its input
``cfg_generation[0]`` at +22.6 ps on the view, above the 19.8 ps aim: the
view reads that path 22.4 ps better than flat timing, and ``generation[16]``
19.3 ps better in top-30, both more than one allowance and less than two. The
same session counted the slices' inputs under each aim: 10 under 25 ps, 19
under 30 ps and 25 under 34.6 ps. Top-31 was signed off and recorded at
``bf2877d``; top-32 takes the aim to twice the allowance.

Top-32: setup into the slices at twice the allowance
----------------------------------------------------

Top-32 is top-30 from its unhold database on, with the ECO of ``30466e1``,
built by ``make top-gds top-bumps`` in the working checkout with eight
threads (ECO, corner sessions, final stage and GDS again). The pass over the
slices' inputs aims at 5 ps plus twice the derate allowance at SS (34.7 ps)
and keeps hold through each swapped cell at 5 ps plus the allowance at FF
(14.6 ps). It found 27 inputs under the aim (17 generation bits into slice
0, 9 request payload bits into slice 3 and one into slice 2), swapped 61
cells, and brought all but one to the aim: ``cfg_generation[4]`` stopped at
31.3 ps (6.0 ps before the pass) after four swaps, the last walk finding no
swap that raised it within the hold keep. ``cfg_generation[0]`` went from 22.6 to 41.8 ps. The
stage took 1,866 s; the corner sessions (144 s) swapped nothing more and read
+5.1 ps of setup at SS and +14.3 ps of hold in the functional mode.

``signoff run -j 12 signoff/slc_quad.toml --record`` at ``30466e1`` (12
cores, 3,450 s to the last check) gave SIGNOFF PASS with the figures of
top-30 and top-31 to the tenth of a picosecond (setup +5.1 / +121.9 /
+180.5 ps, hold +14.3 / +10.5 / +7.7 ps, shift setup +377.6 ps, clk port skew
15.4 / 15.7 / 14.9 ps, clock slew 45.2 ps, signal slew 297.6 ps, IR 1.516% /
1.533%, power 244.8 mW, mutants 27 of 30 and 20 of 20).

The own scripts on top-32 with slice-18 pass: scan shift on 40 chains of 305
to 502 flops, the four-state reset check on both routed netlists, the SLVT
share at 11.49% of 154,558 cells (top's own 2.20%), the IR phases at 1.25
times the virus power (the top 1.87% / 1.87% nominal and 1.86% / 1.86%
swapped, stacked 2.31% / 2.31% and 2.30% / 2.29% against 3%), and flat
timing, whose worst functional path at SS is now sign-off's own::

  mode/corner   setup WNS   setup TNS   hold WNS    hold TNS  check_setup  (ps)
  func_slow          5.07        0.00      14.27        0.00  clean
  func_fast        180.47        0.00       7.73        0.00  clean
  shift_slow       110.43        0.00      14.27        0.00  clean
  shift_fast       480.60        0.00       7.73        0.00  clean

The five worst flat setup paths at SS end in the top (``throttle_rate[12]``
into ``g_class[1].tokens[9]`` at +5.07 ps, the fifth at +10.48 ps); no path
into a slice is among them.
