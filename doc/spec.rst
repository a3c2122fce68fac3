Falconet-SLC quad specification
===============================

The quad holds the tags, replacement state, class partitioning and monitoring
for four slices of the system-level cache of a server SoC. The chip carries 32
quads, so 128 slices front 32 MB and each slice fronts 256 KB: 256 sets of 16
ways of 64-byte lines. The line data lives in four data arrays that abut the
quad and are driven by its commands. What is seen at the ports and registers is
specified in the interface document, which this specification does not repeat.

Set sampling, per-position hit counters and owner-tagged replacement follow
"Private cache partitioning based on distributed cooperative cache in
chip-multiprocessors", sections 2.2 to 2.4.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at synthesis
     - Cells as placed
   * - Partition
     - ``slc_slice``
     - ``u_slice0`` to ``u_slice3``, hardened once and placed four times
     - 25,592
     - 30,817
   * - Top
     - ``slc_quad``
     - one
     - 24,237 of its own
     - 30,285 of its own

Cell counts are standard cells without taps, fill or macros, as placed in runs
slice-17 and top-28 (``scripts/slvt_share.py``). The plan was 22,000 cells for a slice and 12,000 for the
top's own logic.

The slice is instantiated without parameter overrides. Its tracker size is the
parameter ``TRACKER_ENTRIES`` (legal 8 to 24), set in the slice itself to the
value that brings a slice nearest the planned 22,000 cells. The first
synthesis with 16 entries gave 31,574 cells, of which the tracker's entries,
word copies and CAM are the largest part, so the parameter is 8, which gives
25,847. Whatever differs between the four copies enters through tied ports
(``slice_id``).

Cells by unit
~~~~~~~~~~~~~

Cells, flops and area at the SS corner are counted by first-level instance with
``scripts/cells_by_unit.py``. The flow synthesizes the slice flat, and a flat
netlist names only flops, clock gates and macros after their unit, so the
slice's split below is taken from a synthesis of RTL 096973b with the hierarchy
kept. That netlist has 27,826 cells, 1,979 more than the flat one, because no
optimization crosses a unit boundary, and 3,998 flops against 3,997.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Instance
     - Cells
     - Flops
     - Area (um2)
   * - Tag array
     - ``u_tags``
     - 9,279
     - 1,144
     - 1,159
   * - Miss tracker
     - ``u_tracker``
     - 7,204
     - 1,525
     - 1,041
   * - Replacement
     - ``u_replace``
     - 3,556
     - 400
     - 410
   * - Pipeline control
     - ``u_pipeline``
     - 2,212
     - 480
     - 309
   * - Occupancy
     - ``u_occupancy``
     - 2,119
     - 238
     - 257
   * - Shadow tags
     - ``u_shadow``
     - 1,631
     - 31
     - 183
   * - Memory BIST
     - ``u_bist``
     - 1,402
     - 111
     - 162
   * - Request port
     - ``u_port``
     - 359
     - 59
     - 53
   * - Clearing sweep
     - ``u_sweep``
     - 46
     - 9
     - 6
   * - Slice's own logic
     - ``slc_slice``
     - 18
     - 1
     - 1
   * - Total
     -
     - 27,826
     - 3,998
     - 3,581

The top's figures are from the flow's netlist of the RTL with the memory port
stage (commit ``0dcc269``), which keeps the hierarchy.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Instance
     - Cells
     - Flops
     - Area (um2)
   * - Bandwidth
     - ``u_bandwidth``
     - 9,570
     - 746
     - 1,083
   * - Register file
     - ``u_registers``
     - 7,747
     - 885
     - 859
   * - Stack-distance counters
     - ``u_stack_distance``
     - 2,222
     - 276
     - 267
   * - Configuration
     - ``u_config``
     - 1,887
     - 264
     - 233
   * - Memory port stage
     - ``u_memory_port``
     - 1,484
     - 334
     - 205
   * - Test
     - ``u_bist``, ``u_tap`` and the three reset synchronizers
     - 755
     - 144
     - 101
   * - Miss arbiter
     - ``u_arbiter``
     - 451
     - 100
     - 64
   * - Top's own logic
     - ``slc_quad``
     - 51
     - 5
     - 5
   * - Total
     -
     - 24,167
     - 2,754
     - 2,816

