Protocol models
===============

Two Murphi models check the release of frames across the planes and the
schedule read and write-back of the merge before their RTL is written. The
release model is a message model: release is a state machine that receives
marker writes, overflows, joins, leaves and timer expiries, and a message
that its state does not expect is an error. The schedule model is the merge's
schedule pipeline, cycle by cycle, against the AXI slave. Both are run by
``model/murphi/run.sh`` (``make model``) outside CI, with rumur.

Rules
-----

The models hold the rules below. The release and merge RTL follows them, and
the testbench checks them.

Deskew write and marker record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A plane's marker record (entry address and frame number) is updated in the
   cycle that the frame's first entry is written to the macros, not when it
   enters the staging buffer.
#. Release compares its read pointer with each member's committed write
   pointer, which counts entries written to the macros. An entry that is still
   in the staging buffer cannot be read, and there is no bypass from the
   staging buffer to the read data.
#. On each deskew port a read has priority over the staged write, and release
   issues at most one read every other cycle on each plane. The two-entry
   staging buffer must never be full when the packer delivers an entry.
#. Each plane keeps one marker record, its latest. A plane that is not a
   member keeps its read pointer at the address of its latest marker record,
   so its entries before that marker are free.

Alignment
~~~~~~~~~

#. Release aligns after a core reset, after an overflow and whenever the
   release set becomes empty. Every buffer is emptied and every marker record
   cleared when the alignment starts.
#. The candidate frame is the frame number of the first marker write by an
   eligible plane after the alignment starts, other than a write refused by
   the last rule below, and the 337-cycle alignment timer starts at that
   write. Marker writes with other frame numbers do not
   restart it.
#. Only marker writes made at or after the candidate write count. A record
   that a plane made earlier, with the same frame number, does not.
#. When every eligible plane has recorded the candidate frame, or the timer
   expires, the planes that recorded it form the release set, whatever their
   number. Each member's read pointer is its marker record address. If no
   member is left (the planes that recorded it have left), release aligns
   again.
#. When a running set stops, release keeps the first frame that the set has
   not started to read, and the frame on which the set started counts as
   started. Until the next start, a marker write of a frame just before the
   kept frame (one frame in the model, 32 in the RTL) does not arm the
   candidate, so no frame leaves twice.

Lockstep reads
~~~~~~~~~~~~~~

#. Entry n is read on every member in the same cycle, and only when every
   member's committed write pointer is past entry n and the merge has room.

Overflow
~~~~~~~~

#. A member overflows when an entry is to be written while all 128 of its
   entries hold unread data, also before its first read. That entry is
   dropped and counted in OVERFLOW, and release aligns again. The entries in
   the buffers are not delivered.
#. A plane that is not a member and fills its buffer from its marker record
   drops the record and is not counted. It can join again from its next
   marker.

Joining and leaving
~~~~~~~~~~~~~~~~~~~

#. The join frame is the frame whose first entry release will read next.
   While release aligns, it is the candidate frame plus one.
#. The join timer is started by the first marker write of the join frame by a
   member. Marker writes of other frame numbers never start or restart it.
   It is cleared when entry 0 of the join frame is read.
#. A marker write is in window when it starts the join timer or when the
   timer is still below 337 cycles. A write of the join frame made before the
   timer starts is in window only if every member writes the frame within 337
   cycles after it, and such a write then also closes the window 337 cycles
   after it.
#. Every eligible non-member with a marker record is tried at the join frame.
   Release holds the read of entry 0 of the join frame while such a plane has
   not recorded the join frame and the window is open. The first frame after
   an alignment is not held.
#. At that read, the non-members that recorded the join frame in window
   become members, provided that every member also recorded it in window.
   Otherwise no plane joins at that frame. This keeps every member within
   300 ns of the earliest marker write, whichever side the joiner is on.
#. A plane that is not admitted is tried again at every later frame while it
   stays eligible. If a plane is not admitted while the release set holds
   fewer than half of the eligible planes, release aligns again instead of
   reading. The candidate of that alignment is taken only from a plane
   outside the old set, while one of them is eligible. This is not an
   overflow and is not counted.
#. A member that stops being eligible leaves the release set at once, and
   its record and buffer are cleared. The other members go on without a
   pause. A non-member that stops being eligible is no longer waited for.

