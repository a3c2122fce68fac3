Design review
=============

The plan was reviewed against the requirements before design work began, and
a second reading of the plan added five more cases (rows 12 to 16). Each row
gives the failing case, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Rows from the protocol
models follow the review rows.

Results in the design of runs slice-18 and top-32: every bench run and case
named below passes in sign-off's ``bench`` check on the RTL and in its
``gatesim`` check on the synthesized and final netlists of both levels, from
four seeds; the reference model tests pass in ``make ci``; the message
model ends with no error found (611,920 states), and the pipeline model, which
the repairs do not touch, ended so in release 1.0 (4,525,434 states) and was
not run again. Runs named in a row are those that
measured the fix when it was made.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A FILL wrote its tag word in cycle 1 while an older WRITE to the same word wrote its read-modify-write word in cycle 4. With line Z clean in the reserved way, a WRITE to Z followed one cycle later by the FILL of X left the tag saying Z dirty over the data of X. An INVAL or a READ miss ahead of the FILL failed the same way.
     - high
     - Tag writes keep request order. A FILL waits while a WRITE or INVAL to its set is in cycles 1 to 3, and every tag write updates the in-flight and tracker copies of its word.
     - pipeline model; bench case ``collisions``
   * - 2
     - The owner quota could leave the preferred group empty: a class with mask ways 0 to 3 owning ways 0 to 2, way 3 reserved by its first miss, asked on a second miss for another class's way and found none, and the raw tree could return a reserved way or one outside the mask.
     - high
     - The share counts the class's lines in its mask plus its reserved ways, and an empty preferred group falls back to all candidates.
     - reference model test; bench cases ``masks`` and ``random`` (no fill outside the mask)
   * - 3
     - READs that did not allocate on a full tracker removed the bound on outstanding misses, and their FILLs, matched by low ID bits, retired live entries. With ``mem_ready`` low they also stalled cycle 4 and blocked FILLs on the same port.
     - high
     - A READ miss on a full tracker gets RETRY, and each tracker entry owns its memory read and writeback, so nothing waits for ``mem_ready``.
     - message model (deadlock); bench case ``tracker``
   * - 4
     - A FILL with every allowed way reserved, or with an empty mask, read the set again and still had no candidate, and waiting held the port in front of the FILL it needed.
     - high
     - Such a FILL allocates nothing and gets FILL_BYPASS, so the data array forwards the line.
     - message and pipeline models; bench case ``masks`` (one-way mask with two misses and FILLs in reverse order, empty mask)
   * - 5
     - A core reset asserted asynchronously while ``req_ready``, a synchronously reset register, stayed high until the next edge, so the transfer at that edge was lost. An AXI read of an occupancy counter during the reset never returned.
     - high
     - Superseded by row 14: the logic and every ready and valid output enter reset on the same clock edge. Core-register accesses during a core reset get SLVERR, including one already waiting.
     - bench run ``resets``
   * - 6
     - After a core reset alone, the memory side returned a FILL for a tracker entry that a new miss had reused, and the FILL installed the wrong tag over the wrong data.
     - high
     - A FILL's line address must match its entry, and a stale FILL writes nothing, gets STALE and is counted. The core reset also clears the data arrays' queues by the interface's rule.
     - message model; bench run ``resets``
   * - 7
     - A misrouted request was counted but still served, so it could hit and overwrite a line of the same set and tag.
     - medium
     - The slice compares the slice and quad select bits with its number and answers ERROR without touching an SRAM.
     - bench runs ``registers`` and case ``random``
   * - 8
     - A FILL with a dirty victim issued two commands, so the data array paired later requests with the wrong command.
     - medium
     - One command per request. The FILL command carries an evict bit, and the array reads the old line out before it writes.
     - message model; bench scoreboard in every run
   * - 9
     - The checkerboard bump array alternates rails along every column and row, so a single-rail strap under a bump column cannot exist, and a 450 x 225 um outline does not tile the die's bump pitch, so other copies of the quad see other phases.
     - high
     - A VDD and a VSS M9 strap side by side under every bump column, M8 at a pitch independent of the bump rows, and the quad's origin on the chip's bump grid (integration notes). A move by one pitch in either direction swaps the rails, so copies see two phases, not four: sign-off runs the nominal phase and the project's own IR script the swapped one.
     - top IR sign-off; own IR run at the swapped phase
   * - 10
     - The IR split gave the top 1.6% at about 2 W/mm2, where a measured top drop in this kit was 1.3% at 1.6 W/mm2, and gave the slice 0.8%, four times a measured block drop.
     - medium
     - The split is 0.6% to the slice and 1.8% to the top at the virus power (3% at 1.25 times), with the top fed across each bump's footprint.
     - IR sign-off at both levels; IR maps before and after the hot-spot work
   * - 11
     - About 700 SRAM inputs per slice need hold delay at every corner and scan adds hold buffers, so a slice of 22,000 cells at synthesis can be about 27,000 as placed.
     - medium
     - Partly adopted. Hold repair may use the HB delay cells, and the tracker size is set from the first synthesis, with the placed count reported beside it. The first synthesis with 16 entries already gave 31,574 cells, so the tracker is at its smallest legal size of 8 entries, which covers a memory latency of 88 cycles.
     - cell counts at synthesis and placement in the run table
   * - 12
     - A WRITE miss, or any request to a line already being fetched, had no defined outcome. A WRITE to line A while the READ miss of A waited for its FILL could be lost when the FILL installed the old data, a second READ of A took a second way, and an INVAL before the FILL was undone by it.
     - high
     - A READ, WRITE or INVAL whose line is waiting for a FILL or has an unsent writeback gets RETRY. A WRITE miss writes around the cache through a tracker entry (WRITE_AROUND), or gets RETRY with the tracker full.
     - reference model test; bench case ``collisions``
   * - 13
     - A READ could overtake the unsent writeback of the same line. With ``mem_ready`` low, a FILL that evicted dirty line V left V's writeback in its entry, a READ of V missed, took another entry and could reach memory first and fetch stale data.
     - high
     - The tracker look-up compares the line with the addresses of unsent writebacks too, and such a READ gets RETRY. The memory side keeps order per line.
     - message model (data); bench case ``tracker``
   * - 14
     - Asynchronous assertion of the core reset into flops with synchronous reset could clear some flops one edge before others, so ``mem_valid`` could stay high for a cycle with a half-cleared address, and ``req_ready`` could fall inside the network stop's setup window.
     - high
     - Assertion and release of the core and register resets are synchronized. The logic and its ready and valid outputs enter reset on the same clock edge, and requests accepted before it get no command. The TAP reset asserts at once, as IEEE 1149.1 requires of TRST, on the TAP's own flops and on a synchronizer on ``clk`` that closes the BIST start, and only its release is synchronized.
     - bench run ``resets``; crossing check of the reset synchronizers
   * - 15
     - Making a FILL wait in cycle 1 behind any older request to its set gave READ hits behind it an 8-cycle response on the sustained workload, against the 6-cycle limit, and cost the FILL up to four slots.
     - high
     - A FILL waits only behind a WRITE or INVAL to its set. READ misses write no tag word, and the FILL's write in its own slot is forwarded to every other copy of the word. A FILL that chooses its way again takes a second slot.
     - pipeline model; bench run ``sustained`` (``hit_latency_cycles``) and case ``collisions``
   * - 16
     - A FILL delayed across a core reset could match a new miss that reused the same entry for the same line, install the old data and make the correct FILL look stale.
     - high
     - Memory IDs carry a 20-bit reset generation, which advances with every core reset and which no reset clears, and a FILL must match it.
     - reference model test; bench run ``resets``
   * - 17
     - Pipeline model: a cycle-4 PLRU write reached only cycle 3. Two misses, their FILLs and a third miss of the same class one slot behind the second FILL chose the way that the second FILL had just touched.
     - medium
     - Cycle-4 PLRU writes also update the PLRU copies in cycles 1 and 2, and the read of the word written in the same cycle.
     - pipeline model; bench case ``random`` and run ``traffic``
   * - 18
     - Pipeline model: the cycle-1 tracker look-up missed allocations made while a request was in cycles 1 and 2. READ A, INVAL B, READ A on consecutive slots gave the second READ its own entry and way, so two ways later matched A.
     - high
     - Tracker allocations and releases in cycle 4, and writebacks accepted by the memory port, update the match results of requests in cycles 1 to 3.
     - pipeline model; bench case ``collisions`` and run ``traffic``
   * - 19
     - Pipeline model: if a FILL's cycle-1 write corrected the hit vector of an older READ of the victim line, that READ missed and got RETRY where the sequential rules give READ_HIT.
     - medium
     - A FILL's cycle-1 write updates older requests' word copies but never their hit vectors; only cycle-4 writes correct hit vectors.
     - pipeline model; bench case ``collisions``