A slice is 17% over the planned size at synthesis. The tag array and the miss
tracker hold 2,669 of its flops. Of these, 1,024 are the tag array's registered
512-bit read words of cycles 3 and 4 and 1,024 are the tracker's eight 128-bit
word copies. With their compare, update and forwarding logic the two units are
59% of the slice's cells.

In run slice-12 the slice grew by 4,907 cells from synthesis to the final
layout. The 2,403 buffers from synthesis are removed before placement. Hold
repair adds 4,762 buffers, about 3,900 of them on the scan chains' direct flop-to-flop shift paths
and about 250 ahead of SRAM inputs. The rest are 1,316 repair buffers, 981 clock
tree cells, 231 port and scan port buffers and 20 tie cells.

The top's own logic is twice the planned size, and the bandwidth unit and the
register file alone exceed the plan. Each of the bandwidth unit's 16 classes has
a 26-bit byte counter, a 17-bit bucket and three next-bucket paths (refill,
refill with a charge, charge alone), each with its own floor and level encoder.
Only one class is charged in a cycle, so the two charging paths of the other 15
classes are idle, and they are about 30% of the unit's cells. One shared
charging path, selected by the charged class, was proved equivalent and cut a
unit synthesis from 6,719 to 5,465 cells, but the class comes from the miss
arbiter's register in the middle of the south strip, and ahead of the
subtraction it left the buckets 222 ps short at SS after placement. The
per-class paths stay, with the class as their last select. The register file
keeps the way-mask, rate and burst tables (704 bits) in flops with write enable
and reset logic on every bit, and reads them and the core-domain counters
through 16:1 multiplexers.

Slice
-----

Ports
~~~~~

Every port of the slice is synchronous to ``clk`` except the scan chains. No
port width depends on ``TRACKER_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the quad's synchronizer, active low, taken by every flop on a ``clk`` edge
   * - ``slice_id``
     - in
     - 7
     - {quad, slice}, tied at the top, sent as memory ID bits 11:5 and compared with the quad and slice select bits of each request
   * - ``cfg_generation``
     - in
     - 20
     - reset generation, sent as memory ID bits 31:12 and compared with ID bits 31:12 of a FILL when the FILL is accepted
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake, ``req_ready`` registered
   * - ``req_payload``
     - in
     - 80
     - request
   * - ``cmd_valid``, ``cmd_payload``
     - out
     - 1, 24
     - one command per accepted request, in request order
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - memory request handshake. ``miss_valid`` and ``miss_payload`` hold until ``miss_ready``, a one-cycle pulse that the quad raises only after the memory port has accepted the request. At that edge the READ of the entry counts as sent, or its writeback's entry is freed.
   * - ``miss_payload``
     - out
     - 80
     - memory request
   * - ``sd_valid``, ``sd_class``, ``sd_position``
     - out
     - 1, 4, 4
     - stack-distance event, one pulse per event, in request order
   * - ``cfg_mask_valid``, ``cfg_mask_class``, ``cfg_mask_ways``
     - in
     - 1, 4, 16
     - one-cycle write of the way mask of one class, applied to every request accepted from the second ``clk`` edge after the edge that raises ``cfg_mask_valid``. After its reset the slice allows every way to every class until it has the 16 masks again, which the quad sends within the sweep after every core reset.
   * - ``cfg_occupancy_read``, ``cfg_occupancy_class``
     - in
     - 1, 4
     - one-cycle read of the occupancy count of one class
   * - ``cfg_occupancy_valid``, ``cfg_occupancy_count``
     - out
     - 1, 13
     - the count, valid for one cycle two cycles after the read
   * - ``cfg_error``, ``cfg_stale``, ``cfg_parity``
     - out
     - 1 each
     - one pulse per ERROR command, per STALE command and per lookup that finds a tag entry with bad parity
   * - ``cfg_initializing``
     - out
     - 1
     - high during the reset and the 256-cycle clearing sweep after it
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the six BIST engines and closes the request port until the next reset
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - high while any engine runs, every engine done, any engine failed, with done and fail held until the next start or reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Pipeline
~~~~~~~~

