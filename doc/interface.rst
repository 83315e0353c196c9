Nisqually-PTD interface specification
=====================================

Nisqually-PTD takes the words of one trace port on the west side, decodes the trace of each host core into branch records,
and sends the records east to the image-walk block. The image-walk block sends call and return marks back, and a pop mark is
answered with a return record. A 256-bit capture-write bus passes from the north edge to the south edge with two cycles of
latency. This document gives everything that can be seen at the ports, fully enough to build a checking testbench from it.
``CORES_PER_LANE`` is 16 unless stated (``C`` below), so tags 0 to 31 are in range. Releases 3.0 and 3.1, the 40-core
derivative, have C = 20, and the figures that change with C are given for them under Sizes at 20 cores per lane.

Ports
-----

Every input is sampled by a register at the edge and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - clk_core
     - in
     - 1
     - \-
     - east
     - Core clock, 800 MHz in releases 1.0 to 1.2, 1 GHz from release 2.0
   * - rst_core_n
     - in
     - 1
     - async
     - east
     - Reset of the clk_core domain, active low
   * - clk_rx
     - in
     - 1
     - \-
     - west
     - PCS clock, 625 MHz, asynchronous to clk_core
   * - rst_rx_n
     - in
     - 1
     - async
     - west
     - Reset of the clk_rx domain, active low
   * - rx_valid
     - in
     - 1
     - clk_rx
     - west
     - A trace word is offered at this edge
   * - rx_tag
     - in
     - 6
     - clk_rx
     - west
     - Core tag of the word (6'h3F is the configuration tag)
   * - rx_data
     - in
     - 64
     - clk_rx
     - west
     - Trace word, byte 0 in rx_data[7:0] is the first byte of the stream
   * - rec_valid
     - out
     - 1
     - clk_core
     - east
     - An output record is offered
   * - rec_data
     - out
     - 256
     - clk_core
     - east
     - Output record, slot 0 in rec_data[63:0]
   * - rec_ready
     - in
     - 1
     - clk_core
     - east
     - The image-walk block takes the record at this edge
   * - mark_valid
     - in
     - 1
     - clk_core
     - east
     - A mark is offered (never held off)
   * - mark_pop
     - in
     - 1
     - clk_core
     - east
     - 1 for a pop (return) mark, 0 for a push (call) mark
   * - mark_tag
     - in
     - 6
     - clk_core
     - east
     - Core tag of the mark
   * - mark_addr
     - in
     - 64
     - clk_core
     - east
     - Return address of a push; ignored for a pop
   * - cap_in_data
     - in
     - 256
     - clk_core
     - north
     - Capture-write bus data from the trigger-filter block
   * - cap_in_ctrl
     - in
     - 8
     - clk_core
     - north
     - Capture-write bus control
   * - cap_out_data
     - out
     - 256
     - clk_core
     - south
     - cap_in_data two cycles later
   * - cap_out_ctrl
     - out
     - 8
     - clk_core
     - south
     - cap_in_ctrl two cycles later, zero in reset
   * - scan_clk
     - in
     - 1
     - \-
     - west
     - Scan shift clock, 100 MHz
   * - scan_en
     - in
     - 1
     - scan_clk
     - west
     - Scan enable; changes only while scan_clk is low
   * - test_mode
     - in
     - 1
     - static
     - west
     - 0 in functional mode, 1 in shift and capture
   * - scan_in
     - in
     - 32
     - scan_clk
     - west
     - Scan chain inputs
   * - scan_out
     - out
     - 32
     - scan_clk
     - east
     - Scan chain outputs

In functional mode test_mode and scan_en are 0 and scan_clk is held low.

Trace port
----------

A word is taken at each rising edge of clk_rx at which rx_valid is 1 and the ingest is out of reset. There is no backpressure.
The PCS may offer a word in every cycle, which is the port rate of 5 GB/s. The tag picks the stream: tag[0] gives the lane and
tag[5:1] the core within the lane, so tag ``t`` is core ``t >> 1`` of lane ``t & 1``.

.. list-table::
   :header-rows: 1

   * - Tag
     - Meaning
   * - 0 to 2C-1
     - Trace word of that core
   * - 2C to 62
     - Out of range: the word is discarded and counted in ``discarded_words``
   * - 63
     - Configuration write (see Configuration)

A word for a core whose enable bit is 0 is also discarded and counted in ``discarded_words``. The enable is checked first, so
such a word is counted in ``discarded_words`` only, even when the core's queue is full or the core is out of sync, and the word
leaves the core's state unchanged. A single core can be decoded at up to 3.2 GB/s (one lane's rate) when its words arrive
evenly, because bursts above that rate are absorbed only by the core's own queue. The port rate of 5 GB/s is decoded without
loss when the load is spread over at least two cores of each lane in any proportion that keeps each lane below 3.2 GB/s, for
example any contiguous set of tags, and while the image-walk block keeps to the rules under Output handshake.

