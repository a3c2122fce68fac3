Interface
=========

The quad ``slc_quad`` serves four slices of the system-level cache. Each slice
takes lookups from its own request port, answers each of them with exactly one
command to its abutting data array, and sends misses and writebacks to the
memory side through one shared memory port. Software programs the way masks,
throttles and epochs over AXI4-Lite and reads the monitoring counters there.

All ports but AXI4-Lite and the test access port are synchronous to ``clk``.
Every payload bit is sampled on a rising edge of ``clk`` at which ``valid`` is
high, and a transfer with a ``ready`` signal happens at an edge where ``valid``
and ``ready`` are both high. Cycle ``n`` of a request is the clock period that
follows the ``n``-th rising edge after the edge that accepted it, so the
accepting edge opens cycle 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 500 MHz, rising edges aligned with every other ``clk`` edge
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register reset, active low, asynchronous
   * - ``quad_id``
     - in
     - 5
     -
     - quad number on the die, static strap
   * - ``reqN_valid``, ``reqN_ready``
     - in, out
     - 1, 1
     - ``clk``
     - request handshake of slice N (N = 0 to 3)
   * - ``reqN_payload``
     - in
     - 80
     - ``clk``
     - request of slice N
   * - ``cmdN_valid``
     - out
     - 1
     - ``clk``
     - command to data array N, no back-pressure
   * - ``cmdN_payload``
     - out
     - 24
     - ``clk``
     - command to data array N
   * - ``mem_valid``, ``mem_ready``
     - out, in
     - 1, 1
     - ``clk``
     - memory request handshake
   * - ``mem_payload``
     - out
     - 80
     - ``clk``
     - memory read or writeback request
   * - ``throttle_level``
     - out
     - 48
     - ``clk``
     - throttle level of class c in bits ``3c+2:3c``
   * - ``s_axi_*``
     - in, out
     -
     - ``reg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``PROT`` or ``STRB``
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1 each
     - ``jtag_tck``
     - IEEE 1149.1 test access port
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - test data out, changes on the falling edge of ``jtag_tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan clocks
     - scan chains

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Scan chains 8N to 8N+7 run through slice N, chains 32 to 37 through the top's
``clk`` registers and chains 38 and 39 through its ``reg_clk`` registers. In
functional operation ``scan_out`` is don't-care.

Addresses
---------

Physical addresses are 46 bits and a line is 64 bytes. A payload carries the
line address ``LA = PA[45:6]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Line address bits
     - Physical address bits
   * - slice select
     - ``LA[1:0]``
     - ``PA[7:6]``
   * - quad select
     - ``LA[6:2]``
     - ``PA[12:8]``
   * - set index
     - ``LA[14:7]``
     - ``PA[20:13]``
   * - tag
     - ``LA[39:15]``
     - ``PA[45:21]``

Slice N of quad Q owns the lines with ``LA[1:0] = N`` and ``LA[6:2] = Q``.
The sampled sets are those whose set index has its six low bits zero (sets 0,
64, 128 and 192), and the sample number is set index bits 7:6.

Request payload
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:76
     - opcode
   * - 75:72
     - class
   * - 71:32
     - line address
   * - 31:0
     - ID

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meaning
   * - 0
     - READ
     - read a line, allocating on a miss
   * - 1
     - WRITE
     - full-line write from an upper level; updates the line on a hit, writes around the cache on a miss
   * - 2
     - FILL
     - memory data for an outstanding miss; the ID is the memory request's ID
   * - 3
     - INVAL
     - remove the line; a dirty line is written back first
   * - 4 to 15
     - reserved
     - answered with ERROR

The class of a FILL is ignored. The ID of other requests is not used by the
quad, because the data array pairs commands with requests in order. Before the
transfer, ``reqN_valid`` may fall and the payload may change.

Command payload
---------------

