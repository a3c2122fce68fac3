Closure of both levels
======================

Runs slice-10 and top-9 take the misses of runs slice-9 and top-8 to their
causes, with the changes below in one pass through both levels. Run top-9's
tree and routing read slice views written from slice-10's global-routed
database (``make slice-route-views``), so the top was routed while the slice
was in detailed routing; its sign-off reads the views of the routed slice.

Slice changes (slice-10)
------------------------

- Every output port that a tie cell holds gets a cell of its own. In slice-9,
  21 constant ``miss_payload`` bits shared one TIELO, which joined the top's
  nets on those pins and gave the quad's four LVS shorts.
- The lower tag SRAMs stand one M4 track (48 nm) below the upper ones. Abutted,
  their pins stood 48 nm from the other SRAM's obstruction, the router's last
  two markers in slice-9.
- An SRAM clock pin hangs on a second buffer beside its register-tree leaf,
  driven from the leaf's input net, so that the SRAM's 25 fF no longer slow the
  leaf's register clock pins (81 ps at TT on five pins in slice-9).
- Setup margin 30 ps (was 10), hold margin 18 ps (was 15), and a 10 ps slew
  margin in the electrical repair. A hold margin of 22 ps stopped the tree
  stage at the repair's buffer limit::

    [INFO RSZ-0032] Inserted 5737 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

  With 18 ps and a limit of 30% the tree stage inserted 4,540 hold buffers
  (3,604 in slice-9) and ended at -73.9 ps of setup (placement parasitics,
  -116.0 ps in slice-9).

Sign-off run of slice-10
------------------------

Detailed routing on eight threads took about 2 h 15 min while other runs
shared the machine, with 10,737, 1,790, 1,280, 61 and then no violations. The
whole sign-off run (``signoff run --record``) is OPEN with 27 checks passing,
DRC (on the slice's 258 rules) and LVS among them::

  fail hold/func/SS: -0.001473 ns (at least 0), req_payload[79] to u_port.head_opcode[3]$_DFF_P_/D; 1 of 8974 endpoints miss
  fail hold/func/FF: -0.006871 ns (at least 0), u_tracker.miss_payload[43]$_DFF_P_/QN to u_tracker.pick_q[5]$_DFFE_PP_/SI; 3 of 8974 endpoints miss
  SIGNOFF OPEN slc_slice (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-9
     - slice-10
   * - setup WNS, SS / TT / FF
     - -27.2 / +121.4 / +172.6 ps
     - +27.6 / +126.8 / +177.9 ps
   * - hold WNS, SS / TT / FF
     - -2.4 / +0.7 / -2.1 ps
     - -1.5 / +1.2 / -6.9 ps
   * - clock slew at TT
     - 81.1 ps on 5 pins
     - 56.9 ps (limit 60)
   * - signal slew
     - 349 ps on up to 10 pins
     - 290 ps at most (limit 320)
   * - IR drop, VDD / VSS
     - 0.613% / 0.594%
     - 0.587% / 0.594%
   * - router violations
     - 2
     - 0
   * - cells placed, no fill or taps
     - 29,919
     - 30,685
   * - cell area, utilization
     -
     - 4,201.9 um2, 58.5%
   * - wire length
     - 254,178 um
     - 253,931 um
   * - power, virus workload
     - 57.2 mW
     - 57.2 mW

The scan shift simulation passes on all eight chains of the routed netlist,
and SLVT cells are 12.21% of the placed cells. The first whole run of this
layout failed as well on six rows of ``signoff/pending`` under which nothing
failed any more (setup, slews, markers, IR); they were taken out and the run
repeated.

The memory port's setup (top-9)
-------------------------------

In run top-8, ``mem_ready`` missed setup by 207 ps at SS into the enables of
the arbiter's two clock gates. Its 550 ps budget leaves about 450 ps, of which
the 240 um from the east pins to the arbiter at the centre of the south strip
took 120 ps, five gates took 200 ps, and the gates' clock pins sit about
150 ps ahead of the registers. The arbiter now forms each next state for both
values of ``mem_ready`` and selects between them last. The clock gates open for
either value, and the accept register of the bandwidth unit moved into the
arbiter (it stood some 300 um from the memory pins and missed by 99 ps).

Written as plain logic, the select did not survive synthesis: ABC folded
``mem_ready`` into three gates ahead of a 39-load buffer, and the placed tree
missed by 103 ps on every queue register. The select now sits in a module of
its own (``slc_quad_late_select``), which hierarchical synthesis keeps, and
the miss after the tree fell to 50 ps (placement parasitics)::

  mem_ready (in)                              68.4  1321.6
  wire1732/Y (BUFx12f_ASAP7_75t_SL)           41.1  1362.7
  u_arbiter/rebuffer6355/Y (BUFx6f)           64.2  1426.9
  ...
  u_arbiter/u_head_select/_251_/Y (AO21x2)    22.0  1584.5
  slack (VIOLATED)                                   -50.0

Most of what is left is the wire from the port, on two buffers. The tree stage
now runs the electrical repair with repeaters at most every 100 um.

The two clock trees at FF (top-9)
---------------------------------

Run top-8 missed hold by 93 ps at FF on ``reg_clk`` registers feeding ``clk``
registers, although the stage had aligned the two trees' mean arrivals at SS.
In the routed top-8, the ``clk`` tree had 117 to 138 ps in one wire of more
than 200 um from its root buffer and 81 ps in another inside the tree; wire
delay stays the same at every corner, while the ``reg_clk`` root's BUFx4 chain
scales with the corner::

  wire6145/Y (BUFx12f_ASAP7_75t_SL)      36.7 fF   25.4  356.9 (SS)
  clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)        138.5  495.4 (SS)
  clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)        116.9  323.4 (FF)