Memory port stage
-----------------

The change that moves every register seeing ``mem_ready`` into a memory port
stage in the east column (``u_memory_port``), with a send register and a credit
counter in the miss arbiter and the acknowledge registered once at the pins and
again at the arbiter, was read against the requirements and the specification.
Per-line order held in every case worked through, because a writeback entry is
still released two edges after the memory side accepts it and a READ of its line
is sent only after that. A core reset alone left no request, credit or
acknowledge behind, since every valid and pulse register clears on the same
edge. The rows below give the faults and the decisions the change leaves open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A slice holds one request on its miss port until ``miss_ready``, so its next one waits for the loop of grant, transfer, send register, FIFO entry, head register, pop, port register and arbiter register. That is 6 cycles a slice, and with ``mem_ready`` always high the port carries at most 4 requests in 6 cycles whatever DEPTH is, where the change promises one per cycle. The loop is 3 cycles today, and the ``virus`` run moves 8,425 requests in 12,000 cycles (0.175 a slice per cycle), above the new ceiling of 1/6. The change also leaves open whether a request enters the head register directly when the FIFO is empty (one cycle later than today) or through an entry (two cycles, as its list of visible changes says).
     - medium
     - The head register loads straight from the send register when the FIFO is empty, which makes the loop 5 cycles and the peak rate 4 requests in 5 cycles. The Throughput section states that rate for the memory port in place of one per cycle. The sustained workload needs 0.36 requests per cycle and is not affected.
     - bench runs ``virus`` (requests per cycle on the port) and ``sustained``
   * - 21
     - The credit counter protects nothing. Because of the ``copied`` rule each slice has at most one request between its transfer and its ``miss_ready``, so the send register and FIFO never hold more than four. With DEPTH 4 the counter either never binds (when it counts the credit returning in the same cycle, and then a mutant that removes its decrement survives every run) or stalls the acknowledged slice for a cycle whenever all four slices have a request out. Sizing DEPTH from the credit round trip is therefore the wrong rule.
     - medium
     - DEPTH is 4, one entry per slice, and the arbiter keeps no credit counter and receives no credit pulse. The specification gives the bound with its reason.
     - bench case ``random`` with ``mem_ready`` low for long stretches while all four slices have requests; mutants
   * - 22
     - The change does not say which of the two acknowledge registers clears ``copied`` and offers the slice again. If it is the register at the pins, a slice whose READ was popped at edge P is granted at edge P+1, while its ``miss_payload`` still holds that READ (it changes at edge P+2), so the READ is sent twice. The second acknowledge then marks the slice's next request as sent although it never was. A READ entry then waits for a FILL that never comes, and a writeback entry is freed with its dirty line never written.
     - medium
     - ``copied`` is cleared by, and the offer reads, the arbiter's registered acknowledge that drives ``miss_ready``, as in the present arbiter.
     - bench scoreboard (every memory request expected exactly once) in runs ``virus`` and ``random``
   * - 23
     - The bandwidth unit now gets ``accepted`` two registers after the accepting edge, but its refill is delayed by one register to match the present single one. With ``THROTTLE_RATE`` 0x100, ``THROTTLE_BURST`` 0x1000 and the bucket at 4096, a request accepted one edge before a refill gives 4032 and then 4096 by the interface, but the stage applies the refill first and leaves 4032 in ``THROTTLE_STATE`` for 256 cycles. The throttle levels also change in the second cycle after the memory request, where the interface says the first. Neither is among the visible changes the change lists.
     - medium
     - The refill pulse is delayed by one more register, and the interface's bandwidth section says that the levels change in the second cycle after the request or refill that moves them.
     - bench run ``throttle`` (level timing, bucket at its ceiling)
   * - 24
     - The Throughput section's 88 cycles of memory latency for eight entries is the whole life of an entry at 0.09 misses per cycle. A READ entry lives from its allocation in cycle 4 to its FILL's cycle 4, which is the memory latency plus 11 cycles today, and the stage adds one cycle and about two more of queueing behind the 5-cycle loop of row 20. At a memory latency of 80 cycles an entry lives about 94 cycles, so about 8.5 entries are busy on average and READ misses get RETRY.
     - low
     - The Throughput section gives the memory latency that eight entries cover as about 74 cycles, derived from the entry's life with the stage in place.
     - bench run ``sustained`` with the FILL latency at that bound
   * - 25
     - The stage's registers become the memory port's port registers at the east end of the top's clock tree. The port skew is already 69.8 ps at SS against 50 ps, worst at ``u_arbiter/accepted`` about 150 um east of the south arm's root buffer, and the east column is about 380 um east of it. The floorplan fences only ``u_arbiter`` and ``u_core_reset``, and the stage has about 88 nets toward the arbiter (send bus and returned pulses) against 82 to the pins, so the placer will pull it west, away from the pins.
     - medium
     - The floorplan fences ``u_memory_port`` in the east column level with the memory pins. The clock tree script gives its registers their own branch of the south arm with a delay buffer that brings them to the mean arrival of the port registers, as the slice trunk does for the slices.
     - sign-off port budgets and port skew at SS and FF; CI floorplan check