Every accepted request gets exactly one command on ``cmdN_*`` of its slice, and
commands leave in the order in which the requests were accepted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:20
     - command code
   * - 19:12
     - set index
   * - 11:8
     - way
   * - 7:3
     - tracker entry
   * - 2
     - evict: the data array reads the old line out before it writes, and sends it as the writeback of the entry
   * - 1:0
     - sequence number, the count of commands since the core reset, modulo 4

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Answers
     - Data array action
   * - 1
     - READ_HIT
     - READ hit
     - read set and way, return the line
   * - 2
     - READ_MISS
     - READ miss with a free tracker entry
     - hold the request until the FILL command of the entry
   * - 3
     - WRITE_HIT
     - WRITE hit
     - write the request's data to set and way
   * - 4
     - WRITE_AROUND
     - WRITE miss with a free tracker entry
     - send the request's data as the writeback of the entry
   * - 5
     - FILL
     - FILL that allocates
     - with evict, read the old line out first; write the fill data to set and way; return the line to the request held for the entry
   * - 6
     - FILL_BYPASS
     - FILL with no way to allocate
     - return the fill data to the request held for the entry without storing it
   * - 7
     - INVAL_HIT
     - INVAL hit
     - with evict, read the line out as the writeback of the entry
   * - 8
     - INVAL_MISS
     - INVAL miss
     - none
   * - 9
     - RETRY
     - a request that cannot be served now
     - return a retry to the requester
   * - 10
     - ERROR
     - misrouted request or reserved opcode
     - return an error to the requester
   * - 11
     - STALE
     - FILL that matches no waiting entry
     - drop the fill data

The set field is the request's set, except for RETRY, ERROR and STALE, where
it is zero. The way field is the way used by READ_HIT, WRITE_HIT, FILL and
INVAL_HIT, the reserved way of a READ_MISS (zero when the miss reserved none),
and zero otherwise. The entry field names the tracker entry of READ_MISS,
WRITE_AROUND, FILL, FILL_BYPASS and of an INVAL_HIT with evict, and is zero
otherwise. The sequence number of the first command of each slice after a core
reset is 0.

Memory payload
--------------

A request offered on the memory port stays offered, with ``mem_payload``
unchanged, until an edge at which ``mem_valid`` and ``mem_ready`` are both
high. Only a core reset withdraws it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:76
     - opcode: 0 READ, 1 WRITEBACK
   * - 75:72
     - class: the requester's class for a READ and a write-around, the owner class of the line for an evicted line
   * - 71:32
     - line address
   * - 31:0
     - memory ID

.. list-table::
   :header-rows: 1

   * - ID bits
     - Field
   * - 4:0
     - tracker entry
   * - 6:5
     - slice number
   * - 11:7
     - quad number
   * - 31:12
     - reset generation

The memory side returns the data of a READ as a FILL request to the slice that
owns the line, with the READ's ID. It takes the data of a WRITEBACK from the
data array, paired by the ID. The memory side keeps the order of requests to
one line. The quad never sends a READ of a line while a WRITEBACK of that line
is waiting in the same slice, so this order is enough to return the newest
data.

The reset generation advances by one, modulo 2^20, each time the core reset
asserts, and no reset clears it. Its value after power-up is arbitrary. A FILL
for a READ sent before a core reset therefore carries another generation than
any READ sent after it, provided that it returns within 2^20 - 1 further core
resets. The memory side must return every FILL within that bound.

Request outcome
---------------

The quad behaves as if each slice handled its requests one at a time, in the
order it accepted them, with the rules below. Only the cycle in which a command
leaves depends on the pipeline.

Tag state
~~~~~~~~~

A slice holds 256 sets of 16 ways. Each way holds a tag, a state (invalid,
clean or dirty) and an owner class. A miss tracker of ``TRACKER_ENTRIES``
entries (8) holds the misses and writebacks in flight. An entry is free,
waiting for a FILL, or holding a writeback that the memory port has not yet
accepted. An entry waiting for a FILL may reserve one way of its set. A
reserved way keeps its old line, which can still be hit, until the FILL.

A request is misrouted when its slice select or quad select bits differ from
the slice's number and ``quad_id``. A misrouted request of any opcode, and a
request with a reserved opcode, gets ERROR, changes no state and is counted.

READ
~~~~