The tree stage now puts a repeater at least every 80 um on the clock nets
(``repair_clock_nets -max_wire_length 80``) before the trees are aligned.
The clock gates whose registers lie on port paths are then delayed up to the
port registers' mean; in run top-9 no gate needed it (the arbiter's gated
registers arrived within 9 ps of the target).

Top grid (IR study)
-------------------

Study copies of run top-7's routed database, with only the power grid rebuilt
and ``signoff run --only power,ir`` (21 minutes a run), located the drop.
Tracing the largest currents from the worst node back to a bump (VDD,
16.9 mV against the reported 16.7 mV):

.. list-table::
   :header-rows: 1

   * - Segment
     - top-7 grid (mV)
     - M8 at 5.4 um (mV)
     - and M7 pairs (mV)
   * - slice M6 pin row to the nearest via
     - 1.08
     - 1.47
     - 0.67
   * - V6
     - 0.18
     - 0.31
     - 0.35
   * - M7
     - 1.22
     - 0.63
     - 0.70
   * - M8, bump column to slice centre
     - 14.3
     - 8.9
     - 8.9
   * - V7, V8, M9
     - 0.1
     - 0.1
     - 0.1

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-7: M7 0.544 um at 4.32 um, M8 1.6 um at 10.8 um
     - 2.391%
     - 2.548%
   * - M8 1.6 um at 5.4 um
     - 1.614%
     - 1.706%
   * - and M7 in VDD/VSS pairs astride each slice's centre
     - 1.517%
     - 1.533%
   * - and M8 1.9 um at 5.9 um (not taken: the deck's results cover 1.6 um)
     - 1.403%
     - 1.463%

M8 carries each bump's current sideways to the slices' centre lines, where the
analysis draws each slice's current. Denser M8 is the real gain; the M7 pairs
gain mostly from the way a slice's current is drawn at the middle of its pin
rows, and cost no signal tracks. The grid of the third row is in
``flow/top/pdn.tcl`` from run top-9 on.

ECO trial on run top-7
----------------------

``flow/top/eco.tcl`` ran on a copy of run top-7's routed database with the
slice's views of run slice-9 (eight threads, sharing the machine with other
runs). On the extracted parasitics it split 11 clock leaves for slew, and hold
repair inserted 2,285 buffers on 186 endpoints and took hold from -93.7 to
-11.9 ps (setup -291.1 to -203.0 ps). It then routed 4,237 nets again, those of
the 2,409 new or moved cells and of the cells beside them. The first iteration
ended with 10,754 violations, more than a route from scratch (8,469), because
the new cells sat under the wires that were kept, and the third stopped::

  [ERROR DRT-1231] Pin u_arbiter/mem_payload\[50\]$_DFF_P_/D does not have access point

The stage's retry had read the pin from the error's text, which carries only
the code; it now reads the router's log. Both ECO stages stay outside the chain
to the final database, and the tree stage's repair has to leave few misses.

Tree, routing and sign-off of top-9
-----------------------------------

Run top-9 is the RTL of commit ``096973b`` on the flow of commit ``e9cf675``.
The tree stage's log, with placement parasitics::

  slice insertion 293.4 ps, slice flops 645.0 ps, core clock registers 364.2 ps
  235 port registers, mean clock arrival 683.8 ps
  u_arbiter_u_head_gate_u_icg_clock_delay: arrival 670.5 ps, target 675.8 ps
  [INFO RSZ-0032] Inserted 1558 hold buffers.

Global routing had no overflow (322,496 um), and detailed routing on eight
threads took 75 minutes while the slice routed beside it, with 9,018, 1,462,
999, 3 and then no violations. The whole sign-off run (``signoff run
--record``, eight cores) passes equivalence, structure, crossings, placement,
grid, routing, DRC (on 231 of 1,152 windows, with the 17 marker classes that
stock blocks break not judged), the SDC, constraint and exception checks, the
bench, coverage, mutants, the RTL comparison and the gate-level bench on the
routed netlist. It started before slice-10's own run had ended, and so read no
slice power (15.7 mW in all); power, IR drop and the levels check were run again
afterwards with ``--only power,ir,levels``, which gives 244.5 mW and the IR
drop in the table below, within the top's share::

  pass drop/VDD: 1.517 % (at most 1.8), 10.6 mV at u_slice1 (190.35, 128.877)
  pass drop/VSS: 1.5336 % (at most 1.8), 10.7 mV at u_slice2 (302.67, 128.493)