Each core has a queue of 16 words (``256 / C`` rounded down to an even number, at most 16, for other sizes). A word for a core
whose queue is full is dropped and counted in ``dropped_words``. The core is then out of sync. Every later word of that core is
dropped (and counted) until a word holds a sync packet at byte offset 0 or 4. That word is kept, and decoding of the core
restarts at the sync packet, with an overflow record (cause 0) ahead of the sync record. Records of the core decoded from words
before the drop all come out ahead of the overflow record.

Trace format
------------

The stream of each core is a sequence of packets. Bytes are taken in order from byte 0 (rx_data[7:0]) to byte 7 of each word,
and a packet may continue into the core's next word. The first byte of a packet is its header.

.. list-table::
   :header-rows: 1

   * - Header byte
     - Packet
     - Length (bytes)
     - Contents
   * - 8'h00
     - PAD
     - 1
     - None; ignored
   * - bit 0 = 0, value 8'h04 to 8'hFE
     - Short TNT
     - 1
     - The highest set bit is a stop bit. The bits below it, down to bit 1, are taken-not-taken bits, the oldest the most
       significant. One to six bits.
   * - 8'h02, then 8'hA3
     - Long TNT
     - 8
     - Bytes 2 to 7 form a 48-bit payload (byte 2 least significant). Its highest set bit is a stop bit and the bits below it
       are TNT bits, the oldest the most significant. One to 47 bits. A payload with no bit set is a decode error.
   * - 8'h02, then 8'h43
     - Context (PIP)
     - 4
     - Bytes 2 and 3 hold the new 16-bit paging context (byte 2 least significant)
   * - 8'h02, then 8'h82
     - Sync
     - 4
     - Bytes 8'h02 8'h82 8'h02 8'h82. Sent by the trace source at byte offset 0 or 4 of a word. Bytes 2 and 3 are not
       checked while the core is in sync, and the search for a resync needs all four bytes at offset 0 or 4.
   * - bits [4:0] = 5'b01101
     - IP
     - 3, 5, 7 or 9
     - bits [7:5] give the size: 1, 2 or 3 supply the low 2, 4 or 6 bytes of the target (compressed), 4 supplies all 8
       bytes (full). Payload bytes follow, least significant first.

Any other header (an odd byte that is not an IP header, an IP header with size 0 or 5 to 7, or 8'h02 followed by any other
byte) is a decode error. The byte is skipped as a one-byte packet (for 8'h02 only the 8'h02 itself), nothing is emitted, and
``decode_errors`` counts it. A long TNT whose payload is 0 or 1 holds no TNT bit and is a decode error too: its 8 bytes are
skipped and counted once. A decode error ends a TNT record like any packet other than PAD or TNT. A payload byte is never
taken as a header.

An 8'h02 at the end of a word is resolved by the first byte of the core's next trace word, also when a decode_control entry
stands between the two words in the core's queue. If the core's next entry is a gap instead, the 8'h02 is discarded and not
counted. A gap is the resync after a drop, a held decode_control write or an ingest reset, or the restart after a disable
(see Configuration).

Each core has a last IP (64 bits), an IP-valid bit, a paging context (16 bits) and decode controls. Reset clears the last IP, IP
valid and the context to 0 and sets the decode controls to 3'b111.

* A full IP packet writes its target into the last IP and sets IP valid.
* A compressed IP packet with IP valid set forms its target from its payload bytes and the upper bytes of the last IP, and
  writes it into the last IP. With IP valid clear the update is gated: the last IP is not written, and the record carries the
  payload zero-extended with its base_lost bit set.
* A context packet whose context differs from the core's context writes the new context and clears IP valid, so the compressed
  packets after a context change are gated until the next full IP. A context packet with the same context changes nothing.
* A sync packet clears IP valid and ends any partial packet.
* Only IP packets write the last IP. Marks never change it.