Each slice takes one request per cycle into a six-stage pipeline. Cycle numbers
count from the accepting edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - request registered at the port
   * - 1
     - decode, misroute check, tracker look-up by line address and, for a FILL, by entry; sampled-set check; SRAM addresses and write data launched
   * - 2
     - 512 tag bits out of the four tag SRAMs, parity, 16 compares, hit vector registered; PLRU word out; shadow word compared, reordered and written back
   * - 3
     - victim selection: class mask, reserved ways, owner quota, masked tree PLRU; hit-way encode
   * - 4
     - command, tracker allocation, memory request, tag write, PLRU and occupancy updates
   * - 5
     - command output register, ``cmd_valid`` high

The tag SRAMs have one port and no write mask, so every tag write replaces a
whole 128-bit word of four ways. WRITE and INVAL hits change state by a read in
cycle 1 and a write in cycle 4. The write takes the SRAM slot of the request
that would be in cycle 1 then, which is held for one cycle. A READ miss writes
no tag word. Its victim stays valid and can be hit until its FILL.

A FILL to its reserved way writes the new entry in its own cycle-1 slot, with
no read, from the tracker's copy of the reserved way's word. Every tag write
updates each other copy of the same word: the tracker copies and the copies in
cycles 2 to 4. A FILL waits in cycle 1 while a WRITE or INVAL to its set is in
cycles 1 to 3, because their cycle-4 writes would otherwise land after the FILL
and restore the old entry. It never waits for a READ. Decisions in cycle 3 see
the cycle-4 updates of the same cycle (reservations, tracker allocation and
release, PLRU, occupancy, tag entries), so the outcome is exactly the
sequential one of the interface specification.

Three more bypasses make the pipeline equal to the sequential rules; the
pipeline model found each of them missing from the first plan:

* Every cycle-4 PLRU write also updates the PLRU copies of requests in cycles 1
  and 2, including the read of the same set word launched in that cycle, which
  the two-port register file leaves undefined.
* Every tracker allocation or release in cycle 4, and every writeback accepted
  by the memory port, updates the tracker-match result of requests in cycles 1
  to 3, so that the match equals the tracker as seen in cycle 3.
* A FILL's cycle-1 write updates the word copies of older requests but not
  their hit vectors. Only cycle-4 writes, which always come from older
  requests, correct the hit vectors of requests in cycles 2 and 3.

The FILL's stale check, mask check, evict bit and old owner are taken in cycle 1
from the tracker, which is sound only because of the FILL wait. The wait applies
to every FILL, also one that chooses its way again or is stale, and to a WRITE
or INVAL whether it hits or misses.

After a READ or WRITE to a sampled set, the next cycle-1 slot stays empty for
the shadow write-back.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Request port
     - input register, registered ``req_ready``, opcode decode, misroute check
   * - Tag array
     - four 256x128 tag SRAM wrappers, parity, 16 compares, hit encode, word forwarding
   * - Replacement
     - way-mask table (16 classes x 16 bits), reserved-way mask, owner quota, masked tree PLRU, PLRU register file wrapper
   * - Miss tracker
     - ``TRACKER_ENTRIES`` entries, each with a line-address CAM, reserved way, a copy of that way's SRAM word, class and state; memory read and writeback of each entry; RETRY, stale-FILL and misroute decisions
   * - Occupancy
     - 16 exact per-class line counters of 13 bits
   * - Shadow tags
     - 4 sampled sets x 16 classes, 16 partial tags each, in recency order, with stack-distance events to the top
   * - Memory BIST
     - one March C- engine for each of the six slice SRAMs

Storage layouts
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Address
     - Word
   * - tag SRAM k (k = 0 to 3)
     - set index
     - ways 4k to 4k+3, way 4k+j in bits 32j+31:32j
   * - tag entry
     -
     - bit 31 even parity over the entry, bits 30:27 owner class, bits 26:25 state (0 invalid, 1 clean, 2 dirty), bits 24:0 tag
   * - PLRU register file
     - set index bits 7:1
     - set index bit 0 selects bits 14:0 or 46:32; bit n-1 is tree node n; written with a mask
   * - shadow SRAM
     - {sample, class}
     - position p in bits 16p+15:16p: valid and 15-bit partial tag