Schedule and merge
~~~~~~~~~~~~~~~~~~

#. The merge reads a slot's schedule entry in one cycle, registers the data
   once on its way, compares in the next cycle and writes the entry back
   three cycles after the read. It starts a slot at most once every four
   cycles, because release reads an entry at most every other cycle.
#. The schedule keeps the pending slot and every byte that an AXI write
   stores to it after the merge's read. Both are cleared at the next merge
   read.
#. The write-back carries the word that the merge read, with bits [14:0]
   replaced by E+4 and the kept AXI bytes put back, because the schedule
   macro has no write mask. It changes only the bytes of bits [14:0] that no
   AXI write took.
#. An AXI write with all four strobes writes the word in one free cycle. A
   write with fewer strobes is a read-modify-write: it reads the word in one
   free cycle and writes it in the next free cycle. A write-back that lands
   between the two replaces the word that the partial write read. A write
   therefore changes only the bytes that it strobes, whichever way it meets
   the write-back.
#. An AXI access of the schedule, including both cycles of a
   read-modify-write, is done within four clk_core cycles of its acceptance,
   that is after at most three cycles of waiting.
#. The merge writes E+4 back when at least one cell of the slot group has its
   valid bit set, whether or not the cells pass their checks. A group that is
   all idle leaves the port free and the entry unchanged.
#. The schedule keeps one bit per slot that tells whether its E has been
   taken from the cells since the last alignment. Until it has, the slot is
   checked as in a resynchronization frame in every frame, and a group with
   no good cell (valid, HEC and source) keeps its entry while its cells are
   dropped and counted as usual. The first frame after an alignment checks
   every slot this way and rewrites its bit, so the bits need no clear of
   their own.
#. An AXI read returns the value in the SRAM in the cycle it is served, with
   no bypass from the merge's pending write-back.

Release model
-------------

``model/murphi/release.m`` counts time in entry times (one entry delivered by
each link, about 2.7 clk_core cycles). In each entry time every eligible link
delivers its next entry into the staging buffer, staged entries are committed
to the deskew port, and release reads up to two entries on every member. A
port serves three accesses in an entry time, and a staged entry is committed
in the first one left by the reads. The merge's room is chosen freely in each
entry time, with pauses of at most three entry times, each followed by at
least three entry times of room. With shorter gaps the reads only match the
writes, and the backlog left by an alignment that ended by the timer never
drains. That is a throughput limit of the merge, not a fault of release.
Each plane has a fixed lag, and a plane that was disabled resumes at its
next marker.

============================  =====  ==========================================
Size                          Model  Design
============================  =====  ==========================================
Planes                        4      4
Deskew entries per plane      4      128
Entries per frame             5      512.5
Frame numbers                 mod 3  mod 65,536
Frames refused before the     1      32
first unread frame
Alignment and join limit      2      125 entries (300 ns, 337 clk_core cycles)
Skew between good planes      0..1   up to 125 entries
Lag of the bad plane          2..3   more than 125 entries from every good plane
Tolerated merge pause         1      eight clk_core cycles (about 3 entries)
Eligibility changes per run   0..1   any
============================  =====  ==========================================

The model keeps the ratios of the design: the limit is just below the buffer
depth, the frame is longer than the buffer, and a plane outside the window
lags by less than a frame. Plane 3 is the bad plane, and a run that starts
with it disabled has three good planes and no bad one. Each run starts from
a core reset with lags of at most three entry times, planes 0 to 2 in lag
order, and one plane disabled or none. Of good planes with equal lags only
the first is disabled. Eligibility may change once, for any plane, in a run
that starts with a plane disabled, and never in a run that starts with all
four enabled.

It checks the following:

* No entry is read before it is written (R1), and no write lands on an
  unread entry.
* Every member reads the same stream position in each lockstep read, and each
  plane's entries are read in write order.
* A member's marker writes come in frame order, and no message arrives that
  release does not expect in its state.
* The staging buffer is never full when an entry arrives.
* An overflow takes the overflow path, and no overflow happens while the
  members stay within the usable skew and the merge pauses no longer than the
  tolerated pause.
* The bad plane is never a member together with a good plane.
* No alignment starts on the last frame that release read.
* Release can always read again (liveness), unless no plane is eligible.
* When the good planes are more than half of the eligible planes, every
  eligible good plane can always become a member (liveness).

