Integration notes
=================

The quad ``slc_quad`` is delivered as one hardened block. It contains four
placements of the hardened slice ``slc_slice`` in a row, the top's own logic in
a west block and in strips above and below the slices, and two counter SRAMs.
The chip places 32 copies. Port behaviour, payloads and registers are defined
in the interface specification and are not repeated here.

Outline and placement
---------------------

The outline is 476.28 x 238.14 um (113,420 um2). The slices (104.22 x 205.20 um
each) stand in a row with channels of 8.1 um, between a west block of 24.84 um
and an east column of 8.1 um. A north strip of 5.94 um holds the request
buffers, and a south strip of 24.84 um holds the slice buses, the command
buffers and the miss arbiter.

The origin must lie on the chip's 50 um bump grid, with a bump 25 um from the
west and south edges, because the power grid is built for that alignment.
Copies never abut. The network stop abuts the north edge and the four data
arrays the south edge, and the east and west edges need routing space for the
memory side and the west pins. The quad routes signals on M1 to M7 and uses M8
and M9 for power only. Its abstract blocks all layers over the whole outline,
and no chip net may cross the quad.

Pins
----

Request and command pins stand straight above or below the slice pin that they
feed (slice 0 is the westernmost), so each group lies within the width of its
slice. The memory pins are at 0.24 um pitch from 1.5 um above the south edge.
The west pins are spaced evenly at about 0.91 um from 2.0 um above the south
edge, in the order of the table from south to north. ``quad_id`` must be tied
to the copy's number and never changes while the clocks run.

=====================  ===============================================================  =====  =====  ====================
Group                  Ports                                                            Side   Layer  Position
=====================  ===============================================================  =====  =====  ====================
Requests               ``reqN_valid``, ``reqN_ready``, ``reqN_payload``                 north  M5     over slice N
Commands               ``cmdN_valid``, ``cmdN_payload``                                 south  M5     under slice N
Memory port            ``mem_valid``, ``mem_ready``, ``mem_payload``                    east   M4     lowest 21 um
Scan                   ``scan_in``, ``scan_out`` (40 each), ``scan_en``, ``test_mode``  west   M4     southmost
Clocks, resets, strap  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``quad_id``      west   M4     above scan
Throttles              ``throttle_level[47:0]``                                         west   M4     above the clocks
AXI4-Lite              ``s_axi_*``                                                      west   M4     above the throttles
Test access port       ``jtag_*`` (five pins)                                           west   M4     northmost, to 225 um
Supply                 ``VDD``, ``VSS``                                                 top    M9     straps
=====================  ===============================================================  =====  =====  ====================

Power
-----

``VDD`` and ``VSS`` come from the chip's bumps, which alternate in a
checkerboard at 50 um pitch. Under each of the ten bump columns the quad has a
VDD and a VSS M9 strap side by side (1.6 um wide, VDD to the west), 2.5 um west
of the column centre and inside every bump's 16 um footprint, so a bump of
either rail lands on its own strap. The supply pins are these M9 straps and, in
the abstract, the M8 straps of 1.6 um at 5.4 um pitch below them.

Each copy has 25 bumps of each rail. A copy moved by an odd number of pitches
sees the rails swapped, which gives two phases, and either may be used. At the
nominal phase the bump at (25, 25) um is VDD, and at the swapped phase VSS.

The limit is 3% per rail at 1.25 times the virus power, which is 2.4% at the
virus power itself. It is shared 1.8% to the top, measured from the bumps, and
0.6% to the slice, measured from its supply pins. All figures take the power
over the virus traffic alone, with the memory port at its full rate. The quad
of the repaired RTL (run top-32 with slice-18) draws 244.8 mW at TT (about
350 mA at 0.7 V), made of four slices at 57.1 mW and about 16 mW of the top's
own logic and counter SRAMs. SRAM power in the IR analysis is a fixed figure
per macro from the specification (5 mW for each tag and shadow SRAM, 2 mW for
each PLRU and counter SRAM), and the power and drop figures are estimates.