Packets of one core are applied strictly in stream order. Two IP packets that end in the same 4-byte half of a word are
applied in order, the second against the first's result. Example: last IP 64'h0000_7F00_1234_5678 and IP valid set, then
``8'h2D 8'hAA 8'hBB`` (size 1) gives the target 64'h0000_7F00_1234_BBAA, and a following ``8'h4D 8'h11 8'h22 8'h33 8'h44``
(size 2) gives 64'h0000_7F00_4433_2211.

Records
-------

An output record is 256 bits in four 64-bit slots, slot 0 in rec_data[63:0]. The slot kind is in bits [63:60] and kind 0 is
an empty slot (all 64 bits zero). A target or return record takes two adjacent slots of one output record: its header slot,
then a value slot that holds the 64-bit address and has no kind field. Every other record takes one slot.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Slots
     - Fields of the header slot (bits [59:54] hold the core tag in every kind but 8)
   * - 0
     - Empty
     - 1
     - All zero
   * - 1
     - TNT
     - 1
     - [53:48] bit count n (1 to 47), [46:0] the bits, bit 0 the oldest; bits above n-1 are zero
   * - 2
     - Target
     - 2
     - [53] base_lost, [50:48] IP size (1 to 4); the value slot holds the target
   * - 3
     - Return
     - 2
     - The value slot holds the address popped from the core's return stack
   * - 4
     - Context
     - 1
     - [53] changed (the context differed), [15:0] the packet's context
   * - 5
     - Sync
     - 1
     - None
   * - 6
     - Overflow
     - 1
     - [53:52] cause (0 queue full, 1 return reserve, 2 ingest reset), [31:0] count (cause 1 only, else 0)
   * - 7
     - Empty stack
     - 1
     - None
   * - 8
     - Status
     - 1
     - [55:52] counter index, [31:0] counter value; bits [59:56] zero

Unused bits of every slot are zero.

Each TNT, target and context record is emitted only if its decode control bit is set for the core (bit 0 TNT, bit 1 target,
bit 2 context). The last IP and context are updated either way. Sync and overflow records are always emitted. A packet
whose bytes span a decode_control entry in the core's queue follows the decode controls in force at its last byte.

TNT packets of one core that end in the same word, with only PAD packets between them, are merged into one TNT record in stream
order. A packet whose bits would take the record past 47 bits closes the record and starts the next one. A TNT record is
emitted when a packet other than PAD or TNT ends, when the word ends, or when it is full.

Example: the word ``8'h0C 8'h00 8'h06 8'h2D 8'h34 8'h12 8'h9E 8'h00`` (byte 0 first) of tag 6 holds the short TNT 8'h0C (bits
1 then 0, oldest first), a PAD, the short TNT 8'h06 (bit 1), a size-1 IP packet and the short TNT 8'h9E (bits 0, 0, 1, 1, 1, 1).
It gives three records in this order: a TNT record with n = 3 and bits[2:0] = 3'b101, a target record for the low bytes 16'h1234,
and a TNT record with n = 6 and bits[5:0] = 6'b111100.

Record order
~~~~~~~~~~~~

Records of one core leave in the order of the core's stream. Records of different cores have no defined order between them.
Return, empty-stack and return-reserve overflow records are the return-path records. Return and empty-stack records of one
core leave in the order of their pop marks. They have no defined order against trace records, because they are served ahead
of the output buffer. A return-reserve overflow record and status records have no defined position. A two-slot record never
spans output records. Empty slots may stand anywhere. Within an output record, records of one core stand in stream order from
slot 0 upward, and the position of a record is otherwise free. An output record holds trace records of one lane only, or the
four status slots, or up to two return-path records, each in slots 0 and 1 or in slots 2 and 3. A one-slot return-path
record stands in slot 0 or slot 2, and the slot after it is empty. Each lane keeps its own partly filled output record, which
is sent after ``flush_idle`` consecutive cycles (16 after reset) in which that lane adds no slot. rec_data is undefined while
rec_valid is 0.

Output handshake
~~~~~~~~~~~~~~~~

A record is transferred at every rising edge of clk_core at which rec_valid and rec_ready are both 1. While rec_valid is 1 and
rec_ready is 0, rec_valid and rec_data hold. rec_ready may change in any cycle. It drives only the enables of the output
register and its two-entry skid.

