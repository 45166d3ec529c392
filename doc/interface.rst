Kalamazoo-EAB interface
=======================

Kalamazoo-EAB receives one 106.25 Gb/s link from each of four switch planes,
removes the skew between the planes, checks every cell against the slot
schedule and delivers the cells to the packet buffer as 512-bit beats. This
document gives what you see at every port and register of the top level
(eab_top) and of the link partition (eab_link), fully enough to build a
model or a testbench from it.

Clocks and resets
-----------------

=============  ==========  ==========  ==============================================
Clock          Frequency   Period      Notes
=============  ==========  ==========  ==============================================
clk_core       1.125 GHz   0.8889 ns   port PLL, center of the north edge
rx_clk0..3     830.08 MHz  1.2047 ns   recovered per plane, asynchronous, +-100 ppm
clk_cfg        562.5 MHz   1.7778 ns   clk_core divided by two inside the block
clk_cfg_out    562.5 MHz   1.7778 ns   clk_cfg forwarded to the north edge
scan_clk       100 MHz     10 ns       scan shift only
=============  ==========  ==========  ==============================================

The AXI4-Lite master must be clocked by clk_cfg_out. Its inputs are sampled
and its outputs launched on the rising edge of clk_cfg_out.

Each reset is asserted asynchronously at its port and released
synchronously inside the block. Every reset must be held low for at least
its minimum length, counted in cycles of its own clock, which must run
during the reset.

===============  ========  ====================  ==============================================
Reset            Domain    Minimum length        Clears
===============  ========  ====================  ==============================================
rst_core_n       clk_core  32 clk_core cycles    all clk_core logic: plane enables, release,
                                                 deskew pointers, merge, credit counter (to its
                                                 full count), error counters, the core side of
                                                 each elastic buffer. The SRAM contents are kept.
s_axi_aresetn    clk_cfg   8 clk_cfg cycles      the AXI4-Lite slave (handshake and response
                                                 state). Registers on clk_core are kept.
rxN_rst_n        rx_clkN   16 rx_clkN cycles     the rx logic of partition N (lock state,
                                                 descrambler, delineator, write side of the
                                                 elastic buffer) and, through a synchronized
                                                 request, the read side of that elastic buffer.
===============  ========  ====================  ==============================================

The clk_cfg divider is cleared for one clk_core cycle when rst_core_n is
asserted, so clk_cfg and clk_cfg_out keep running through a core reset and
their phase after it is known. Count as edge 1 the first rising clk_core
edge at which rst_core_n is low. clk_cfg_out is low after edge 3 and rises
at edge 4, and it toggles at every clk_core edge after that for as long as
clk_core runs. This holds for a reset whose pin falls while clk_core runs.
At power-up the divider starts in an unknown state, so the phase is known
only after the first such reset. A reset of either side of an elastic buffer
clears both sides, and the partition delivers no word (lnk_valid low) until
both sides are out of reset. After the clear, the write side starts again at
the next marker word, so delivery always resumes with a marker.

No port accepts a transfer while the logic behind it is in reset: the AXI
ready outputs are low, eg_valid is 0000 and eg_credit is ignored. The packet
buffer's credit state must be reset with rst_core_n.

Top-level ports
---------------

======================  =====  =========  ====================================================
Port                    Dir    Clock      Function
======================  =====  =========  ====================================================
clk_core                in     --         core clock
rst_core_n              in     async      core reset, active low
rx_clk0..rx_clk3        in     --         recovered clock of plane N
rx0_rst_n..rx3_rst_n    in     async      rx reset of plane N, active low
rxN_data[127:0]         in     rx_clkN    PCS word of plane N, one every rx_clkN cycle
eg_data[511:0]          out    clk_core   cell words, word i in eg_data[128*i+127:128*i]
eg_valid[3:0]           out    clk_core   bit i set when word i carries data; 0000 is no beat
eg_tag[5:0]             out    clk_core   source port of the cell in the beat
eg_credit               in     clk_core   one credit returned in each cycle it is high
s_axi_awaddr[11:0]      in     clk_cfg    AXI4-Lite write address
s_axi_awvalid           in     clk_cfg
s_axi_awready           out    clk_cfg
s_axi_wdata[31:0]       in     clk_cfg
s_axi_wstrb[3:0]        in     clk_cfg    byte strobes
s_axi_wvalid            in     clk_cfg
s_axi_wready            out    clk_cfg
s_axi_bresp[1:0]        out    clk_cfg    00 OKAY, 10 SLVERR
s_axi_bvalid            out    clk_cfg
s_axi_bready            in     clk_cfg
s_axi_araddr[11:0]      in     clk_cfg    AXI4-Lite read address
s_axi_arvalid           in     clk_cfg
s_axi_arready           out    clk_cfg
s_axi_rdata[31:0]       out    clk_cfg
s_axi_rresp[1:0]        out    clk_cfg    00 OKAY, 10 SLVERR
s_axi_rvalid            out    clk_cfg
s_axi_rready            in     clk_cfg
s_axi_aresetn           in     async      AXI reset, active low
clk_cfg_out             out    --         forwarded clk_cfg
scan_clk                in     --         scan shift clock
scan_en                 in     --         scan shift enable
test_mode               in     --         1 selects scan_clk on every clock mux and opens every clock gate
scan_in[15:0]           in     scan_clk   chain inputs
scan_out[15:0]          out    scan_clk   chain outputs, 0 while test_mode is 0
======================  =====  =========  ====================================================

