Interface specification
=======================

Lancetfish-RBP processes TRILL headers for eight 400GbE fabric ports. This page gives
everything that can be seen at the ports of the block (``rbp_top``) and of its partition
(``rbp_port``): the signals, the frame and descriptor formats, the configuration packets
and address map, the test access port, and what each reset does. You can verify the block
from this page alone. Every multi-byte field in a frame is in network byte order (the
first byte is the most significant).

Conventions
-----------

Every stream uses valid and ready. A transfer completes at a rising edge of ``clk`` at
which both are 1. The sender holds its valid and data until the transfer completes.
Every ``ready`` of an input stream and every ``valid`` of an output stream is forced to 0
while the logic behind it is in reset (see `Resets`_).

A frame crosses a data stream as exactly two beats of 64 bytes. ``last`` is 0 on the
first beat and 1 on the second. Byte ``i`` of a beat is ``data[8*i+7:8*i]``, so byte 0 of
the frame is ``data[7:0]`` of the first beat and byte 64 is ``data[7:0]`` of the second.

A receiver that expects a first beat and sees ``last`` = 1 accepts that beat and discards
it without any output. A receiver that holds a first beat and sees another beat with
``last`` = 0 discards the held beat and takes the new one as a first beat. This is how
both sides find the frame boundary again after a reset of one of them, and every
neighbor of the block must follow the same rule.

Block ports
-----------

``P`` is the port number, 0 to 7. All ports are synchronous to ``clk`` except the
``jtag_`` group, ``rst_n`` and the static test inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ig_inP_valid``, ``ig_inP_ready``, ``ig_inP_last``
     - in, out, in
     - 1
     - ingress header stream
   * - ``ig_inP_data``
     - in
     - 512
     - ingress header beat
   * - ``ig_inP_bytes``
     - in
     - 8
     - number of frame bytes in the 128-byte window (1 to 128), valid on both beats, read
       on the first
   * - ``ig_outP_valid``, ``ig_outP_ready``
     - out, in
     - 1
     - ingress result stream, one transfer for each frame
   * - ``ig_outP_desc``
     - out
     - 128
     - ingress descriptor (see `Ingress descriptor`_)
   * - ``eg_inP_valid``, ``eg_inP_ready``, ``eg_inP_last``
     - in, out, in
     - 1
     - egress header stream
   * - ``eg_inP_data``
     - in
     - 512
     - egress header beat
   * - ``eg_inP_meta``
     - in
     - 12
     - egress request (see `Egress request and result`_), read on the first beat
   * - ``eg_outP_valid``, ``eg_outP_ready``, ``eg_outP_last``
     - out, in, out
     - 1
     - rewritten header stream, two beats for each frame
   * - ``eg_outP_data``
     - out
     - 512
     - rewritten header beat
   * - ``eg_outP_meta``
     - out
     - 17
     - egress result, equal on both beats
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_last``
     - in, out, in
     - 1
     - configuration requests
   * - ``cfg_in_data``
     - in
     - 64
     - request word
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_last``
     - out, in, out
     - 1
     - configuration responses
   * - ``cfg_out_data``
     - out
     - 64
     - response word
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1
     - IEEE 1149.1 test access port, TCK at 1 MHz to 25 MHz, running while MBIST_STATUS
       reads busy
   * - ``jtag_tdo``
     - out
     - 1
     - test data out, changes on the falling edge of TCK
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68
     - scan chains: bits 8P to 8P+7 for port P, bits 64 to 67 for the top

Partition ports
---------------

The partition has the data ports of one block port without the port number
(``ig_in_data``, ``eg_out_valid`` and so on), with the same meaning. The block port
``ig_inP_*`` connects to ``u_portP.ig_in_*`` through buffers only. Its other ports face
the top.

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
     - core reset from the top's synchronizer, active low, synchronous to ``clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the block
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the partition's eight scan chains
   * - ``tbus_req_valid``, ``tbus_req_ready``
     - in, out
     - 1
     - table bus request handshake
   * - ``tbus_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``tbus_req_addr``
     - in
     - 16
     - bits 15 to 0 of the configuration address
   * - ``tbus_req_wdata``
     - in
     - 64
     - write data
   * - ``tbus_rsp_valid``
     - out
     - 1
     - one pulse for each accepted request; the top always takes it
   * - ``tbus_rsp_error``
     - out
     - 1
     - the address matched no table or register
   * - ``tbus_rsp_rdata``
     - out
     - 64
     - read data, 0 for writes and errors
   * - ``drop_evt``
     - out
     - 7
     - one pulse on bit ``r-1`` for each frame dropped with reason ``r``
   * - ``bist_run``
     - in
     - 1
     - memory BIST request, a level (see `Memory BIST`_)
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - BIST finished, and whether any SRAM failed

