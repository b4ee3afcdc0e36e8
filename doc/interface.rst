RS(544,514) FEC retimer: interface
==================================

This is what the block shows at its ports and registers. The framing, the clocks and
the resets are defined in the specification (RS(544,514) FEC retimer: specification),
and this document uses its terms.

Ports
-----

==========================  =====  ======  ===========  ===============================================================
Port                        Dir    Width   Clock        Use
==========================  =====  ======  ===========  ===============================================================
``clk_line``                in     1                    1.518 GHz line clock from the clock unit
``sync_in``                 in     1       clk_line     phase pulse of the clock unit, 300 ps after the clk_line pin edge
``rst_line_n``              in     1       async        datapath reset, low active, at least 64 clk_line cycles
``pma_rx_data``             in     1,120   clk_q        four PMA receive lanes; lane j is bits 280j to 280j+279, bit 280j first in time
``pma_tx_data``             out    1,120   clk_q        four PMA transmit lanes, same order, registered
``clk_ring``                in     1                    250 MHz ring clock, asynchronous to clk_line
``rst_ring_n``              in     1       async        ring reset, low active, at least 4 clk_ring cycles
``ring_in``                 in     16      clk_ring     flits from the previous node
``ring_out``                out    16      clk_ring     flits to the next node, two cycles after ``ring_in``
``ring_id``                 in     2       static       this block's number on the ring (strap)
``test_mode``               in     1       static       1 in scan test
``scan_en``                 in     1       shift clock  1 while the chains shift
``scan_in``                 in     42      shift clock  chain inputs (chains are inserted in layout)
``scan_out``                out    42      shift clock  chain outputs; undefined in functional mode (low in the RTL)
==========================  =====  ======  ===========  ===============================================================

The PMA receive inputs are sampled, and the transmit outputs launched, on the rising
edge of clk_q, which rises on the clk_line edge after the edge that samples ``sync_in``
high (specification, Sync pulse). The PMA gearboxes derive the same clk_q from the same
pulse. Data at both PMA interfaces change between 0 and 1.05 ns after that edge. There
is no valid signal: every clk_q cycle carries 280 bits on each lane.

``pma_tx_data`` carries the framed error pairs described in the specification while
the receive side is not aligned, and after ``rst_line_n`` until it aligns again. The
first framed pair begins within 40 clk_q cycles after ``rst_line_n`` rises, and the
content of the clk_q words before it is free.

Alignment after a datapath reset
--------------------------------

After ``rst_line_n`` the receive side locks its lanes again, and until it is aligned the
transmit side sends framed error pairs on a pair and AM cadence of its own. Alignment
restarts that cadence at the first aligned pair, which is always an AM pair, so the framed
pair in progress is cut short where that pair begins. The cut pair is sent up to the cut,
except that its symbols in the same quarter of a clk_q word as the first aligned pair's
first symbol are free. The quarters are the word's 112 symbols in time order (lanes 0 to
15 of each symbol time) in four groups of 28.
For example, when the first aligned pair starts at bit 60 of lane 0's clk_q word, the cut
pair's last 12 symbols are free.
Its message is zero apart from the marked block headers. If it is an AM pair, its markers
are sent up to the start of the clk_q word in which the first aligned pair begins, and
marker symbols of the cut pair in that word are sent as zeros. For example, an AM pair cut
after 110 lane bits, with the first aligned pair at bit 20 of its clk_q word, carries the
first 90 bits of each lane's marker.

While the receive side is not aligned, its registers keep the last word they took, so
after a reset in mid-traffic the decoders see that word over and over. The part of it that
the cut pair spans makes a short codeword, which a decoder can find correctable when the
word holds few nonzero symbols. Its error values are placed as if the codeword had its full
544 symbols, so they can lie past the cut.

=====================================  ==================================================================
Case                                   Outcome
=====================================  ==================================================================
output data                            the cut pair as described above, then the first aligned pair
                                       whole; no error value of the cut codeword reaches either
PAIRS, CORRECTED, UNCORRECTABLE,       the cut pair arrived unaligned and is not counted; the first
ERRORS_n, ERRORS_OVER                  aligned pair is counted from its first beat
LANE_ERRORS_n                          corrections in the first aligned pair and the pairs after it;
                                       none of the cut codeword
=====================================  ==================================================================

Register ring
-------------

The ring carries one 16-bit flit per clk_ring cycle. A request is a header flit
followed by two data flits. An idle flit is any flit outside a request whose bit 15 is
0; the hub sends 0x0000.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
15         start       1 in a header flit
14         write       1 for a write, 0 for a read
13:12      block       the ``ring_id`` of the addressed block
11:0       address     register address (a 32-bit register per address)
=========  ==========  ==================================================