The misses::

  fail setup/func/SS: -0.091925 ns (at least 0), u_config/cfg_mask_ways[10]$_SDFF_PP0_/QN to u_slice3/cfg_mask_ways[10]; 221 of 5421 endpoints miss
  fail hold/func/FF: -0.23474 ns (at least 0), u_bandwidth/g_class[12].tokens[1]$_DFFE_PP_/QN to u_bandwidth/g_class[13].tokens[2]$_DFFE_PP_/SI; 360 of 5383 endpoints miss
  fail port_skew/func/SS/clk: 0.20045 ns (at most 0.05), u_bandwidth/g_class[13].level[0]$_SDFF_PP0_/CLK at 0.888, mean 0.6875
  fail shorts: 1 shorts: the inside of u_slice1 to u_arbiter/net6283
  fail lef/slc_slice: 12 differences from the LEF that the layout was made with

The hold, skew, slew and LVS misses have one cause. The last change of the
flow before this run gave the tree stage's electrical repair a 100 um wire
limit, and the repair then buffered clock nets as well. Its buffers were placed
along straight lines across the slices, and legalization moved them into the
channels between the slices. The chain from ``clknet_leaf_3_clk`` to the bucket
gate of bandwidth class 13 ends in 54 fF of wire::

  wire6281/Y (BUFx6f_ASAP7_75t_SL)     53.9 fF    0.0084   0.0130   0.3765
  wire6280/Y (BUFx12f_ASAP7_75t_SL)    13.8 fF    0.0356   0.2316   0.6082
  u_bandwidth/g_class[13].u_bucket_gate/u_icg/GCLK                  0.6376

so that class's registers are clocked 300 ps after class 12's, whose scan
chain runs into them, and one buffer of the chain (``u_arbiter/wire6283``)
stands in the channel beside slice 1, where LVS finds it joined to the slice.
Commit ``b69d54c`` takes the limit back.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-9
   * - setup WNS, functional mode, SS / TT / FF
     - -207.4 / -92.0 / -28.3 ps
     - -91.9 / +83.6 / +148.2 ps
   * - setup misses at SS
     - 166 endpoints, 4,463 ps in all
     - 221 endpoints, 7,804 ps in all
   * - hold WNS, functional mode, SS / TT / FF
     - -11.3 / -64.3 / -93.4 ps
     - -172.2 / -212.5 / -234.7 ps
   * - shift mode setup at SS
     - -4,583.8 ps
     - +332.4 ps
   * - clock pins over 60 ps of slew, TT
     - 75, worst 178 ps
     - 18, worst 72.5 ps
   * - port registers of ``clk`` over 50 ps from the mean, SS
     - 15 of 148 (69 ps)
     - 13 of 228 (200 ps)
   * - signal slew over 320 ps, SS
     - 53 pins, worst 446 ps
     - 19 pins, worst 662 ps
   * - LVS shorts
     - 4
     - 1
   * - static IR drop, VDD / VSS
     - 2.391% / 2.548%
     - 1.517% / 1.534%
   * - flat timing, functional mode: setup at SS, hold at FF
     - -142.7 / -93.4 ps
     - -125.8 / -234.7 ps

The ``mem_ready`` paths no longer appear among the misses at SS. The setup
misses are now the paths into the slices' configuration and request inputs;
the top's tree was balanced to the global-route views of slice-10, whose
insertion delay at SS (242 to 344 ps) is 17 to 33 ps above the routed slice's
(225 to 311 ps). The macro check finds the slice LEF that the top was placed
and routed with (written from the placed slice) unlike the routed slice's,
whose obstructions start at x = 1.093 um instead of 2.16 um on every layer;
the cause is not yet found.

The project's own scripts on run top-9: the scan shift simulation passes on
all 40 chains of the routed quad (744 s); the four-state reset check passes
with the routed netlists of top-9 and slice-10; the SLVT share is 2.06% of the
top's own 27,531 cells and 10.35% of the quad's 150,271. The IR script reads
1.87% on both rails at the nominal phase at 1.25 times the virus power, and
1.87% (VDD) and 2.30% (VSS) at the swapped phase, against 2.25%; at the
nominal phase and 1.0 times it reads 1.50% where sign-off reads 1.53%. ``ir/top9_vdd.png`` and ``ir/top9_vss.png`` are the maps of this
run on the same scale as the first ones (red at 1.8%).

Slice hold ECO and run slice-11
-------------------------------

The four hold misses of slice-10 are short paths with no cell to spare: three
scan paths from a tracker output register's QN straight into a neighbour's SI,
across two branches of the tree (the launch clock 40 ps ahead of the capture
at FF), and one request input through its input buffer. An incremental route
of hold buffers did not converge on this block (the first iteration of a
three-buffer ECO found 269 violations, 248 of them M1 and M2 spacing, and two
more iterations of 20 minutes left 248). The ECO stage now swaps a cell on
such a path to the next slower flavour of the same cell. LVT, RVT and SLVT
cells share footprint and pins in the kit's LEF and differ only in their
implant layers, so the routed wires stay as they are. The stage's log on
slice-10's routed database::

  u_tracker.pick_q[5]$_DFFE_PP_/SI: u_tracker.miss_payload[43]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -6.9 to 3.7 ps, setup through it 332.5 ps
  u_tracker.miss_valid$_SDFFE_PN0P_/SI: u_tracker.miss_payload[64]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -6.0 to 4.2 ps, setup through it 334.0 ps
  u_port.head_opcode[3]$_DFF_P_/D: input89 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold -2.4 to 2.8 ps, setup through it 99.6 ps
  cells swapped: 5