A word of all zeros is a valid invalid entry, so the clearing sweep after a core
reset writes zeros to every word of the six SRAMs in 256 cycles.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Configuration
     - way-mask broadcast to the slices on each write and after every reset, occupancy reads
   * - Miss arbiter
     - round robin over the four slices' miss outputs into a send register, ``miss_ready`` and the accepted pulse for the bandwidth unit, in the centre of the south strip
   * - Memory port stage
     - queue of four requests (head register and three entries) that drives ``mem_valid`` and ``mem_payload``, accepted pulse, slice and class, in the south-east corner beside the memory pins
   * - Bandwidth
     - per-class byte counters and token buckets, 3-bit throttle levels
   * - Stack-distance counters
     - 256 counters (class x position) in two 256x32 SRAMs, live and snapshot, swapped at each epoch end and halved by a 256-cycle sweep; an event queue of four; per-slice drop counts
   * - Register file
     - AXI4-Lite slave on ``reg_clk``, register-domain registers, bridge to the core-domain registers
   * - Test
     - IEEE 1149.1 TAP, BIST start and status, the top's March C- engines, reset synchronizers, reset generation counter

Memories
--------

Every SRAM is a kit macro behind a wrapper that holds the BIST multiplexer. All
four macros have a typical view only, so their timing carries a 10% derate and
figures that rest on it are estimates. Their pins are on the left edge on M4,
so they are placed R0 or MY only, pin edge toward the logic that uses them.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Quad
     - Size (um)
     - IR power
   * - tags
     - ``fakeram_256x128``
     - 4
     - 16
     - 16.72 x 84.0
     - 5 mW
   * - tree PLRU, two-port
     - ``fakeregfile_128x64``
     - 1
     - 4
     - 8.36 x 33.6
     - 2 mW
   * - shadow tags
     - ``fakeram7_64x256``
     - 1
     - 4
     - 33.25 x 46.8
     - 5 mW
   * - stack-distance counters
     - ``fakeram7_256x32``
     -
     - 2
     - 8.36 x 42.0
     - 2 mW

The project's own simulation models of all four macros are in ``model/sram``,
because the kit ships no model of ``fakeram7_64x256``, a one-port model for the
two-port register file, and models that OR a write into the old word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - core
     - ``clk``
     - 1.0 ns
     -
   * - register
     - ``reg_clk``
     - 2.0 ns
     - divided from the core clock by the chip's clock controller, rising edges aligned with every other ``clk`` edge, timed synchronously
   * - test access
     - ``jtag_tck``
     - 20 ns
     - asynchronous to both

Paths between ``clk`` and ``reg_clk`` are timed as synchronous. A one-cycle
pulse of ``reg_clk`` lasts two ``clk`` cycles, so events cross as toggles with
an edge detector and data is held. ``jtag_tck`` crossings use two-flop
synchronizers on held data.