The first data flit carries bits 31:16 and the second bits 15:0. Every flit leaves on
``ring_out`` exactly two clk_ring cycles after it arrived on ``ring_in``. A request
whose block field differs from ``ring_id`` passes unchanged. For a read addressed to
this block the node latches all 32 bits of the register when it decodes the header, and
replaces the two data flits with them as they pass. For a write it passes the flits
unchanged and writes the register after the second data flit. Requests may follow each
other with no idle flit between them. A flit with bit 15 set that arrives in a data slot
is data.

After ``rst_ring_n`` rises the node decodes no header until two consecutive idle flits
have passed, so it never takes a data flit of a request that was already under way for
a header. While ``rst_ring_n`` is low, and in that time after it, flits pass unchanged
and requests to this block are neither served nor answered (read data flits pass as
they came). The two pass-through stages have no reset, so a ring reset of this block
never breaks the chain for the other blocks.

Register map
------------

Unlisted addresses read as 0 and ignore writes. RO registers ignore writes.
Bits not listed in a register's row read as 0 and ignore writes.

============  ==================  ====  ===================  ====================================================================
Address       Name                Type  Reset                Contents
============  ==================  ====  ===================  ====================================================================
0x000         ID                  RO    0x0544_0514          block identification
0x001         CONTROL             WO    0                    bit 0: write 1 to restart marker lock on every lane (reads 0)
0x002         AM_PERIOD           RW    4,096                bits 15:0: pairs per alignment period, 8 to 65,535 (a write of
                                                             less than 8 stores 8); reads return the value in use
0x003         STATUS              RO                         bit 0 aligned; bit 1 PHASE_SLIP (sticky until a datapath reset);
                                                             bit 2 datapath in reset; bits 31:16 lane lock, physical lane p
0x004         SNAPSHOT            RW    0                    write: request a snapshot (data ignored); read: bit 0 complete,
                                                             bit 1 completed while the datapath was in reset, bit 2 pending
0x010..0x01F  LANE_ERRORS_n       RO    0                    corrected symbols on logical lane n
0x020         PAIRS               RO    0                    pairs that started aligned
0x021         CORRECTED           RO    0                    codewords with 1 to 15 corrected symbols
0x022         UNCORRECTABLE       RO    0                    codewords found uncorrectable
0x030..0x03F  ERRORS_n            RO    0                    correctable codewords with exactly n corrected symbols (n = 0 to 15)
0x040         ERRORS_OVER         RO    0                    codewords with more than 15 errors (uncorrectable)
============  ==================  ====  ===================  ====================================================================

All counters are 32 bits and saturate at 0xFFFF_FFFF. Counter reads return the last
complete snapshot, not the live count, and 0 while a snapshot is pending. A pair is
counted when it starts aligned, and each of its codewords once. The pair in progress
when alignment ends is sent with every block header marked and is counted once in
PAIRS. Its codewords and their corrections can land in any class, because the decoders
take the symbols received after the loss as errors. When alignment ends in the beat in
which the next pair starts, the pair before it loses only parity and is sent whole
unless a codeword is found uncorrectable (specification, Scrambling and error marking).

Snapshot
~~~~~~~~

A write to SNAPSHOT clears complete and sets pending. The request crosses into clk_line,
where every live counter is copied into the snapshot in one cycle and then counts on from
that cycle's increments, so no event is lost or counted twice. The acknowledge returns to
clk_ring and sets complete. Software polls SNAPSHOT until complete is 1 and then reads the
counters. A snapshot completes three or four clk_ring cycles after its write is taken,
except in the case of a kept copy below. The snapshot changes only at such a copy, so it never changes while it can be
read.

A datapath reset clears the live counters and the snapshot, so counter reads return 0
after it until the next snapshot. The ring end sees the datapath reset through a
synchronizer, two or three clk_ring cycles late, and bit 1 refers to the reset as the ring
end saw it. A counter read latched on the clk_ring edge at which a STATUS read would first
show the datapath in reset still returns the last snapshot, and reads latched from the
next edge on return 0.