The whole sign-off run on the result (run slice-11, ``signoff run --record``)
passes::

  SIGNOFF PASS slc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-10
     - slice-11
   * - hold WNS, SS / TT / FF
     - -1.5 / +1.2 / -6.9 ps
     - +9.5 / +9.3 / +3.4 ps
   * - setup WNS, SS / TT / FF
     - +27.6 / +126.8 / +177.9 ps
     - unchanged
   * - power under the virus
     - 57.2 mW
     - 57.2 mW

Slice views at every stage of the top (top-10)
----------------------------------------------

Sign-off compares the slice abstract inside the top's layout with the routed
slice's. The top had been placed and routed with the abstract of the placed
slice, and the two differ: ``write_abstract_lef -bloat_occupied_layers`` covers
every shape on a layer, and the routed slice has pin wires from x = 1.093 um,
where its cells start at 2.16 um. The global-route views had also given the
tree 17 to 33 ps more slice insertion than the routed slice has. From run
top-10 on, every stage of the top reads the routed slice's views; only CI's
early constraint check synthesizes the quad against views of the placed slice.
Run top-10 is the RTL of commit ``096973b`` on the flow of commit
``474b5ae``, with the tree stage's electrical repair back to its plain form
(commit ``b69d54c``). Its tree stage, with placement parasitics::

  slice insertion 268.1 ps, slice flops 610.0 ps, core clock registers 353.3 ps
  235 port registers, mean clock arrival 659.4 ps

Sign-off of slack, clocks, electrical rules, macros and LVS on the routed
database (``--only``, after the ECO stage's threshold-voltage swaps): the
macro check and LVS pass, with no short. Port register skew fell from 200.5 to
78.8 ps. Setup at SS is -187.7 ps on 388 endpoints, from the configuration
registers into slice 3, and hold -152.1 ps at FF on 292 endpoints, from the
register clock's ``u_registers.way_mask`` into ``u_config.cfg_mask_ways``.

The worst hold path shows the cause. The core register tree's root buffers
(``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs``, ``wire6283``, ``wire6282``) stand
in the 8 um channel between slices 0 and 1 at mid-height, where the tree
builder's centre of its sinks fell on slice 0 and legalization moved them. Their
nets to the west block must route round slice 0 through the south strip::

  net delaybuf_24_clk   294.7 um   39.4 fF   wire6283   0.1418 ns   (22.2 fF, 47 ps estimated)
  net net6282           258.3 um   50.8 fF   wire6281   0.1429 ns   (23.4 fF, 53 ps estimated)

So every core register behind that root is clocked some 190 ps later than the
tree stage estimated, while the register clock, built of delay buffers and
short wires, arrives as estimated.

Slice clock lag (top-11)
------------------------

At the tree stage of top-10 the request inputs into the slices missed setup by
57 ps. They are timed from the core's mean register, and an input delay with a
reference pin gets no common-path credit, so the derates take some 65 ps out
of them. The slices' outputs into core registers kept 28 ps and the core's
inputs into the slices 56 ps of hold, so the tree stage now sets the slices'
flops 40 ps after the core's mean (commit ``7714cab``). A trunk that splits in
two and two again was tried first: it balanced the four slice pins to 0.9 ps
with no delay buffers but gave 362 ps at every pin, 16 ps more than the chain of
taps with delay buffers, and was not kept.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics, SS
     - top-10
     - top-11
   * - request inputs into the slices, worst setup
     - -57.1 ps
     - -39.7 ps
   * - ``mem_ready`` into the miss arbiter, worst setup
     - -46.7 ps
     - -42.4 ps
   * - slice outputs into core registers, worst setup
     - +28.3 ps
     - +21.2 ps
   * - core into slice inputs, worst hold at FF
     - +60.9 ps
     - +43.0 ps

Run top-11's tree, global and detailed routing, ECO and final stages ran by
hand in a scratch folder with the scripts of commit ``3bf9099``, on top-10's
placed database (global routing without overflow, detailed routing 66 minutes
with 0 violations, 394 cells swapped by the ECO). It carries the same root
buffers in the channel, so after routing it misses in the same way as top-10,
by less.

The project's own scripts on run top-11's netlists: the scan shift simulation
passes on all 40 chains (725 s), once the quad's chain file was rebuilt from
top-10's placement (a first attempt read the file of top-9's placement, and
the top's own eight chains failed from their first register); the four-state
reset check passes; the SLVT share is 1.27% of the top's own 27,240 cells and
10.22% of the quad's 149,980. Flat timing (``scripts/flat_sta.py``, with its
constraint check now clean in both modes) reads setup -168.6 ps at SS, where
sign-off with the slice's views reads -106.7 ps, and hold -127.9 ps at FF, as
sign-off does.

Clock buffers out of the channels (top-12, a trial)
---------------------------------------------------