Inside the quad, ``clk`` feeds two structures from its port. The slices take a
trunk of their own along the south strip: a BUFx12f at the port, then one below
each slice clock pin that drives the next segment east and a BUFx4 for its
slice. Delay buffers ahead of the three nearer slices bring all four slice pins
to within 12 ps of the latest, and a BUFx12f of its own drives each slice pin,
since the slice's timing view holds scalar insertion delays and port checks
taken with a sharp edge at that pin. The top's own registers and clock gates take
trees from the tree builder in three arms: the west block, the south strip and
the memory port stage in the south-east corner. Each arm has a root buffer at
the centre of its loads, fed from the port, with a repeater at least every
80 um. Each counter SRAM's clock pin has a buffer of its own beside the pin,
a copy of the nearest west-arm leaf buffer driven from that buffer's input
net, so that the wire to the SRAM hangs on the level above the leaf. The
arms are brought to one mean arrival at their registers by delay buffers ahead
of the earlier roots, first on placement parasitics and again on global-route
parasitics. The slices' flops, at the slice pin's arrival plus the mean of the
minimum and maximum insertion delay in the slice's timing view, stand 40 ps
after the mean of the top's registers, set by delay buffers ahead of the trunk
or of the arms. ``reg_clk`` is delayed at its root to the same mean arrival.
``reg_clk`` and ``jtag_tck`` are split into arms in the same way, since the
TAP's registers stand both in the west block and beside the BIST in the south
strip. After routing, the ECO swaps the buffers on a slice's own clock path to a
faster threshold-voltage flavour, nearest the slice first, until hold into the
slice, read on extracted parasitics at SS and FF, keeps 5 ps plus 5% of the
slice's largest insertion delay, while setup into every slice keeps 15 ps plus
the same. A
clock gate whose registers lie on port paths is delayed at its clock pin where
those registers arrive more than 8 ps before the mean of the port registers.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is hardened alone against the budgets below, in its own constraints.
Each counts from the mean clock arrival at the slice's registers, at each
corner. The slice's timing view gives the top constant port checks, which leave
out the 5% derates on the slice's own tree and on its paths inside, and flat
timing puts the derates on the top's part of the tree as well (about 340 ps at
SS and 360 ps at FF). A budget is therefore taken from flat timing of the built
quad, compared with the same paths timed in the slice alone, rather than from
the view. The figures below come from runs top-21 with slice-14 (request
budgets of 500 ps and 0 ps at the slice) and top-22 with slice-15.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (max / min)
     - Output (max / min)
     - Derivation
   * - ``req_payload``
     - 510 / -40 ps
     -
     - Arrival 485 ps after the slice's mean at SS with only the top's input
       buffer, plus 25 ps of margin. Minimum: flat hold at FF is 44 ps worse
       than the slice alone; the top's input buffer gives about 14 ps at FF,
       which leaves -30 ps, less 10 ps of margin.
   * - ``req_valid``
     - 575 / -40 ps
     -
     - As ``req_payload``, through the top's reset gate as well: arrival 561 ps
       at SS, plus 14 ps of margin.
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 500 / -40 ps
     -
     - Driven from the quad's pins through buffers; minimum as ``req_payload``.
   * - ``miss_ready``, configuration, ``bist_start``, ``rst_n``
     - 450 (``miss_ready``) or 500 / 0 ps
     -
     - Driven from the top's registers, whose clock-to-output alone exceeds the
       44 ps at FF. Maxima passed flat timing in runs top-21 and slice-14, and in
       top-23 with slice-16.
   * - ``req_ready``
     -
     - 500 / 0 ps
     - Passed flat timing at SS and FF in runs top-21 and slice-14, and in top-23
       with slice-16.
   * - ``cmd_valid``, ``cmd_payload``
     -
     - 460 / 0 ps
     - As ``req_ready``.
   * - ``miss_valid``, ``miss_payload``
     -
     - 450 / 0 ps
     - As ``req_ready``.
   * - status, event, BIST and scan outputs
     -
     - 500 / 0 ps
     - As ``req_ready``.
   * - ``slice_id``
     - one core cycle
     -
     - Tied at the top and stable from time 0.

With a minimum input delay of 0 on the request inputs, the slice's hold repair
had put a hold buffer of about 68 ps at SS on the pin's own net, which every
path from the pin passes, and the top added two more (about 59 ps) for its own
hold view, so the request paths into ``req_ready`` missed setup by 11.2 ps in
flat timing (top-21). The negative minimum makes the slice carry the hold
margin, and its hold repair keeps the setup margin, so that hold buffers stand
behind the fork on the short paths. Run top-22 took the request paths out of
the flat misses, but it had put -40 ps on the register-driven inputs as well:
the configuration inputs then took seven hold buffers (230 ps at SS) inside
the slice, and those from the west block into slice 3 missed setup by 29.5 ps. With
the -40 ps minimum on the pin-driven inputs alone, as in the table above,
flat timing passes in both modes at SS and FF (run top-23 with slice-16:
functional setup +5.05 ps and hold +1.76 ps at SS, hold +4.00 ps at FF).

Each domain has its own active-low reset. The assertion and release of the
core and register resets pass through a two-flop synchronizer, so the whole
domain enters and leaves reset on one edge of its clock. The TAP reset clears
the TAP at once instead, as IEEE 1149.1 requires of TRST even with ``jtag_tck``
stopped, and only its release passes the synchronizer on ``jtag_tck``. The
TAP's flops take it on their asynchronous clears. The BIST start has a
synchronizer of its own for the TAP reset on ``clk``, which also asserts at
once. It closes the start before the cleared toggle has passed the start's
two-flop synchronizer, so a TAP reset is never taken for a start, and the start
opens again two cycles after the release. In test mode the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - as above
     - 0
     - 0
   * - ``shift``
     - every scan clock at 10 ns
     - 1
     - 1

Every flip-flop is on a scan chain except the TAP, both stages of the two TAP
reset synchronizers and the first stages of the other synchronizers. The TAP
stays off the chains because its controller must keep control of the test
access port while the chains shift. The first synchronizer stages stay off
because their inputs are asynchronous. The kit's scan flip-flop has no
asynchronous reset and only an inverted output, so the chains invert, and the
flops with an asynchronous clear (the TAP and the TAP reset synchronizers) stay
off them. Every other flop uses synchronous reset. Chains stay inside one clock
domain: eight per slice, six on the top's ``clk`` registers and two on its
``reg_clk`` registers. Clock gates are the kit's ICG behind a wrapper, with
the test enable on ``scan_en``.