=======================================================  ======  ======  =====
Static IR drop                                           VDD     VSS     Limit
=======================================================  ======  ======  =====
Top, virus power, nominal phase (sign-off, top-32)       1.516%  1.533%  1.8%
Top, 1.25 times, nominal phase (own script, top-32)      1.87%   1.87%   2.25%
Top, 1.25 times, swapped phase (own script, top-32)      1.86%   1.86%   2.25%
Slice, virus power, from its pins (sign-off, slice-18)   0.351%  0.348%  0.6%
Stack, 1.25 times, worse phase (own script, slice-18)    2.31%   2.31%   3%
=======================================================  ======  ======  =====

Clocks
------

============  ==========  =====  ============================================
Port          Functional  Shift  Relation
============  ==========  =====  ============================================
``clk``       1.0 ns      10 ns  core clock
``reg_clk``   2.0 ns      10 ns  ``clk`` divided by two, rising edges aligned
``jtag_tck``  20 ns       20 ns  asynchronous to both
============  ==========  =====  ============================================

``reg_clk`` is divided from ``clk`` by the chip's clock controller, and its
rising edges must coincide with every other rising edge of ``clk``. Paths
between the two clocks are timed as synchronous, and the clock controller must
deliver both to the quad's pins with the same arrival. Inside the quad the
``reg_clk`` tree is delayed at its root to the mean arrival of the ``clk``
registers, and the slices' flops stand 40 ps after that mean. That mean lies
about 600 ps after the ``clk`` pin at SS. The port budgets count from it, so
the chip must clock the registers of the network stop, the data arrays, the
memory side and the AXI4-Lite master at that same arrival, or take the
difference out of their side of each budget. ``jtag_tck`` needs no balancing.
In shift mode ``clk`` and ``reg_clk`` both run at 10 ns (100 MHz).

Resets
------

``rst_n``, ``reg_rst_n`` and ``jtag_trst_n`` are active low. Each may be
asserted and released at any time. ``rst_n`` and ``reg_rst_n`` must stay
asserted for at least the width that the interface specification gives under
Resets. Both of their edges pass through a two-flop synchronizer on the
domain's clock, which must therefore run while the reset is asserted.
``jtag_trst_n`` resets the TAP as soon as it falls, with or without
``jtag_tck``, and only its release passes a synchronizer (two rising edges of
``jtag_tck``). In test mode (``test_mode`` high) the synchronizers are bypassed
and the internal resets follow the pins.

===============  ==========================================================
Reset alone      Effect
===============  ==========================================================
``rst_n``        From the second ``clk`` edge after the fall, the slices
                 and the top's core logic are in reset. ``reqN_ready``,
                 ``cmdN_valid`` and ``mem_valid`` are low, and requests
                 accepted before that edge get no command. The reset
                 generation advances by one. After release the slices
                 clear their SRAMs in 256 cycles and the way masks are
                 sent again, and only then does ``reqN_ready`` rise. AXI
                 accesses to core registers get SLVERR meanwhile.
``reg_rst_n``    The AXI4-Lite slave and the registers return to their
                 defaults and the default masks are sent to the slices.
                 Traffic goes on. No AXI handshake completes during the
                 reset.
``jtag_trst_n``  The TAP is in Test-Logic-Reset from the fall. The reset
                 starts no BIST, and a running BIST finishes and keeps
                 its result.
===============  ==========================================================

The network stop and the data arrays must take the same core reset and clear
their queues. The memory side may still return FILLs for READs sent before the
reset. The quad answers them with STALE, and the data array drops their data.
At power-up ``rst_n`` and ``reg_rst_n`` must each be asserted for at least that
width, with its clock running. ``jtag_trst_n`` must be asserted at power-up,
with or without ``jtag_tck``, because the TAP has no power-on reset. The resets
need not overlap, because no reset clears the reset generation.

Port budgets
------------

An input delay is the part of the cycle that the chip uses before the quad's
pin, and an output delay the part that it needs after the pin. Both count from
the mean clock arrival at the quad's registers of that clock, at each corner,
and registers on port paths must lie within 50 ps of that mean. Hold budgets
are 0 ps.