Because the live counters restart at every copy, a ring reset must not throw a copy away
before software has read it. A copy is kept through a ring reset if the clk_line end had
taken it for the last request before the reset and no counter was read from it, whether or
not it had completed. The ring reset still clears pending and complete, and counters read
0. The first SNAPSHOT write after the reset then sends no request and completes at once
with the kept copy, so a read right behind that write already finds complete set, and the
snapshot after it holds the events since the copy. For example, if the ring is reset three
clk_ring cycles after a SNAPSHOT write, the next write returns the counts up to the copy
taken for the first write, and a second write returns the counts since that copy.

========================================================  ======================================================================
Case                                                      Outcome
========================================================  ======================================================================
counter reads while pending, or before any snapshot       0; a read latches all 32 bits at its header, so it never tears
a second SNAPSHOT write while one is pending              ignored; one snapshot is taken (this includes a write in the clk_ring
                                                          cycle in which the previous snapshot completes)
SNAPSHOT written while the datapath is in reset           completes at once with bit 1 set; counters read 0
``rst_line_n`` asserted while a snapshot is pending       the snapshot completes with bit 1 set as soon as the ring end sees the
                                                          reset, so polling always ends; the clk_line end still answers the
                                                          request after the reset. If no write follows before that answer
                                                          returns, it is not reported. A SNAPSHOT write that meets the answer
                                                          still in flight sends no request of its own and completes with that
                                                          answer, whose copy was taken after the reset ended but up to about
                                                          three clk_ring cycles before the write
``rst_ring_n`` asserted while a snapshot is pending       pending and complete clear and counters read 0; no stale request or
                                                          acknowledge survives. If the copy had been taken, the next write
                                                          completes at once with it, and otherwise it takes a new copy
``rst_ring_n`` asserted after a snapshot completed        with no counter read from it, the next write completes at once with
                                                          it; after a counter read, the next write takes a new copy
``rst_line_n`` asserted while a copy is kept              the kept copy is dropped with the counters; the next write takes a
                                                          new copy
counter increment in the snapshot cycle                   goes to the new count, not the snapshot
========================================================  ======================================================================

Configuration
~~~~~~~~~~~~~

AM_PERIOD is written into a ring register and reaches the datapath only while the
datapath is in reset or when a lock restart (CONTROL bit 0) takes effect. Reads return
the value in use, so a read after a write and before the restart returns the old value.
After a restart the framed error pairs keep the old spacing up to their next AM pair, and
the new period applies from that pair on.
The lower bound of 8 pairs keeps marker groups unambiguous against 38 ns of skew, which
is under two pairs on a lane. Software must not write AM_PERIOD in the same request
sequence as the restart that should take it: a write followed by a restart in the next
request is enough, because each request takes three clk_ring cycles.

Each AM_PERIOD write reaches a clk_q copy of the ring register through a synchronized
toggle, 5.3 to 10.5 ns after the clk_ring edge that takes the write, and a ring reset sets
that copy to 4,096. The value in use is loaded only from this copy, so it is always a
whole value. While the datapath is in reset, the value in use follows the copy one clk_q
cycle later, 7.9 to 13.2 ns after the edge that takes the write, and it takes the copy when
a datapath reset starts.

A read of AM_PERIOD latches the value in use straight from its clk_q register, with no
synchronizer, in the clk_ring cycle in which the node decodes the read's header. If the
value changed in that cycle, the read could return some bits of the old value and some of
the new one. A lock restart changes the value two to four clk_q cycles (5.3 to 10.5 ns)
after the clk_ring edge that takes the CONTROL write, and a write in a datapath reset
changes it 7.9 to 13.2 ns after the edge that takes it. No read can meet either change. A
read in the request right behind the write latches the old value 4 ns after that edge, and
the request after it latches the new value 16 ns after it. The start of a datapath reset,
however, can change the value at any time, so software must not read AM_PERIOD while a
datapath reset starts if it has written AM_PERIOD since the last restart. The block does
not detect a read that breaks this rule.

========================================================  ======================================================================
Case                                                      Outcome
========================================================  ======================================================================
AM_PERIOD write and datapath use                          the datapath keeps its value until the next restart or datapath reset
``rst_ring_n`` alone                                      the ring copy returns to 4,096; the datapath keeps its value, which
                                                          reads return, until the next restart or datapath reset
two requests in flight on the ring                        served in ring order; a read after a write to the same register returns
                                                          the written value (or the value in use, for AM_PERIOD)
AM_PERIOD read in the request right behind a restart      the old value; the next request reads the new one
AM_PERIOD read right behind a write of it, in a datapath  the old value; the next request reads the new one
reset
AM_PERIOD written as ``rst_line_n`` rises                 the old or the new value stays in use until the next restart or
                                                          datapath reset, never a mix of the two
========================================================  ======================================================================
