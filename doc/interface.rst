polar_dec interface
===================

This document gives what is seen at the ports and in the ring registers of
polar_dec, in enough detail to verify the block from it. Every rule that a
testbench needs is stated here once. The decoding function itself is defined
in the specification (Decoding algorithm).

Ports
-----

============================  =====  ==========  ========================================================================
port                          dir    clock       function
============================  =====  ==========  ========================================================================
``core_clk``                  in                 decoder clock, 1.1 GHz
``core_rst_n``                in     async       decoder reset, active low
``desc_valid``                in     core_clk    descriptor valid
``desc_ready``                out    core_clk    descriptor ready
``desc_data[63:0]``           in     core_clk    descriptor
``llr_valid``                 in     core_clk    LLR beat valid
``llr_ready``                 out    core_clk    LLR beat ready
``llr_data[95:0]``            in     core_clk    16 LLRs, lane i in bits 6i+5:6i
``out_valid``                 out    core_clk    payload word valid
``out_ready``                 in     core_clk    payload word ready
``out_data[31:0]``            out    core_clk    payload word
``out_last``                  out    core_clk    last payload word of a codeword
``sts_valid``                 out    core_clk    status word valid
``sts_ready``                 in     core_clk    status word ready
``sts_data[31:0]``            out    core_clk    status word
``ring_clk``                  in                 ring clock, 200 MHz, asynchronous to core_clk
``ring_rst_n``                in     async       ring reset, active low
``ring_in_valid``             in     ring_clk    flit valid from the previous ring station
``ring_in_data[15:0]``        in     ring_clk    flit from the previous ring station
``ring_out_valid``            out    ring_clk    flit valid to the next ring station
``ring_out_data[15:0]``       out    ring_clk    flit to the next ring station
``scan_en``                   in                 scan shift enable
``scan_mode``                 in                 scan mode: holds both internal resets released
``scan_in[15:0]``             in                 scan chain inputs (chain 15 on ring_clk)
``scan_out[15:0]``            out                scan chain outputs: 0 in the RTL, the last flop of chain i in the layout
============================  =====  ==========  ========================================================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. Every output is
driven from a register. Each valid/ready pair follows the usual rule: a
transfer takes place at a rising edge of ``core_clk`` where both are 1, a
source holds its valid and data until the transfer, and ready may depend on
nothing but the block's own state.

Descriptor
----------

A codeword starts with one descriptor, followed by its N/16 LLR beats.

=======  ============  ==========================================================
bits     field         meaning
=======  ============  ==========================================================
1:0      ``length``    0: N = 128, 1: N = 256, 2: N = 512, 3: invalid
5:2      ``pattern``   frozen-pattern index, 0 to 15
13:6     ``a_len``     payload length A, 12 to 140
29:14    ``rnti``      RNTI that masks the last 16 CRC bits
37:30    ``tag``       returned in the status word
63:38    reserved      ignored
=======  ============  ==========================================================

LLR i of the codeword is in lane i mod 16 of beat i / 16, as 6-bit two's
complement; a positive value favours bit 0.

A descriptor has an error when ``length`` is 3, when A is outside 12 to 140,
when its pattern is not loaded at the codeword's decode start, or when the
pattern's number of information bits in its first N bits differs from A + 24.
A codeword with an error still takes all of its N/16 LLR beats (8 beats when
``length`` is 3), sends no payload word, and returns one status word, in
order, with the error flag set, CRC pass clear and a metric of 0.

Output
------

Codewords leave in the order their descriptors were accepted. For each one the
block sends ceil(A/32) payload words on ``out`` and then one status word on
``sts``. The status word of a codeword is offered only after its last payload
word has been taken, and the first payload word of the next codeword only
after that status word has been taken. A codeword with an error sends only its
status word.

Payload word w carries a[32w + j] in bit j; the bits above A - 1 in the last
word are 0. ``out_last`` is 1 on the last word of each codeword and 0 while
no word is offered.

=======  ==============  ==========================================================
bits     field           meaning
=======  ==============  ==========================================================
7:0      ``tag``         the descriptor's tag
8        ``crc_pass``    the winning path passed the CRC
9        ``error``       descriptor error (see above)
10       ``early_stop``  0 (reserved for the final revision)
15:11    reserved        0
31:16    ``metric``      winning path metric plus the normalization offset, saturating at 65535
=======  ==============  ==========================================================

Flow control and throughput
---------------------------