The east port carries one record per cycle. Ordinary trace asks far less, but dense trace asks up to one record per word: a
word holding a 3-byte IP packet and five short TNT packets gives a target record and a TNT record, which fill one output
record. At the full port rate that is 0.78 records per cycle at 800 MHz and 0.625 at 1 GHz, and every return or empty-stack
record takes an output record of its own unless a second one waits beside it. With such trace, whether on every core or on as
few as two cores of each lane (the condition under Trace port), pops at most one every 12 cycles, and rec_ready low in at most
3% of cycles outside pauses (single cycles, never next to each other or to a pause), no word is lost as long as each pause of
rec_ready lasts at most 200 cycles and starts at least 3,000 cycles after the one before, or lasts at most 100 cycles and
starts at least 1,800 cycles after the one before. The output buffer passes a write and a read in the same cycle, so the
backlog of a pause drains while the lanes keep decoding, at the margin that the dense trace leaves (1 less the trace's share of
records per cycle, less the share of returns and single lows). Longer or closer pauses in a dense stretch can overflow the
per-core queues. Before releases 2.2 and 3.1 this rule held only with the load on every core. It is an integration rule for the
image-walk block, together with the rules under Return reserve.

Marks
-----

A mark is taken at every edge at which mark_valid is 1 and the clk_core domain is out of reset. Marks are never held off. Each
core has a return stack of 64 entries and a count of valid entries.

* A push (mark_pop = 0) writes mark_addr on top of the core's stack. On a full stack it overwrites the oldest entry and the
  count stays 64.
* A pop (mark_pop = 1) on a non-empty stack removes the top entry and queues a return record with it. On an empty stack it reads
  nothing and queues an empty-stack record.
* A mark with a tag outside 0 to 2C-1 is ignored.

A push and a pop of one core in consecutive cycles are applied in order: the pop returns the address just pushed. The return
record of a pop is queued within 5 clk_core cycles of the edge at which the mark is taken, and is sent ahead of every record
that is still in the output buffer. With rec_ready high and no record ahead of it in the output stage, rec_valid rises with the
return record at most 7 edges after the edge at which the mark is taken.

Return reserve
~~~~~~~~~~~~~~

Return and empty-stack records wait in a return queue of R = 8 entries, which is served ahead of the output buffer. When a pop
finds the return queue full (entries that leave it in the same cycle count as free), the stack is still popped, the record is dropped, ``dropped_pops`` counts it, and an overflow
record of cause 1 follows in the first cycle with room in which no pop record arrives, with the number of pops dropped since the last such record and the tag of the
first of them.

Integration rules for the image-walk block:

* It has at most R = 8 pops outstanding, a pop being outstanding from its mark until its return or empty-stack record is taken.
  Within that bound no return is ever dropped, whatever rec_ready does.
* While it waits for a return record it must keep taking records. From the edge at which a pop mark is taken, at most 3
  records are sent ahead of its return or empty-stack record, not counting the return-path records of earlier pops. They are
  the records that the output register, its two-entry skid and a read from the output buffer already hold at that edge, and
  trace records that enter the output stage after it while fewer than 3 stand ahead. So the image-walk block must accept at
  least 3 records after the mark while it waits, and may then hold rec_ready low until the return arrives. Before releases
  2.2 and 3.1, up to 6 records could stand ahead of the return.

Capture-write bus
-----------------

cap_out_data and cap_out_ctrl equal cap_in_data and cap_in_ctrl as sampled two clk_core edges earlier. cap_out_ctrl is 0
through a reset of the clk_core domain, from the edge given under Resets. It carries cap_in_ctrl again from the value sampled
at the edge at which the first mark can be taken (the third or fourth edge after rst_core_n rises), which appears two edges
later. cap_out_data is not reset.

Configuration
-------------

A word on tag 6'h3F is a configuration write. Its fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Register address
   * - [13:8]
     - Core tag, for per-core registers
   * - [31:14]
     - Zero
   * - [63:32]
     - Value

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Scope
     - Takes effect
     - Reset
     - Function
   * - 8'h00
     - core_enable_low
     - dispatch
     - at dispatch, in port order
     - all ones
     - Bit i enables tag i (tags 0 to 31)
   * - 8'h01
     - core_enable_high
     - dispatch
     - at dispatch, in port order
     - all ones
     - Bit i enables tag 32 + i (tags 32 to 62)
   * - 8'h02
     - flush_idle
     - global
     - at dispatch
     - 16
     - [7:0] idle cycles before a partial output record is sent; 0 is taken as 1
   * - 8'h03
     - status_request
     - global
     - at dispatch
     - \-
     - Any value: the four counters are read at this point and sent as one output record of four status slots
   * - 8'h10
     - decode_control
     - per core
     - at its place in the core's stream
     - 3'b111
     - [0] TNT records, [1] target records, [2] context records

