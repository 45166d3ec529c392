Link partition
==============

The link partition (eab_link) takes one plane's PCS words on the recovered
clock, finds the frame marker at any of the 16 byte offsets, holds lock,
descrambles the cell words and tags them, and hands marker and cell words to
clk_core through a flop elastic buffer. Idle words and words received out of
lock are never written to the buffer, so the read side sees a gapless stream
of frames and inserts an idle cycle (lnk_valid low) whenever the buffer is
empty. The ports and the link format are given in the Kalamazoo-EAB
interface, sections Link format and Link partition ports.

All rx logic runs on the output of the clock mux u_rx_clock_mux, which selects
scan_clk in shift mode. The top drives scan_clk from the partition's own
clk_core branch through a gate with test_mode, so in shift both clock pins
carry one clock, the scan_clk pin lagging by the gate (about 45 to 53 ps at
SS and 22 to 26 ps at FF on the placed top). The shift SDC gives the
scan_clk pin a clock of its own, scan_clk_pin, with scan_clk's waveform and
that lag as source latency, 20 ps early and 55 ps late, so the partition's
sign-off and its hand-off constraints time both sides with it.
rx_rst_n is synchronized on that clock. core_rst_n is
already synchronous to clk_core and is used as it arrives.

Pipeline
--------

Every stage is one register. The marker search and the byte rotator work side
by side on the same 256-bit window, so the aligned word and the match result
for that window reach the lock stage together.

=====  ================  ========  ============================================================
Stage  Unit              Clock     Work
=====  ================  ========  ============================================================
R0     link_capture      rx_clk    registers rx_data beside the pins and keeps the previous
                                   word, which gives a 256-bit window
R1     link_marker       rx_clk    compares the 64-bit marker pattern in four 16-bit pieces at
                                   each of the 16 byte offsets (64 registered results)
R1     link_align        rx_clk    first 4:1 stage, selects the window in steps of four bytes
R2     link_marker       rx_clk    combines the pieces into a one-hot offset, lowest offset
                                   first, and a match flag
R2     link_align        rx_clk    second 4:1 stage, selects the byte within the step
R3     link_lock         rx_clk    idle and check-bit tests, hunt, verify and locked states,
                                   word tags
R4     link_descrambler  rx_clk    x^58 + x^39 + 1 descrambler, a three-input XOR per bit
R5     link_delineator   rx_clk    header CRC-8, frame number substitution, events
R6     link_elastic      rx_clk    write into the entry selected by the Gray write pointer
C0     link_elastic      clk_core  read decision and output registers at the pins
C0     link_status       clk_core  event pulses
=====  ================  ========  ============================================================

The rotator takes its offset from the lock stage. The offset changes only when
verification starts, and no word is delivered before lock, so the rotator
needs no delayed copy of the window. The word at the new offset is valid two
cycles after the change.

Lock
----

The lock stage keeps an 11-bit distance counter, a 2-bit count of missed
markers in a row and the locked offset, both as a one-hot vector (to select the
match bit) and in binary (to drive the rotator). In hunt and verify the
distance counts every word. In lock it counts delivered words since the last
marker, so 1,024 means that the next marker is due.

==========  ===========================================================  ==========
State       Event                                                        Next state
==========  ===========================================================  ==========
Hunt        a match at any offset, the lowest one is taken                Verify
Verify      a match at the same offset 1,025 to 1,029 words later, with   Locked
            good check bits
Verify      a match at the same offset earlier, or with bad check bits    Verify, counting again
                                                                         from this match
Verify      no match by 1,029 words                                       Hunt
Locked      an idle word, deleted and counted                             Locked
Locked      fewer than 1,024 words since the marker, a cell word          Locked
Locked      1,024 words done and a match at the offset, the marker        Locked
Locked      1,024 words done and any other non-idle word, taken as the    Locked
            marker, frame number replaced, marker error
Locked      the fourth such word in a row, marker error and lock lost      Hunt
==========  ===========================================================  ==========

The marker that gives lock is delivered, so delivery always starts with a
marker. Lock needs good check bits on that marker because the first marker's
frame number is not kept, and a substitute could not be formed. A marker with
bad check bits still starts a new verification at its offset. Marker errors
are counted only in lock. The word that loses lock is not delivered.

lnk_locked is the output of the lock flop itself and goes to the top
unsynchronized.

Descrambler and delineator
--------------------------

The descrambler keeps bits [57:0] of the last word that was neither idle nor
carried the marker pattern at the selected offset, in every state, so its
history is already right when lock is gained. Marker words pass unchanged.