Run top-12 is top-11 with one change to the tree stage, tried in a scratch
copy and not in the flow: after ``repair_clock_nets``, every clock buffer east
of the west block and north of the south strip (57 of them) moved to the
nearer of the two, and the tree was then legalized and balanced as before.
Global routing's hold estimate went from -212.3 to -50.6 ps, and detailed
routing ended with 0 violations (67 minutes). Sign-off of slack, clocks and
electrical rules (``--only``) on its routed database, after the ECO's 161
swaps:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11
     - top-12
   * - setup at SS, worst and endpoints
     - -106.7 ps, 223
     - -104.5 ps, 174 (worst now ``u_slice0/miss_valid`` into the spare queue's clock gate)
   * - output setup at SS
     - -52.4 ps, 5 outputs
     - -314.9 ps, 20 outputs (``mem_payload``)
   * - hold at FF, worst and endpoints
     - -127.9 ps, 203
     - -27.2 ps, 73
   * - output hold at FF
     - -14.4 ps
     - passes
   * - shift-mode hold at SS
     - -45.1 ps (``reg_rst_n``)
     - -91.2 ps (``rst_n`` into its synchronizer)
   * - signal slew over 320 ps at SS
     - 9 pins, worst 679 ps
     - 36 pins, worst 796 ps

The move takes most of the hold miss away, but the memory outputs, which leave
the miss arbiter in the middle of the south strip for the east edge, now miss
setup by 315 ps, and more nets exceed the slew limit. The change is kept out of
the flow until the tree and the electrical repair after routing are reworked
together.

The IR phase script on run top-11 (``--odb`` of its layout, the power of its
whole run) reads 1.87% on both rails at the nominal phase and 1.87% (VDD) and
1.86% (VSS) at the swapped phase, at 1.25 times the virus power, all within
2.25%. On run top-9 it read 2.30% for the swapped VSS with the same grid; the
cause of that change has not been looked into.

Clock arms and clean channels (runs slice-12 and top-13)
--------------------------------------------------------

Run top-11's setup and hold misses came from the core register tree's upper
branch points, which the tree builder put in the channels between slices (the
centre of the tree's sinks fell on slice 0). The tree stage now splits each
clock port's loads into two arms, the west block and the south strip, gives
each arm a root buffer at the centre of its loads, clamped inside the arm, and
lets the tree builder work inside each arm. The arms are then brought to one
mean arrival at their registers by delay buffers ahead of the earlier arm's
root. Run top-13's tree stage::

  [INFO CTS-0011]  Clock net "clk_south_arm_net_regs" for registers has 501 sinks.
  [INFO CTS-0011]  Clock net "clk_west_arm_net_regs" for registers has 82 sinks.
  clk: west arm 384.1 ps, south arm 396.8 ps
  clk_west_arm_delay: arrival 411.6 ps, target 402.8 ps
  reg_clk: west arm 262.5 ps, south arm 257.0 ps

A first trial ran the new tree stage on run top-11's placed database in a
scratch folder. At global route, before any repair there, it read (functional
mode, one corner a session, as sign-off times: setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Global route, functional mode
     - top-11
     - trial of top-13
   * - setup WNS, TNS, endpoints
     - -66.4 ps, -1,312.8 ps, 59
     - -35.7 ps, -246.7 ps, 18
   * - hold WNS
     - -49.0 ps
     - -30.0 ps (74 endpoints)

The trial's worst hold misses were at the inputs of the stack-distance
counter SRAMs, whose clock pins hang on leaves 30 and 53 um away, and the tree
stage's hold repair had run on placement parasitics. The global-route stage
therefore now repairs electrical rules, setup (with ``scan_en`` and
``test_mode`` held low) and hold on global-route parasitics, followed by an
incremental route. The trial also showed single gates and buffers left halfway
up the channels between slices, whose nets route round a slice (the 679 ps slew
of run top-11 was one of them). Placement blockages over the channels failed:
present during global placement, the placer diverged (GPL-0305); added after
it, they covered the fixed tap and end cells of the channels' rows (DPL-0004).
The placement, tree and global-route stages now move every movable cell whose
centre lies in a channel, above the first 6.48 um that hold the buffers of the
slices' south pins, to the channel's nearer end before legalization (16 and 1
cells in run top-13's placement, 8 in its tree stage, 3 at global route). The
top's ECO stage now also swaps cells on setup-failing paths to the next faster
flavour, after the hold swaps (``flow/common/setup_swap.tcl``).

Both levels were then rebuilt by ``make`` from an empty build folder with the
flow of commit ``a8e546e`` (``make slice-views slice-gds``, then ``make
top-gds top-bumps``), and each was signed off with ``signoff run --record``.
The slice's detailed route took 57 minutes on eight threads and ended with no
violations; its ECO swapped two cells. The top's global route had no overflow,
its repair there added 43 hold buffers, detailed routing took 43 minutes with
9,487, 1,383, 1,017, 21 and then no violations, and its ECO swapped 5 cells for
hold and 9 for setup.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-11
     - top-13
   * - setup at SS / TT / FF, functional mode
     - -106.7 / +49.2 / +82.7 ps
     - +0.4 / +78.6 / +120.0 ps
   * - hold at SS / TT / FF, functional mode
     - -43.3 / -96.3 / -127.9 ps
     - +24.6 / +16.7 / +4.9 ps
   * - hold at SS / TT / FF, shift mode
     - -45.1 ps at SS
     - -46.8 / -36.2 / -29.4 ps, one endpoint (``reg_rst_n``)
   * - output setup at SS, output hold at FF
     - -52.4 ps, -14.4 ps
     - +5.3 ps, +36.4 ps
   * - port register skew, ``clk``, SS
     - 69.4 ps
     - 69.8 ps (15 of 229 port registers over 50 ps)
   * - clock slew at TT
     - 63.5 ps on 9 pins
     - 67.3 ps on 17 pins
   * - signal slew at SS
     - 679 ps on 9 pins
     - 353.6 ps on 18 pins
   * - power under the virus, IR drop VDD / VSS
     - 244.4 mW, 1.517% / 1.533%
     - 244.1 mW, 1.516% / 1.534%

The shift-mode hold miss is a constraint gap, not a tree fault: the
constraints give ``rst_n`` and ``reg_rst_n`` input delays only in shift mode,
and the flow and its ECO read the flow mode, so nothing repairs that path. The
remaining signal slew misses are loads of one net each (47 loads of one BUFx5
in the register file) whose routed wires exceed the limit; the top has no
electrical repair after routing. Global-route parasitics read the two arms of
``clk`` 48 ps apart at SS (south 487.1 ps, west 535.1 ps, mean arrival at the
registers), where the tree stage had balanced them on placement parasitics,
and the two counter SRAMs' clock pins 45 to 59 ps after the west arm's mean.

The whole quad run is SIGNOFF FAIL with 26 checks passing, DRC and LVS among
them. Besides the open items it failed two checks of its own making: three
pending rows under which nothing failed any more (setup, output setup and
output hold, now removed), and the levels check, since the slice's run had
failed before its two new misses were listed. The slice, rebuilt from a clean
checkout (run slice-12), routes differently from slice-10 and misses two
electrical limits that slice-11 met. With its two misses listed, the slice's
whole run was repeated and reads::

  SIGNOFF OPEN slc_slice (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and the quad's slack and levels checks, run alone with the pending rows as they
now stand (``--only slack,levels``), read both as open rather than failed. The
quad's whole run, repeated on the same layout (``signoff run --record``), then
read the same figures and::

  SIGNOFF OPEN slc_quad (not signed off): 26 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, faults, record

The slice's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-11
     - slice-12
   * - setup at SS / TT / FF
     - +27.6 / +126.8 / +177.9 ps
     - +9.5 / +140.9 / +192.5 ps
   * - hold at SS / TT / FF
     - +9.5 / +9.3 / +3.4 ps
     - +26.7 / +18.4 / +4.3 ps
   * - clock slew at TT
     - 56.9 ps
     - 61.7 ps on 1 of 3,997 pins
   * - signal slew at FF
     - passes
     - 342.9 ps on 20 pins, all loads of one net of 52 (its driver's output 92 ps)
   * - IR drop VDD / VSS, power
     - 0.587% / 0.594%, 57.2 mW
     - 0.587% / 0.594%, 57.2 mW

The project's own scripts on runs slice-12 and top-13: the scan shift
simulation passes on the slice's 8 chains (67 s) and on the quad's 40 (376 s);
the four-state reset check passes on RTL and with both routed netlists; the
SLVT share is 12.25% of the slice's 30,754 cells, 1.71% of the top's own
26,816 and 10.36% of the quad's 149,832. Flat timing reads setup -20.5 ps at
SS, on ``req3_payload[40]`` into slice 3's request-ready register, where
sign-off with the slice's views reads +0.4 ps at worst; hold +20.8 ps at SS and
+0.9 ps at FF in the functional mode, and -46.8 ps at SS in shift mode
(``reg_rst_n``, as in sign-off). The IR phase script reads 1.87% at both phases
on both rails (1.89% for the swapped VSS) at 1.25 times the virus power.

Reset hold budget in the flow mode (top-14, a trial)
----------------------------------------------------

Run top-14 is top-13 with one change to the constraints, tried in a scratch
copy and not in the flow: in the flow mode, which the flow's repairs and its
ECO read, ``rst_n`` and ``reg_rst_n`` carry shift mode's input delays of 0 ps
(their hold budgets) in place of the false hold paths that the functional mode
keeps. The change reaches every stage of the top, so the quad was rebuilt from
synthesis on slice-12's views and routed (0 violations, 44 minutes), and its
slack, clocks and electrical checks were run alone (``--only``):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-13
     - top-14 (trial)
   * - hold at SS / TT / FF, shift mode
     - -46.8 / -36.2 / -29.4 ps
     - +25.2 / +13.5 / +5.5 ps
   * - setup at SS, functional mode
     - +0.4 ps
     - -46.7 ps, 171 endpoints (``mem_ready`` into the miss arbiter's spare queue)
   * - output setup at SS
     - +5.3 ps
     - -11.2 ps (``scan_out[30]``)
   * - port register skew, ``clk``, SS
     - 69.8 ps
     - passes
   * - clock slew at TT
     - 67.3 ps on 17 pins
     - 100.7 ps on 23 pins (``u_registers/response_toggle``)
   * - signal slew at SS
     - 353.6 ps on 18 pins
     - 340.7 ps on 1 pin (``scan_out_35_buffer/A``)

The reset paths now meet hold, but the new placement left ``mem_ready`` into
the spare queue 47 ps short at SS, where top-13 met it by 0.4 ps: that input
has 450 ps inside the cycle, and its route from the east edge to the arbiter in
the middle of the south strip takes about 200 ps. The change is kept out of the
flow until that path has margin in any placement.

Slice electrical repair, clock leaves and hot spot (run slice-13)
-----------------------------------------------------------------

Run slice-12 missed two electrical limits on its routed layout: 342.9 ps of
signal slew at FF on the 52 loads of one placement buffer, and 61.7 ps of clock
slew at TT on one pin. Its IR drop left no margin on the 0.6% share (VSS
0.594%), with the peak on the PLRU register file, whose 8.36 um width met two
strap pairs, and the next ones at the upper corners of the east tag SRAMs.
Run slice-13 changes the flow only:

- electrical repair at every stage limits fanout to 24 and repairs slew with a
  22% margin, so that routed RC stays under the 320 ps limit;
- leaf clusters of 16 sinks over at most 35 um (the stock 20 over 50 um);
- M5 straps over the tag SRAMs, the shadow SRAM and the PLRU register file at
  2.7 um, half the core pitch, where they take no track of the tag bus;
- the ECO adds setup swaps to the next faster flavour after the hold swaps;
- the fast corner reads the kit's 211120 SIMPLE_RVT library only, not also its
  250407 one.

The fanout buffers cost setup on the slowest path once routed. The ECO stage's
own session, on RCX parasitics::

  worst slack min 9.9
  cells swapped: 0
  cells swapped: 3
  worst slack max 12.0

Sign-off of run slice-13 (``signoff run --record``, the whole run)::

  SIGNOFF PASS slc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - slice-12
     - slice-13
   * - setup at SS / TT / FF, functional mode
     - +9.5 / +140.9 / +192.5 ps
     - +12.1 / +140.1 / +205.2 ps
   * - hold at SS / TT / FF
     - +26.7 / +18.4 / +4.3 ps
     - +19.1 / +17.8 / +9.9 ps
   * - clock slew at TT
     - 61.7 ps on 1 of 3,997 pins
     - 47.1 ps, passes
   * - signal slew at SS / FF
     - 326.6 / 342.9 ps on 11 / 20 pins
     - 293.9 / 206.7 ps, passes
   * - port register skew at SS
     - 28.9 ps
     - 26.5 ps
   * - insertion delay at SS (mean at the registers)
     - 289.5 ps
     - 287.6 ps
   * - IR drop VDD / VSS
     - 0.587% / 0.594%
     - 0.476% / 0.557%
   * - power under the virus
     - 57.2 mW
     - 56.6 mW
   * - cells placed, router violations
     - 30,754, 0
     - 30,449, 0

The drop's peak moved to the clock buffers that drive the tag SRAMs' clock
pins, beside the upper corners of the east tag SRAMs (VSS at
``clkbuf_leaf_17_clk_regs_macro``, 82.9 by 202.5 um; VDD at
``clkbuf_leaf_18_clk_regs_macro``, 82.9 by 118.5 um). VSS keeps 7% of the
share as margin, short of the 10% aimed at; the next step there is strap
capacity at those row ends, or the buffers a few microns into the logic. Maps
from before and after are ``runs/ir/slice12_*.png`` and
``runs/ir/slice13_*.png``, on one scale.

Memory port stage and the top's tree on routed parasitics (trial top-15, run top-16)
------------------------------------------------------------------------------------

The memory port stage (commit ``dc82c5a``) ends ``mem_ready`` on a four-entry
queue in the south-east corner, fenced level with the memory pins (region
``south_east``, inclusive). The flow of the top changed with it:

- the resets keep their shift-mode hold budgets in the flow mode (input delay
  0 ps), and the flow's setup repair leaves out the scan inputs, which the
  functional mode holds off and shift mode times at 10 ns;
- electrical repair limits fanout to 24, repairs slew with a 22% margin and
  puts repeaters at most 100 um apart;
- leaf clusters of 16 sinks over at most 35 um;
- a third arm of the ``clk`` tree for the memory port stage, fed from the port
  and delayed to the core's mean after the slices' trunk is set;
- at global route, the arms, the register clock and the slices' trunk are
  balanced again on global-route parasitics, and the design is routed again
  before the repairs;
- no cell is placed in the gaps between the counter SRAMs and slice 0, whose
  rails reach the M5 straps at one end only (the cause of the swapped-phase IR
  figure, ``runs/ir/README.rst``).

Trial top-15 ran the new RTL on slice-12's views, to global route, in a scratch
build. Read in one-corner sessions with the functional constraints and the
design routed again in the session (not from the guide file, whose estimate
was pessimistic), ``mem_ready`` into the stage met setup by 49.6 ps at SS, where
top-13 had 0.4 ps into the arbiter. Its stage's control registers hung on the
far end of the south arm, 120 ps after the port registers' mean, which the
third arm answers.

Two attempts failed on the way and are not in the flow. Buffers added to the
arms inside the incremental route stopped the repairs with ``[ERROR EST-0104]
inconsistent parasitics state``, also with the parasitics estimated again in
between; the balancing now routes the design again and clears the stale nets
with a placement estimate. A placement blockage over the SRAM gaps that
covered the rows' end cells stopped placement with ``[ERROR DPL-0033]``; the
blockages now stop at fixed cells. The shared charge path of the bandwidth
unit left the buckets 222 ps short after placement and was taken back
(commit ``0dcc269``).

Run top-16's global route, after the stage's repairs, read in the same way
(functional constraints without the functional-mode file, so the slices' scan
inputs show as well):

.. list-table::
   :header-rows: 1

   * - Global route, one corner a session
     - run top-16
   * - port registers on ``clk``, largest distance from their mean (SS)
     - 8.7 ps (88 registers, mean 690.1 ps)
   * - port registers on ``reg_clk`` (SS)
     - 3.3 ps (61 registers, mean 707.0 ps)
   * - hold at FF, functional
     - +3.0 ps, no endpoint missing
   * - setup at SS, functional
     - -123.4 ps (``req3_ready``), with ``mem_ready`` into the stage -70.4 ps

The clock tree is longer than run top-13's: the ``clk`` arms read 668 to
674 ps at SS on global-route parasitics, against about 560 ps. At that
insertion the 5% derates take about 80 ps from each port path (the reference
register late, the capturing register early): ``mem_ready`` into the stage's
head registers launches at 676.6 ps and is captured at 595.3 ps. A hold buffer
that the repair put at the root of ``mem_ready``'s fanout (BUFx2, 23 loads,
87.5 ps) takes most of the rest. ``req3_ready`` is gated by the core reset
synchronizer in the middle of the south strip, whose register is a late leaf
(736.4 ps).

Sign-off of run top-16 (RTL ``0dcc269``, flow ``38e4a2d``, slice-13's views;
``signoff run --record``, the whole run). Its first reading was::

  SIGNOFF FAIL slc_quad (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

Two pending rows (signal slew, port skew) had nothing left under them, and the
slack misses had moved. The rows were rewritten with the figures below, and the
whole run repeated on the same layout reads::

  SIGNOFF OPEN slc_quad (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-13
     - top-16
   * - register setup at SS / TT / FF, functional mode
     - +0.4 / +78.6 / +120.0 ps (``mem_ready`` into the arbiter)
     - +1.5 / +96.9 / +145.5 ps (``mem_ready`` into the stage)
   * - output setup at SS / TT / FF, functional mode
     - +5.3 / +71.5 / +110.1 ps
     - -100.9 / +28.5 / +100.9 ps, 15 endpoints, the slices' ``scan_out``
   * - hold at SS / TT / FF, functional mode
     - +24.6 / +16.7 / +4.9 ps
     - -2.9 / +2.6 / +3.5 ps, 4 request inputs into slice 0 at SS
   * - hold at SS / TT / FF, shift mode
     - -46.8 / -36.2 / -29.4 ps (``reg_rst_n``)
     - -2.9 / -1.2 / +3.5 ps (request and scan inputs into slice 0)
   * - port register skew on ``clk`` at SS
     - 69.8 ps
     - 49.1 ps, passes (worst ``u_core_reset/u_sync/q``)
   * - insertion delay of ``clk`` at SS (mean at the registers)
     - 559.1 ps
     - 604.3 ps
   * - clock slew at TT
     - 67.3 ps on 17 pins
     - 141.0 ps on 30 of 2,754 pins
   * - signal slew at SS
     - 353.6 ps on 18 pins
     - 285.0 ps, passes
   * - IR drop VDD / VSS, nominal phase
     - 1.516% / 1.534%
     - 1.501% / 1.520%
   * - power under the virus
     - 244.1 mW
     - 242.3 mW
   * - DRC, LVS, levels, goals
     - pass (levels read the slice as OPEN)
     - pass (the slice PASS; die 113,421 um2 against 113,500)
   * - top's own cells at synthesis / placed
     - 24,190 / 26,816
     - 24,167 / 30,577

The memory port stage gave ``mem_ready`` margin only at TT and FF: at SS it
meets setup by 1.5 ps, after the ECO's swaps, because the tree's insertion
grew and the derates take about 60 ps from each port path. The functional
mode's output budget of the slices' scan outputs, which cross the south strip
to the west edge, no longer fits. The clock slew comes from the leaf that
carries counter SRAM 1's clock pin 57 um from its buffer; an own buffer at each
SRAM's clock pin, as in the slice, is the next step.

The project's own scripts on run top-16 and slice-13: the scan shift simulation
passes on the slice's 8 chains (497 to 500 flops, 62 s) and on the quad's 40
(300 to 500 flops, 236 s); the four-state reset check passes on RTL and with
both routed netlists; the SLVT share is 12.59% of the slice's cells, 3.49% of
the top's own and 10.76% of the quad's 152,373; flat timing reads functional
setup -89.9 ps at SS (TNS -4,876 ps), hold +5.4 ps at SS and +6.2 ps at FF,
and shift mode meets setup and hold (where top-13 read -46.8 ps of shift hold).
Flat timing's worst path is ``mem_ready`` into the stage: it takes the input
budget from the mean of every ``clk`` register of the flat netlist (here
``u_slice0/u_replace.mask_table[11][0]``, 737.9 ps), which the slices' flops
dominate, where sign-off with the slice's views takes the top's registers
(604.3 ps). The slices' flops stand 40 ps after the top's mean by design, and
their trees are deeper, so the flat reference is later by about 130 ps.