A write to another address, or a decode_control write whose core tag is 2C or above (tag 63 included), is ignored and
changes no register. From release 1.2 every ignored write is counted in discarded_words, in port order like a discarded
trace word, so that trace software can tell that a setting was lost. Releases 1.1 and earlier ignore such a write without
counting it. Valid writes are never counted, and this includes status requests and decode_control writes that are held or
replaced. Bits [31:14] are not checked. Value bits above a register's field (decode_control [31:3], flush_idle [31:8] and
core_enable_high bit 31) are ignored, and so is the core tag of every register but decode_control.

Tag 63 has no enable bit. Clearing a core's enable bit puts the core out of sync, as a reset of the clk_core domain does,
but keeps its last IP, context and decode controls. Words queued before the disable are still decoded. A packet cut by the
disable, and an 8'h02 at the end of the last word queued before it, are discarded without a record and without a count.
After the enable is set again, the core's words are dropped and counted in dropped_words until a word holds a sync packet at
byte offset 0 or 4. Decoding restarts at that sync packet with no overflow record, and the IP base is lost because a sync
packet clears IP valid. If the core was already out of sync after a drop, a held decode_control write or an ingest reset, or
a decode_control write is held for it while it is disabled, that state stands, and its next sync gives the overflow record
of that cause. The restart needs two free entries in the core's queue. Otherwise the word with the sync packet is dropped
and counted, and the core stays out of sync. Before releases 2.2 and 3.1, the first words after a re-enable were decoded as
they came.

Example (bytes in hex, byte 0 first): tag 29 carries ``02 82 02 82 00 00 00 00`` and ``04 00 00 00 00 00 00 8D``, its enable
bit is cleared and set again, and it then carries ``02 82 02 82 2D 11 22 00`` and ``06 00 00 00 00 00 00 00``. The records are
a sync record, a TNT record with n = 1 and bits[0] = 0, a sync record, a target record with base_lost set, size 1 and the low
bytes 16'h2211, and a TNT record with n = 1 and bits[0] = 1. The full IP packet begun by 8'h8D is cut by the disable and leaves
nothing.

A decode_control write goes into the core's queue as an entry of its own and applies between the words queued before it and
after it. If the queue is full, the write is held in a pending copy for the core (a later write replaces it, even once the queue
has room, to keep the order), the core goes out of sync as for a dropped word, and the pending value is applied just ahead of
the overflow record when the core resyncs. A held write is not counted. A resync with a pending value needs two free entries in
the queue; otherwise the word with the sync packet is dropped and counted, and the core stays out of sync.

Status counters are 32 bits, saturating, and cleared by a reset of the clk_core domain. dropped_words and discarded_words are
read in port order. For example, in release 1.2 a write to address 8'h04 directly followed on the port by a status request
gives a status record whose discarded_words already counts that write. dropped_pops and decode_errors count what has happened when the request is dispatched, which can lag the
port order by the depth of the queues, so a testbench compares them only after the block has gone idle. A status request
that arrives while the previous status record has not yet left the formatter's packers for the output buffer, which happens
only while the output buffer is full, replaces its snapshot, so one record is sent. Every other request gets a record of its
own. Before releases 2.2 and 3.1, a request could also replace the snapshot while a backlog was read from the output buffer.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
   * - 0
     - dropped_words (full queue and out of sync)
   * - 1
     - discarded_words (out-of-range tag, disabled core, and from release 1.2 ignored configuration writes)
   * - 2
     - dropped_pops
   * - 3
     - decode_errors

Resets
------

Each domain has its own reset input, asserted asynchronously and released through a two-flop reset synchronizer. Each reset
must be held low for at least 16 cycles of clk_rx (25.6 ns) while both clocks run, which covers the handshake of the elastic
buffer below.

A reset of the clk_core domain alone clears every queue, last IP, context, decode control, return stack count and pointer, the
formatter and the output buffer, and the configuration registers and counters. rec_valid and cap_out_ctrl are 0 from the
third clk_core edge after rst_core_n falls. At the two edges before it each bit may still follow the logic or already be 0.
Marks are not taken and rec_ready is ignored while the domain is in reset. A mark can first be taken at the third or fourth
clk_core edge after rst_core_n rises (marks at the edges before it are ignored), so the image-walk block sends its first mark
at the fourth edge or later.