``desc_ready`` is 1 while the block can store one more descriptor. The block
holds one descriptor ahead of its beats, so a source must send a codeword's
beats without waiting for the next descriptor to be taken. It holds two
codewords' LLRs (one decoding, one waiting). The beats of the next codeword
are taken only while a slot is free, no filled codeword is waiting for the
decoder, and the decoder is either idle or, after the pattern copy of the
codeword it is decoding, within its last 400 cycles; a codeword therefore
waits for at most 400 decode cycles after its last beat.

A codeword with a descriptor error ends in the cycle after its check. In that
cycle the admission for the next codeword's beats still follows the schedule
length counted from the pattern words that the decoder copied (for length 3,
as for N = 128), even when the error is that the pattern is not loaded. Those
words are whatever the pattern memory holds at that index, unknown after
power-up, so the next codeword's beats may be taken one cycle later than after
a loaded pattern. Software that wants exact cycles can write words 0 to 14 of
every unused pattern once after power-up, which leaves it unloaded.

The fixed base (``ID`` 0x5044_0502) admits the next codeword's beats from the
cycle after an error's check, as if the decoder were idle, whatever the
pattern memory holds. After a descriptor error on a pattern that was never
written, the next codeword's first beat is therefore taken in the same cycle
as after an error on a loaded pattern, and the workaround above is not
needed. Where the base waits for the idle state after an error (at N = 256
and 512, and wherever the copied words give a schedule over 400 cycles), the
fixed base takes the next beats one cycle earlier, and the codewords queued
behind them can move up with them. A stream without descriptor errors keeps
its cycles.

With ``out_ready`` and ``sts_ready`` held at 1, the status word of a 512-LLR
codeword is taken at most 2,600 ``core_clk`` cycles after its last LLR beat,
also when codewords are offered back to back, for a pattern with at most 104
information leaves in its first 512 bits (a PDCCH pattern of TS 38.212 has at
most 55). Back-pressure on ``out`` or ``sts`` holds the output; decoding
continues until the traceback store holds a finished codeword that cannot be
sent, and then the decoder waits, which in turn stops ``llr_ready``. No data
is ever dropped by back-pressure.

Ring
----

The ring is a daisy chain of 16-bit flits on ``ring_clk`` without
back-pressure. Each station registers every flit once, so a flit leaves one
cycle after it arrives. A frame is three flits on consecutive cycles: a header,
then data bits 15:0, then data bits 31:16. Frames may follow each other
without a gap. A frame ends at the rising ``ring_clk`` edge that samples its
last flit.

========  ===========  =============================================================
bits      field        meaning
========  ===========  =============================================================
15:14     ``kind``     1: write, 2: read request, 3: read response, 0: other (passed on)
13:10     ``hops``     stations still to pass; the station that sees 0 takes the frame
9:0       ``address``  register address
========  ===========  =============================================================

A station that receives a write or a read request with ``hops`` not 0 passes it
on with ``hops`` one less. With ``hops`` 0, it takes a write and sends three
idle cycles (``ring_out_valid`` low) in its place; it answers a read request
by sending, in the same three cycles, a read response with the same header
fields and the register's value as data. Read responses and other frames pass
unchanged. The first flit that arrives after the synchronized release of
``ring_rst_n`` (the third rising ``ring_clk`` edge after the pin rises) is a
header; the ring master must send no frame while any station is in reset.

Registers
~~~~~~~~~

===============  =============  ====  ================================================================
address          name           type  contents
===============  =============  ====  ================================================================
0x000            ``ID``         RO    31:16 0x5044, 15:12 revision (0), 11:8 ``LIST_SIZE``, 7:0 0x01
0x001            ``CONTROL``    RW    bit 0 reserved (CRC pruning enable in the final revision); bit 0
                                      reads back as last written, other bits read 0
0x002            ``STATUS``     RO    15:0 status words taken since the core reset, 16 busy (a codeword
                                      was accepted whose status word has not been taken), 17 writes
                                      dropped (cleared by this read)
0x003            ``PAT_VALID``  RO    bit p: pattern p is loaded
0x100 to 0x1FF   ``PATTERN``    WO    word w of pattern p at 0x100 + 16p + w; reads return 0
===============  =============  ====  ================================================================

Other addresses read 0 and ignore writes. ``ID`` reads 0x5044_0501 at
``LIST_SIZE`` = 5, the size the block is built at; the final revision reads
0x5044_1501 (revision 1), and the fixed base, which differs from the base by a
metal-only change of its admission after a descriptor error, reads 0x5044_0502.

A pattern is 16 words. Bit j of word w is bit 32w + j of the pattern, which is
1 when u[32w + j] carries information. A write to any word of pattern p
other than word 15 clears its valid bit; a write to word 15 sets it. A pattern
is therefore loaded by writing words 0 to 15 in order, and it reads as not
loaded from its first rewritten word until its last.