In functional operation scan_en and test_mode are 0 and scan_clk may be
held at 0.

Link format
-----------

Byte and bit order
~~~~~~~~~~~~~~~~~~

A link carries a stream of bytes. The PCS delivers them 16 at a time in
rxN_data, the earliest byte in bits [127:120] and the latest in bits
[7:0]. Within a byte, and within a word, the most significant bit is the
earliest. The PCS does not align words to the frame: a word of the frame
can start at any of the 16 byte positions, so it spans two consecutive PCS
words.

Frame
~~~~~

A frame is one marker word, then 256 cell slots of four words (1,024 cell
words), then zero to four idle words. The next frame's marker follows. All
four planes send frames at one fabric frame rate, 250 ppm below the link's
nominal frame rate (1,025 words of 1.2047 ns), and each link fills the
difference to its own clock with idle words, 0.15 to 0.36 idle words a
frame on average.

=============  ===================================================================
Word           Contents
=============  ===================================================================
marker         bits [127:64] the marker pattern 64'hC35A_96E1_0F87_2DB4; bits [63:48]
               the frame number; bits [47:32] the bitwise complement of the frame
               number; bits [31:0] zero, ignored by the receiver
cell word      scrambled cell data
idle           128'h0707_0707_0707_0707_0707_0707_0707_0707
=============  ===================================================================

The frame number counts frames modulo 65,536 and is the same on every plane
for frames that the ingress sent together. The marker and idle words are
sent unscrambled.

Scrambler
~~~~~~~~~

Cell words are scrambled by the self-synchronous scrambler x^58 + x^39 + 1
in bit order (bit 127 of a word first):
s(t) = d(t) xor s(t-39) xor s(t-58), where d is the cell bit and s the sent
bit. Only cell words advance the scrambler, and both the scrambler and the
descrambler hold their state over marker and idle words. The receiver
descrambles with d(t) = s(t) xor s(t-39) xor s(t-58), where s(t-39) and
s(t-58) are the received cell bits 39 and 58 places earlier, taken across
marker and idle words from the previous cell word. Its history is taken from
every received word, at the selected byte offset, that is neither an idle
word nor a word whose bits [127:64] equal the marker pattern, so it is
correct from the first frame after lock.

Cell
~~~~

A cell is four words. Word 0 bits [127:96] hold the header, and the payload
fills the rest of word 0 and words 1 to 3.

==========  =====  ==========================================================
Bits        Width  Field
==========  =====  ==========================================================
[127]       1      valid. A cell with valid clear is an idle cell
[126:125]   2      word count less one. Words 0 to count-1 carry data
[124:119]   6      source port
[118:104]   15     sequence number
[103:96]    8      HEC
==========  =====  ==========================================================

The HEC is the CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0 and
no final inversion, over header bits [127:104], bit 127 first.

Slot and sequence rule
~~~~~~~~~~~~~~~~~~~~~~

The four cells of slot k of one frame, one on each plane, form a slot
group. When the slot is scheduled, the ingress gives its four cells the
sequence numbers E, E+1, E+2 and E+3, one on each plane in any order, where E
is the slot's expected sequence and is a multiple of four. The next frame's
cells of that slot start at E+4 (modulo 32,768). An unscheduled slot carries
idle cells on every plane and its expected sequence does not move. A
scheduled slot may carry idle cells on some planes, and its valid cells
still take their numbers from E to E+3. The block writes E+4 back for every
group with at least one valid cell, whether or not the cells pass their
checks, and keeps E for a group that is idle on every plane. The ingress
must do the same, so it treats a group idle on every plane as unscheduled.
The source port of every cell of a slot group equals the slot's scheduled
source.

Egress
------