A reset of the clk_rx domain alone stops the ingest at once. Words offered at the last 5 clk_rx edges before rst_rx_n falls may
be lost with the ingest registers, and earlier words are decoded. The clk_core domain goes on decoding what is queued, and
then marks every core out of sync, so each core's next records begin with an overflow record of cause 2 and its sync record.
A core that is already out of sync after a drop gets this one overflow record of cause 2, not one of cause 0. Words of a
core before that sync packet are dropped and counted in dropped_words.

With either reset, the ingest takes no word until both domains are out of reset and the handshake has completed. A word offered
at the first clk_rx edge after rst_rx_n rises is never taken. Words are taken again from 6 to 15 clk_rx cycles after the later of
the two releases, and a testbench must not rely on the exact cycle in that range. Words offered while rst_core_n is low, or
before the ingest takes words again, are never decoded. Both domains must be reset once after power-up before the first word.

After a reset of the clk_core domain every core is out of sync, so the words of a core before its first sync packet are dropped
and counted in dropped_words. A core that then first syncs gets no overflow record, unless a decode_control write was held for
it in the meantime (see Configuration), in which case its first records are an overflow record of cause 0 and the sync record.
An ingest reset whose rst_rx_n falls two or more clk_rx cycles after rst_core_n rises gives every core an overflow record of
cause 2 ahead of its next sync record, whether or not the core has synced since the clk_core reset. If rst_rx_n falls at
least two clk_rx cycles before rst_core_n rises, no overflow record of cause 2 is emitted. In between, either outcome can
occur.

Modes
-----

Shift and capture change every register's contents, so a reset of both domains is needed before functional traffic
resumes after test mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core and clk_rx run freely
   * - shift
     - 1
     - 1
     - scan_clk clocks both domains
   * - capture
     - 1
     - 0
     - each domain gets the programmed number of pulses (0, 1 or 2) of its own clock after scan_en falls

In capture, each OCC waits for scan_en to fall (synchronized on its functional clock), passes exactly the programmed number of
pulses of the functional clock, and then passes nothing until scan_en rises again. Counting as edge 1 the first rising edge of
the functional clock at which scan_en is 0, the pulses are edges 4 and 5 (edge 4 alone for a count of 1). scan_clk must be low
during capture, and test_mode changes only while every clock is low. The two programming bits of each OCC are
loaded by shifting: they stand at the head of chain 0 (clk_rx OCC) and chain 1 (clk_core OCC), and keep their value while scan_en
is 0. Each shift edge moves bit 0 into bit 1 and scan_in[0] (or scan_in[1]) into bit 0, and the rest of the chain follows bit 1,
so a count is loaded by shifting its bit 1 first. The count is 0, 1 or 2, and code 3 gives 2. The integration notes give the OCC
programming table with each bit's chain position.


Sizes at 20 cores per lane
--------------------------

Releases 3.0 and 3.1 are built with ``CORES_PER_LANE`` = 20. Everything above holds with C = 20, and these are the figures that
follow from it. The ports, their widths and the port rate of 5 GB/s do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - C = 16 (releases 1.0 to 2.2)
     - C = 20 (releases 3.0 and 3.1)
   * - Trace tags in range (core ``t >> 1`` of lane ``t & 1``)
     - 0 to 31
     - 0 to 39
   * - Tags discarded and counted in ``discarded_words``
     - 32 to 62
     - 40 to 62
   * - core_enable_low, bit i
     - tag i, 0 to 31
     - tag i, 0 to 31
   * - core_enable_high, bit i
     - tag 32 + i, out of range
     - tag 32 + i, in range for bits 0 to 7 (tags 32 to 39)
   * - Queue words per core (``256 / C`` rounded down to an even number, at most 16)
     - 16
     - 12
   * - Marks taken (mark_tag)
     - 0 to 31
     - 0 to 39
   * - decode_control writes taken (core tag)
     - 0 to 31
     - 0 to 39

Enable bits and decode_control writes for tags 2C to 62 are written and ignored as before. With 12 words per core a
burst that sends a core more than 12 words while its lane is held (rec_ready low) is dropped from the thirteenth word,
and a configuration write that meets a full queue is held as described under Configuration.