Ingress
-------

Frame layout
~~~~~~~~~~~~

The partition parses the following fields. ``T`` is 0 when bytes 12 and 13 are not
0x8100 and 4 when they are (an outer VLAN tag). ``L`` is the option length in bytes, four
times the 5-bit option length field.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5, 6 to 11
     - outer destination and source address
   * - 12 to 15 (when ``T`` = 4)
     - outer VLAN tag, 0x8100 and TCI
   * - 12+T to 13+T
     - Ethertype, 0x22F3 for TRILL
   * - 14+T to 15+T
     - version (bits 15 to 14), reserved (13 to 12), multi-destination M (11), option
       length in 4-byte words (10 to 6), hop count (5 to 0)
   * - 16+T to 17+T
     - egress nickname
   * - 18+T to 19+T
     - ingress nickname
   * - 20+T to 19+T+L
     - options
   * - 20+T+L to 31+T+L
     - inner destination and source address
   * - 32+T+L to 35+T+L
     - inner VLAN tag; the inner VLAN ID is the low 12 bits of bytes 34+T+L and 35+T+L

The header ends at byte ``36+T+L``. Bytes at and beyond ``ig_in_bytes`` are outside the
frame. They are treated as 0 wherever they are read, so their values (including unknown
values in simulation) never reach an output, a table address or a counter. A byte count
of 0 is taken as 0 and a count above 128 as 128.

Drop reasons
~~~~~~~~~~~~

Every frame produces one descriptor. A frame that meets one of the conditions below is
dropped, and its descriptor carries the lowest reason that applies.

.. list-table::
   :header-rows: 1

   * - Reason
     - Name
     - Condition
   * - 1
     - version
     - the Ethertype at byte 12+T is not 0x22F3, or the version is not 0
   * - 2
     - hop count
     - the hop count is 0
   * - 3
     - options
     - ``L`` is over ``MAX_OPTION_BYTES``
   * - 4
     - short
     - the header runs past the frame: ``36+T+L`` is over the byte count
   * - 5
     - nickname
     - unicast: the egress nickname is not in the nickname table. Multi-destination:
       the egress nickname (the tree root) or the ingress nickname is not in the table
   * - 6
     - RPF
     - multi-destination only: the RPF entry is not valid, or its port differs from the
       partition's fabric port number
   * - 7
     - egress
     - counted at the egress (see `Egress drops`_); never in an ingress descriptor

``MAX_OPTION_BYTES`` is 56 in this release. A frame dropped with reason 1 to 4 performs no
VLAN map, RPF or pruning read.

Nickname table
~~~~~~~~~~~~~~

The table has two ways of 256 entries, each in its own SRAM. A nickname ``n`` may be
stored at index ``h0(n)`` of way 0 or index ``h1(n)`` of way 1, where

* ``h0(n) = n[15:8] ^ n[7:0]``
* ``h1(n) = n[7:0] ^ {n[11:8], n[15:12]}``

A nickname hits a way when the entry at its index is valid and holds the same nickname.
When both ways hit, way 0 is used. Software chooses the way when it writes an entry.

.. list-table:: Nickname entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 47 to 32
     - nickname
   * - 13 to 8
     - egress fabric port (unicast)
   * - 6 to 4
     - adjacency index (unicast)
   * - 1 to 0
     - distribution tree (used when the nickname is a tree root)

Other bits are stored and read back but have no effect.