Throughput and latency
----------------------

On the sustained read workload (one request in ten missing, clean victims,
uniform sets), each slice spends one slot per lookup, 0.1 slot per FILL and
4/256 slot per shadow write-back. 1,000 lookups take 1,116 slots, which is 0.896
lookups per cycle per slice and 3.58 per quad, 5% above the 3.4 required.
Each miss costs only its FILL slot, so any extra slot per miss would break the
requirement. A READ entry lives from its allocation in cycle 4 to its FILL's
cycle 4. That is the memory latency plus 12 cycles on the request path and in
the FILL's pipeline, and about two more waiting behind the slice's previous
request on its miss port, 14 in all. At 0.09 misses per cycle per slice the
eight tracker entries are all in use when an entry lives 88 cycles, so they
cover a memory latency of about 74 cycles. Beyond that, READ misses get RETRY.

A slice keeps one request on its miss port until ``miss_ready`` and is not
offered to the arbiter again before that. From one grant of a slice to its next
grant are five cycles, one each for the grant, the send register, the head
register, the stage's accepted register and the arbiter's acknowledge register.
With ``mem_ready`` always high the memory port therefore carries at most four
requests in five cycles, one per slice. The sustained workload needs 0.36
requests per cycle. For the same reason no more than four requests are ever
between the send register and ``miss_ready``, so the stage's queue of four
never fills and the arbiter takes no back-pressure from it.

A request without contention has its command valid in cycle 5, one cycle inside
the 6-cycle bound. On the sustained workload the only stall a READ hit can meet
is the empty slot after a sampled-set lookup, so its command is valid in cycle
6 at the latest.

Requirement 1 is missed for requests that change no tag state but take a
second slot. Every WRITE and INVAL gives up the slot behind it in cycle 1,
before its lookup has decided whether it writes the tag word, so a WRITE or
INVAL miss, a WRITE hit to a dirty line and a WRITE or INVAL answered RETRY or
ERROR take two slots where the requirement allows one. A FILL that chooses its
way again also takes two, where the requirement allows one cycle per fill.
Streams of 400 requests on one slice took 2.00 cycles per request for WRITE
misses (WRITE_AROUND, and RETRY once the tracker was full), INVAL misses and
WRITE hits to dirty lines, against 1.00 for READ hits. The read workload above
has no such requests, so its 3.58 lookups per cycle per quad still meet the
3.4 required.

Floorplan
---------

The quad is a 2:1 rectangle of about 450 x 225 um. The slices stand in a row,
each about 98 x 198 um: 7,455 um2 of macros and about 3,400 um2 of cells at 56%
utilization give 19,400 um2. Channels between slices are at most 12 um wide.
Above the slices a strip of about 5 um holds the request port buffers, and below
them a strip of about 20 um carries the slice-to-top buses east and west and the
command port buffers. A west block of about 25 um holds the register file, TAP,
bandwidth unit and the two counter SRAMs, beside the AXI4-Lite, throttle and TAP
pins. The miss arbiter sits at the centre of the south strip, so no strip
segment carries more than two slices' miss buses, and its send register runs
east to the memory port stage. The stage is fenced in the south-east corner,
the east end of the south strip and the east column of at least 8 um, level
with the memory pins, so that ``mem_ready``, which arrives 550 ps into the
cycle, ends on registers a few tens of microns from its pin. Its registers have
an arm of the core clock tree of their own, fed from the clock port and brought
to the mean arrival of the top's registers.
There ``mem_ready`` decides only the pop and the queue's next state. The stage
forms every next state for both values of ``mem_ready`` and selects between
them last, in a select module that synthesis keeps whole, and the queue's clock
gates open for either value, so ``mem_ready`` drives no clock gate enable. The
accepted pulse, slice and class that the stage registers on each acceptance are
registered again in the arbiter, because the wire from the east column to slice
0's ``miss_ready`` input (340 to 420 um) does not fit in the 450 ps that input
has. That second register drives ``miss_ready`` and the bandwidth unit's count
of accepted requests.