Writes to ``CONTROL`` and ``PATTERN`` reach the decoder through an 8-entry
first-in first-out queue that drains one entry a cycle, so back-to-back write
frames at the full ring rate (one every 3 ``ring_clk`` cycles) are never lost.
A write takes effect in the core at most 1 ``ring_clk`` and 4 ``core_clk``
cycles after its frame ends, or 1 ``ring_clk`` and 20 ``core_clk`` cycles
(23.2 ns at the rated clocks) when a pattern copy holds the queue for its 16
cycles. Writes ahead of it in the queue add nothing to that, since frames come
at most one every 3 ``ring_clk`` cycles, and a synchronizer that resolves late
in silicon adds one ``core_clk`` cycle. A descriptor accepted after the write
has taken effect carries the new ``CONTROL`` value, and a decode that starts
after it copies the new pattern word. ``CONTROL`` is sampled when a descriptor
is accepted and applies to that codeword, which keeps that value whatever a
later ``CONTROL`` write or ring reset does.

Bits 16:0 of ``STATUS`` and all of ``PAT_VALID`` are copies of core-side
state, which a four-phase handshake with two synchronizer stages each way
refreshes. A read returns every change that the core made at least 10
``ring_clk`` and 6 ``core_clk`` cycles before the edge that samples the
read frame's header: 12 ``ring_clk`` cycles at the rated clocks, and 14 when
synchronizers resolve a cycle late in silicon. The dropped bit is the
ring's own and is read as it stands.

Patterns in use
~~~~~~~~~~~~~~~

A codeword reads its pattern when its decode starts, not when its descriptor
is accepted. While a decode start copies a pattern, queued writes wait; a
write that is still queued is applied after the copy, within the bound given
under Registers. Software may rewrite a pattern only after every accepted
codeword that names it has returned its status. A codeword whose pattern is
not loaded at its decode start returns an error status.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Every valid and ready output of a domain is 0
from the assertion of its reset until after the first rising edge that
follows the synchronized release (its registers reset to 0), so no transfer completes at or after the edge where a
reset is asserted. A reset must be held low for at least 40 ns (44
``core_clk`` and 8 ``ring_clk`` cycles), which clears every pipeline of its own
domain and both ends of the queue and the status handshake.

``out_last`` is cleared by the first rising ``core_clk`` edge after
``core_rst_n`` falls. The data outputs ``out_data``, ``sts_data`` and
``ring_out_data`` are not reset, so after power-up they are unknown until the
first word is sent on them. They mean something only while their valid is 1.
``scan_out`` is 0 in the RTL; in the layout ``scan_out[i]`` is driven from the
last flop of chain i and toggles in function mode.

=================  ==================================================================================
reset              effect
=================  ==================================================================================
``core_rst_n``     Drops every codeword in flight, clears the pattern valid bits, the core copy of
                   ``CONTROL`` and the status counter. Ring writes that arrive for the core while it is
                   in reset are dropped and set the ``STATUS`` dropped bit. The ring keeps forwarding
                   and answering reads.
``ring_rst_n``     Clears the ring station, the ring-side ``CONTROL`` value, the dropped bit and both
                   ends of the queue; queued writes are lost. ``STATUS`` and ``PAT_VALID`` keep their
                   copies of the core state. The decoder keeps running with its patterns and its copy
                   of ``CONTROL``.
both               Everything above.
=================  ==================================================================================

After either reset, the queue and the status handshake start again only once
both domains are out of reset. A write waits in the queue before the core
applies it, and the ring learns of a core reset through a synchronizer, so
there is a window at each edge of the reset: a write frame that ends from 2
``ring_clk`` cycles before ``core_rst_n`` falls (5 when a pattern copy holds
the queue) to 3 cycles after it can be lost without setting the dropped bit,
and one that ends within 4 ``ring_clk`` cycles after it rises is either
applied or dropped with the dropped bit set. The windows are counted from the
reset pin's edge. A write outside these windows is either applied or, while
the core is in reset, dropped and flagged. ``CONTROL`` reads return the
ring-side value, which a write updates even while it is dropped for the core,
so after a core reset the read value and the core copy can differ until
``CONTROL`` is written again. After a core reset, software must reload the
patterns and ``CONTROL`` before it sends descriptors that need them.

The first cycle after a reset ends may carry a transfer: the block accepts a
descriptor, LLR beat or ring frame offered then as soon as its ready (or, for
the ring, the release) allows, and that first transfer is handled like any
other.

Eight-path derivative
---------------------