Each good cell leaves as one beat: eg_data carries the four cell words as
they were received (descrambled, header included), eg_valid has bit i set
for words 0 to count-1, and eg_tag is the header's source port. Word i of
the cell is in eg_data[128*i+127:128*i]. Beats of one slot group leave in
sequence order, and slot groups leave in slot and frame order. Beats of one
slot group need not be in consecutive cycles.

A beat is sent only while the credit counter is above zero, and each beat
takes one credit. Each cycle in which eg_credit is high returns one credit.
The counter holds 32 credits at most and restarts at 32 after rst_core_n.
The packet buffer must never return more credits than it has received beats
since the last core reset. For full throughput the credit loop must be
shorter than 40 clk_core cycles.

A cell is good, and is delivered, when its plane is a member of the release
set, its valid bit is set, its recomputed HEC matches, its source port
equals the slot's scheduled source and its sequence number lies in
E..E+3. Otherwise it is dropped and counted under its plane, by the first
reason in this order: HEC, source, sequence. Idle cells are dropped
silently.

Release and realignment
-----------------------

The planes that are enabled in CTRL and locked (STATUS.locked) are eligible.
After a core reset, after any overflow and whenever the release set becomes
empty, the block aligns. Every deskew buffer and marker record is cleared,
and the frame number of the first marker write by an eligible plane becomes
the candidate frame, unless that frame has been read (below). Only marker
writes made at or after that write count. When every eligible plane has
recorded the candidate frame, or 300 ns (337 clk_core cycles) after the
candidate write, the planes that recorded it become the release set and
their reads start on that frame in lockstep. An eligible plane that missed
the frame is left out and joins later as below.

When a running release set stops, the block keeps the first frame that the
set has not started to read. The first frame of the set counts as started
from the moment the set starts. Until the next release set starts, a marker
write of any of the 32 frames before the kept frame does not arm the
candidate, so a new alignment always starts on a later frame and no frame
leaves twice. Frame numbers wrap after 65,536 frames (81 ms). If no release
set starts for about that long, the marker writes can fall among those 32
frames again, and the alignment then waits up to 32 frames (40 us).

Eligible planes outside the release set are tried at each frame boundary,
starting with the second frame after an alignment. The join timer starts at
the first marker write of that boundary's frame by a member, and a marker
write is in window while the timer is below 337 cycles. A write of the frame
made ahead of every member is in window only if every member writes the
frame within 337 cycles after it, and such a write then also closes the
window 337 cycles after it. Release holds the read of the frame's first
entry while a plane being tried has not written the frame and the window is
open. At that read, the planes being tried that recorded the frame in window
join, provided that every member also recorded it in window, so every member
stays within 300 ns of the earliest marker write. A plane far ahead of the
members is refused in this way while the planes within the window join. A
plane that is not admitted is tried again at every later frame while it
stays eligible. If a plane is not admitted while the release set holds fewer
than half of the eligible planes, the block aligns again with its candidate
taken from a plane outside the old set. This realignment is not an overflow
and is not counted. A member that stops being eligible leaves the release
set at once, and its deskew buffer is cleared. The other members go on
without a pause.

The deskew buffer of each plane holds 128 entries of two words. Up to 125
entries (300 ns at the link rate) of skew between the earliest and the
latest member are absorbed with no loss, together with credit pauses of up
to eight clk_core cycles that are at least 200 cycles apart (from the end of
one to the start of the next). The credits held back in a pause return as a
burst that circles the credit loop, and at full load 32 credits gain only
about one beat a loop on the 31 that the loop carries, so the burst takes
about four loops (180 cycles) to spread out. A second pause that meets it
costs the earliest plane up to two entries more. A longer pause at that
skew, closer pauses or more skew overflow the earliest plane. Its entries
are dropped and counted in OVERFLOW, the reads in flight are dropped, and
the block aligns again on a later common frame. Every member counts as read
from the start of release, so a member whose buffer fills while release
holds its first read (behind a credit pause, for example) overflows in the
same way. A plane outside the release set never overflows. It drops its
marker record, uncounted, once 128 entries follow its marker, and it can
join again from its next marker. The cells of slots whose two entries
reached the merge before the overflow are still delivered when credits
allow, ahead of the new alignment's frame.

Resynchronization frame
~~~~~~~~~~~~~~~~~~~~~~~

The first frame that release reads after each alignment (after a core
reset, an overflow or the start of traffic) is a resynchronization frame.
In it, the merge takes each scheduled slot's base sequence from the cells
themselves: E is the sequence number, with bits [1:0] cleared, of the good
cell (valid, HEC, source) from the lowest-numbered member plane. It checks the
other cells against that E, delivers the good ones and writes E+4 back. A
slot whose group is all idle, or has no good cell, keeps its entry and takes
its E in the same way from the first later frame in which it has a good
cell. Every slot therefore delivers again after any alignment, even when the
schedule's sequence values are stale.