M7 runs vertically and M8 and M9 carry power only, so no top net can run east to
west over a slice: horizontal top nets use M2, M4 and M6 in the strips.

Inside a slice the requests enter at the north and commands leave at the south.
Two tag SRAMs stand stacked on the west edge (MY) and two on the east edge (R0),
pins facing a central column of about 64 um that holds the compare, victim and
tracker logic. The shadow SRAM and the PLRU register file sit in the south part
of the central column with their pins toward their logic. Macros are flush with
the core edge or at least 14 um from it, because rows narrower than that get no
tap cells.

Power
-----

Bumps alternate VDD and VSS in a checkerboard at 50 um pitch over the whole
outline, the first at (25, 25) um, VDD where the row and column indices add to an
even number. The quad is placed with its origin on the chip's 50 um bump grid,
so every copy has a bump column over each of its M9 strap pairs. Because every
bump row and column alternates rails, a copy moved by an odd number of pitches
sees the rails swapped, so there are two phases: the nominal one and the swapped
one (VDD where the indices add to an odd number). The top grid therefore has a
VDD and a VSS M9 strap side by side under every bump column, 2.5 um west of the
column's centre so that the last column's pair stays inside the core, and M8
straps at a pitch not tied to the bump rows. M8 carries most of the drop, since
it takes each bump's current sideways to the slices' centre lines, so its 1.6 um
straps stand at 5.4 um, the closest pitch that keeps the wide-metal spacing of
1.0 um. M7 straps run down to the slices' M6 supply pins and the top's M5 and M6
straps, in VDD and VSS pairs astride each slice's centre line.
A slice has M1 and M2 rails and M5 and M6 straps.

The limit is 3% per rail at 1.25 times the virus power. Static drop scales with
current, so at the virus power itself the limit is 2.4%, shared 0.6% to the
slice from its pins and 1.8% to the top from the bumps. The top's share is the
larger because a slice at about 40 mW on 98 x 198 um draws about 2 W/mm2 and
its current crosses the thin M9 and M8 layers of the top. Sign-off feeds the top
at the nominal phase from points across each bump's footprint, and the project's
own IR script runs the swapped phase. For IR, each 256x128 and 64x256
SRAM draws 5 mW and each 256x32 and 128x64 SRAM 2 mW.

Verification
------------

The specification, the reference model (``model/slc_model.py``) and the two
protocol models (``formal/``) come before the RTL.

``make model`` runs the two Murphi models with rumur, outside CI. The message
model (one set of two ways, two classes, three lines, two tracker entries, and
any number of core and register resets with two reset generations, so that a
READ stays out over one core reset at most) checks the mask invariant, exact
occupancy, single copies, no lost dirty data, no stale read, that no FILL of a
READ sent before a reset is matched after it, the data array's view of every
command, and that the tracker drains. The pipeline model (one tag
word of two ways, two classes, three lines, two entries, cycles 1 to 4 with
their stalls and bypasses) checks every command and, whenever the pipeline is
empty, the tag word, PLRU, occupancy and tracker against the sequential rules
run on the same requests. Neither models misrouted requests, parity, shadow
tags, throttles or BIST. The pipeline model applies
cycle-4 updates as the request leaves cycle 3 so that it finishes in five
minutes; a run with cycle 4 as its own stage (38 million states, 24 minutes)
was made once and is not part of ``make model``. Its liveness is replaced by a
bound of three held cycles in cycle 1, because the full liveness check did not
finish. The self-checking top-level
testbench (``tb/``) is written from the interface specification, tests the
slices where they stand, and has these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - ``sustained``
     - read workload with one miss in ten; prints ``lookups_per_kcycle`` and ``hit_latency_cycles``
   * - ``virus``
     - power workload: all slices busy, complementary tags, misses and writebacks at the memory port's rate, sampled-set updates at the pipeline's highest rate
   * - ``cases`` with ``collisions``, ``tracker``, ``masks``, ``random``
     - stimulus and expected commands written by the reference model into ``tests/cases``
   * - ``resets``
     - each reset alone in mid-traffic, accesses in the first cycle after each, a stale FILL after a core reset
   * - ``registers``, ``throttle``, ``epoch``, ``bist``
     - register map, token buckets, stack-distance epochs, BIST of all 26 SRAMs from the TAP, TAP resets with ``jtag_tck`` stopped