================  =============================================  ============  ======  ======
Interface         Ports                                          Clock         Input   Output
================  =============================================  ============  ======  ======
Requests          ``reqN_*`` (valid, ready, payload)             ``clk``       450 ps  450 ps
Commands          ``cmdN_valid``, ``cmdN_payload``               ``clk``               400 ps
Memory port       ``mem_ready``, ``mem_valid``, ``mem_payload``  ``clk``       550 ps  550 ps
Throttles         ``throttle_level``                             ``clk``               550 ps
AXI4-Lite         ``s_axi_*``                                    ``reg_clk``   900 ps  900 ps
Test access port  ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``       ``jtag_tck``  5 ns    5 ns
Scan controls     ``scan_en``, ``test_mode``                     ``clk``       500 ps
Scan chains       ``scan_in``, ``scan_out``                      chain clock   500 ps  500 ps
Core reset        ``rst_n``, shift mode                          ``clk``       500 ps
Register reset    ``reg_rst_n``, shift mode                      ``reg_clk``   900 ps
TAP reset         ``jtag_trst_n``, shift mode                    ``jtag_tck``  5 ns
================  =============================================  ============  ======  ======

In the functional mode the resets are asynchronous and are only bounded to one
core cycle. The scan chains are shift-mode ports: in the functional mode
``scan_in`` reaches no register, and ``scan_out``, which the RTL ties low and
which then carries the last chain register's value, has a hold budget only. A
chip that chains ``scan_out`` of one quad into ``scan_in`` of another, or takes
it to a tester channel, reads it in shift mode alone. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs
with a 4 fF load. Timing uses 30 ps of setup and 8 ps of hold uncertainty and a
5% derate (10% on the SRAMs), at SS (0.63 V, 100 C), TT and FF. The SRAM views
are typical only, so every slack on a path through an SRAM is an estimate.

Memory port
-----------

The memory side must keep the order of requests to one line. It returns each
READ's data as a FILL, with the READ's ID, to the slice that owns the line, and
takes each WRITEBACK's data from the data array, paired by the ID.
``mem_ready`` may stay low for any time, because no request port waits for it.

``mem_ready`` ends on a queue of four requests (a head register and three
entries) in the south-east corner, beside the memory pins, and ``mem_valid``
and ``mem_payload`` leave from its head register. The miss arbiter in the
centre of the south strip feeds the queue through a send register. A request
therefore reaches ``mem_valid`` one cycle later than through the arbiter alone,
and the port carries at most 4 requests in 5 cycles while ``mem_ready`` stays
high. A writeback's tracker entry is freed only after the memory side has
accepted it. The throttle levels change in the second cycle after the memory
request or refill that moves them. At 0.09 misses per cycle the eight tracker
entries of a slice cover a memory latency of about 74 cycles, and beyond that
READ misses get RETRY.

Scan and test access
--------------------

All flip-flops are on scan chains except the TAP, the BIST start's TAP reset
synchronizer on ``clk`` and the first stages of the other synchronizers (85
flops in the top, none in a slice). The chain list that the flow writes gives,
for each chain, its index, clock, scan ports, the slice it runs through, its
length and its flops in order from ``scan_in``. The counts below are those of
runs slice-18 and top-32.

==========  ================  ===========  ========  =======  =============
Chains      Run through       Clock        Length    Inverts  Flops
==========  ================  ===========  ========  =======  =============
8N to 8N+6  slice N           ``clk``      502 each  no       3,514 a slice
8N+7        slice N           ``clk``      496       no       496 a slice
32 to 36    top's core logic  ``clk``      307 each  yes      1,535
37          top's core logic  ``clk``      305       yes      305
38          register file     ``reg_clk``  423       yes      423
39          register file     ``reg_clk``  422       no       422
==========  ================  ===========  ========  =======  =============

The quad has 18,725 scan flops on 40 chains, and the slice alone has 8 chains
(4,010 flops) on the slice's ports. To shift, the tester holds ``scan_en`` and
``test_mode`` high and runs ``clk`` and ``reg_clk`` at 10 ns. The kit's scan
flop has only an inverted output, so the data inverts at each flop, and a chain
of odd length delivers its ``scan_in`` inverted at ``scan_out``. The
constraints define the functional and shift modes only.

The memory BIST of all 26 SRAMs is started and read through the TAP. Its
instruction register has 4 bits, captures ``0001`` and holds IDCODE after
Test-Logic-Reset. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``.

===========  ====  ========  =============================================
Instruction  Code  Register  Use
===========  ====  ========  =============================================
IDCODE       0001  32 bits   captures 0x151C0001
BIST_START   1000  1 bit     Update-DR with 1 starts all BIST engines
BIST_STATUS  1001  10 bits   captures done in bits 3:0 (slices 0 to 3) and
                             4 (top), fail in bits 8:5 and 9