The delineator recomputes the header CRC-8 of every cell word 0 whose valid
bit is set and raises a header error on a mismatch. Idle cells are not
checked, which matches the merge at the top. It keeps the last delivered frame
number. A marker with bad check bits, or a word taken as the marker, is
delivered with bits [63:48] set to that number plus one, and every other bit as
received.

Elastic buffer
--------------

The buffer holds ELASTIC_DEPTH entries of 130 bits (the word, lnk_marker and
lnk_first). The rx side writes an entry for every delivered word and advances
the write pointer. The read side compares the synchronized write pointer with
its read pointer for equality. When they differ it loads the entry into the
output registers, raises lnk_valid and advances the read pointer, all in one
clk_core cycle. The next code is a fixed function of the four read pointer
bits, formed beside the comparison, so the decision path holds only the
equality test and the load enables.

The pointers step through the middle ELASTIC_DEPTH codes of the 4-bit
reflected Gray code. The two end codes of that range differ in bit 3 only, so
the sequence stays a Gray code across the wrap. This works only for an even
length, which is why ELASTIC_DEPTH must be even. For the set depth of 14
the codes are as follows, and both pointers start at entry 0 (4'b0001).

=====  ======  =====  ======
Entry  Code    Entry  Code
=====  ======  =====  ======
0      0001    7      1100
1      0011    8      1101
2      0010    9      1111
3      0110    10     1110
4      0111    11     1010
5      0101    12     1011
6      0100    13     1001
=====  ======  =====  ======

The write side has no full check and the read pointer is not sent back. The
reader drains one word a core cycle, faster than any link, so an entry waits
at most the synchronizer delay plus one cycle, which is about four entries at
the rx rate. That leaves at least four spare entries at the smallest depth.

Resets and clear
----------------

A reset of either side clears both sides. The two sides exchange three levels,
each through a two-flop synchronizer:

===========  ===========  ==============================================================
Signal       Direction    Meaning
===========  ===========  ==============================================================
core_hold    core to rx   the read side is stopped at the start code and lnk_valid is low
rx_stop      rx to core   the write side is stopped, from an rx reset or a core request
rx_park      rx to core   the write pointer is at the start code and waits for release
===========  ===========  ==============================================================

The read side sets core_hold on core_rst_n or when it sees rx_stop. It keeps
core_hold until rx_park is seen with the synchronized write pointer at the
start code and rx_stop clear. The write side stops writing at once on an rx
reset or when it sees core_hold. It moves the write pointer to the start code
only while it sees core_hold, which keeps a pointer jump from ever reaching a
running reader. It raises rx_park one cycle later, when its reset has ended,
and goes back to writing when core_hold falls. The first word it writes after
that is a marker, so delivery always resumes with a marker.

After rx_rst_n falls, lnk_valid is low within four rx cycles plus five
clk_core cycles. Words already in the buffer may be delivered in that time. The rx lock
state survives a core reset, so delivery resumes at the next marker after
core_rst_n rises. After an rx reset the partition must lock again, which takes
two frames.

Note that the read side flops keep their state while the partition clock is
gated. The top asserts core_rst_n before it closes the gate, so core_hold is
already set and the write side stays parked for as long as the plane is
disabled.

Clear timing
~~~~~~~~~~~~

The three levels of the handshake, the write pointer and the event counts
each pass two flops of the receiving clock, so a change made at an edge of one
clock is used by the other side from the second edge of its own clock after
that edge. The counts below follow from this. They
assume that a synchronizer flop takes a level that changed before its edge. A
change that meets the edge inside the flop's setup and hold window can be
taken one edge later.

Count as F the rx_clk edge at which rx_data carries the first byte of a frame
word. The window holding the whole word is complete at F + 1 (R0), the lock
stage takes it at F + 4 (R3) and the write side at F + 7 (R6). lnk_locked
changes at F + 4 of the word that gives or loses lock. A word written at F + 7
is delivered at the third clk_core edge after F + 7, with lnk_valid high for
that one cycle. The reader is never behind, because the core clock is faster
than any link, so lnk_valid is low in exactly the cycles in which no written
word is due. Each event steps its rx count at F + 7 of the word that raises
it, idle words and the word that loses lock included. Its pulse comes at the
third clk_core edge after that, or four edges after the previous pulse on the
same bit if that is later.

A clear that core_rst_n starts while the write side runs takes these edges:

=========  ========  ================================================================
Edge       Clock     Event
=========  ========  ================================================================
C0         clk_core  first edge at which core_rst_n is low. The read side holds
R1         rx_clk    first edge after C0, or the first edge after rx_clk starts again
                     if it was stopped
R1 + 2     rx_clk    rx_stop is set, and no word is written after this edge
R1 + 3     rx_clk    write pointer at the start code, rx event counts at zero (also
                     at R1 + 4)
R1 + 4     rx_clk    rx_stop is cleared and rx_park is set
P + 2      clk_core  P is the first edge after R1 + 4. The read side sees the park
H          clk_core  the later of P + 2 and the first edge at which core_rst_n is high
                     again. The hold ends
Q + 2      rx_clk    Q is the first edge after H. rx_park is cleared
Q + 3      rx_clk    writing resumes with the first marker written at Q + 3 or later,
                     that is the first marker whose F is Q - 4 or later
=========  ========  ================================================================

A core reset of ten clk_core edges or more, with both clocks at their
nominal periods, always outlasts P + 2, so H is then the edge at which
core_rst_n is seen high. A shorter core reset, or a recovered clock that is
stopped during the reset, leaves H to the park.

For an rx reset, count as A the first rx_clk edge at which rx_rst_n is low.
The lock stage is cleared at A + 2, so lnk_locked is 0 after it, and rx_stop is
set at the same edge. A word written at A + 2 or earlier is still delivered.
With K the first clk_core edge after A + 2, core_hold is set at K + 2 and the
hold takes effect from K + 3. Count as B the first rx_clk edge at which
rx_rst_n is high again. After a reset of at least the minimum length the write
side parks at B + 2, and P, H and Q follow as in the table with B + 2 in place
of R1 + 4. The partition has to lock again before it writes, so this point is
not seen at the pins. The hunt starts with the window complete at B, whose
marker match the lock stage takes at B + 3.

While the read side holds, that is at C0 and every later edge up to H for a
core reset, or from K + 3 up to H for an rx reset, it reads nothing. A word or
event pulse that would come at one of these edges is dropped, and lnk_valid
and lnk_event are 0 after each of them. lnk_marker and lnk_first are 0 after
every edge at which core_rst_n is low, and otherwise change only with a
delivered word. lnk_data changes only with a delivered word, with one
exception. At C0 the read side still loads the word that is due at that edge
into lnk_data, without raising lnk_valid.

Events
------

Each event is counted on the rx side in a small Gray counter, which crosses on
a two-flop synchronizer. The read side keeps its own copy and sends one pulse
on lnk_event for each step it is behind, at least four clk_core cycles apart.
Both counters are cleared with the buffer, and events that arrive while the
read side holds are dropped.

=====  ================  =====  =========================================================
Bit    Event             Width  Largest burst counted exactly
=====  ================  =====  =========================================================
0      header CRC error  3      one a cell, without limit
1      marker error      2      one a frame, without limit
2      lock lost         2      one a frame, without limit
3      idle word         4      20 idle words in a row (a frame carries at most four)
=====  ================  =====  =========================================================

Pins and abstract
-----------------

The pins stand on the west and east edges, alternating between M4 and M6,
and each is 0.8 um long (``pin_length`` in ``flow/eab_link/settings.tcl``).
The outer 0.4 um of each pin edge is a pin access strip for the top level.
The pin stage (``flow/eab_link/pins.tcl``) covers the strips on M4, M5 and
M6 with routing blockages, leaving out only the pins on their own layer,
grown by the layer's spacing. No other wire of the partition runs in a
strip, and the partition joins its pins over their inner 0.4 um.

The abstract (``flow/common/write_abstract.tcl``) still blocks the whole
block on every layer that the partition uses, but it cuts the M4 to M6
obstructions back to the core side of the strips (x = 0.4 to 89.456 um).
Each signal pin is written as its outer 0.4 um, which is the part that the
top reaches. Note that the pin shapes in the abstract are therefore only a
part of the drawn pin metal.

The strips are needed because in trials the top's router reached a
partition pin only by a via up from the pin (M4 to M5, M6 to M7), never
along the pin's own layer. With the whole block covered to M6, it found no
access point on any M4 pin of the partition:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_link0/core_rst_n (eab_link).

core_rst_n was only the first M4 pin in the LEF. Moved to another pin slot,
it took the error with it, and with the LEF reordered the error moved to
the new first M4 pin. With M5 open over the pins the error was gone.

Changing ELASTIC_DEPTH
----------------------

ELASTIC_DEPTH sets the number of entries and the Gray code range. You can use
the even values 8, 10, 12 and 14. Each pair of entries adds 260 flops with their
enables, and two inputs to each bit of the read multiplexer. Throughput does
not change across that range, because the occupancy stays near four entries.