Link lock
~~~~~~~~~

A partition hunts for the marker pattern at all 16 byte offsets of the
window made of the previous and the present PCS word. A match starts
verification at that offset, since the hunt does not test the check bits,
and the lowest offset is taken when several match. A second match with good
check bits at the same offset 1,025 to 1,029 words after the first gives
lock, and that marker is the first word delivered. During verification a
match at the same offset too early, or one with bad check bits, restarts
verification from it, and matches at other offsets are ignored.

In lock, idle words are deleted wherever they come, and the partition
counts the other words. After 1,024 cell words the next word is the
marker. A marker whose check bits are wrong is delivered with bits [63:48]
replaced by the previous frame number plus one (bits [47:32] stay as
received), and a marker error is counted. A word in that place without the
marker pattern is also taken as the marker word, with the substituted frame
number, and is counted as a missed marker. The fourth missed marker in a row
is not delivered, loses lock and sends the partition back to the hunt.
Marker errors, idle words and header errors are counted only in lock, and a
header error only for a cell whose valid bit is set.

Words received out of lock and idle words are never delivered. In lock, the
partition delivers every marker and cell word, in order.

Plane lock state at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's lock state leaves it from an rx_clk flop (lnk_locked) and
is synchronized at the top on the ungated clk_core, so the status register
shows the present lock state of a disabled plane too. An enabled plane that
shows lock but delivers no word for 128 clk_core cycles (a stopped recovered
clock) is taken as unlocked until it delivers again. Until then release
waits for the member's entries while the earliest plane goes on writing.
The earliest plane's buffer holds 128 x 2.41 = 308 ns of words and the wait
lasts about 130 clk_core cycles (116 ns), so it is absorbed with up to
190 ns of skew between the earliest member and the stopped one. With more
skew the earliest plane overflows first, OVERFLOW counts, and the block
aligns again without the stopped plane.

Register map
------------

Registers are 32 bits wide at 4-byte aligned addresses. The slave ignores
address bits [1:0], so an unaligned address reaches the register that
contains it. Bits not listed read 0 and ignore writes. Writes to ID, STATUS
and CREDITS are ignored and answered with OKAY. Reads and writes to
addresses not listed complete with OKAY, reads return 0 and writes are
ignored. Write strobes are honoured byte by byte on CTRL and the schedule
window, and a write changes only the bytes whose strobe is set. Any write to
a counter clears it (WC in the table).

=============  ======  ===========  ===========================================
Address        Access  Reset        Register
=============  ======  ===========  ===========================================
0x000          RO      0x4541_4201  ID
0x004          RW      0x0000_0000  CTRL
0x008          RO      --           STATUS
0x00C          RO      0x0000_0020  CREDITS, bits [5:0] the credit count
0x100 + 0x20p  RO, WC  0            per-plane counters of plane p, below
0x400 + 4k     RW      kept         schedule entry of slot k, k = 0 to 255
=============  ======  ===========  ===========================================

CTRL

=======  ====================================================================
Bits     Field
=======  ====================================================================
[3:0]    plane_enable. Bit p enables plane p. A disabled plane's partition
         and deskew clocks are stopped and its elastic buffer is held clear.
=======  ====================================================================

STATUS

=======  ====================================================================
Bits     Field
=======  ====================================================================
[3:0]    locked, per plane, synchronized on clk_core, cleared by a stopped link
[7:4]    member, the planes in the release set. The bits are registered, so
         a plane leaves one clk_core cycle after its locked bit or enable
         falls, and one read can show a member that is not locked.
[8]      running, release has a release set and reads in lockstep
[9]      aligning, release has no release set and at least one plane is
         enabled and locked, so it waits for a common frame. With no such
         plane neither running nor aligning is set.
=======  ====================================================================

Per-plane counters, each 16 bits in bits [15:0], saturating at 0xFFFF:

=======  ================  ================================================
Offset   Counter           Counts
=======  ================  ================================================
0x00     LINK_HEC_ERR      cells whose header CRC failed in the partition
0x04     MARKER_ERR        marker errors (missed marker or bad check bits)
0x08     LOCK_LOSS         transitions from lock to hunt
0x0C     IDLE_WORDS        idle words deleted in lock
0x10     OVERFLOW          entries dropped because the deskew buffer was full
0x14     HEC_ERR           cells dropped by the merge for a HEC mismatch
0x18     SOURCE_ERR        cells dropped for a wrong source port
0x1C     SEQUENCE_ERR      cells dropped for a sequence outside E..E+3
=======  ================  ================================================