Cover points show that the following are all reached: overflow, a member
overflow before its first read, join, realignment for a larger set, a
repeated alignment, a join frame passed by the timer, a write ahead of the
members dropped from the window, a dropped non-member record, a marker of a
frame already read refused, and a running set with the bad plane left out.

The model leaves out the following:

* Part of the four-plane space, which passes 98 million states without
  limits, far beyond the 300 s limit of run.sh. Lags stay within three entry
  times, so a bad plane four entry times from the earliest plane is not
  checked. Planes 0 to 2 are taken in lag order, and of good planes with
  equal lags only the first is disabled. Eligibility changes only in runs
  that start with a plane disabled, so four enabled planes of which one then
  leaves are not checked.
* The release pipeline within an entry time (decision registered in cycles 1
  and 2). The port conflict is kept as a count of accesses per entry time.
* Idle words and the drift between planes. The lag of each plane is fixed
  for a run.
* Lock loss and marker errors, other than as a change of eligibility. Only
  one change of eligibility is made in each run.
* Credits, except as the merge's room, and the counting of OVERFLOW.
* Cell data. An entry is represented by its stream position.

Schedule model
--------------

``model/murphi/schedule.m`` steps one clk_core cycle at a time. In each cycle
the merge may start a slot (schedule read) if four cycles have passed since
the last start, the compared group is written back three cycles after its
read, and the AXI slave, which takes a new request only on a clk_cfg edge,
uses the port in any cycle that the merge leaves free. The group of each slot
is chosen freely: all idle, valid cells with no good cell, or a good cell
with a given base sequence. An alignment can come at any slot start, in the
middle of a frame too, and begins a resynchronization frame at slot 0. The
bits that tell whether each slot has taken its E start in any state, as they
have no reset.

A word has three bytes. Bytes 0 and 1 each hold one bit of E, because bits
[14:0] span two bytes, and byte 2 is the source byte. A ghost copy of the
schedule is built from the byte rule: an AXI write sets the bytes that it
strobes, and a write-back sets E+4 in the bytes of E that no AXI write has
taken since the merge's read. A ghost bit per slot, cleared at each
alignment, tells whether the slot has taken its E. A write-back whose read
came before the alignment does not set it.

=====================  ========================  ===================
Size                   Model                     Design
=====================  ========================  ===================
Slots                  2                         256
Schedule word          3 bytes                   4 bytes
Expected sequence      4 values (steps of 4)     8,192 values
Source ports           2                         64
AXI requests           read, and writes of 19    any strobes
                       strobe and data choices,
                       strobes 000 included
=====================  ========================  ===================

It checks in every cycle that the SRAM equals the ghost copy, and it checks
that each slot takes E from the cells exactly when it is in a
resynchronization frame or its ghost bit is clear. It also checks that a
schedule read never meets a write-back, that an AXI read returns the stored
value, that no AXI access waits more than three cycles, and that the model
never deadlocks. Cover points show that a write-back keeps the bytes of a
later AXI write, that it keeps E+4 beside a single sequence byte written
later, that a write-back lands between the two cycles of a partial write,
that a slot takes E from the cells after the first frame, that an
alignment comes in the middle of a frame, that an AXI read falls between a
schedule read and its write-back, that a partial write lands in a
resynchronization frame and that an access waits three cycles.

The model leaves out the AXI handshake, SLVERR and resets, the cell checks
themselves (HEC, source and sequence are folded into the group kinds), bits
[31:24], and writes that strobe the source byte with only one of the two
bytes of E.

Results
-------

The runs below were made by ``run.sh`` with two threads, rumur 2025.02.02 and
cc -O2 -mcx16.

===============  ==========  ===========  =========  ======
Run              States      Rules fired  Time       Result
===============  ==========  ===========  =========  ======
release          11,865,711  30,944,785   171 s      pass
schedule         3,015,040   7,712,128    157 s      pass
release, broken  735         1,223        below 1 s  fail
===============  ==========  ===========  =========  ======

The release and schedule runs each take more than half of the 300 s limit.
On a slower or busier machine either can pass the limit, and run.sh then
fails it like any other error.