1. If the line matches a tracker entry that is waiting for a FILL of it, or that
   holds an unsent writeback of it, the READ gets RETRY.
2. On a hit the READ gets READ_HIT with the way, and the way becomes the most
   recently used in the set.
3. On a miss with no free entry the READ gets RETRY and nothing is sent.
4. On a miss with a free entry, the lowest free entry is taken, a victim way is
   reserved by the rules under Replacement, a memory READ is queued and the READ
   gets READ_MISS.

WRITE
~~~~~

1. RETRY under the same rule as a READ.
2. On a hit the line becomes dirty and the WRITE gets WRITE_HIT. The way becomes
   the most recently used. The owner class of the line does not change.
3. On a miss with no free entry the WRITE gets RETRY.
4. On a miss with a free entry, the lowest free entry is taken for a writeback
   of the line with the WRITE's class, and the WRITE gets WRITE_AROUND. Nothing
   is allocated in the tags.

INVAL
~~~~~

1. RETRY under the same rule as a READ.
2. On a miss the INVAL gets INVAL_MISS.
3. On a hit to a clean line the way becomes invalid and the INVAL gets
   INVAL_HIT without evict.
4. On a hit to a dirty line with no free entry the INVAL gets RETRY.
5. On a hit to a dirty line with a free entry, the lowest free entry is taken
   for a writeback of the line with its owner class, the way becomes invalid and
   the INVAL gets INVAL_HIT with evict.

An INVAL does not change the replacement order.

FILL
~~~~

A FILL names its entry by ID bits 4:0. It is stale, gets STALE, changes no
state and is counted, unless the entry exists, is waiting for a FILL, holds the
FILL's line address, and ID bits 31:12 equal the current reset generation.

Otherwise the entry's way is used when it still has one that is inside the
current mask of the entry's class. If the entry reserved no way, or its way has
left the mask, a way is chosen now by the rules under Replacement, with the
entry's own reservation not counted. A FILL that finds no way gets FILL_BYPASS
and frees its entry.

A FILL with a way writes the new line into it, clean and owned by the entry's
class, moves the occupancy counts, makes the way the most recently used, and
gets FILL with that way. If the old line was dirty, the evict bit is set and the
entry stays allocated for the writeback of the old line with its owner class;
otherwise the entry is freed.

Writebacks
~~~~~~~~~~

An entry that holds a writeback sends it once on the memory port and is freed
when the memory port accepts it, so the entry that a later request gets, and
whether it gets RETRY, depend on when the memory port accepted earlier
requests as well as on the order of requests. The entry is free to a request
accepted one cycle before the handshake on ``mem_*`` or later, and a READ,
WRITE or INVAL of its line gets RETRY if accepted before the handshake. An
entry's READ is sent before anything else of that entry. Between entries the
order of memory requests is free. No request or FILL ever waits for
``mem_ready``. While ``mem_ready`` stays high, a memory request reaches
``mem_valid`` at most 9 cycles after the command that queued it, or at most 8
cycles after the previous memory request of its slice reached ``mem_valid``,
if that is later.

Replacement
~~~~~~~~~~~

Each class c has a 16-bit way mask. The candidates of a miss of class c are the
ways in the mask that no waiting entry reserves.

1. If some candidate is invalid, the lowest-numbered invalid candidate is taken.
2. Otherwise the class's share of the set is the number of valid ways in the
   mask that no entry reserves and that class c owns, plus the number of ways
   that the class's own entries reserve in the set. If the share is less than
   the number of ways in the mask, the preferred group is the candidates owned
   by other classes, else the candidates owned by class c.
3. If the preferred group is empty it becomes all candidates.
4. The way is the tree pseudo-LRU choice within the preferred group.
5. With no candidate the miss reserves no way.

The tree pseudo-LRU of a set has 15 node bits over the 16 ways. Node 1 is the
root, and node n has the children 2n and 2n+1; node 8 + k chooses between ways
2k and 2k+1. A node bit of 0 points to the lower half. Touching a way sets every
node on its path to point away from it. A choice walks from the root and takes
the pointed child when that half holds a way of the group, and the other child
otherwise. READ and WRITE hits and allocating FILLs touch their way. After a core
reset every node is 0.