Multi-destination lookups
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame with M = 1 is a multi-destination frame. Its egress nickname names the tree root,
and the tree ``t`` comes from that nickname's entry. The ingress nickname hits way ``w``
at index ``i``, and gives the RPF index ``{t, w, i}`` (11 bits). The RPF table holds 2,048
entries of 8 bits, eight to a 64-bit word: entry ``k`` is bits ``8*(k%8)+7`` to
``8*(k%8)`` of word ``k/8``. An RPF entry holds a valid bit (bit 7) and the fabric port
on which frames from that RBridge on that tree are expected (bits 5 to 0). The check
passes when the entry is valid and its port equals the partition's fabric port number.

The inner VLAN ``v`` selects an 8-bit group ``g`` from the VLAN map, which holds 4,096
entries, sixteen to a 128-bit word: entry ``v`` is bits ``8*(v%16)+7`` to ``8*(v%16)`` of
word ``v/16``. The pruning mask is word ``g`` of pruning bank ``t``.

Ingress descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 127 to 64
     - pruning mask
     - multi-destination frames that are not dropped; otherwise 0
   * - 63 to 48
     - egress nickname
     - as parsed
   * - 47 to 32
     - ingress nickname
     - as parsed
   * - 31 to 20
     - inner VLAN ID
     - as parsed; 0 for reasons 1 to 4
   * - 19 to 14
     - egress fabric port
     - unicast frames that are not dropped; otherwise 0
   * - 13 to 11
     - adjacency index
     - unicast frames that are not dropped; otherwise 0
   * - 10 to 9
     - tree
     - multi-destination frames that are not dropped; otherwise 0
   * - 8
     - multi-destination
     - the M bit as parsed
   * - 7 to 4
     - reserved
     - 0
   * - 3
     - drop
     - 1 when the frame is dropped
   * - 2 to 0
     - reason
     - 1 to 6 when dropped; otherwise 0

"As parsed" means taken from the positions given in `Frame layout`_, with bytes outside
the frame read as 0.

Descriptors leave in the order in which their frames arrived. The latency from the
transfer of a frame's first beat to the transfer of its descriptor is at most 14 cycles
when the second beat follows the first in the next cycle and ``ig_out_ready`` stays 1
from the first beat to the descriptor. A pause between the two beats adds to it. The
input accepts a new frame every two cycles while ``ig_out_ready`` is 1 and no
configuration access is waiting for a way SRAM. The partition holds ``ig_in_ready`` at 0
rather than drop a descriptor, and the pipeline inside never stalls: back-pressure on
``ig_out_ready`` reaches the input through the descriptor queue.

Egress
------

Egress request and result
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``eg_in_meta``
   :header-rows: 1

   * - Bits
     - Field
   * - 2 to 0
     - adjacency index
   * - 3
     - 1 to strip the encapsulation, 0 to swap the outer header
   * - 11 to 4
     - number of frame bytes in the window, 1 to 128

.. list-table:: ``eg_out_meta``
   :header-rows: 1

   * - Bits
     - Field
   * - 7 to 0
     - number of valid output bytes in the window, 0 to 128
   * - 15 to 8
     - number of input bytes that the window covers; the frame buffer resumes from this
       input byte
   * - 16
     - drop

Rewrite
~~~~~~~

The egress parses the same fields as the ingress, and treats bytes outside the frame
and byte counts of 0 or over 128 in the same way. A swap builds a new outer header from
adjacency entry ``a``: its destination address, its source address, a VLAN tag 0x8100 and
its TCI when its tag enable is 1, the Ethertype 0x22F3, and the TRILL header with the hop
count decremented by one. The nicknames, the options and everything after them follow
unchanged. The outer header therefore grows or shrinks by 4 bytes, or keeps its size.

A strip removes everything before the inner destination address (``20+T+L`` bytes). The
output starts with the inner frame.

The output window is the first 128 bytes of the rewritten frame. With ``B`` input bytes
and a change in length of ``D`` bytes (+4, 0 or -4 for a swap, ``-(20+T+L)`` for a
strip), the window covers ``C = B`` input bytes when ``B + D`` is at most 128, and
``C = 128 - D`` otherwise. The window then holds ``C + D`` valid bytes. Output bytes at
and beyond the valid count are 0.

For example, a 128-byte untagged frame swapped onto a tagged adjacency gives 128 output
bytes that cover input bytes 0 to 123, so the frame buffer resumes at byte 124.

Egress drops
~~~~~~~~~~~~

