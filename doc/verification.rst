Kalamazoo-EAB verification
==========================

The top-level testbench drives eab_top only through its ports and checks
every egress beat, every credit and every register read against a reference
model written from the interface document. It is built by Verilator
(``--binary --timing``) and runs once for each entry below, with
``+period_ns`` for clk_core added last.

Testbench structure
-------------------

=========================  ==================================================================
File                       Contents
=========================  ==================================================================
tb/eab_tb.sv               top module eab_tb: clocks, resets, the dut instance, egress monitor
                           and credit loop, AXI ready checks, watchdog
tb/eab_tb_tasks.svh        AXI4-Lite master, register and counter checks, bring-up, waits
tb/eab_tb_tests.svh        the runs
model/eab_ref.sv           package eab_ref_pkg: scrambler, HEC, traffic plan, plane
                           transmitters and the egress predictor
``tests/cases/*.hex``      scrambler vector with idle words, HEC vectors
=========================  ==================================================================

clk_core runs at the period given by ``+period_ns`` and rx_clk0 to rx_clk3 at
1.2047 ns, each with its own phase and, where a run asks, its own offset in
ppm. The recovered clock that reaches the dut is gated by the testbench, so
a run can stop one plane's clock while its transmitter goes on sending.
scan_clk, scan_en and test_mode are held at 0, and scan_out must stay 0.

Each plane has a transmitter that sends frames at the fabric frame rate
(250 ppm below the link frame rate unless the run says otherwise), fills the
gap to its own clock with idle words, scrambles cell words, and packs the
stream into PCS words at the plane's byte offset. Skew is a per-plane delay
of the frame schedule. The transmitter also descrambles its own stream, at
the selected offset and with the history rules of the interface document,
and keeps the last 16 frames of delivered cell words. The predictor takes
its cells from there, so a fault in the line (a missing marker, for
example) reaches the predicted beats exactly as the receiver sees it.

Every transmitter also runs the receiver's lock rule on the words that its
partition sees (none while its rx reset is low or its recovered clock is
stopped). It hunts for a marker with good check bits, verifies it with a
second one 1,025 to 1,029 words later, and in lock counts idle words,
header errors, marker errors and missed markers. A good marker ends a run
of missed markers, and the fourth missed marker in a row is counted as a
marker error and a lock loss and sends the model back to the hunt. Idle
words, header errors and marker errors are recorded as events only while
the model is in lock. The run can also splice a raw word into the line at
any cell word, aligned or straddling two words at a byte shift. The cell
data is then derived from the wanted line word, so the scrambler stays in
step with the line and the delivered cell is still predicted exactly.

The testbench checks clk_cfg_out after every core reset whose pin falls
while clk_core runs. Edge 1 is the first rising clk_core edge with
rst_core_n low, and half a clk_core cycle after every edge n from 3 on,
clk_cfg_out must be high for even n and low for odd n, until the next core
reset. The run also records whether clk_cfg_out was high or low when the
pin fell.

The AXI master is clocked by clk_cfg_out. It drives after the falling edge
and samples just before the rising one, and can send the address and data
together or either one first with a lag, and delay BREADY and RREADY.

The testbench plays the packet buffer. It returns one credit a fixed 12
cycles after each beat (or after a random 1 to 38 cycles), never more than it
has received since the last core reset, and forgets its credit state with
rst_core_n. Every beat is checked against the credits returned at least two
cycles before it, so a beat without credit fails at once.

Reference model
---------------

The predictor follows the interface document and the merge rules of the
protocol models. For each slot group it forms the good cells of the member
planes, ordered by sequence, and takes E from the schedule entry. A slot
that has had no good cell since the last alignment takes E instead from
the lowest-numbered member's first good cell, in whichever frame that cell
comes. The predictor writes E+4 back when a member cell has its valid bit
set (or, before the slot's first good cell, when E was found) and applies
AXI writes to the schedule. A write that lands between the merge's read and
its write-back is combined with the write-back byte by byte, so only the
bytes that it strobes replace the merge's. HEC, source and sequence drops
are counted under each member plane. Every beat must be the next good
cell, with all 512 data bits, eg_valid and eg_tag exact.

Membership is exact where the run knows it. Around a join, a leave or an
alignment a plane is marked as free: it may leave at any group, and may
join only at slot 0 of a frame, and every cell that it does deliver is
still checked in full. The run then waits until the plane is seen and holds
it as a member again. A beat that starts a later frame at slot 0 after an
overflow or a core reset is taken as a resynchronization frame. Where a run
lets release settle through several alignments, every frame boundary may be
such a frame until the run names the set that must remain.

In every group the predictor also takes the marker send times of the
planes that deliver (and of the planes held as members) for that frame.
They must lie within 301.5 ns of each other, that is 300 ns and the
quantization of a link word, so a plane outside the window never runs
beside the plane it misses.

Some parts of a run are named cases, and every failure inside one begins
with the case's name (for example "overflow during a 2500-cycle credit
pause"). A beat that the predictor does not expect fails such a case once.
The egress and the predictor are then out of step. Beats go unchecked
until the case ends, while its counter and STATUS checks still run, and at
the end every plane is disabled and the block aligns afresh. The run then
goes on to its next part, and one run shows every case that fails.

Where a run joins a plane, the contract fixes only a bound. A plane that
is eligible and within the window must have joined by the later of the
first released frame plus two and its first delivered marker plus one,
and the run checks that frame and no earlier one.

Counters are compared within the window of the read. Events of the
partition (header CRC, marker errors, lock losses and idle words) are
time-stamped at the transmitter and may take up to 150 ns to reach a
counter, so an event near a clear or a read widens the accepted range by
one. After a core reset every counter must read 0, and the link counters
count again from the CTRL write that enables the planes, treated as a
clear. A single plane's rx reset is asserted between words 150 and 600 of a frame, so no
event is in flight and the hunt starts clear of a marker. A header error is
recorded only for a cell whose valid bit is set, as the partition counts
it. The runs clear and read counters at slot 120 of a frame, away from
their own faults, so most comparisons are exact. A merge counter cleared in
mid-traffic widens its range below by the groups that the merge may have
checked ahead of the predictor.

Before each run the model checks itself against fixed points:

* the CRC-8 catalogue value 0xF4 for the string "123456789", and the HEC
  vectors in tests/cases/hec_vectors.hex;
* the scrambler's impulse response, whose first 128 line bits are set at
  positions 0, 39, 58, 78, 116 and 117;
* the scrambler vector in tests/cases/scrambler_vectors.hex, with idle words
  that must leave the state unchanged, scrambled and descrambled;
* the marker word layout.

A mismatch fails the run.

Runs
----

==========================================  ================================================  ========
Run (plusargs)                              Checks                                            Covers
==========================================  ================================================  ========
test=workload                               four planes at full load, every slot scheduled,   S4
                                            frame numbers wrapping at 65,535; every cell of
                                            six measured frames delivered once and in
                                            order; prints FIGURE egress_gbps (512 bits a
                                            beat between egress frame boundaries), which
                                            must reach 424.0; IDLE_WORDS exact
test=ppm                                    planes at +1500, -1500, +700 and -700 ppm with    R2
                                            the fabric 1750 ppm below the link rate and up
                                            to 290 ns of skew; no loss, egress frame spacing
                                            within 10 ns of the fabric period, IDLE_WORDS
                                            exact per plane, at most four idle words a gap
test=skew                                   planes at 0, 100, 200 and 296 ns; four eight-     R7, S1,
                                            cycle egress stalls with no loss; an 80-cycle     S3
                                            stall that overflows plane 0 once (OVERFLOW
                                            1, 0, 0, 0), realignment with joins due by the
                                            resynchronization frame plus two; a plane 400 ns
                                            late holding every boundary, and a leading plane
                                            enabled during that hold, whose next marker must
                                            not extend it (first beat no later than at the
                                            frame before, no overflow); a plane 303.5 ns
                                            after another, refused at every boundary under
                                            stepped credit stalls
test=errors                                 HEC, source, sequence and idle faults on each     R8, R3
                                            plane, an all-HEC group, unscheduled slots,
                                            word counts 1 to 4, a bad-check marker and a
                                            missing marker on each plane; all eight
                                            counters exact. Near markers (each 16-bit
                                            part, aligned and straddling at shifts 1 to 15)
                                            as cell words in lock, delivered exactly with no
                                            marker error. On every plane, runs of three
                                            missed near markers split by good ones keep
                                            lock, and four in a row lose it (LOCK_LOSS 1,
                                            MARKER_ERR 10); planes 0 and 2 first, then 1
                                            and 3. Counters exact after each step, STATUS
                                            exact while a pair hunts
test=credits                                no beat without credit; CREDITS 0 with every      R9, S1
                                            credit used; exactly five beats for five
                                            credits; a 250-cycle hold absorbed; random
                                            credit delays; every plane disabled with seven
                                            credits held back, CREDITS exact against the
                                            beats not yet returned, then 32. Plane 1 240
                                            ns ahead of the other three and credit pauses
                                            of 2,500, 3,200 and 4,000 cycles, each of which
                                            must overflow plane 1; after each, every cell
                                            in order, no merge error and all four planes
                                            in the release set
test=axi                                    CTRL strobes, read-only and unmapped addresses,   R4
                                            address and data orders, read and write in one
                                            cycle (write first), schedule bits 31 to 15
                                            kept, 16 full writes racing the merge's read and
                                            write-back (the write wins); 16 writes each with
                                            strobes 0100 (a new source), 1000 and 0000
                                            racing it, whose entries must read the written
                                            bytes and E+4 in every outcome; 32 source-byte
                                            writes under full load no slower than idle plus
                                            four clk_core cycles, 16 counter clears swept
                                            across a counter that counts every cell
test=planes                                 late lock at bring-up, a plane disabled, its      R3, R10,
                                            lock lost and regained while disabled (STATUS     S2, S3,
                                            shows it), enabled just after its marker, four    S5
                                            missed markers (LOCK_LOSS 1, link counters
                                            exact) and relock; each plane reset, moved to
                                            byte offset 11, 14, 3 or 8 and hunting past near
                                            markers (one part each) in place of its first
                                            marker, in a pair 1,027 words apart at another
                                            offset and during verification, unlocked until
                                            its second real marker and locked after it; a
                                            stoppe clock (STATUS shows it unlocked after 200
                                            cycles), a plane 400 ns late left out; a plane
                                            303.5 ns ahead of two good planes, first alone
                                            and then giving way to both; planes at lags of
                                            150, 0 and 600 ns aligned from each marker in
                                            turn, which must settle on the first two; plane
                                            2 alone handing over to plane 0, 200 ns behind
                                            it, at the first beat of a frame, which must
                                            restart on a later frame; planes 0 to 2 within
                                            15 ns and plane 3 475 ns ahead, refused, with
                                            plane 1 disabled and enabled again 1.5 frames
                                            later, which must join, and all four enabled
                                            at once, which must settle on planes 0 to 2;
                                            planes 0, 1 and 3 within 10 ns and plane 2 660
                                            ns behind, refused, with credit pauses of 400
                                            and 550 cycles that overflow a good plane while
                                            a frame is read, after which release must start
                                            on a later frame and settle on planes 0, 1 and 3
test=resets case=alone                      s_axi_aresetn during a read with a request in     R4, R9,
                                            the first cycle after; rx2_rst_n at 16 cycles     S1
                                            among header faults on every plane, counters
                                            exact; rst_core_n with every credit spent and a
                                            write in flight (SLVERR), CREDITS 0x20 in the
                                            first request after, every counter 0 after it
                                            and the link counters exact from the enable, a
                                            sequence fault on plane 0 in the
                                            resynchronization frame; every plane disabled
                                            for two frames and 32 slots idle in the first
                                            two frames after the enable, which must deliver
                                            from their next good cells with no merge error
test=resets case=together                   every reset together at its minimum length in     R4, R10
                                            mid-traffic; schedule contents kept, every
                                            counter of every plane 0; planes 0 to 2 in
                                            lockstep: 0 and 1 disabled and enabled eight
                                            times, link counters alike; 0 and 1 stopped
                                            for one frame and enabled while stopped, twelve
                                            restarts 0 to 5 words before a frame's end,
                                            STATUS alike; 0 to 2 enabled together seven
                                            times, STATUS alike across the loss of
                                            effective lock
test=resets case=random                     random initial state (Verilator random reset,     R9
                                            seed 7) and random inputs before reset; a core
                                            reset with credits outstanding
test=resets case=sweep                      rst_core_n at 0 to 7 clk_core cycles after a      R4
                                            CTRL write, an ID read and a schedule write are
                                            accepted, clk_cfg_out high and low when the pin
                                            falls; rx resets released at eight phases of
                                            clk_core
test=phase                                  release started 16 times with the last plane      R1, R4
                                            stepped by 0.15 ns across its first entry;
                                            every beat of the first frames exact; the core
                                            resets begin with clk_cfg_out high and low in
                                            turn
==========================================  ================================================  ========

The clk_cfg_out phase is checked in every run that applies a core reset.

R5, R6, R11 and R12 concern the clock tree, area, floorplan and routing, and
are covered by the flow's own checks, not by this testbench.

The runs that hold the cases found by the protocol models are these:

==========================================================  =======================================
Case                                                        Run and part
==========================================================  =======================================
Release at every phase of the last plane's first entry      test=phase
A plane missing by the limit records the frame before the   test=skew, plane 303.5 ns late under
read behind a credit pause                                  stepped credit stalls (see below)
A leading plane enabled during a hold behind a pause        test=skew, plane enabled during the hold
Realignment with the skewed plane's record of the           test=planes, plane 3 ahead, then plane 2
candidate frame made just before the candidate write        enabled
Skewed plane first with one good plane, then the second     test=planes, the same part
Markers at lags 1, 0 and 4 (150, 0 and 600 ns)              test=planes, three lags
Source-byte write between the merge's read and write-back   test=axi, strobe race with 0100
Source-byte write while the merge starts slots              test=axi, source-byte writes under load
==========================================================  =======================================

Rules taken from the specification
----------------------------------

Some behaviour is read from the documents as follows, and you should
revisit these if the documents change.

* A plane shows unlocked from its enable until its first marker (no word
  for 128 cycles), so the first release set after an enable may hold any of
  the planes. A plane within the window is due by the bound given above.
  The contract does not say whether the first frame after an alignment is
  held for a joiner, so no earlier join is required.
* A ready output must be low from the third clk_cfg edge after
  s_axi_aresetn falls, and from the first clk_cfg edge 8 clk_core cycles or
  more after rst_core_n falls. eg_valid must be 0000 from the third clk_core
  edge after rst_core_n falls.
* The core reset may turn a request's answer from SLVERR to OKAY once along
  the sweep, never back. SLVERR carries RDATA zero and leaves a schedule
  entry unchanged, and OKAY carries the register value or stores the entry.
* A member that is disabled may still deliver the cells that release read
  before the write, and the predictor checks them. After them the egress
  must stay quiet.
* The 300 ns alignment window is timed as 337 clk_core cycles (299.6 ns), so
  the skew run places the latest plane 296 ns after the earliest, and a plane
  that must be refused 303.5 ns after it.
* A schedule write changes only the bytes that it strobes. Between the
  merge's read and its write-back, a write that strobes bits [14:0] replaces
  the merge's E+4 there, and one that does not leaves E+4 standing. The
  writes of bits 31 to 16 on every slot keep clear of the merge all the
  same, so that they never depend on this rule.
* A slot that is idle, or has no good cell, in the first frame after an
  alignment takes E from its first good cell in a later frame, and then
  delivers as usual.
* A new alignment starts on a frame after the last one that release read,
  also when the plane that gives the candidate is behind the old set.
* A plane that is tried at a frame boundary is judged against the members'
  own marker writes, so a plane far ahead of the set is refused without
  holding out a plane within the window.
* The fourth missed marker in a row is counted as a marker error as well as
  a lock loss, because it is a missed marker like the three before it.
* An rx reset applied in lock may count one lock loss or none, since the
  contract does not say whether a reset is a transition to the hunt.
* A word with the marker pattern and bad check bits ends a run of missed
  markers. No run places one inside such a run.
* Events of a disabled plane are not counted. Counting starts again at the
  CTRL write that enables it.

What is not checked:

* The clk_cfg_out phase after the power-up reset. Its pin is low from time
  zero and never falls while clk_core runs, and the random-start run shows
  that the phase there depends on the start state.
* A verification that meets its second marker more than 1,029 words after
  the first, which the contract leaves open. The model marks it, and no run
  produces it.

* A counter at its 0xFFFF limit. The densest events come once a cell, so
  saturation takes about 256 frames (316 us), several times the time of
  every run together.
* The exact cycle in which a counter clear meets an event. The clears are
  swept across a counter that counts every cell, so some land on an event,
  and the read window allows one event either side. A write that lost to the
  event would leave the old count and fail the window.
* A plane missing the limit that records the frame before release reads
  it. The credit stalls of the skew run did not delay the first read: the
  first beat of every stalled frame came 325 ns after the marker of plane 1,
  as without a stall, most likely because the egress had drained during the
  hold and the credit counter was full again when the stall began. The run still checks that the late plane is refused at
  every boundary.
* Which strobe-race writes land between the merge's read and its
  write-back. Every outcome leaves E+4, so only an RTL that drops the
  write-back tells them apart, and the races rely on their timing. On the
  RTL of commit 7dd6287, which drops it, 4 of the 16 writes of each strobe
  pattern landed there.
* A slot idle in the first frame after a core reset or an overflow. The
  resets run gives the alignment by disabling every plane only.
* The read-before-write variant of R1 with the design broken on purpose.
  The phase run checks the data of every first beat, and a read before the
  write would return the SRAM's stale entry from the previous frame.

Results
-------

The runs below were made at commit 7a5134f with Verilator 5.046, one
thread each, in ``signoff run signoff/eab_top.toml --only bench``. All
twelve took 17.2 s of wall time together (582 us simulated), the longest
(test=planes, 167 us) 3.8 s.

==========================  ======  ====================================================================
Run                         Result  Notes
==========================  ======  ====================================================================
test=workload               pass    egress_gbps 424.53, 6,144 beats in six frames
test=ppm                    pass
test=skew                   pass    hold 325.3 and 325.2 ns after the marker of plane 1, before and with
                                    the leading plane enabled
test=errors                 pass    after the last lock loss every plane reads MARKER_ERR 10 and
                                    LOCK_LOSS 1, with LINK_HEC_ERR 3 to 7 from the slot 0 headers
                                    that follow the missed markers
test=credits                pass    OVERFLOW 0, 3, 0, 1 after each of the 2,500, 3,200 and
                                    4,000-cycle pauses, and every later beat in order
test=axi                    pass    11 of 16 source-byte writes landed before the merge's read;
                                    longest loaded write 10.67 ns against 8.89 ns idle
test=planes                 pass    plane 1 joins beside the far-ahead plane; every plane unlocked
                                    until its second real marker after the near markers, LOCK_LOSS 0
                                    for the rx resets
test=resets case=alone      pass
test=resets case=together   pass
test=resets case=random     pass
test=resets case=sweep      pass    OKAY from 1 cycle for CTRL and ID, from 2 cycles for the schedule;
                                    clk_cfg_out high at 12 of the 24 resets, low at 12
test=phase                  pass    clk_cfg_out high at 8 of the 16 resets, low at 8
==========================  ======  ====================================================================

With an earlier revision of the RTL the sweep failed ("schedule write answered 10
left b5eadaf8 (written b5eadaf8, before b4ffdaf8)": a schedule write
answered SLVERR had been stored) for a core reset 1 to 3 cycles after
acceptance. The RTL has changed since, and the sweep now passes.

The cases of the five release, deskew and schedule rules were added at
commit 7dd6287, whose RTL breaks each of them. On that commit four runs
fail, each only in its named cases (``signoff run --only bench``: 16 of 20
items pass), with the following first failures:

=================================  =================================================================
Case (run)                         Failure at commit 7dd6287
=================================  =================================================================
overflow during a credit pause     "overflow during a 2500-cycle credit pause: beat after alignment
(test=credits)                     is no slot 0 cell of a later frame: header f184901c valid 1111
                                   tag 35, word 0 of plane 2 frame 19 slot 138", then SOURCE_ERR
                                   254 on planes 0, 2 and 3 "on a clean stream". The 4,000-cycle
                                   pause fails alike at frame 36 slot 138 of plane 3
strobe races (test=axi)            "write with strobes 0100 racing the merge dropped the merge's
                                   write-back: slot 181 read 3ae7bf9c, sequence 3fa0 expected", and
                                   the same for slots 195, 209 and 223 with each of the strobes
                                   0100, 1000 and 0000
handover in a frame (test=planes)  "alignment took the frame being read: beat after alignment is no
                                   slot 0 cell of a later frame: header e60a87ad valid 1111 tag 12,
                                   word 0 of plane 0 frame 88 slot 0"
far-ahead plane (test=planes)      "far-ahead plane keeps a healthy plane out: plane 1, 15 ns from
                                   the members, did not join within four frames", then STATUS read
                                   0000015f, expected 0000017f
far-ahead plane at bring-up        "far-ahead plane keeps a healthy plane out at bring-up: planes
(test=planes)                      0011 deliver, expected 0111"
overflow before a late marker      "alignment after an overflow in a 400-cycle pause took the frame
(test=planes)                      being read: beat after alignment is no slot 0 cell of a later
                                   frame: header e60b0636 valid 1111 tag 12, word 0 of plane 2
                                   frame 120 slot 0"
idle slots after an alignment      "slot idle in the first frame after an alignment: frame 27 slot
(test=resets case=alone)           16: missing plane 0 sequence 14388", then SEQUENCE_ERR 79 to 82
                                   on every plane "on a clean stream"
=================================  =================================================================

Only some lengths of pause show the first and the last overflow cases on
that RTL (2,500 and 4,000 cycles, and 400 cycles), and the runs repeat
exactly, so the passing lengths are kept beside them.

The link partition is judged with a testbench of its own (section Link
partition testbench), and no longer with these runs.

Each check added for the clk_cfg_out phase, the lock rule, near markers and
the counters across resets was seen to fail once, on a scratch copy of the
testbench with its expectation inverted:

=================================  =================================================================
Check                              Failure with the expectation inverted
=================================  =================================================================
clk_cfg_out phase                  "clk_cfg_out is 0 after clk_core edge 3 of core reset 1"
both levels at the reset pin       "core resets did not begin at both levels of clk_cfg_out"
loss at the fourth missed marker   "MARKER_ERR of plane 0 read 7, expected 3 to 3" (loss at the third)
good marker restarts the count     the same read, with the count kept across the good marker
STATUS while a pair hunts          "STATUS 000001aa after four missed markers on planes 0 and 2"
near markers in lock               "MARKER_ERR of plane 0 read 2, expected 6 to 6"
lock from the second real marker   "plane 0 not locked 400 ns after the marker of frame 22"
idle words only in lock            "planes, hunts past near markers: IDLE_WORDS of plane 0 read 3,
                                   expected 4 to 4"
counters after a core reset        "plane 0 counter 0 after the core reset (100) read 00000000,
                                   expected 00000001"
counting from the enable           "IDLE_WORDS of plane 1 read 1, expected 2 to 2" (counted from the
                                   reset instead)
lock state of a disabled plane     "STATUS after the rx reset of disabled plane 1 (008) read
                                   000001dd, expected 000001df"
=================================  =================================================================

Each check added with this revision was seen to fail once, on a scratch
copy of the testbench with its expectation inverted: the source-byte
read-back ("slot 27 read e2349674 after a source-byte write of 34 over
e21e9670"), the loaded write latency ("source-byte write took 10.67 ns
under load, 8.89 ns idle"), the hold at a frame with a leading plane
("hold at frame 17 lasted 325.2 ns, 325.3 ns at the frame before") and the
exact CREDITS count ("read 00000019, expected 0000001a"). The span, the
eg_valid reset edge and the settle checks failed during development on
faults of the testbench itself, and the sweep's SLVERR check failed on the
earlier RTL as above.

Link partition testbench
------------------------

The partition level has its own testbench, eab_link_tb, in which eab_link is
the only design module. It drives the partition only through its ports and
compares every output pin in every cycle with what the Kalamazoo-EAB link
partition document and the interface document (sections Link format and
Link partition ports) give for the words it sends. The sign-off
configuration designs/eab_link.json names it as the partition's bench, and
the top keeps its own.

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
tb/link/eab_link_tb.sv             top module eab_link_tb: clocks, resets, the dut instance, the
                                   cycle model of the crossing and the clear, pin comparisons,
                                   stream check, watchdog
tb/link/eab_link_tb_pkg.sv         package eab_link_tb_pkg: transmitter and receiver model
tb/link/eab_link_tb_tasks.svh      self-check, clock and reset control, waits
tb/link/eab_link_tb_runs.svh       the runs
model/eab_ref.sv                   HEC, scrambler and marker layout, shared with the top
=================================  ==============================================================

The transmitter packs frame words into PCS words at a chosen byte offset.
A run either lets it send frames at the fabric frame rate, with header
faults, idle cells and up to two idle words among the cells of a frame, or
queues words one at a time: markers with good or bad check bits, cell
words, idle words and raw line words. A marker can also be held back to a
chosen rx_clk edge.

The receiver model reads the PCS words at the rx_data pins. It searches the
16 offsets of each window, keeps the lowest match, and runs the lock table,
the descrambler history and the delineator of the partition document. It
places each word's lock stage at F + 4 and its write at F + 7 (Kalamazoo-EAB
link partition, section Clear timing), so an rx reset cuts the pipeline at
the right word. A cycle model of core_hold, rx_stop and rx_park with their
synchronizers gives each hold, park and resume. A written word, and each
event, is then due at the third clk_core edge after its write, with the
spacing of event pulses and the drops of a hold. From this the testbench
forms lnk_valid, lnk_data, lnk_marker, lnk_first and lnk_event after every
clk_core edge, and lnk_locked after every rx_clk edge, and compares them
exactly. lnk_data, lnk_marker and lnk_first are also checked while
lnk_valid is low. scan_clk, scan_en, test_mode and scan_in are held at 0, and
scan_out must read 00 in every cycle.

clk_core runs at the period of ``+period_ns`` and rx_clk at 1.2047 ns, or
100 ppm faster or slower. Every clk_core edge falls on an even femtosecond
and every rx_clk edge on an odd one, also when a clock stops and starts
again, so no two edges meet and each synchronizer takes a level one way
only. This is what lets the cycle counts be compared exactly.

Two checks do not rely on the receiver model. The model's descrambled cell
words must equal the transmitter's cell data, and a stream check follows the
pins. After each clear, delivery must start with a marker that was sent.
From there every marker and cell word sent must arrive in order and once,
and at the end of each part at most 12 sent words may still be in the
pipeline. Before each run the model is checked against the HEC and
scrambler vectors in tests/cases and the marker layout, as at the top.

============================================  ================================================================
Run (plusargs)                                Checks
============================================  ================================================================
test=workload                                 lock at byte offset 5, then six full frames with 2% header
                                              faults, 10% idle cells and idle words among the cells, frame
                                              numbers wrapping at 65,535. Every word delivered in order,
                                              header and idle events exact
test=offsets ppm=100 first=0                  lock at byte offsets 0 to 7 with rx_clk 100 ppm fast, with an
                                              rx reset at word 990 of a frame before each new offset and the
                                              reset values of lnk_valid, lnk_event and lnk_locked during it.
                                              One full frame delivered gapless at each offset
test=offsets ppm=-100 first=8                 the same at byte offsets 8 to 15 with rx_clk 100 ppm slow
test=hunt                                     at offset 12, an rx reset between parts: a match 1,024 words
                                              after the first restarts verification, and lock comes at
                                              1,029. A verification that ends at 1,029 takes the marker
                                              1,030 words on and locks 1,025 later. Bad check bits at
                                              1,027 restart, and lock comes 1,026 after them. A marker with
                                              bad check bits starts a verification that locks 1,028 words
                                              later. Seven idle words count in the distance. The marker
                                              pattern at offset 4 in the window of a marker at offset 12 is
                                              taken first and times out, and is ignored during
                                              verification at 12
test=markers                                  at offset 3, locked at frame fffe: bad check bits over the
                                              wrap (ffff and 0000 substituted), one, two and three missed
                                              markers each ended by a good one with lock kept, the marker
                                              pattern in a cell place delivered as a cell, 20, 1, 3 and 4
                                              idle words in a row, four missed markers that lose lock (the
                                              fourth not delivered, four marker errors, one lock loss),
                                              and lock again
test=clear                                    at offset 10, core resets of 40, 1, 2 and 5 edges, each
                                              starting on an edge at which a word is due at the pins. The
                                              top's disable and enable, with core_rst_n low, clk_core
                                              stopped for 300 ns and started, and core_rst_n held four more
                                              edges. Seven trials with the next marker placed one edge
                                              early (four) or on time (three) against the resume edge,
                                              released by the park after a reset of one or two edges or by
                                              the pin after 24 edges, every marker but the last with bad
                                              check bits
test=stopped                                  at offset 14, rx_clk stopped in mid-frame while the core side
                                              clears, and both clocks stopped and started in either order.
                                              Eleven trials with rx_clk stopped at the end of a frame's
                                              cells, a core reset, and rx_clk started at one of eight
                                              phases of clk_core, the next marker one edge early (eight) or
                                              on time (three), each with bad check bits
test=resets case=alone                        at offset 7 with 25% header faults, core resets of 1, 2, 3,
                                              4, 12 and 32 edges, each on an edge at which a word is due.
                                              rx resets of 16, 27 and 38 cycles between words 150 and 600
                                              of a frame. An rx reset 12 words into a run of idle words,
                                              whose hold must drop the idle pulses still owed
test=resets case=together                     three trials, with reset values at the pins during each and
                                              lock again after each. Both resets are asserted together, or
                                              the rx reset five clk_core edges into the core reset, and
                                              core_rst_n is released first in two trials and rx_rst_n in
                                              one
test=resets case=random                       random initial state (Verilator random reset, seed 7), then
                                              lock and three frames delivered in order
============================================  ================================================================

Every run passes on the RTL of this revision. Together the ten runs took
1.00 s of processor time in ``signoff run signoff/eab_link.toml --only
design,bench,coverage,mutants`` (figure rtl_simulation_s), from 0.025 s for
test=resets case=random to 0.153 s for test=resets case=alone, and each
simulates between 5.0 and 34.1 us. ``signoff run signoff/eab_link.toml
--only gatesim`` passed all ten runs on the synthesized and on the final
netlist, from the three random starts and from all ones (20 of 20 items).

Some behaviour is read from the documents as follows:

* The partition document lets a marker with bad check bits start a
  verification in the hunt, and the RTL does so. The interface document
  (section Link lock) says that a match with good check bits starts it.
  test=hunt follows the partition document. The two documents disagree here.
* Only the lowest matching offset of a window reaches the lock stage, so a
  marker at the locked offset is not seen when a lower offset also matches
  in the same window. No run places two patterns in one window while locked.
* The rotator takes a new offset two words after a verification starts,
  while the model uses it at once. No output shows the difference, because
  nothing is delivered before lock and the verifying frame's cell words
  rewrite the descrambler history.
* lnk_data is compared while lnk_valid is low as the partition document
  gives it (Clear timing), including the word loaded at the first edge of a
  core reset.

What is not checked:

* A synchronizer that takes a level one edge late because the change met
  its edge. The testbench's edges never meet.
* ELASTIC_DEPTH other than 14, and rx_clk further than 100 ppm from its
  nominal period.
* Runs of more than 20 idle words in lock, which the idle count does not
  carry exactly.
* Shift mode. The RTL has no chains, and the flow's scan checks cover it.

Each new check was seen to fail on a scratch copy of the RTL under the build
folder, with all runs rebuilt on it:

=============================================  ==============================================================
Scratch change                                 First failures
=============================================  ==============================================================
mutant 92 (rx_cleared kept once set)           test=stopped, trial 2: "lnk_valid is 1 at clk_core edge 18400,
                                               expected 0" and "first marker delivered is frame 623e,
                                               expected 623f" (trials 0 and 1, at other phases, showed no
                                               difference), and test=clear with "lnk_event is 1000 at
                                               clk_core edge 17819, expected 0000"
mutant 7 (no rx reset at the elastic buffer)   test=resets case=alone, the idle-gap reset: "lnk_event is 1000
                                               at clk_core edge 33458, expected 0000"
mutant 20 (core_code loaded outside holds)     test=stopped: "lnk_event is 0010 at clk_core edge 15601,
                                               expected 0000", and test=clear with "lnk_event is 1010 at
                                               clk_core edge 24816, expected 1000"
mutant 107 (read_valid kept at a core reset)   test=resets case=alone: "core reset of 1 edges: lnk_valid,
                                               lnk_marker, lnk_first, lnk_event are 1 0 0 0000 during the core
                                               reset" and "lnk_valid is 1 at clk_core edge 3182, expected
                                               0", and test=clear, test=stopped and case=together likewise
descrambler tap 38 in place of 39              every run. In test=workload the pin comparison ("lnk_data is
                                               04335d3e... at clk_core edge 1456, expected 00000000...") and
                                               the stream check ("stream: word 1 delivered 04335d3e..., the
                                               transmitter sent 00000000... next") fail together
=============================================  ==============================================================

The lock checks of test=hunt and test=markers failed during development on
faults of the runs themselves, for example "lock lost after 1 missed
markers" when a frame was 20 cells short, in which case the model and the
RTL agreed.

Coverage
--------

Line and branch coverage is judged by ``signoff run --only coverage`` over
all runs of a level's testbench together, and CI runs it on both levels with
the other function checks. At commit 8886b7b, before the RTL freeze and with
the RTL that is frozen, it gave the top's figures below. The partition's
come from its own testbench on this revision.

========  ==================  ==================  ==================================================
Level     Lines               Branches            Not reached
========  ==================  ==================  ==================================================
eab_top   817 of 819, 99.8%   351 of 355, 98.9%   the lock window's last distance in link_lock (one
                                                  branch), and three arms of the AXI slave's next
                                                  state on a write or read that meets an error
eab_link  255 of 255, 100%    77 of 77, 100%      nothing
========  ==================  ==================  ==================================================

No exclusion is used. Through the top's testbench the partition had reached
99.2% of its lines and 98.7% of its branches, in its full sign-off run on
commit 22b612e.

Surviving mutants
-----------------

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level. The figures below come from ``signoff run
signoff/eab_top.toml --only design,bench,coverage,mutants`` and ``signoff
run signoff/eab_link.toml --only design,bench,coverage,mutants``, each run
on the working tree before and after the stopped restarts and the
lockstep enables below were added. Every run passed with no mutant on.
The twelve runs took 8.3 s of simulation before and 10.0 s after at the
top, and 8.3 s and 9.2 s at the partition level (figure
rtl_simulation_s). With the new cases the
testbench also passed ``signoff run signoff/eab_top.toml --only gatesim``
and the same for ``signoff/eab_link.toml`` (24 of 24 items each).

========  ================  ================  ================  ====================
Level     Cases             Overall draw      Control draw      Survivors
========  ================  ================  ================  ====================
eab_top   before            28 of 30, 93.3%   19 of 20, 95.0%   19, 21, 97
eab_top   after             29 of 30, 96.7%   19 of 20, 95.0%   19, 97
eab_link  before            27 of 30, 90.0%   18 of 20, 90.0%   20, 21, 26, 92, 107
eab_link  after             29 of 30, 96.7%   18 of 20, 90.0%   20, 92, 107
eab_link  partition bench   30 of 30, 100%    20 of 20, 100%    none
========  ================  ================  ================  ====================

The top drew the same mutants in both runs. The partition's draw moves at
its mutant 21, which some runs draw and others replace. The second run did
not draw it, so the wait for the parked pointer is mutant 25 there, as in
release 1.0's run, and 26 in the first. Release 1.0's ``make signoff``
caught 93.3% and 95.0% at the top and 93.3% and 90.0% at the partition,
and CI on commit 72afcb2 gave the survivors and figures of the first runs
here. Release 1.1's ``make signoff``, with the new cases, caught 96.7% and
95.0% at the top (survivors 19 and 97) and 93.3% and 90.0% at the
partition, whose draw held mutant 21 (survivors 20, 21, 92 and 107).
Release 1.2's ``make signoff`` gave the same figures and survivors at both
levels (top mutant 8 is proved equivalent by the sign-off command in both
releases). At commit 7a5134f, with the release, deskew and schedule rules
mended and their cases added, ``signoff run signoff/eab_top.toml --only
coverage,mutants`` caught 96.7% and 95.0% again, with survivors 19 and 98.
Mutant 98 is the change that earlier draws numbered 97 (the spacing of
lock-lost pulses on plane 1 ignored). Line and branch coverage came to
99.5% and 98.6%.
The last row is the partition's own testbench (section Link partition
testbench) on this revision, with ``signoff run signoff/eab_link.toml
--only design,bench,coverage,mutants``. It drew the same 50 mutants as the
partition's second run above. The same command with the top's testbench,
run on this revision before the change, left 20, 92 and 107 as survivors
again. The mutant check
proved none of the 50 equivalent. A first version of the partition testbench
missed mutants 7 and 20. The rx reset in a run of idle words and the bad
check bits on the markers of the clear trials were added for them.

Numbers below are those of the first run of each level, and the
table also keeps the survivors of earlier draws that cases of the
testbench now catch. Equivalent means argued in the text below, not
proved by the sign-off command.

=====  ======  ===========================================================  ===================================
Level  Mutant  Change                                                       Answer
=====  ======  ===========================================================  ===================================
top    13      the piece 1 compare at byte offset 11 of plane 3's marker    caught by test=planes (earlier draw)
               search stuck at a match
top    18      the AXI slave taking its response state for idle, so RDATA   caught by test=axi (earlier draw)
               is cleared while RVALID waits
top    19      the clock input of u_scan_gate2 stuck at 0, so partition 2   not caught by the testbench, caught
               gets no clock at its scan_clk pin                            by the scan shift simulation
top    21      plane 2's enable and disable steps counted from 2 (20 in     caught by test=resets case=together
               an earlier draw)
top    97      the spacing of lock-lost pulses on plane 1 ignored           equivalent, argued (not proved)
top    102     the header-error count of plane 0 cleared by core_hold       caught by test=resets case=together
               alone, not only while the write side is stopped              (earlier draw)
link   7       the rx reset no longer stopping the elastic write side       caught by test=resets case=alone
                                                                            (earlier draw), and by the
                                                                            partition's test=resets
                                                                            case=alone
link   20      the marker-error copy loaded outside holds and stepped in    caught by the partition's
               them                                                         test=clear and test=stopped, not
                                                                            equivalent
link   21      rx_park raised before the clear acknowledge                  equivalent, argued (not proved)
link   26      the read side released without waiting for the parked        caught by test=resets case=together,
               write pointer                                                and as mutant 25 by the
                                                                            partition testbench
link   92      the write side's clear acknowledge taken one cycle early     caught by the partition's
                                                                            test=clear and test=stopped
link   107     the core reset no longer clearing read_valid                 caught by the partition's
                                                                            test=clear, test=stopped and
                                                                            test=resets (both cases);
                                                                            equivalent at the top, argued
                                                                            (not proved)
=====  ======  ===========================================================  ===================================

The cases that answer them are these:

* In test=planes, each plane that hunts past near markers also sees 64
  pairs of near markers, 1,027 words apart, one pair for every part at
  every byte offset. A compare that always matches would verify on its
  pair and lock two frames early, which the hunt's lock check fails.
* Every AXI read checks that RDATA and RRESP hold from RVALID until the
  handshake, and test=axi holds RREADY back for 24 to 33 cycles on an ID
  read and three schedule reads.
* test=resets case=alone stretches the gap before one marker of plane 0 to
  20 idle words, the longest burst that the idle crossing counts exactly,
  and asserts rx0_rst_n 12 words into the frame. The read side sends at
  most one pulse every four clk_core cycles and holds within four rx cycles
  plus five clk_core cycles of the pin, so IDLE_WORDS may count at most the
  pulses that fit between the first idle word and that point (14 in the
  run, 9 counted). Without the write-side stop all 20 are counted.
* test=credits places five header errors on every plane while all planes
  are disabled, clears the counters and counts the link events from the
  enable, so that events of a disabled plane must not appear after it.
* test=resets case=together runs planes 0, 1 and 2 in lockstep (one clock
  phase, byte offset and skew). It disables and enables planes 0 and 1
  eight times within a frame whose cells all carry bad headers. Each enable
  clears both elastic buffers, and the four link counters of the two planes
  must then read alike. The run also checks that some header errors were
  counted.
* test=resets case=together then stops the recovered clocks of planes 0
  and 1 together for exactly one frame, twelve times. A stop begins 0 to 5
  words before the end of a frame's cells and ends at the same word of the
  next frame, so the lock stages skip one marker and 1,024 cell words and
  stay locked. Both planes are disabled and enabled while their clocks are
  stopped. Their write sides can answer the hold only when the clocks run
  again, a few words before the next marker, so each read side must wait
  until its write side has parked its pointer at the start code
  (Kalamazoo-EAB link, Resets and clear). STATUS, read 300 words after
  that marker, shows whether a plane caught it. The two planes must read
  alike after every restart, and the restarts must include both outcomes
  (the pair caught the marker after 8 restarts and missed it after 4).
* Finally test=resets case=together enables planes 0 to 2 with one CTRL
  write in mid-frame, seven times, and reads STATUS six times across the
  point 128 cycles after the enable at which a plane that has delivered no
  word loses its effective lock (Kalamazoo-EAB control, Lock state and
  stopped links). The three enable sequences start on the same edge, so
  the three bits must fall in the same read, and each trial must read
  them both set and clear. Reads come seven clk_cfg cycles apart, and each
  trial starts one clk_cfg cycle later than the one before, so the trials
  together sample every other clk_core cycle around that point.

Mutant 21 (top) starts plane 2's count of enable and disable steps at 2,
so its plane_enable rises at w + 4 instead of w + 6 (Kalamazoo-EAB
control, Plane enable sequence), and plane 2 starts counting idle cycles
two cycles before planes 0 and 1. In the last trial of the lockstep
enables one read falls between the two points: "STATUS 18b in read 3
after planes 0 to 2 were enabled together (trial 6)".

Mutant 26 (link) releases the read side as soon as rx_stop is clear. With
the recovered clock stopped, the write side never sees the hold, so the
read side runs again after the enable, and when the clock returns the
write side goes on writing without a clear. The first restart then fails
on the egress beats ("frame 19 slot 1: beat out of order or dropped by the
checks", a cell of plane 0).

Each new check was seen to fail once. The lockstep STATUS check failed on
mutant 21 (top) as above. The pair's comparison failed on a scratch copy of
the RTL that places mutant 92 in partition 0 alone ("lockstep planes 0 and
1 read locked 1 and 0, restarted 1 words early", and again at 2 words).
On a scratch copy of the testbench with the restarts 10 to 15 words before
the end and the STATUS reads started 140 ns later, the two straddle checks
failed ("the restarts did not straddle the point at which the stopped pair
catches the marker", and "STATUS reads of trial 0 did not straddle the
loss of lock" for all seven trials).

The survivors of either testbench are discussed here. Where a mutant is
called equivalent, that is argued and not proved, because the sign-off
command proved none of these mutants equivalent.

Mutant 97 (top) changes a pulse only when a step of the lock-lost count is
pending while the spacing counter runs, that is within three cycles of the
previous pulse. A lock loss needs a lock first, which takes two markers, and
then four missed markers, so two lock losses are at least five frames
apart. Every hold forces the spacing to zero and copies the count, in the
design and in the mutant alike. No reachable input gives two pending steps,
so the mutant changes no output. This is argued, not proved.

Mutant 21 (link) raises rx_park in the first cycle that the stopped write
side sees core_hold, one cycle before rx_cleared and while rx_stop is
still set. Writes wait for both flags low, the read side holds while it
sees rx_stop, and rx_stop falls on the same edge as in the design, after
which both flags agree. The mutant changes no output. This is argued, not
proved. The draws of this revision do not hold it.

Mutant 107 (link) lets read_valid take read_enable on the first edge of a
partition core reset. At the partition's pins that raises lnk_valid for the
word due at C0, which the partition document rules out (Kalamazoo-EAB link
partition, section Clear timing), and the partition testbench starts its
core resets on such an edge. At the top, the partition's core_rst_n is
plane_enable, so that word reaches the deskew channel on an edge where
plane_hold is already set (or the core reset itself), and the channel and
the plane's idle count discard it. core_hold is set on the same first edge,
so read_valid is low from the next one. The mutant is therefore visible at
no port of the top. This is argued, not proved.

Mutant 20 (link) loads core_code from the synchronized count outside holds
and steps it once a cycle inside them. It was argued equivalent before,
because the synchronizer shows the fresh count from the third edge of every
hold. That does not hold for a clear whose hold ends at the park. The write
side clears its event counts at R1 + 3 (Kalamazoo-EAB link partition,
section Clear timing), and the cleared count reaches the read side only two
or three edges before the hold ends. From a marker error count of one the
mutant needs three steps, and where it has had only two it sends one marker
error pulse too many after the hold. The clear trials of test=clear and
test=stopped therefore carry a marker with bad check bits each, and both
runs fail on the mutant. Whether the top's ports can show it was not
examined.

Mutant 92 (link) keeps rx_cleared set once it has risen, so the write side
raises rx_park and drops rx_stop in the cycle that moves its pointer to the
start code, one rx cycle before the design. A read side that waits for the
park then releases one or two clk_core edges earlier, and writing resumes
up to two rx cycles earlier. The partition document now gives the rx_clk
edge at which writing resumes, counted from the pins (Kalamazoo-EAB link
partition, section Clear timing). The partition testbench places the next
marker one edge before that point in four trials of test=clear and eight
of test=stopped, at different phases of the two clocks, and on time in
three trials of each. The design skips the early marker and delivers the
next frame's. The mutant delivers the early one wherever its earlier
release crosses an rx_clk edge, which in test=stopped first happens in
trial 2. The top's testbench still cannot see it, because the mutant is
placed in all four partitions alike.

Mutant 19 (top) holds the clock input of u_scan_gate2 at 0, so partition
2 sees no clock at its scan_clk pin. The pin must carry scan_clk in shift
and stay low in functional mode (Kalamazoo-EAB control, Scan chain ports).
In functional mode the design and the mutant both hold it low. In shift it
clocks the partition's rx logic and rx chain, but the RTL has no chains,
so nothing of it reaches a port, and the block defines no capture mode in
which the rx logic's state could be read out (Kalamazoo-EAB integration
notes, Scan). The pin lies inside the
top, and the testbench drives and observes the top only at its ports, as
the bench rules of the sign-off command require, so it cannot judge the
pin. The mutant is not equivalent, and the scan shift simulation catches
it. ``signoff/checks/scan_flush.py --level eab_top``, run on a copy of the
final top netlist with pin A of u_scan_gate2/u_and tied to 0 and with the
partition's final netlist, failed with "chain 4 shows x at cycle 2979".
Chain 4 is partition 2's rx chain of 2,979 flops, which never shifts. On
the unchanged netlist every chain passes (Kalamazoo-EAB integration notes,
Scan).