Occupancy
~~~~~~~~~

Each slice keeps the exact number of valid lines that each class owns. A FILL
adds one to its class and, when it replaces a valid line, takes one from that
line's class. An INVAL hit takes one from the line's owner.

Shadow tags and stack distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every READ and WRITE to a sampled set that is not misrouted updates the shadow
tags of its class in that set, whatever its command. The shadow tags of a
class in a sampled set are a list of up to 16 partial tags in recency order.
The partial tag is ``tag[14:0] ^ {5'b0, tag[24:15]}``. If it is in the list at
position p (0 is the most recent), a stack-distance event (class, p) is sent to
the top and the entry moves to position 0. If it is not, it is put at position
0, the others move down by one, and the entry at position 15 is lost; no event
is sent. After a core reset every list is empty.

Stack-distance counters
~~~~~~~~~~~~~~~~~~~~~~~

The top counts the events in 256 live counters, one per class and position.
At each epoch end the live counters become the snapshot that software reads,
and new live counters start from half of the snapshot, rounded down. An epoch
end, from the timer or from ``CONTROL``, that arrives while the counters are
being halved, or cleared after a core reset, is held, and the swap starts when
they are free. An end that arrives while another is held is merged with it.
The swap and halving keep the counters busy for 258 core cycles after an end,
so the timer loses no end with an ``EPOCH_CYCLES`` of 258 or more. An event
that arrives while the counters are being halved, or while the event queue is
full, is dropped and counted for its slice. Counters saturate at 2^32 - 1. The queue
holds four events and is served at one event every two core cycles, and events
of several slices in one cycle enter it in slice order. Every event is therefore
either counted or dropped.

A way whose tag entry fails its parity check never hits, is treated as invalid
by replacement, moves no occupancy count, and is counted once for each lookup
that reads it.

Bandwidth and throttles
~~~~~~~~~~~~~~~~~~~~~~~

Each request accepted on the memory port is 64 bytes of the class in its
payload. Each class has a byte counter and a token bucket ``B`` (signed, in
bytes). Every 256 core cycles, counted from the end of the core reset (the
second ``clk`` edge after ``rst_n`` rises), ``B``
becomes ``min(B + RATE, BURST)``. Each accepted memory request of the class
takes 64 from ``B``, which stops at -32768. The class's throttle level is 0
while ``B`` is not negative, else ``min(7, ceil(-B / 256))``. With a RATE of 0
the class is not throttled: its level stays 0 and ``B`` stays at ``BURST``.
The bucket is at BURST after a core reset. A refill in the same cycle as a
request is applied first. Writing a RATE of 0 sets the bucket to BURST at once,
and a new BURST with a non-zero RATE applies at the next refill. The levels are
registered and change in the second cycle after the memory request or refill
that moves them.

Collisions
~~~~~~~~~~

Where requests of one slice meet on a line, a set or a tracker entry, the
outcome is the sequential one above. Between slices nothing is shared but the
memory port, whose order between slices is free. A way-mask write applies to
every request that a slice accepts 16 or more core cycles after the write
response, and to none accepted before the write address handshake; between
those the order is free. A ``THROTTLE_RATE`` or ``THROTTLE_BURST`` write
applies to every refill from its write response on, and a RATE of 0 has set
the bucket to BURST by then. Neither applies before the write address
handshake.

Timing
------

.. list-table::
   :header-rows: 1

   * - Case
     - Command valid in cycle
   * - any request but a FILL that waits
     - 5
   * - FILL that waits behind an older request to its set or entry (slot table below)
     - 5 plus the cycles it waits, 9 at most
   * - READ hit on the sustained read workload
     - 6 at most

``reqN_ready`` is a register output. It is low while the logic behind the port
is in reset or initializing, during a memory BIST, and in these cycles:

.. list-table::
   :header-rows: 1

   * - Request
     - Slots it takes
   * - READ
     - 1
   * - FILL to its reserved way
     - 1
   * - WRITE, INVAL
     - 2
   * - READ or WRITE to a sampled set
     - one more
   * - FILL that chooses its way again
     - 2
   * - FILL behind a WRITE or INVAL to its set, accepted within the three slots before it
     - up to 3 more
   * - FILL within the four slots after a READ to its set
     - one more
   * - stale FILL behind a request to its set or entry still in the pipeline
     - until that request has left cycle 4

A slot that a request takes beyond its first is a cycle in which the port
accepts nothing. On a read workload with one request in ten missing, clean
victims and uniform sets, a slice accepts 1,000 lookups in 1,116 cycles.

Resets
------

Each clock domain has its own reset. For ``rst_n`` and ``reg_rst_n``, assertion
and release are both synchronized to the domain's clock, so the logic of the
domain enters and leaves reset on a clock edge. Each of these two resets must
stay asserted for at least two periods of its own clock, with that clock
running. A shorter pulse can fall between two edges and go unseen. Its domain
is then not reset, and for ``rst_n`` the reset generation does not advance.
The assertion of ``jtag_trst_n`` resets the TAP at once, with or without
``jtag_tck``, and only its release is synchronized (two rising edges of
``jtag_tck``, as the ``jtag_trst_n`` row below gives).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - From the second ``clk`` edge after ``rst_n`` falls, every slice and the top's core logic are in reset: ``reqN_ready``, ``cmdN_valid`` and ``mem_valid`` are low, trackers, occupancy, shadow tags, counters and buckets are cleared, and requests accepted before that edge get no command. The reset generation advances by one. After release the slices clear their SRAMs in 256 cycles, the way masks are sent to them again, and only then does ``reqN_ready`` rise, so that a request is first accepted at the 257th ``clk`` edge after the end of the core reset. AXI accesses to core registers get SLVERR while the core is in reset. The data arrays and network stop take the same reset and clear their queues.
   * - ``reg_rst_n`` alone
     - The AXI4-Lite slave and the registers return to their defaults (every way allowed, throttling off, epochs off), and the default masks are sent to the slices. They apply to every request accepted from the 22nd ``clk`` edge after ``reg_rst_n`` rises (one edge later if the rise meets a ``reg_clk`` edge), and to none accepted before it rises. Traffic goes on. No AXI handshake completes while the register domain is in reset.
   * - ``jtag_trst_n`` alone
     - The TAP is in Test-Logic-Reset, with IDCODE in its instruction register, from the fall of ``jtag_trst_n``. The reset starts no BIST, and a running BIST finishes and keeps its result. After ``jtag_trst_n`` rises, the TAP stays in Test-Logic-Reset for two rising edges of ``jtag_tck`` (its reset synchronizer) and follows TMS from the third. A host that begins a scan on the first edge after the release loses it.

A core reset advances the reset generation whether ``reg_rst_n`` is asserted
with it, overlaps it or lies inside it, and ``reg_rst_n`` alone leaves the
generation unchanged.

In test mode (``test_mode`` = 1) the internal resets follow the reset pins
directly, without the synchronizers.

Registers
---------

Registers are 32 bits wide and word aligned. An access to an address not listed
gets DECERR. Writes to read-only registers are ignored and answered OKAY. Bits
outside a field read 0 and ignore writes. Core registers are held by ``clk``
logic and answer every access, writes to read-only ones included, with SLVERR
and read data 0 while the core domain is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - register
     - RO
     - 0x51C00001
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - register
     - RW
     - 0
     - bit 0 writes 1 to end the epoch now (reads 0)
   * - 0x008
     - ``STATUS``
     - register
     - RO
     -
     - bit 0 core in reset, bit 1 slices initializing, bits 7:4 slices in BIST (bit 4 + N while the engines of slice N run), bits 27:8 reset generation
   * - 0x00C
     - ``EPOCH_CYCLES``
     - register
     - RW
     - 0
     - epoch length in core cycles; 0 turns the epoch timer off
   * - 0x010
     - ``EPOCH_COUNT``
     - core
     - RO
     - 0
     - epochs ended since the core reset
   * - 0x040 + 4c
     - ``WAY_MASK[c]``
     - register
     - RW
     - 0xFFFF
     - bits 15:0 ways allowed to class c
   * - 0x080 + 4c
     - ``THROTTLE_RATE[c]``
     - register
     - RW
     - 0
     - bits 11:0 bytes added to the bucket every 256 cycles; 0 turns throttling off
   * - 0x0C0 + 4c
     - ``THROTTLE_BURST[c]``
     - register
     - RW
     - 0x1000
     - bits 15:0 bucket ceiling in bytes; ``THROTTLE_STATE`` shows a bucket above 0x7FFF as 0x7FFF
   * - 0x100 + 4c
     - ``BYTE_COUNT[c]``
     - core
     - RW
     - 0
     - bytes of class c on the memory port, wraps; any write clears it
   * - 0x140 + 4c
     - ``THROTTLE_STATE[c]``
     - core
     - RO
     -
     - bits 15:0 bucket (signed), bits 18:16 level
   * - 0x180 + 4N
     - ``ERROR_COUNT[N]``
     - core
     - RO
     - 0
     - misrouted and reserved-opcode requests of slice N, saturating at 0xFFFF
   * - 0x190 + 4N
     - ``STALE_COUNT[N]``
     - core
     - RO
     - 0
     - stale FILLs of slice N, saturating at 0xFFFF
   * - 0x1A0 + 4N
     - ``DROP_COUNT[N]``
     - core
     - RO
     - 0
     - stack-distance events of slice N dropped, saturating at 0xFFFF
   * - 0x1B0 + 4N
     - ``PARITY_COUNT[N]``
     - core
     - RO
     - 0
     - lookups of slice N that found a tag entry with bad parity, saturating at 0xFFFF
   * - 0x200 + 64N + 4c
     - ``OCCUPANCY[N][c]``
     - core
     - RO
     - 0
     - bits 12:0 lines that class c owns in slice N
   * - 0x800 + 64c + 4p
     - ``SD_SNAPSHOT[c][p]``
     - core
     - RO
     - 0
     - hits of class c at shadow position p in the last closed epoch

A read of ``SD_SNAPSHOT`` waits while the counters are being halved, 257 core
cycles at most. AXI4-Lite handles one read and one write at a time. Writes take
effect in the order of their responses.

Memory BIST and test access
---------------------------

The TAP has a 4-bit instruction register that captures ``0001``. After
Test-Logic-Reset it holds IDCODE. As IEEE 1149.1 requires, the instruction
register and the BIST start are updated on the falling edge of ``jtag_tck`` in
Update-IR and Update-DR (IDCODE in Test-Logic-Reset), so a start takes effect
with ``jtag_tck`` stopped low in Update-DR.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x151C0001
   * - BIST_START
     - 1000
     - 1 bit, captures 0; Update-DR with 1 starts every BIST engine
   * - BIST_STATUS
     - 1001
     - 10 bits, captured: bits 4:0 done, bits 9:5 fail, for slices 0 to 3 and the top
   * - BYPASS
     - 1111 and every other code
     - 1 bit

A start runs March C- (w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0
down) on all 26 SRAMs at once, with all-zero and all-one words, one engine in
each slice for its six SRAMs and one in the top for its two. A start while the
core is in reset is ignored. While BIST runs, and after it until the next core
reset, the request ports are not ready. A run takes about 2,600 core cycles.
Done and fail stay until the next start or core reset.

The engines start, and the request ports close, on the fourth ``clk`` edge
after the falling edge of ``jtag_tck`` in Update-DR (the fifth if the two
edges meet). If ``jtag_trst_n`` falls before that edge, the outcome of the
start is free. A start during the sweep after a core reset waits for its end.
The ports then accept requests at the 257th and 258th ``clk`` edges after the
end of the core reset, and the engines start on the 258th. Each request
accepted before the ports close gets one command, and the outcome is free for
those still in the pipeline when the engines start. A start during a run
restarts the engines that have already finished and clears their done and
fail. The shadow-tag engine of a slice finishes 625 core cycles into a run and
its PLRU engine 1,265 cycles in, and the other engines ignore the start.