The egress drops a frame when the Ethertype is not 0x22F3 or the version is not 0, when
``L`` is over ``MAX_OPTION_BYTES``, when the header up to the inner destination address
(``20+T+L`` bytes) runs past ``B``, or when a swap meets a hop count of 0. A stripped
frame with a hop count of 0 is not dropped. A dropped frame still gives two output beats,
with the drop bit set, all data bytes 0, a valid count of 0 and a covered count of ``B``,
and it is counted under reason 7.

The latency from the transfer of a frame's first beat in to the transfer of its first
beat out is at most 8 cycles when the second beat follows the first in the next cycle and
``eg_out_ready`` stays 1 from the first beat in to the first beat out. A pause between the
two beats adds to it. A new frame is accepted every two cycles. The egress pipeline
stalls while ``eg_out_ready`` is 0.

Adjacency table
~~~~~~~~~~~~~~~

.. list-table:: Adjacency entry (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 127 to 80
     - next-hop destination address
   * - 79 to 32
     - source address
   * - 16
     - tag enable
   * - 15 to 0
     - outer VLAN TCI

Bits 31 to 17 are not stored and read as 0.

Configuration
-------------

Packets
~~~~~~~

Every request is two words: a header (``last`` = 0) and a data word (``last`` = 1).
Every accepted request gives one response of two words, in request order. The framing
rule of `Conventions`_ applies to this stream too, so a lone data word is discarded and
a header followed by another header is replaced by the second.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 56
     - opcode: 0x01 write, 0x02 read
   * - 55 to 48
     - tag, returned in the response
   * - 47 to 32
     - ignored
   * - 31 to 0
     - address

The data word holds the write data, and is ignored by a read.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 56
     - opcode as requested
   * - 55 to 48
     - tag as requested
   * - 47 to 40
     - status: 0 done, 1 unknown opcode, 2 unknown address
   * - 39 to 32
     - 0
   * - 31 to 0
     - address as requested

The response data word holds the read data, and is 0 for a write or an error. A request
with an error changes nothing. When both the opcode and the address are unknown, the
status is 1.

Address map
~~~~~~~~~~~

Address bits 31 to 28 select the target: 0 to 7 for partition ``P``, 8 for the top.
Other targets give status 2. Within a partition, bits 15 to 12 select a region and bits
11 to 0 an offset; bits 27 to 16 are ignored.

.. list-table:: Partition regions
   :header-rows: 1

   * - Region
     - Content
     - Offset
     - Access
   * - 0x0, 0x1
     - nickname way 0, way 1
     - bits 7 to 0: index
     - read and write a 64-bit entry
   * - 0x2
     - RPF table
     - bits 7 to 0: word
     - read and write eight entries
   * - 0x3
     - VLAN map
     - bits 7 to 0: word; bit 8: half
     - a write to the low half (bit 8 = 0) loads the staging register only; a write to
       the high half writes ``{data, staging}`` to the word. A read returns the
       addressed half of the word
   * - 0x4 to 0x7
     - pruning bank 0 to 3
     - bits 7 to 0: word
     - read and write a 64-bit mask
   * - 0x8
     - adjacency table
     - bits 3 to 1: entry; bit 0: half
     - a write to the low half (bit 0 = 0) loads the staging register only; a write to
       the high half writes ``{data, staging}`` to the entry. A read returns the
       addressed half
   * - 0x9
     - fabric port number
     - 0
     - bits 5 to 0, read and write, 0 after reset; bits 63 to 6 read 0

Offset bits that the table above does not name are ignored, except in region 0x9, where
any offset other than 0 gives status 2. Regions 0xA to 0xF give status 2. The partition
has one staging register for the VLAN map and one for the adjacency table.

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - Content
     - Offset
     - Access
   * - 0x0
     - drop counters
     - bits 5 to 3: port; bits 2 to 0: reason 1 to 7
     - read a 32-bit count, bits 63 to 32 read 0; a write sets the count to data bits
       31 to 0

Reason 0 in the offset, any other offset bit, and regions 0x1 to 0xF give status 2.
Bits 27 to 16 are ignored.

Counters
~~~~~~~~

Each counter counts the frames of one port dropped with one reason. It counts when the
descriptor is produced (ingress) or when the first output beat is produced (egress), not
when it is transferred, and wraps at 2^32. A drop is produced no later than the first
cycle in which its descriptor or first output beat is valid at the port. Every counter is
0 after a core reset.

Ordering rules
~~~~~~~~~~~~~~

The decoder holds one request at a time: it accepts the next request only after it has
sent the previous response. Where requests meet on one address or resource, the outcome
is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to a way SRAM against nickname lookups
     - The write takes one slot between two frames, at most one slot for each 16 cycles
       in each partition. Frames accepted before the slot see the old entry and frames
       accepted after it see the new one. A frame counts as accepted at its second
       beat, so a write can land between the beats of a frame and that frame then sees
       the new entry. No accepted frame is delayed: the slot is made by holding
       ``ig_in_ready`` at 0 for two cycles before a first beat. Which frame the slot
       falls behind is free, within the time between the request and its response.
   * - a read of a way SRAM
     - as a write, with no change to the table
   * - a write to the VLAN map, RPF or pruning tables against lookups
     - The write uses a cycle in which no frame reads that SRAM and costs no frame slot.
       Frames see the old word or the new word, never a mixture, and once a frame has
       seen the new word every later frame sees it.
   * - any table write against frames that arrive after it
     - A frame whose first beat is accepted after the response to the write has been
       sent sees the new contents, until a core reset or a BIST run clears the table.
   * - a staging write (VLAN map or adjacency) against frames
     - Loading the staging register changes no table. The high-half write changes the
       whole entry in one cycle, so every frame sees the whole old or the whole new
       entry, with the same order rule as above.
   * - a counter read against increments
     - The read returns a count that includes every drop whose descriptor or egress
       beat was produced before the request was accepted, and none produced after the
       response was sent. Drops between the two may or may not be included.
   * - a counter write against an increment in the same cycle
     - The written value is stored and that increment is lost.
   * - configuration against BIST or the clear after a reset
     - A partition accepts no table bus request while BIST or the clear owns its SRAMs,
       including the fabric port and adjacency registers, so the request waits and the
       configuration input is back-pressured. No accepted write is lost.
   * - traffic against BIST or the clear
     - ``ig_in_ready`` is 0 while BIST or the clear owns the SRAMs. The egress, which
       uses no SRAM, keeps running.
   * - back-pressure on any stream
     - A stream held not ready loses no transfer. ``ig_out_ready``, ``eg_out_ready``
       and ``cfg_out_ready`` may be 0 for any number of cycles; the matching input is
       then held not ready once its queue is full.

Memory BIST
-----------

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001.
Test-Logic-Reset, entered by ``jtag_trst_n`` or by five TCK cycles with TMS at 1, loads
IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32 bits, 0x52420001 (version 0x5, part number 0x2420, manufacturer code 0x000, to
       be set at chip integration)
   * - MBIST_START
     - 0b1000
     - 1 bit; Update-DR with the bit at 1 starts a run when the TAP side is idle
   * - MBIST_STATUS
     - 0b1001
     - 16 bits, captured in Capture-DR: bit 0 busy, bit 1 result valid, bit 2 fail,
       bit 3 aborted, bits 11 to 4 fail by partition, bits 15 to 12 zero
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

Data registers shift from TDI towards TDO, least significant bit out first. The
instruction and the data registers' parallel outputs update on the rising edge of TCK
that leaves Update-IR or Update-DR, half a TCK period later than IEEE 1149.1 gives, and
TDO is 0 outside the Shift states. The block
has no boundary-scan register, so it provides neither EXTEST nor SAMPLE, and their codes
select BYPASS.

Run and result
~~~~~~~~~~~~~~

A run is a March C- pass over all 64 SRAMs in parallel, at the core clock:
write 0 everywhere; ascending read 0 and write 1; ascending read 1 and write 0;
descending read 0 and write 1; descending read 1 and write 0; read 0 everywhere.
A partition fails when any read differs from the expected word in any bit of any of its
SRAMs.

The command crosses from TCK to ``clk`` as a four-phase handshake. The TAP side raises
its request on MBIST_START and keeps it high until it sees ``done``, which serves as the
acknowledge. The core side answers a rising request by running the pass and then raising
``done`` with the result. The TAP side then latches the result, lowers the request and
reports busy until ``done`` has fallen. The latched result stays until the next
MBIST_START or TAP reset, so no later core reset changes what the TAP reads.

After a core reset the core side keeps ``done`` low for 4096 cycles (3.85 us) and then,
if it finds the request high, raises ``done`` with the aborted bit and no run. The TAP
side can still load the result up to two TCK periods after ``done`` falls, which is 2 us
at the slowest TCK of 1 MHz. The core side's result register has no reset and changes
only while ``done`` is low, so a core reset never changes a result that the TAP side is
loading. If the request falls during a run (a TAP reset),
the core side stops the run without a result. After every run, completed or stopped, and
after every core reset, each partition writes 0 to every word of its eight SRAMs
(256 cycles) before it opens its ports again. While a run or the clear is under way the
partition holds ``ig_in_ready`` and ``tbus_req_ready`` at 0.

BIST and the clear write only the SRAMs. The fabric port number, the adjacency table
and the staging registers keep their contents. A partition stops accepting new frames and
table bus requests from the first edge that samples ``bist_run`` at 1. A first beat or
request at that edge is still taken, and none after it. A frame whose first beat it
already holds may still complete, and the partition waits until no frame is half
accepted, then 16 cycles more, before its first SRAM access. Every frame whose first beat
was taken at or before that edge therefore completes with the tables as they were. A
neighbor that never sends the second beat of a started frame delays the run until it
does.

An aborted result has the fail bits at 0, so MBIST_STATUS reads 0x000A. A request that
a TAP reset lowers before the core side has seen it starts no run.

Each partition sees the run as the level ``bist_run``: it runs the pass while
``bist_run`` is 1, then raises ``bist_done`` with ``bist_fail``, and keeps both until
``bist_run`` falls. Its clear starts at that fall. A fall of ``bist_run`` before
``bist_done`` stops the pass. A fall during the wait before the first SRAM access stops
the run after the wait, so the clear too starts only once no frame is half accepted and
16 cycles more have passed. A rise of ``bist_run`` during a clear starts the run when the
clear ends, and the ports stay closed in between.

Scan and test mode
~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1, every SRAM wrapper returns the word last written into it through
a register in the wrapper, in place of the SRAM's output, so that the logic behind the
SRAMs can be controlled and observed by scan. ``test_mode`` also holds the TAP's request
into the core at 0. A run started with ``test_mode`` at 1 waits, and MBIST_STATUS reads
busy until ``test_mode`` falls and the run has ended. Both inputs are 0 in functional
operation.

The clock of an idle SRAM is gated. In functional operation a macro is clocked only in
cycles in which its wrapper asserts the chip enable, and while ``scan_en`` is 1 (scan
shift), which is the test enable of the wrapper's clock gate, it is clocked in every cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - every ``clk`` register of the block: pipelines, queues, tables in flops,
       staging registers, counters, the table bus and the core side of the BIST
       handshake. It starts the SRAM clear.
   * - ``jtag_trst_n``
     - 40 ns
     - the TAP and the TAP side of the BIST handshake, including the latched result.
       It must be low at power-up. Release ``jtag_trst_n`` with TMS at 1.

``rst_n`` is synchronized at the top by two registers and registered once more in each
partition. Count the rising edges of ``clk`` from the first edge at which ``rst_n`` is
sampled low, as edge 1. The configuration ports are forced not ready and not valid from
just after edge 2, so a configuration transfer can complete at edge 2 at the latest. The
data ports of every partition are forced not ready and not valid from just after edge 3,
so a data transfer can complete at edge 3 at the latest. After ``rst_n`` rises, the
partitions run their 256-cycle clear. ``ig_in_ready`` and ``tbus_req_ready`` stay 0
until it has finished, so a configuration request to a partition waits and the
configuration input is back-pressured behind it. ``eg_in_ready`` returns earlier, since the egress uses no
SRAM.

A descriptor or output beat can be transferred up to edge 3 and none after it, until the
reset has ended. A core reset alone leaves the TAP and its latched result as they were. A frame of which
only the first beat had been accepted is lost, and no descriptor or output is produced
for it; its second beat is discarded by the framing rule. A configuration request that
had been accepted but not answered is lost without a response.

A TAP reset alone lowers the BIST request. A run under way is stopped and followed by the
clear, and traffic resumes after it.