The eight-path derivative has the base's ports, pins and budgets. Its
decoding is the final revision's at ``LIST_SIZE`` = 8, with ``CONTROL`` bit
0 and status bit 10 as in the final revision, and its admission after a
descriptor error is the fixed base's. ``ID`` reads 0x5044_1802.

Every information leaf takes one ``core_clk`` cycle more than in the final
revision, because the leaves pass the input register of the block
``list_select``. A decode therefore takes one cycle more for each
information leaf (54 for N = 512 and K = 164), and one more at its end when
its last leaf is all-frozen. A decode that stops early at leaf q takes the
D_q of the final revision (polar_dec final revision, Early stop) plus one
cycle for each information leaf among leaves 0 to q. As after a descriptor
error, the admission of the next codeword's beats opens in the cycle in
which a stopped codeword closes, one cycle earlier than in the final
revision. The admission window stays, after the pattern copy, exactly the
last 400 cycles of the decode, and the status word of a 512-LLR codeword is
still taken within 2,600 cycles of its last beat for a pattern with at most
104 information leaves in its first 512 bits.

Block ports
~~~~~~~~~~~

``list_select`` runs on ``core_clk`` alone. Every input except ``scan_en``,
``scan_in`` and ``core_rst_n`` is taken into a register at the next rising
edge before any logic, and every output is launched from a register. The
cycles below count from the cycle in which ``leaf_start`` is 1 at the
block's port (cycle s). Path p's field of a bus sits at bit p times the field
width.

===========================  ===  =====  ===================  ===================================================
port                         dir  bits   timing               function
===========================  ===  =====  ===================  ===================================================
``core_clk``                 in   1                           decoder clock
``core_rst_n``               in   1      not registered       the top's synchronized core reset, active low
``leaf_start``               in   1      registered           a leaf's LLRs are on ``leaf_llr``
``leaf_mask[3:0]``           in   4      registered, with     the leaf's information bits, u0 in bit 0
                                         ``leaf_start``
``leaf_llr[255:0]``          in   256    registered, with     the leaf's LLR j of path p in bits 32p + 8j + 7
                                         ``leaf_start``       to 32p + 8j
``ctl_init``                 in   1      registered           decode start, one cycle: clears the metrics,
                                                              offset, word count, parities and flags
``ctl_prune_enable``         in   1      registered, held     ``CONTROL`` bit 0 of the codeword
``ctl_payload_length[7:0]``  in   8      registered, held     payload length A
``ctl_rnti[15:0]``           in   16     registered, held     RNTI of the codeword
``surv_valid``               out  1      s + 10               survivor cycle of an information leaf
``surv_parents[23:0]``       out  24     with ``surv_valid``  parent path of each survivor, 3 bits each
``surv_bits[31:0]``          out  32     with ``surv_valid``  u0 to u3 of each survivor, 4 bits each
``surv_alive[7:0]``          out  8      with ``surv_valid``  survivor i is a valid path
``surv_metrics[95:0]``       out  96     from s + 11 (s + 5   path metrics, 12 bits each, 4095 for an invalid
                                         all-frozen)          path
``surv_offset[15:0]``        out  16     with the metrics     normalization offset
``surv_words[7:0]``          out  8      with the metrics     traceback words written in the decode
``surv_step_done``           out  1      s + 11 (s + 5        one cycle for each leaf step
                                         all-frozen)
``surv_stop``                out  1      s + 11               every path has failed a CRC bit or is invalid
``surv_early``               out  1      from s + 11          the decode was stopped, until the next
                                                              ``ctl_init``
``tbw_en``                   out  1      s + 11               traceback word write of an information leaf
``tbw_addr[6:0]``            out  7      with ``tbw_en``      traceback word address
``tbw_data[59:0]``           out  60     with ``tbw_en``      traceback word: bits, parents and leaf mask
``scan_en``                  in   1      not registered       scan shift enable, opens both clock gates
``scan_in[9:0]``             in   10     not registered       scan chain inputs
``scan_out[9:0]``            out  10                          scan chain outputs, 0 in the RTL
===========================  ===  =====  ===================  ===================================================

The held inputs must keep their value from ``ctl_init`` to the end of the
decode. The top drives them from the tree controller's copy of the
descriptor and ``CONTROL``, which changes only at the next decode start.

A new leaf may start 4 cycles after an all-frozen leaf and 13 cycles after
an information leaf, the spacing that the tree controller gives. The first
leaf must find the pruning's CRC target and position queue ready, which
``crc_prune`` asserts at every information leaf and which the pattern copy
and the descent to the first leaf always allow at the top.