BYPASS       1111  1 bit     any other code selects it as well
===========  ====  ========  =============================================

A start is ignored while the core is in reset. A run takes about 2,600 core
cycles, and done and fail stay until the next start or core reset. While BIST
runs, and after it, the request ports are not ready, and the SRAM contents are
lost. The quad accepts requests again only after a core reset.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``. They
come from the signed-off database of each level or, where a level is not signed
off, from its best routed database. ``DESIGN`` is ``slc_quad`` or
``slc_slice``.

============  =================================  ==========================================
View          Path under ``build/handoff/``      How to read it
============  =================================  ==========================================
GDS           ``DESIGN/DESIGN.gds``              copy of the final layout
LEF abstract  ``DESIGN/DESIGN.lef``              pins and supply straps, all layers blocked
Liberty       ``DESIGN/DESIGN_CORNER.lib``       ``slow``, ``typical`` and ``fast`` for SS,
                                                 TT and FF, functional mode
Netlist       ``DESIGN/DESIGN.v``                final netlist with scan stitched
SPEF          ``DESIGN/DESIGN.spef``             one extraction, used at each corner
SDC           ``DESIGN/DESIGN_MODE_CORNER.sdc``  ``func`` or ``shift`` at each corner
============  =================================  ==========================================

The SDC is written per corner because the register that the port budgets refer
to is the one nearest the mean clock arrival at that corner. The Liberty models
time each port from the clock pin, with the insertion delay inside their arcs,
and their SRAM arcs are estimates. ``make handoff-read`` reads each view back
and times the quad's slow model against the flat netlist at its ports.

On run top-23 the quad's slow model, read back with the constraints of the
functional mode and the mean clock arrival (``clk`` 644.8 ps, ``reg_clk``
589.6 ps) moved to the ports' side, read these worst slacks against the flat
netlist with its SPEF at SS (model minus flat, ps):

==========  =======  =============  ============
Ports       Side     Setup          Hold
==========  =======  =============  ============
AXI         input    +80.4          +72.1
AXI         output   -32.4          -19.6
commands    output   -29.6          -40.8
memory      input    +77.3          +94.0
memory      output   -29.4          -32.2
requests    input    +86.3          +100.8
requests    output   -29.5          +16.3
throttles   output   -29.6          -32.9
==========  =======  =============  ============

The model is optimistic by 72 to 101 ps on the inputs and pessimistic by 20 to
41 ps on the outputs (one exception, the request outputs' hold). Flat timing
puts the 5% derates on the quad's own clock tree, and the model holds one
clock-to-port arc without them. The read-back measures both sides from one
clock arrival: its flat side takes each budget from the register nearest the
mean arrival of all ``clk`` registers, the slices' flops included (644.8 ps at
SS), and the model's "moved" reading adds that same arrival. The differences
therefore compare like with like, but the read-back's absolute flat slacks are
not sign-off's, whose budgets count from the top's own registers (574 ps at
SS); ``scripts/flat_sta.py`` times the flat netlist against sign-off's
reference registers. The chip's timing should take the quad's ports from the
flat netlist and its SPEF, with the quad's own constraints; where it uses the
model, it should take 87 ps from every input's setup slack and 101 ps from
its hold slack.

Known limits
------------

Both levels pass their whole sign-off runs (SIGNOFF PASS, runs slice-16 and
top-23), and flat timing across the hierarchy passes. The limits that
integration should know are these:

* The quad's margins are thin. Setup at SS is +5.0 ps (functional mode), hold
  at FF +7.8 ps, and flat hold across the hierarchy +1.76 ps at SS (run top-23
  with slice-16). The mean clock arrival of the port registers on ``clk`` is
  574 ps at SS, so the 5% derates take about 57 ps from each port path; the
  port budgets in this document leave no room for a larger insertion at the
  chip's clock root than the quad's own.
* The register clock is balanced to the core clock after routing, on
  extracted parasitics (626.6 ps against 617.5 ps for the latest core arm at
  SS in run top-23). A chip clock controller that delivers ``reg_clk`` later
  than ``clk`` at the quad's ports takes that difference from every crossing
  into the core clock.
* The SRAM timing views are typical only (10% derate in place of 5%), and the
  SRAMs' power is a fixed figure from the specification, so every slack,
  power and IR figure that touches an SRAM is an estimate.