The broken run is multithreaded and stops at its first error, so its counts
vary from run to run (571 to 1,428 states in the runs made).
``run.sh --broken`` runs a copy of the release model in which the read
condition ``count > 0`` is removed, and it must fail. It reports "release:
read of an entry before its write" after two reads in the first entry time
after the alignment, the second of which reaches an entry that no plane has
written, and the script exits with status 1.

Counterexamples
---------------

The rules above were settled by the following counterexamples, in the order
they were found. The first two came from earlier sizes of the release model
(four planes with a limit of three entry times, then three planes with the
same limit).

Late joiner after a merge pause (release)
   Lags 0, 0, 4 and 2, one lag-0 plane disabled. The alignment ended by the
   timer with the planes at lags 0 and 2, and the merge then paused. The
   plane at lag 4 recorded the frame after the limit, but before release had
   read its first entry, and it joined. The set then spanned more than the
   usable skew and the early plane overflowed. Rule: a joiner must have
   recorded the join frame in window.

Join timer taken by the next frame (release)
   Lags 0, 2 and 5, the lag-0 plane enabled while release held at a frame
   boundary behind a merge pause. A single timer that restarted on any new
   frame number was restarted by the lag-0 plane's next marker, so the hold
   at the earlier boundary never ended and the member overflowed. Rule: the
   join timer follows the join frame only.

Early record counted by a later alignment (release)
   Lags 3, 3 and 0, with the bad plane (lag 0) early. After a realignment
   whose candidate had to come from another plane, the bad plane's record of
   the same frame, made before the candidate write, was counted, and the bad
   plane ran together with the good planes. Rule: only marker writes at or
   after the candidate write count.

Alignment that never settles (release)
   Lags 1, 0 and 4. An earlier rule repeated every alignment whose set held
   fewer than half of the eligible planes, with the candidate taken from a
   plane left out. The three markers fell so that each repeated alignment
   picked a single plane, in turn, and release never read again (both
   liveness properties failed). Rule: every non-empty alignment is accepted,
   and a larger set is reached through the join path.

Partial write over a write-back (schedule)
   The merge read slot 0 in cycle 0. A source-byte AXI write read the word in
   cycle 2, the merge wrote E+4 back in cycle 3, and the AXI write stored its
   word in cycle 4 with the old sequence, so the write-back was lost. Rule:
   a write-back that lands between the two cycles of a partial write to its
   slot replaces the word that the partial write read.

Partial write that waits too long (schedule)
   With the partial write first required to use two back-to-back free cycles
   and to start again when the merge took the second, a write accepted in
   cycle 1 read the word in cycles 2 and 4, lost its second cycle to the
   merge in cycles 3 and 5, and was still not done after cycle 6. Rule: the
   read and the write of a partial write use any two free cycles.

Testbench cases from the models
-------------------------------

* Start release at every phase of the last plane's first entry and check that
  no read precedes its write (R1, and the broken variant).
* Align with one plane missing by the limit, pause the credits, and let the
  missing plane record the frame before release reads it: it must not join.
* Enable a plane that leads the members while release holds at a boundary
  behind a credit pause: the hold must end after 337 cycles.
* Realign after a join miss with the skewed plane recording the candidate's
  frame just before the candidate write: it must not become a member.
* Bring up the skewed plane and one good plane with the skewed plane's
  marker first, then enable the second good plane: release must settle on
  the two good planes and keep reading.
* Enable a good plane while a plane far ahead of the set is tried and
  refused: the good plane must join and the early plane stay out.
* Hand the set over to a later plane at the first beat of a frame, and
  overflow a good plane while a frame is read: the new alignment must start
  on a later frame.
* Hold the credits for thousands of cycles with one plane ahead, so that
  the earliest member overflows and the next release set fills before its
  first read: each overflow counts, and afterwards every cell leaves in order
  with no merge error.
* Realign with the markers of three planes in the order of lags 1, 0 and 4
  (in model entry times, 125-entry limit scaled to 2): release must settle
  and keep reading.
* Write a slot with strobes 0100, 1000 and 0000 between the merge's read and
  its write-back: the stored word must hold the written bytes and E+4.
* Leave slots idle in the first frames after an alignment: each must
  deliver from its next good cell.
* Send a source-byte write while the merge starts slots every four cycles:
  it must complete within three clk_core cycles of its acceptance.