Schedule entry

=========  ================================================================
Bits       Field
=========  ================================================================
[21:16]    source port scheduled in the slot
[14:0]     expected sequence E of the slot's next group
=========  ================================================================

Bits [31:22] and [15] are stored and read back but have no function. The
merge writes back bits [14:0] only.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave serves one request at a time. Write address and write data may
arrive in either order or together, and the response follows both. When a
read and a write are both pending in one clk_cfg cycle, the write is served
first. A schedule access waits until the merge leaves the schedule SRAM a
free cycle, which takes at most four clk_core cycles.

Every reset reaches its logic through a two-flop synchronizer, so a port
stops accepting transfers a few cycles after its reset pin falls, and
accepts again a few cycles after the pin rises. AWREADY, WREADY and ARREADY
are low from the third clk_cfg edge after s_axi_aresetn falls. The slave
sees rst_core_n on clk_cfg at most 8 clk_core cycles after the pin falls.
From then until the core reset has ended it accepts no new request. A
request counts as accepted from its first handshake, and one that it had
accepted but not completed in the core is answered with SLVERR (RDATA zero
for a read). A write of which only the address or only the data had been
taken takes its other half after the core reset and is then answered with
SLVERR. A request whose register access had completed before the core reset
reached the slave is answered with OKAY. A request presented in the first
cycle after either reset ends waits for ready and is then served normally.
eg_valid is 0000 from the third clk_core edge after rst_core_n falls.

Where requests meet
-------------------

===========================================  ===============================================
Case                                          Outcome
===========================================  ===============================================
AXI write and merge on the schedule SRAM      The merge has priority; the AXI access waits.
AXI write to a slot between the merge's       The two writes combine byte by byte. Each byte
read and its write-back                       that the AXI write strobes keeps its AXI value,
                                              whether the write-back lands before or after
                                              it, and E+4 stands in each byte of bits [14:0]
                                              that the AXI write does not strobe.
AXI read of a slot between the merge's        The read returns the stored value, that is the
read and its write-back                       value before the write-back.
Read and write on one deskew SRAM port        The read has priority, and the staged write
                                              waits one cycle. Release never reads an entry
                                              before its write.
AXI read of a counter that is counting        The value at one clk_core cycle is returned,
                                              with no torn bits.
Counter write and an event in one cycle       The write wins, and the event is not counted.
A plane's lock or enable changes while        The plane joins or leaves as in Release and
release runs                                  realignment.
CTRL write that disables a member             The member leaves the release set at once; the
                                              other members go on without a pause.
===========================================  ===============================================

Link partition ports
--------------------

The partition eab_link is instanced four times (u_link0 to u_link3). Its
clk_core pin is driven by the plane's regional clock gate.

==================  =====  =========  ============================================================
Port                Dir    Clock      Function
==================  =====  =========  ============================================================
rx_clk              in     --         recovered clock
rx_rst_n            in     async      rx reset, active low, synchronized inside
rx_data[127:0]      in     rx_clk     PCS word
clk_core            in     --         gated core clock
core_rst_n          in     clk_core   synchronous core-side reset, active low; the top holds it low
                                      while the plane is disabled and for four cycles after
lnk_data[127:0]     out    clk_core   delivered word: marker word as received, cell word descrambled
lnk_valid           out    clk_core   lnk_data, lnk_marker and lnk_first are valid
lnk_marker          out    clk_core   the word is a marker word (frame number in bits [63:48])
lnk_first           out    clk_core   the word is word 0 of a cell (it holds the header)
lnk_locked          out    async      lock state, from an rx_clk flop
lnk_event[3:0]      out    clk_core   one-cycle pulses: [0] header CRC error, [1] marker error,
                                      [2] lock lost, [3] idle word deleted
scan_clk            in     --         scan shift clock, from the top's clk_core branch gated by test_mode
scan_en             in     --         scan shift enable
test_mode           in     --         selects scan_clk for rx_clk
scan_in[1:0]        in     scan_clk   chain 0 rx_clk flops, chain 1 clk_core flops
scan_out[1:0]       out    scan_clk   chain outputs, 0 while test_mode is 0
==================  =====  =========  ============================================================

All outputs except lnk_locked are registered at the pins. One word is
delivered in each cycle in which lnk_valid is high, and lnk_marker and
lnk_first are never both high. A marker word that fails its
check bits is delivered with the frame number replaced by the previous one
plus one. Event pulses come at most once every four clk_core cycles on each
bit.
